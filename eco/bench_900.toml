include = "signoff/hmu_900.limits.toml"
name = "hmu_900_bench"
# the patched copy with clk_core at 1.111 ns (make eco_design_900); only its
# design and bench checks are run from here
design = "build/eco/design_900.json"

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/hmu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hmu_shift.sdc"]
