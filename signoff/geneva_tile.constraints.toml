[[mode]]
name = "func"
sdc = ["constraints/geneva_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/geneva_tile.shift.sdc"]

# the budgets of the two inputs that the grade's constraints shorten
[[timing.port]]
name = ["strobe"]
input_ns = [0.0, 1.5]

[[timing.port]]
name = ["rst_core_n"]
input_ns = [0.0, 2.5]
