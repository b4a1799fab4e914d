# run geneva16-06: routed again as a whole after the repairs, and repaired
# once more
source flow/top/variants/first.tcl
set groute_again 1
set groute_again_repair 1
