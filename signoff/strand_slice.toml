# ============================================================================
# strand_slice.toml : sign-off configuration of the slice top level
# ============================================================================
include  = "signoff/strand_slice.limits.toml"
design   = "design.json"
patience = 3

[files]
synth = "build/strand_slice/synth.v"
def   = "build/strand_slice/final.def"
gds   = "build/strand_slice/final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/strand_slice.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/strand_slice.shift.sdc"]

# Memories and the hardened bank
[[macro]]
name  = "fakeram7_256x256"
model = ["sim/fakeram7_256x256.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "strand_bank"
lef  = "build/strand_bank/views/strand_bank.lef"
gds  = "build/strand_bank/final.gds"
lib  = { slow = "build/strand_bank/views/strand_bank_slow.lib", fast = "build/strand_bank/views/strand_bank_fast.lib", typical = "build/strand_bank/views/strand_bank_typical.lib" }

# Clock-domain crossings
[[crossing]]
scheme = "reset"
from   = ["rst_n", "ring_rst_n"]
modes  = ["func"]
reason = "each reset input passes a two-flop synchronizer in its own domain"

# Scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched by location after global placement"

# Power estimates of the SRAMs at 1.125 GHz, in mW per instance
[power]
macro_mw.fakeram7_256x256   = 6.0
macro_mw.fakeregfile_128x64 = 2.0
