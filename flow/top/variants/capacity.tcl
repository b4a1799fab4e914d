# run geneva16-04: the rails' stacks in the pair mouths taken out after
# placement, for the router alone
source flow/top/variants/trunks-stacks.tcl
set groute_hooks {flow/top/mouth_capacity.tcl}
