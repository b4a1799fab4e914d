# run geneva16-04: routed again as a whole after the repairs
source flow/top/variants/capacity.tcl
set groute_again 1
