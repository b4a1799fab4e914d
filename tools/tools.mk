# team tools and their fixed options
THREADS ?= 4

SYNTH = gatesyn
SYNTH_SCRIPT = tools/synth.tcl
SYNTH_RUN = $(SYNTH) $(SYNTH_SCRIPT)

PNR = laypnr
PNR_RUN = $(PNR) -exit -no_splash -no_init -threads $(THREADS)

EQUIV = eqcheck
EQUIV_RUN = $(EQUIV) --config

SIM ?= poppy

# Equivalence of a netlist with the RTL in functional mode: scan enable held
# low and the scan outputs left out of both sides. The checker refuses paths
# through links and inputs in its working folder, so it runs in the real
# folder with its inputs one below.
# $(call equiv_check,TOP,RTL,NETLIST,FOLDER,CLOCKS,HELD_LOW,SCAN_OUTPUTS,BOXES,MACRO_LIBERTY)
# HELD_LOW lists the inputs tied to 0 (scan enable, test mode). BOXES are
# hardened blocks compared at their pins. With more than one clock the glitch
# rule is turned off, so clock-domain crossings are left to the sign-off.
define equiv_check
	rm -rf $(4) && mkdir -p $(4)/in
	$(SYNTH) ref --top $(1) $(addprefix --lib ,$(EQUIV_LIBERTY) $(9)) $(addprefix --blackbox ,$(8)) \
		$(addprefix --remove-port ,$(7)) -o $(4)/in/ref.v $(2) > $(4)/ref.log 2>&1
	$(PYTHON) flow/common/drop_ports.py $(3) $(4)/in/net.v $(7)
	printf '%s\n' "input_paths:" "  - ['in/ref.v', 'in/ref.v.boxes']" "  - ['in/net.v', 'in/ref.v.boxes']" \
		"verilog_design1_top: '$(1)'" "verilog_design2_top: '$(1)'" \
		"liberty_files: [$(subst $() ,$(comma) ,$(foreach lib,$(EQUIV_LIBERTY) $(9),'$(realpath $(lib))'))]" \
		"mode: replace" "golden_x: free" "coarse_cells: true" "clock: [$(subst $() ,$(comma) ,$(5))]" \
		$(if $(word 2,$(5)),"control_rule: off") \
		"constants: {$(subst @, ,$(subst $() ,$(comma) ,$(foreach port,$(6),$(port):@0)))}" \
		"budget_wall_s: 1800" "threads: $(THREADS)" "report_json: report.json" \
		> $(4)/job.yaml
	cd $$(realpath $(4)) && $(EQUIV_RUN) job.yaml > equiv.log 2>&1 || { tail -5 equiv.log; exit 1; }
	tail -1 $(4)/equiv.log
endef
comma := ,
EQUIV_LIBERTY = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib

# the instance whose pin the router found without an access point, from a layout log
PNR_SHUT_INSTANCE = sed -n 's/.*DRT-0073\] No access point for \([^/ ]*\)\/.*/\1/p'
