# run geneva16-04: no track reserve on Metal3 and Metal5 at global route
source flow/top/variants/again.tcl
set groute_layer_adjustment {Metal3 0.0 Metal5 0.0}
