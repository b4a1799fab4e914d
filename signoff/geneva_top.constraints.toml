[[mode]]
name = "func"
sdc = ["constraints/geneva_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/geneva_top.shift.sdc"]
