# ============================================================================
# strand_bank.toml : sign-off configuration of the data bank partition
# ============================================================================
include = "signoff/strand_bank.limits.toml"
design  = "designs/strand_bank.json"

[files]
synth = "build/strand_bank/synth.v"
def   = "build/strand_bank/final.def"
gds   = "build/strand_bank/final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/strand_bank.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/strand_bank.shift.sdc"]

# Memories
[[macro]]
name  = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

# Scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched by location after global placement"

# Power estimates of the SRAMs at 1.125 GHz, in mW per instance
[power]
macro_mw.fakeram_256x128 = 4.0
macro_mw.fakeram_256x64  = 2.5

# Memories of the rest of the slice, which the bench simulates around the bank
[[macro]]
name  = "fakeram7_256x256"
model = ["sim/fakeram7_256x256.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

# Partition budgets, the same for all four instances. The bank keeps 222 ps
# of each 889 ps transfer and the top level the rest.
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.667]
output_ns = [0.0, 0.667]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 7.5]
output_ns = [0.0, 7.5]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0
