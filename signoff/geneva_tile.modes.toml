[[mode]]
name = "func"
sdc = ["constraints/geneva_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/geneva_tile.shift.sdc"]
