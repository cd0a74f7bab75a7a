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
# The bank's own whole run, where make signoff writes it
report = "build/signoff_full/strand_bank/report.json"
lib  = { slow = "build/strand_bank/views/strand_bank_slow.lib", fast = "build/strand_bank/views/strand_bank_fast.lib", typical = "build/strand_bank/views/strand_bank_typical.lib" }

# Clock-domain crossings
[[crossing]]
scheme = "reset"
from   = ["rst_n", "ring_rst_n"]
modes  = ["func"]
reason = "each reset input passes a two-flop synchronizer in its own domain"

# The register ring's handshake. The request and the acknowledge each pass
# a two-flop synchronizer in the other domain, as does the core's reset
# state on its way to the ring node.
[[crossing]]
scheme = "synchroniser"
from   = ["u_csr.access_acknowledge", "u_ring_node.access_request", "core_in_reset"]
reason = "request, acknowledge and core reset state of the ring handshake, each through a two-flop synchronizer"

# The ring node holds the write flag, register number and write data
# steady from the request until the acknowledge, and the CSR samples them
# when its synchronized request rises.
[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.access_write", "u_ring_node.access_write_data", "u_ring_node.access_register"]
to     = ["u_csr.held_write", "u_csr.held_write_data", "u_csr.held_register"]
reason = "held by the ring node while its request is high, sampled on the synchronized request"

# The CSR holds the read data and the no-register flag steady while its
# acknowledge is high, and the ring node samples them on the synchronized
# acknowledge.
[[crossing]]
scheme = "qualified"
from   = ["u_csr.access_read_data", "u_csr.access_no_register"]
to     = ["u_ring_node.response_data", "u_ring_node.response_status"]
reason = "held by the CSR while its acknowledge is high, sampled on the synchronized acknowledge"

# In the functional mode the scan inputs are held and their paths into the
# banks' chains are not timed for setup, so they count as asynchronous.
[[crossing]]
scheme = "static"
from   = ["scan_in"]
to     = ["u_bank_*.scan_in"]
reason = "scan inputs stand still outside shift, and scan_en holds every chain off its flops"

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

# The package's bumps above the slice, one VDD and one VSS every 40 um and
# staggered by 20 um in both directions, stand where the M8 and M9 straps of
# their net cross.
sources.VDD = [
  ["M9", 30.0, 30.0], ["M9", 70.0, 30.0], ["M9", 110.0, 30.0], ["M9", 150.0, 30.0], ["M9", 190.0, 30.0], ["M9", 230.0, 30.0], ["M9", 270.0, 30.0], ["M9", 310.0, 30.0],
  ["M9", 350.0, 30.0], ["M9", 390.0, 30.0], ["M9", 430.0, 30.0], ["M9", 470.0, 30.0], ["M9", 510.0, 30.0], ["M9", 550.0, 30.0], ["M9", 590.0, 30.0], ["M9", 630.0, 30.0],
  ["M9", 30.0, 70.0], ["M9", 70.0, 70.0], ["M9", 110.0, 70.0], ["M9", 150.0, 70.0], ["M9", 190.0, 70.0], ["M9", 230.0, 70.0], ["M9", 270.0, 70.0], ["M9", 310.0, 70.0],
  ["M9", 350.0, 70.0], ["M9", 390.0, 70.0], ["M9", 430.0, 70.0], ["M9", 470.0, 70.0], ["M9", 510.0, 70.0], ["M9", 550.0, 70.0], ["M9", 590.0, 70.0], ["M9", 630.0, 70.0],
  ["M9", 30.0, 110.0], ["M9", 70.0, 110.0], ["M9", 110.0, 110.0], ["M9", 150.0, 110.0], ["M9", 190.0, 110.0], ["M9", 230.0, 110.0], ["M9", 270.0, 110.0], ["M9", 310.0, 110.0],
  ["M9", 350.0, 110.0], ["M9", 390.0, 110.0], ["M9", 430.0, 110.0], ["M9", 470.0, 110.0], ["M9", 510.0, 110.0], ["M9", 550.0, 110.0], ["M9", 590.0, 110.0], ["M9", 630.0, 110.0],
  ["M9", 30.0, 150.0], ["M9", 70.0, 150.0], ["M9", 110.0, 150.0], ["M9", 150.0, 150.0], ["M9", 190.0, 150.0], ["M9", 230.0, 150.0], ["M9", 270.0, 150.0], ["M9", 310.0, 150.0],
  ["M9", 350.0, 150.0], ["M9", 390.0, 150.0], ["M9", 430.0, 150.0], ["M9", 470.0, 150.0], ["M9", 510.0, 150.0], ["M9", 550.0, 150.0], ["M9", 590.0, 150.0], ["M9", 630.0, 150.0],
  ["M9", 30.0, 190.0], ["M9", 70.0, 190.0], ["M9", 110.0, 190.0], ["M9", 150.0, 190.0], ["M9", 190.0, 190.0], ["M9", 230.0, 190.0], ["M9", 270.0, 190.0], ["M9", 310.0, 190.0],
  ["M9", 350.0, 190.0], ["M9", 390.0, 190.0], ["M9", 430.0, 190.0], ["M9", 470.0, 190.0], ["M9", 510.0, 190.0], ["M9", 550.0, 190.0], ["M9", 590.0, 190.0], ["M9", 630.0, 190.0],
  ["M9", 30.0, 230.0], ["M9", 70.0, 230.0], ["M9", 110.0, 230.0], ["M9", 150.0, 230.0], ["M9", 190.0, 230.0], ["M9", 230.0, 230.0], ["M9", 270.0, 230.0], ["M9", 310.0, 230.0],
  ["M9", 350.0, 230.0], ["M9", 390.0, 230.0], ["M9", 430.0, 230.0], ["M9", 470.0, 230.0], ["M9", 510.0, 230.0], ["M9", 550.0, 230.0], ["M9", 590.0, 230.0], ["M9", 630.0, 230.0],
  ["M9", 30.0, 270.0], ["M9", 70.0, 270.0], ["M9", 110.0, 270.0], ["M9", 150.0, 270.0], ["M9", 190.0, 270.0], ["M9", 230.0, 270.0], ["M9", 270.0, 270.0], ["M9", 310.0, 270.0],
  ["M9", 350.0, 270.0], ["M9", 390.0, 270.0], ["M9", 430.0, 270.0], ["M9", 470.0, 270.0], ["M9", 510.0, 270.0], ["M9", 550.0, 270.0], ["M9", 590.0, 270.0], ["M9", 630.0, 270.0],
  ["M9", 30.0, 310.0], ["M9", 70.0, 310.0], ["M9", 110.0, 310.0], ["M9", 150.0, 310.0], ["M9", 190.0, 310.0], ["M9", 230.0, 310.0], ["M9", 270.0, 310.0], ["M9", 310.0, 310.0],
  ["M9", 350.0, 310.0], ["M9", 390.0, 310.0], ["M9", 430.0, 310.0], ["M9", 470.0, 310.0], ["M9", 510.0, 310.0], ["M9", 550.0, 310.0], ["M9", 590.0, 310.0], ["M9", 630.0, 310.0],
  ["M9", 30.0, 350.0], ["M9", 70.0, 350.0], ["M9", 110.0, 350.0], ["M9", 150.0, 350.0], ["M9", 190.0, 350.0], ["M9", 230.0, 350.0], ["M9", 270.0, 350.0], ["M9", 310.0, 350.0],
  ["M9", 350.0, 350.0], ["M9", 390.0, 350.0], ["M9", 430.0, 350.0], ["M9", 470.0, 350.0], ["M9", 510.0, 350.0], ["M9", 550.0, 350.0], ["M9", 590.0, 350.0], ["M9", 630.0, 350.0],
  ["M9", 30.0, 390.0], ["M9", 70.0, 390.0], ["M9", 110.0, 390.0], ["M9", 150.0, 390.0], ["M9", 190.0, 390.0], ["M9", 230.0, 390.0], ["M9", 270.0, 390.0], ["M9", 310.0, 390.0],
  ["M9", 350.0, 390.0], ["M9", 390.0, 390.0], ["M9", 430.0, 390.0], ["M9", 470.0, 390.0], ["M9", 510.0, 390.0], ["M9", 550.0, 390.0], ["M9", 590.0, 390.0], ["M9", 630.0, 390.0]
]
sources.VSS = [
  ["M9", 10.0, 10.0], ["M9", 50.0, 10.0], ["M9", 90.0, 10.0], ["M9", 130.0, 10.0], ["M9", 170.0, 10.0], ["M9", 210.0, 10.0], ["M9", 250.0, 10.0], ["M9", 290.0, 10.0],
  ["M9", 330.0, 10.0], ["M9", 370.0, 10.0], ["M9", 410.0, 10.0], ["M9", 450.0, 10.0], ["M9", 490.0, 10.0], ["M9", 530.0, 10.0], ["M9", 570.0, 10.0], ["M9", 610.0, 10.0],
  ["M9", 650.0, 10.0], ["M9", 10.0, 50.0], ["M9", 50.0, 50.0], ["M9", 90.0, 50.0], ["M9", 130.0, 50.0], ["M9", 170.0, 50.0], ["M9", 210.0, 50.0], ["M9", 250.0, 50.0],
  ["M9", 290.0, 50.0], ["M9", 330.0, 50.0], ["M9", 370.0, 50.0], ["M9", 410.0, 50.0], ["M9", 450.0, 50.0], ["M9", 490.0, 50.0], ["M9", 530.0, 50.0], ["M9", 570.0, 50.0],
  ["M9", 610.0, 50.0], ["M9", 650.0, 50.0], ["M9", 10.0, 90.0], ["M9", 50.0, 90.0], ["M9", 90.0, 90.0], ["M9", 130.0, 90.0], ["M9", 170.0, 90.0], ["M9", 210.0, 90.0],
  ["M9", 250.0, 90.0], ["M9", 290.0, 90.0], ["M9", 330.0, 90.0], ["M9", 370.0, 90.0], ["M9", 410.0, 90.0], ["M9", 450.0, 90.0], ["M9", 490.0, 90.0], ["M9", 530.0, 90.0],
  ["M9", 570.0, 90.0], ["M9", 610.0, 90.0], ["M9", 650.0, 90.0], ["M9", 10.0, 130.0], ["M9", 50.0, 130.0], ["M9", 90.0, 130.0], ["M9", 130.0, 130.0], ["M9", 170.0, 130.0],
  ["M9", 210.0, 130.0], ["M9", 250.0, 130.0], ["M9", 290.0, 130.0], ["M9", 330.0, 130.0], ["M9", 370.0, 130.0], ["M9", 410.0, 130.0], ["M9", 450.0, 130.0], ["M9", 490.0, 130.0],
  ["M9", 530.0, 130.0], ["M9", 570.0, 130.0], ["M9", 610.0, 130.0], ["M9", 650.0, 130.0], ["M9", 10.0, 170.0], ["M9", 50.0, 170.0], ["M9", 90.0, 170.0], ["M9", 130.0, 170.0],
  ["M9", 170.0, 170.0], ["M9", 210.0, 170.0], ["M9", 250.0, 170.0], ["M9", 290.0, 170.0], ["M9", 330.0, 170.0], ["M9", 370.0, 170.0], ["M9", 410.0, 170.0], ["M9", 450.0, 170.0],
  ["M9", 490.0, 170.0], ["M9", 530.0, 170.0], ["M9", 570.0, 170.0], ["M9", 610.0, 170.0], ["M9", 650.0, 170.0], ["M9", 10.0, 210.0], ["M9", 50.0, 210.0], ["M9", 90.0, 210.0],
  ["M9", 130.0, 210.0], ["M9", 170.0, 210.0], ["M9", 210.0, 210.0], ["M9", 250.0, 210.0], ["M9", 290.0, 210.0], ["M9", 330.0, 210.0], ["M9", 370.0, 210.0], ["M9", 410.0, 210.0],
  ["M9", 450.0, 210.0], ["M9", 490.0, 210.0], ["M9", 530.0, 210.0], ["M9", 570.0, 210.0], ["M9", 610.0, 210.0], ["M9", 650.0, 210.0], ["M9", 10.0, 250.0], ["M9", 50.0, 250.0],
  ["M9", 90.0, 250.0], ["M9", 130.0, 250.0], ["M9", 170.0, 250.0], ["M9", 210.0, 250.0], ["M9", 250.0, 250.0], ["M9", 290.0, 250.0], ["M9", 330.0, 250.0], ["M9", 370.0, 250.0],
  ["M9", 410.0, 250.0], ["M9", 450.0, 250.0], ["M9", 490.0, 250.0], ["M9", 530.0, 250.0], ["M9", 570.0, 250.0], ["M9", 610.0, 250.0], ["M9", 650.0, 250.0], ["M9", 10.0, 290.0],
  ["M9", 50.0, 290.0], ["M9", 90.0, 290.0], ["M9", 130.0, 290.0], ["M9", 170.0, 290.0], ["M9", 210.0, 290.0], ["M9", 250.0, 290.0], ["M9", 290.0, 290.0], ["M9", 330.0, 290.0],
  ["M9", 370.0, 290.0], ["M9", 410.0, 290.0], ["M9", 450.0, 290.0], ["M9", 490.0, 290.0], ["M9", 530.0, 290.0], ["M9", 570.0, 290.0], ["M9", 610.0, 290.0], ["M9", 650.0, 290.0],
  ["M9", 10.0, 330.0], ["M9", 50.0, 330.0], ["M9", 90.0, 330.0], ["M9", 130.0, 330.0], ["M9", 170.0, 330.0], ["M9", 210.0, 330.0], ["M9", 250.0, 330.0], ["M9", 290.0, 330.0],
  ["M9", 330.0, 330.0], ["M9", 370.0, 330.0], ["M9", 410.0, 330.0], ["M9", 450.0, 330.0], ["M9", 490.0, 330.0], ["M9", 530.0, 330.0], ["M9", 570.0, 330.0], ["M9", 610.0, 330.0],
  ["M9", 650.0, 330.0], ["M9", 10.0, 370.0], ["M9", 50.0, 370.0], ["M9", 90.0, 370.0], ["M9", 130.0, 370.0], ["M9", 170.0, 370.0], ["M9", 210.0, 370.0], ["M9", 250.0, 370.0],
  ["M9", 290.0, 370.0], ["M9", 330.0, 370.0], ["M9", 370.0, 370.0], ["M9", 410.0, 370.0], ["M9", 450.0, 370.0], ["M9", 490.0, 370.0], ["M9", 530.0, 370.0], ["M9", 570.0, 370.0],
  ["M9", 610.0, 370.0], ["M9", 650.0, 370.0]
]

# Header bits that the slice ignores, as the interface specification's
# ingress header table gives them: bits 7:5 and 95:74 carry no field,
# address bits 5:0 (header bits 13:8) select a byte within the line, and tag
# bit 4 (header bit 72) is zero in every miss and ownership request that the
# slice sends, so a fill's tag is decoded without it.
[[allow]]
what   = "unread_input"
names  = ["in_hdr[5]", "in_hdr[6]", "in_hdr[7]", "in_hdr[8]", "in_hdr[9]", "in_hdr[10]",
          "in_hdr[11]", "in_hdr[12]", "in_hdr[13]", "in_hdr[72]", "in_hdr[74]", "in_hdr[75]",
          "in_hdr[76]", "in_hdr[77]", "in_hdr[78]", "in_hdr[79]", "in_hdr[80]", "in_hdr[81]",
          "in_hdr[82]", "in_hdr[83]", "in_hdr[84]", "in_hdr[85]", "in_hdr[86]", "in_hdr[87]",
          "in_hdr[88]", "in_hdr[89]", "in_hdr[90]", "in_hdr[91]", "in_hdr[92]", "in_hdr[93]",
          "in_hdr[94]", "in_hdr[95]"]
reason = "header bits that the ingress header layout leaves unassigned or ignores"
