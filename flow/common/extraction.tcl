source flow/common/setup.tcl
set rules $::env(EXTRACTION_RULES)

# one extraction of the final database with the rules given, for comparison with the flow's own
read_libraries slow
read_db $results/final.odb
extract_parasitics -ext_model_file $rules
write_spef $::env(EXTRACTION_SPEF)
