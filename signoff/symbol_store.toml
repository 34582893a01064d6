include = "signoff/symbol_store.limits.toml"
design = "designs/symbol_store.json"

[files]
synth = "build/symbol_store/synth.v"
odb = "build/symbol_store/final.odb"
gds = "build/symbol_store/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/symbol_store.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/symbol_store.shift.sdc"]

# MACROS
[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops and stitched into chains after synthesis"

# PARTITION BUDGETS
# An input may take 100 ps of the core cycle inside the partition and an
# output 250 ps, counted from the mean clock arrival. An input may change
# 60 ps after the mean arrival at the earliest, an output holds 40 ps: the
# top's wires hold the difference on the paths into the store.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.060, 0.809]
output_ns = [-0.040, 0.659]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.060, 9.9]
output_ns = [-0.040, 9.75]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10
