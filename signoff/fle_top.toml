include = "signoff/fle_top.limits.toml"
design = "design.json"

[files]
synth = "build/synth/fle_top.v"
def = "build/layout/fle_top/final.def"
gds = "build/layout/fle_top/final.gds"

# MODES
# A0 signs off the implementation database at its own period.
[[mode]]
name = "func"
sdc = ["constraints/fle_top.func.sdc"]
vars = { CORE_PERIOD = "1156" }

[[mode]]
name = "shift"
sdc = ["constraints/fle_top.shift.sdc"]

# PORT BUDGETS
# Scan ports are idle in func, where scan_en is held low.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

# MEMORIES AND THE SLICE
[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.v"]

[[macro]]
name = "fakeram7_64x28"
model = ["models/fakeram7_64x28.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.v"]

[[macro]]
name = "fle_slice"
lef = "build/layout/fle_slice/fle_slice.lef"
gds = "build/layout/fle_slice/final.gds"
lib = { slow = "build/layout/fle_slice/fle_slice_slow.lib", typical = "build/layout/fle_slice/fle_slice_typical.lib", fast = "build/layout/fle_slice/fle_slice_fast.lib" }

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after placement"
