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

# The top level feeds the bank where its M6 straps (21.6 um pitch, VSS then
# VDD 0.384 um above) cross the bank's M5 straps, one point a crossing.
sources.VDD = [
  ["M5", 0.492, 15.504], ["M5", 0.492, 37.104], ["M5", 0.492, 58.704], ["M5", 0.492, 80.304], ["M5", 0.492, 101.904], ["M5", 0.492, 123.504], ["M5", 0.492, 145.104], ["M5", 0.492, 166.704], ["M5", 0.492, 188.304],
  ["M5", 5.892, 15.504], ["M5", 5.892, 37.104], ["M5", 5.892, 58.704], ["M5", 5.892, 80.304], ["M5", 5.892, 101.904], ["M5", 5.892, 123.504], ["M5", 5.892, 145.104], ["M5", 5.892, 166.704], ["M5", 5.892, 188.304],
  ["M5", 11.292, 15.504], ["M5", 11.292, 37.104], ["M5", 11.292, 58.704], ["M5", 11.292, 80.304], ["M5", 11.292, 101.904], ["M5", 11.292, 123.504], ["M5", 11.292, 145.104], ["M5", 11.292, 166.704], ["M5", 11.292, 188.304],
  ["M5", 16.692, 15.504], ["M5", 16.692, 37.104], ["M5", 16.692, 58.704], ["M5", 16.692, 80.304], ["M5", 16.692, 101.904], ["M5", 16.692, 123.504], ["M5", 16.692, 145.104], ["M5", 16.692, 166.704], ["M5", 16.692, 188.304],
  ["M5", 22.092, 15.504], ["M5", 22.092, 37.104], ["M5", 22.092, 58.704], ["M5", 22.092, 80.304], ["M5", 22.092, 101.904], ["M5", 22.092, 123.504], ["M5", 22.092, 145.104], ["M5", 22.092, 166.704], ["M5", 22.092, 188.304],
  ["M5", 27.492, 15.504], ["M5", 27.492, 37.104], ["M5", 27.492, 58.704], ["M5", 27.492, 80.304], ["M5", 27.492, 101.904], ["M5", 27.492, 123.504], ["M5", 27.492, 145.104], ["M5", 27.492, 166.704], ["M5", 27.492, 188.304],
  ["M5", 32.892, 15.504], ["M5", 32.892, 37.104], ["M5", 32.892, 58.704], ["M5", 32.892, 80.304], ["M5", 32.892, 101.904], ["M5", 32.892, 123.504], ["M5", 32.892, 145.104], ["M5", 32.892, 166.704], ["M5", 32.892, 188.304],
  ["M5", 38.292, 15.504], ["M5", 38.292, 37.104], ["M5", 38.292, 58.704], ["M5", 38.292, 80.304], ["M5", 38.292, 101.904], ["M5", 38.292, 123.504], ["M5", 38.292, 145.104], ["M5", 38.292, 166.704], ["M5", 38.292, 188.304],
  ["M5", 43.692, 15.504], ["M5", 43.692, 37.104], ["M5", 43.692, 58.704], ["M5", 43.692, 80.304], ["M5", 43.692, 101.904], ["M5", 43.692, 123.504], ["M5", 43.692, 145.104], ["M5", 43.692, 166.704], ["M5", 43.692, 188.304],
  ["M5", 49.092, 15.504], ["M5", 49.092, 37.104], ["M5", 49.092, 58.704], ["M5", 49.092, 80.304], ["M5", 49.092, 101.904], ["M5", 49.092, 123.504], ["M5", 49.092, 145.104], ["M5", 49.092, 166.704], ["M5", 49.092, 188.304],
  ["M5", 54.492, 15.504], ["M5", 54.492, 37.104], ["M5", 54.492, 58.704], ["M5", 54.492, 80.304], ["M5", 54.492, 101.904], ["M5", 54.492, 123.504], ["M5", 54.492, 145.104], ["M5", 54.492, 166.704], ["M5", 54.492, 188.304],
  ["M5", 59.892, 15.504], ["M5", 59.892, 37.104], ["M5", 59.892, 58.704], ["M5", 59.892, 80.304], ["M5", 59.892, 101.904], ["M5", 59.892, 123.504], ["M5", 59.892, 145.104], ["M5", 59.892, 166.704], ["M5", 59.892, 188.304],
  ["M5", 65.292, 15.504], ["M5", 65.292, 37.104], ["M5", 65.292, 58.704], ["M5", 65.292, 80.304], ["M5", 65.292, 101.904], ["M5", 65.292, 123.504], ["M5", 65.292, 145.104], ["M5", 65.292, 166.704], ["M5", 65.292, 188.304],
  ["M5", 70.692, 15.504], ["M5", 70.692, 37.104], ["M5", 70.692, 58.704], ["M5", 70.692, 80.304], ["M5", 70.692, 101.904], ["M5", 70.692, 123.504], ["M5", 70.692, 145.104], ["M5", 70.692, 166.704], ["M5", 70.692, 188.304],
  ["M5", 76.092, 15.504], ["M5", 76.092, 37.104], ["M5", 76.092, 58.704], ["M5", 76.092, 80.304], ["M5", 76.092, 101.904], ["M5", 76.092, 123.504], ["M5", 76.092, 145.104], ["M5", 76.092, 166.704], ["M5", 76.092, 188.304],
  ["M5", 81.492, 15.504], ["M5", 81.492, 37.104], ["M5", 81.492, 58.704], ["M5", 81.492, 80.304], ["M5", 81.492, 101.904], ["M5", 81.492, 123.504], ["M5", 81.492, 145.104], ["M5", 81.492, 166.704], ["M5", 81.492, 188.304],
  ["M5", 86.892, 15.504], ["M5", 86.892, 37.104], ["M5", 86.892, 58.704], ["M5", 86.892, 80.304], ["M5", 86.892, 101.904], ["M5", 86.892, 123.504], ["M5", 86.892, 145.104], ["M5", 86.892, 166.704], ["M5", 86.892, 188.304],
  ["M5", 92.292, 15.504], ["M5", 92.292, 37.104], ["M5", 92.292, 58.704], ["M5", 92.292, 80.304], ["M5", 92.292, 101.904], ["M5", 92.292, 123.504], ["M5", 92.292, 145.104], ["M5", 92.292, 166.704], ["M5", 92.292, 188.304],
  ["M5", 97.692, 15.504], ["M5", 97.692, 37.104], ["M5", 97.692, 58.704], ["M5", 97.692, 80.304], ["M5", 97.692, 101.904], ["M5", 97.692, 123.504], ["M5", 97.692, 145.104], ["M5", 97.692, 166.704], ["M5", 97.692, 188.304],
  ["M5", 103.092, 15.504], ["M5", 103.092, 37.104], ["M5", 103.092, 58.704], ["M5", 103.092, 80.304], ["M5", 103.092, 101.904], ["M5", 103.092, 123.504], ["M5", 103.092, 145.104], ["M5", 103.092, 166.704], ["M5", 103.092, 188.304],
  ["M5", 108.492, 15.504], ["M5", 108.492, 37.104], ["M5", 108.492, 58.704], ["M5", 108.492, 80.304], ["M5", 108.492, 101.904], ["M5", 108.492, 123.504], ["M5", 108.492, 145.104], ["M5", 108.492, 166.704], ["M5", 108.492, 188.304],
  ["M5", 113.892, 15.504], ["M5", 113.892, 37.104], ["M5", 113.892, 58.704], ["M5", 113.892, 80.304], ["M5", 113.892, 101.904], ["M5", 113.892, 123.504], ["M5", 113.892, 145.104], ["M5", 113.892, 166.704], ["M5", 113.892, 188.304],
  ["M5", 119.292, 15.504], ["M5", 119.292, 37.104], ["M5", 119.292, 58.704], ["M5", 119.292, 80.304], ["M5", 119.292, 101.904], ["M5", 119.292, 123.504], ["M5", 119.292, 145.104], ["M5", 119.292, 166.704], ["M5", 119.292, 188.304],
  ["M5", 124.692, 15.504], ["M5", 124.692, 37.104], ["M5", 124.692, 58.704], ["M5", 124.692, 80.304], ["M5", 124.692, 101.904], ["M5", 124.692, 123.504], ["M5", 124.692, 145.104], ["M5", 124.692, 166.704], ["M5", 124.692, 188.304],
  ["M5", 130.092, 15.504], ["M5", 130.092, 37.104], ["M5", 130.092, 58.704], ["M5", 130.092, 80.304], ["M5", 130.092, 101.904], ["M5", 130.092, 123.504], ["M5", 130.092, 145.104], ["M5", 130.092, 166.704], ["M5", 130.092, 188.304],
  ["M5", 135.492, 15.504], ["M5", 135.492, 37.104], ["M5", 135.492, 58.704], ["M5", 135.492, 80.304], ["M5", 135.492, 101.904], ["M5", 135.492, 123.504], ["M5", 135.492, 145.104], ["M5", 135.492, 166.704], ["M5", 135.492, 188.304],
  ["M5", 140.892, 15.504], ["M5", 140.892, 37.104], ["M5", 140.892, 58.704], ["M5", 140.892, 80.304], ["M5", 140.892, 101.904], ["M5", 140.892, 123.504], ["M5", 140.892, 145.104], ["M5", 140.892, 166.704], ["M5", 140.892, 188.304],
  ["M5", 146.292, 15.504], ["M5", 146.292, 37.104], ["M5", 146.292, 58.704], ["M5", 146.292, 80.304], ["M5", 146.292, 101.904], ["M5", 146.292, 123.504], ["M5", 146.292, 145.104], ["M5", 146.292, 166.704], ["M5", 146.292, 188.304],
  ["M5", 151.692, 15.504], ["M5", 151.692, 37.104], ["M5", 151.692, 58.704], ["M5", 151.692, 80.304], ["M5", 151.692, 101.904], ["M5", 151.692, 123.504], ["M5", 151.692, 145.104], ["M5", 151.692, 166.704], ["M5", 151.692, 188.304],
  ["M5", 157.092, 15.504], ["M5", 157.092, 37.104], ["M5", 157.092, 58.704], ["M5", 157.092, 80.304], ["M5", 157.092, 101.904], ["M5", 157.092, 123.504], ["M5", 157.092, 145.104], ["M5", 157.092, 166.704], ["M5", 157.092, 188.304],
  ["M5", 162.492, 15.504], ["M5", 162.492, 37.104], ["M5", 162.492, 58.704], ["M5", 162.492, 80.304], ["M5", 162.492, 101.904], ["M5", 162.492, 123.504], ["M5", 162.492, 145.104], ["M5", 162.492, 166.704], ["M5", 162.492, 188.304],
  ["M5", 167.892, 15.504], ["M5", 167.892, 37.104], ["M5", 167.892, 58.704], ["M5", 167.892, 80.304], ["M5", 167.892, 101.904], ["M5", 167.892, 123.504], ["M5", 167.892, 145.104], ["M5", 167.892, 166.704], ["M5", 167.892, 188.304],
  ["M5", 173.292, 15.504], ["M5", 173.292, 37.104], ["M5", 173.292, 58.704], ["M5", 173.292, 80.304], ["M5", 173.292, 101.904], ["M5", 173.292, 123.504], ["M5", 173.292, 145.104], ["M5", 173.292, 166.704], ["M5", 173.292, 188.304],
  ["M5", 178.692, 15.504], ["M5", 178.692, 37.104], ["M5", 178.692, 58.704], ["M5", 178.692, 80.304], ["M5", 178.692, 101.904], ["M5", 178.692, 123.504], ["M5", 178.692, 145.104], ["M5", 178.692, 166.704], ["M5", 178.692, 188.304],
  ["M5", 184.092, 15.504], ["M5", 184.092, 37.104], ["M5", 184.092, 58.704], ["M5", 184.092, 80.304], ["M5", 184.092, 101.904], ["M5", 184.092, 123.504], ["M5", 184.092, 145.104], ["M5", 184.092, 166.704], ["M5", 184.092, 188.304],
  ["M5", 189.492, 15.504], ["M5", 189.492, 37.104], ["M5", 189.492, 58.704], ["M5", 189.492, 80.304], ["M5", 189.492, 101.904], ["M5", 189.492, 123.504], ["M5", 189.492, 145.104], ["M5", 189.492, 166.704], ["M5", 189.492, 188.304],
  ["M5", 194.892, 15.504], ["M5", 194.892, 37.104], ["M5", 194.892, 58.704], ["M5", 194.892, 80.304], ["M5", 194.892, 101.904], ["M5", 194.892, 123.504], ["M5", 194.892, 145.104], ["M5", 194.892, 166.704], ["M5", 194.892, 188.304],
  ["M5", 200.292, 15.504], ["M5", 200.292, 37.104], ["M5", 200.292, 58.704], ["M5", 200.292, 80.304], ["M5", 200.292, 101.904], ["M5", 200.292, 123.504], ["M5", 200.292, 145.104], ["M5", 200.292, 166.704], ["M5", 200.292, 188.304],
  ["M5", 205.692, 15.504], ["M5", 205.692, 37.104], ["M5", 205.692, 58.704], ["M5", 205.692, 80.304], ["M5", 205.692, 101.904], ["M5", 205.692, 123.504], ["M5", 205.692, 145.104], ["M5", 205.692, 166.704], ["M5", 205.692, 188.304],
  ["M5", 211.092, 15.504], ["M5", 211.092, 37.104], ["M5", 211.092, 58.704], ["M5", 211.092, 80.304], ["M5", 211.092, 101.904], ["M5", 211.092, 123.504], ["M5", 211.092, 145.104], ["M5", 211.092, 166.704], ["M5", 211.092, 188.304],
  ["M5", 216.492, 15.504], ["M5", 216.492, 37.104], ["M5", 216.492, 58.704], ["M5", 216.492, 80.304], ["M5", 216.492, 101.904], ["M5", 216.492, 123.504], ["M5", 216.492, 145.104], ["M5", 216.492, 166.704], ["M5", 216.492, 188.304],
  ["M5", 221.892, 15.504], ["M5", 221.892, 37.104], ["M5", 221.892, 58.704], ["M5", 221.892, 80.304], ["M5", 221.892, 101.904], ["M5", 221.892, 123.504], ["M5", 221.892, 145.104], ["M5", 221.892, 166.704], ["M5", 221.892, 188.304],
  ["M5", 227.292, 15.504], ["M5", 227.292, 37.104], ["M5", 227.292, 58.704], ["M5", 227.292, 80.304], ["M5", 227.292, 101.904], ["M5", 227.292, 123.504], ["M5", 227.292, 145.104], ["M5", 227.292, 166.704], ["M5", 227.292, 188.304],
  ["M5", 232.692, 15.504], ["M5", 232.692, 37.104], ["M5", 232.692, 58.704], ["M5", 232.692, 80.304], ["M5", 232.692, 101.904], ["M5", 232.692, 123.504], ["M5", 232.692, 145.104], ["M5", 232.692, 166.704], ["M5", 232.692, 188.304],
  ["M5", 238.092, 15.504], ["M5", 238.092, 37.104], ["M5", 238.092, 58.704], ["M5", 238.092, 80.304], ["M5", 238.092, 101.904], ["M5", 238.092, 123.504], ["M5", 238.092, 145.104], ["M5", 238.092, 166.704], ["M5", 238.092, 188.304],
  ["M5", 243.492, 15.504], ["M5", 243.492, 37.104], ["M5", 243.492, 58.704], ["M5", 243.492, 80.304], ["M5", 243.492, 101.904], ["M5", 243.492, 123.504], ["M5", 243.492, 145.104], ["M5", 243.492, 166.704], ["M5", 243.492, 188.304],
  ["M5", 248.892, 15.504], ["M5", 248.892, 37.104], ["M5", 248.892, 58.704], ["M5", 248.892, 80.304], ["M5", 248.892, 101.904], ["M5", 248.892, 123.504], ["M5", 248.892, 145.104], ["M5", 248.892, 166.704], ["M5", 248.892, 188.304],
  ["M5", 254.292, 15.504], ["M5", 254.292, 37.104], ["M5", 254.292, 58.704], ["M5", 254.292, 80.304], ["M5", 254.292, 101.904], ["M5", 254.292, 123.504], ["M5", 254.292, 145.104], ["M5", 254.292, 166.704], ["M5", 254.292, 188.304],
  ["M5", 259.692, 15.504], ["M5", 259.692, 37.104], ["M5", 259.692, 58.704], ["M5", 259.692, 80.304], ["M5", 259.692, 101.904], ["M5", 259.692, 123.504], ["M5", 259.692, 145.104], ["M5", 259.692, 166.704], ["M5", 259.692, 188.304],
  ["M5", 265.092, 15.504], ["M5", 265.092, 37.104], ["M5", 265.092, 58.704], ["M5", 265.092, 80.304], ["M5", 265.092, 101.904], ["M5", 265.092, 123.504], ["M5", 265.092, 145.104], ["M5", 265.092, 166.704], ["M5", 265.092, 188.304],
  ["M5", 270.492, 15.504], ["M5", 270.492, 37.104], ["M5", 270.492, 58.704], ["M5", 270.492, 80.304], ["M5", 270.492, 101.904], ["M5", 270.492, 123.504], ["M5", 270.492, 145.104], ["M5", 270.492, 166.704], ["M5", 270.492, 188.304],
]
sources.VSS = [
  ["M5", 0.300, 15.120], ["M5", 0.300, 36.720], ["M5", 0.300, 58.320], ["M5", 0.300, 79.920], ["M5", 0.300, 101.520], ["M5", 0.300, 123.120], ["M5", 0.300, 144.720], ["M5", 0.300, 166.320], ["M5", 0.300, 187.920],
  ["M5", 5.700, 15.120], ["M5", 5.700, 36.720], ["M5", 5.700, 58.320], ["M5", 5.700, 79.920], ["M5", 5.700, 101.520], ["M5", 5.700, 123.120], ["M5", 5.700, 144.720], ["M5", 5.700, 166.320], ["M5", 5.700, 187.920],
  ["M5", 11.100, 15.120], ["M5", 11.100, 36.720], ["M5", 11.100, 58.320], ["M5", 11.100, 79.920], ["M5", 11.100, 101.520], ["M5", 11.100, 123.120], ["M5", 11.100, 144.720], ["M5", 11.100, 166.320], ["M5", 11.100, 187.920],
  ["M5", 16.500, 15.120], ["M5", 16.500, 36.720], ["M5", 16.500, 58.320], ["M5", 16.500, 79.920], ["M5", 16.500, 101.520], ["M5", 16.500, 123.120], ["M5", 16.500, 144.720], ["M5", 16.500, 166.320], ["M5", 16.500, 187.920],
  ["M5", 21.900, 15.120], ["M5", 21.900, 36.720], ["M5", 21.900, 58.320], ["M5", 21.900, 79.920], ["M5", 21.900, 101.520], ["M5", 21.900, 123.120], ["M5", 21.900, 144.720], ["M5", 21.900, 166.320], ["M5", 21.900, 187.920],
  ["M5", 27.300, 15.120], ["M5", 27.300, 36.720], ["M5", 27.300, 58.320], ["M5", 27.300, 79.920], ["M5", 27.300, 101.520], ["M5", 27.300, 123.120], ["M5", 27.300, 144.720], ["M5", 27.300, 166.320], ["M5", 27.300, 187.920],
  ["M5", 32.700, 15.120], ["M5", 32.700, 36.720], ["M5", 32.700, 58.320], ["M5", 32.700, 79.920], ["M5", 32.700, 101.520], ["M5", 32.700, 123.120], ["M5", 32.700, 144.720], ["M5", 32.700, 166.320], ["M5", 32.700, 187.920],
  ["M5", 38.100, 15.120], ["M5", 38.100, 36.720], ["M5", 38.100, 58.320], ["M5", 38.100, 79.920], ["M5", 38.100, 101.520], ["M5", 38.100, 123.120], ["M5", 38.100, 144.720], ["M5", 38.100, 166.320], ["M5", 38.100, 187.920],
  ["M5", 43.500, 15.120], ["M5", 43.500, 36.720], ["M5", 43.500, 58.320], ["M5", 43.500, 79.920], ["M5", 43.500, 101.520], ["M5", 43.500, 123.120], ["M5", 43.500, 144.720], ["M5", 43.500, 166.320], ["M5", 43.500, 187.920],
  ["M5", 48.900, 15.120], ["M5", 48.900, 36.720], ["M5", 48.900, 58.320], ["M5", 48.900, 79.920], ["M5", 48.900, 101.520], ["M5", 48.900, 123.120], ["M5", 48.900, 144.720], ["M5", 48.900, 166.320], ["M5", 48.900, 187.920],
  ["M5", 54.300, 15.120], ["M5", 54.300, 36.720], ["M5", 54.300, 58.320], ["M5", 54.300, 79.920], ["M5", 54.300, 101.520], ["M5", 54.300, 123.120], ["M5", 54.300, 144.720], ["M5", 54.300, 166.320], ["M5", 54.300, 187.920],
  ["M5", 59.700, 15.120], ["M5", 59.700, 36.720], ["M5", 59.700, 58.320], ["M5", 59.700, 79.920], ["M5", 59.700, 101.520], ["M5", 59.700, 123.120], ["M5", 59.700, 144.720], ["M5", 59.700, 166.320], ["M5", 59.700, 187.920],
  ["M5", 65.100, 15.120], ["M5", 65.100, 36.720], ["M5", 65.100, 58.320], ["M5", 65.100, 79.920], ["M5", 65.100, 101.520], ["M5", 65.100, 123.120], ["M5", 65.100, 144.720], ["M5", 65.100, 166.320], ["M5", 65.100, 187.920],
  ["M5", 70.500, 15.120], ["M5", 70.500, 36.720], ["M5", 70.500, 58.320], ["M5", 70.500, 79.920], ["M5", 70.500, 101.520], ["M5", 70.500, 123.120], ["M5", 70.500, 144.720], ["M5", 70.500, 166.320], ["M5", 70.500, 187.920],
  ["M5", 75.900, 15.120], ["M5", 75.900, 36.720], ["M5", 75.900, 58.320], ["M5", 75.900, 79.920], ["M5", 75.900, 101.520], ["M5", 75.900, 123.120], ["M5", 75.900, 144.720], ["M5", 75.900, 166.320], ["M5", 75.900, 187.920],
  ["M5", 81.300, 15.120], ["M5", 81.300, 36.720], ["M5", 81.300, 58.320], ["M5", 81.300, 79.920], ["M5", 81.300, 101.520], ["M5", 81.300, 123.120], ["M5", 81.300, 144.720], ["M5", 81.300, 166.320], ["M5", 81.300, 187.920],
  ["M5", 86.700, 15.120], ["M5", 86.700, 36.720], ["M5", 86.700, 58.320], ["M5", 86.700, 79.920], ["M5", 86.700, 101.520], ["M5", 86.700, 123.120], ["M5", 86.700, 144.720], ["M5", 86.700, 166.320], ["M5", 86.700, 187.920],
  ["M5", 92.100, 15.120], ["M5", 92.100, 36.720], ["M5", 92.100, 58.320], ["M5", 92.100, 79.920], ["M5", 92.100, 101.520], ["M5", 92.100, 123.120], ["M5", 92.100, 144.720], ["M5", 92.100, 166.320], ["M5", 92.100, 187.920],
  ["M5", 97.500, 15.120], ["M5", 97.500, 36.720], ["M5", 97.500, 58.320], ["M5", 97.500, 79.920], ["M5", 97.500, 101.520], ["M5", 97.500, 123.120], ["M5", 97.500, 144.720], ["M5", 97.500, 166.320], ["M5", 97.500, 187.920],
  ["M5", 102.900, 15.120], ["M5", 102.900, 36.720], ["M5", 102.900, 58.320], ["M5", 102.900, 79.920], ["M5", 102.900, 101.520], ["M5", 102.900, 123.120], ["M5", 102.900, 144.720], ["M5", 102.900, 166.320], ["M5", 102.900, 187.920],
  ["M5", 108.300, 15.120], ["M5", 108.300, 36.720], ["M5", 108.300, 58.320], ["M5", 108.300, 79.920], ["M5", 108.300, 101.520], ["M5", 108.300, 123.120], ["M5", 108.300, 144.720], ["M5", 108.300, 166.320], ["M5", 108.300, 187.920],
  ["M5", 113.700, 15.120], ["M5", 113.700, 36.720], ["M5", 113.700, 58.320], ["M5", 113.700, 79.920], ["M5", 113.700, 101.520], ["M5", 113.700, 123.120], ["M5", 113.700, 144.720], ["M5", 113.700, 166.320], ["M5", 113.700, 187.920],
  ["M5", 119.100, 15.120], ["M5", 119.100, 36.720], ["M5", 119.100, 58.320], ["M5", 119.100, 79.920], ["M5", 119.100, 101.520], ["M5", 119.100, 123.120], ["M5", 119.100, 144.720], ["M5", 119.100, 166.320], ["M5", 119.100, 187.920],
  ["M5", 124.500, 15.120], ["M5", 124.500, 36.720], ["M5", 124.500, 58.320], ["M5", 124.500, 79.920], ["M5", 124.500, 101.520], ["M5", 124.500, 123.120], ["M5", 124.500, 144.720], ["M5", 124.500, 166.320], ["M5", 124.500, 187.920],
  ["M5", 129.900, 15.120], ["M5", 129.900, 36.720], ["M5", 129.900, 58.320], ["M5", 129.900, 79.920], ["M5", 129.900, 101.520], ["M5", 129.900, 123.120], ["M5", 129.900, 144.720], ["M5", 129.900, 166.320], ["M5", 129.900, 187.920],
  ["M5", 135.300, 15.120], ["M5", 135.300, 36.720], ["M5", 135.300, 58.320], ["M5", 135.300, 79.920], ["M5", 135.300, 101.520], ["M5", 135.300, 123.120], ["M5", 135.300, 144.720], ["M5", 135.300, 166.320], ["M5", 135.300, 187.920],
  ["M5", 140.700, 15.120], ["M5", 140.700, 36.720], ["M5", 140.700, 58.320], ["M5", 140.700, 79.920], ["M5", 140.700, 101.520], ["M5", 140.700, 123.120], ["M5", 140.700, 144.720], ["M5", 140.700, 166.320], ["M5", 140.700, 187.920],
  ["M5", 146.100, 15.120], ["M5", 146.100, 36.720], ["M5", 146.100, 58.320], ["M5", 146.100, 79.920], ["M5", 146.100, 101.520], ["M5", 146.100, 123.120], ["M5", 146.100, 144.720], ["M5", 146.100, 166.320], ["M5", 146.100, 187.920],
  ["M5", 151.500, 15.120], ["M5", 151.500, 36.720], ["M5", 151.500, 58.320], ["M5", 151.500, 79.920], ["M5", 151.500, 101.520], ["M5", 151.500, 123.120], ["M5", 151.500, 144.720], ["M5", 151.500, 166.320], ["M5", 151.500, 187.920],
  ["M5", 156.900, 15.120], ["M5", 156.900, 36.720], ["M5", 156.900, 58.320], ["M5", 156.900, 79.920], ["M5", 156.900, 101.520], ["M5", 156.900, 123.120], ["M5", 156.900, 144.720], ["M5", 156.900, 166.320], ["M5", 156.900, 187.920],
  ["M5", 162.300, 15.120], ["M5", 162.300, 36.720], ["M5", 162.300, 58.320], ["M5", 162.300, 79.920], ["M5", 162.300, 101.520], ["M5", 162.300, 123.120], ["M5", 162.300, 144.720], ["M5", 162.300, 166.320], ["M5", 162.300, 187.920],
  ["M5", 167.700, 15.120], ["M5", 167.700, 36.720], ["M5", 167.700, 58.320], ["M5", 167.700, 79.920], ["M5", 167.700, 101.520], ["M5", 167.700, 123.120], ["M5", 167.700, 144.720], ["M5", 167.700, 166.320], ["M5", 167.700, 187.920],
  ["M5", 173.100, 15.120], ["M5", 173.100, 36.720], ["M5", 173.100, 58.320], ["M5", 173.100, 79.920], ["M5", 173.100, 101.520], ["M5", 173.100, 123.120], ["M5", 173.100, 144.720], ["M5", 173.100, 166.320], ["M5", 173.100, 187.920],
  ["M5", 178.500, 15.120], ["M5", 178.500, 36.720], ["M5", 178.500, 58.320], ["M5", 178.500, 79.920], ["M5", 178.500, 101.520], ["M5", 178.500, 123.120], ["M5", 178.500, 144.720], ["M5", 178.500, 166.320], ["M5", 178.500, 187.920],
  ["M5", 183.900, 15.120], ["M5", 183.900, 36.720], ["M5", 183.900, 58.320], ["M5", 183.900, 79.920], ["M5", 183.900, 101.520], ["M5", 183.900, 123.120], ["M5", 183.900, 144.720], ["M5", 183.900, 166.320], ["M5", 183.900, 187.920],
  ["M5", 189.300, 15.120], ["M5", 189.300, 36.720], ["M5", 189.300, 58.320], ["M5", 189.300, 79.920], ["M5", 189.300, 101.520], ["M5", 189.300, 123.120], ["M5", 189.300, 144.720], ["M5", 189.300, 166.320], ["M5", 189.300, 187.920],
  ["M5", 194.700, 15.120], ["M5", 194.700, 36.720], ["M5", 194.700, 58.320], ["M5", 194.700, 79.920], ["M5", 194.700, 101.520], ["M5", 194.700, 123.120], ["M5", 194.700, 144.720], ["M5", 194.700, 166.320], ["M5", 194.700, 187.920],
  ["M5", 200.100, 15.120], ["M5", 200.100, 36.720], ["M5", 200.100, 58.320], ["M5", 200.100, 79.920], ["M5", 200.100, 101.520], ["M5", 200.100, 123.120], ["M5", 200.100, 144.720], ["M5", 200.100, 166.320], ["M5", 200.100, 187.920],
  ["M5", 205.500, 15.120], ["M5", 205.500, 36.720], ["M5", 205.500, 58.320], ["M5", 205.500, 79.920], ["M5", 205.500, 101.520], ["M5", 205.500, 123.120], ["M5", 205.500, 144.720], ["M5", 205.500, 166.320], ["M5", 205.500, 187.920],
  ["M5", 210.900, 15.120], ["M5", 210.900, 36.720], ["M5", 210.900, 58.320], ["M5", 210.900, 79.920], ["M5", 210.900, 101.520], ["M5", 210.900, 123.120], ["M5", 210.900, 144.720], ["M5", 210.900, 166.320], ["M5", 210.900, 187.920],
  ["M5", 216.300, 15.120], ["M5", 216.300, 36.720], ["M5", 216.300, 58.320], ["M5", 216.300, 79.920], ["M5", 216.300, 101.520], ["M5", 216.300, 123.120], ["M5", 216.300, 144.720], ["M5", 216.300, 166.320], ["M5", 216.300, 187.920],
  ["M5", 221.700, 15.120], ["M5", 221.700, 36.720], ["M5", 221.700, 58.320], ["M5", 221.700, 79.920], ["M5", 221.700, 101.520], ["M5", 221.700, 123.120], ["M5", 221.700, 144.720], ["M5", 221.700, 166.320], ["M5", 221.700, 187.920],
  ["M5", 227.100, 15.120], ["M5", 227.100, 36.720], ["M5", 227.100, 58.320], ["M5", 227.100, 79.920], ["M5", 227.100, 101.520], ["M5", 227.100, 123.120], ["M5", 227.100, 144.720], ["M5", 227.100, 166.320], ["M5", 227.100, 187.920],
  ["M5", 232.500, 15.120], ["M5", 232.500, 36.720], ["M5", 232.500, 58.320], ["M5", 232.500, 79.920], ["M5", 232.500, 101.520], ["M5", 232.500, 123.120], ["M5", 232.500, 144.720], ["M5", 232.500, 166.320], ["M5", 232.500, 187.920],
  ["M5", 237.900, 15.120], ["M5", 237.900, 36.720], ["M5", 237.900, 58.320], ["M5", 237.900, 79.920], ["M5", 237.900, 101.520], ["M5", 237.900, 123.120], ["M5", 237.900, 144.720], ["M5", 237.900, 166.320], ["M5", 237.900, 187.920],
  ["M5", 243.300, 15.120], ["M5", 243.300, 36.720], ["M5", 243.300, 58.320], ["M5", 243.300, 79.920], ["M5", 243.300, 101.520], ["M5", 243.300, 123.120], ["M5", 243.300, 144.720], ["M5", 243.300, 166.320], ["M5", 243.300, 187.920],
  ["M5", 248.700, 15.120], ["M5", 248.700, 36.720], ["M5", 248.700, 58.320], ["M5", 248.700, 79.920], ["M5", 248.700, 101.520], ["M5", 248.700, 123.120], ["M5", 248.700, 144.720], ["M5", 248.700, 166.320], ["M5", 248.700, 187.920],
  ["M5", 254.100, 15.120], ["M5", 254.100, 36.720], ["M5", 254.100, 58.320], ["M5", 254.100, 79.920], ["M5", 254.100, 101.520], ["M5", 254.100, 123.120], ["M5", 254.100, 144.720], ["M5", 254.100, 166.320], ["M5", 254.100, 187.920],
  ["M5", 259.500, 15.120], ["M5", 259.500, 36.720], ["M5", 259.500, 58.320], ["M5", 259.500, 79.920], ["M5", 259.500, 101.520], ["M5", 259.500, 123.120], ["M5", 259.500, 144.720], ["M5", 259.500, 166.320], ["M5", 259.500, 187.920],
  ["M5", 264.900, 15.120], ["M5", 264.900, 36.720], ["M5", 264.900, 58.320], ["M5", 264.900, 79.920], ["M5", 264.900, 101.520], ["M5", 264.900, 123.120], ["M5", 264.900, 144.720], ["M5", 264.900, 166.320], ["M5", 264.900, 187.920],
  ["M5", 270.300, 15.120], ["M5", 270.300, 36.720], ["M5", 270.300, 58.320], ["M5", 270.300, 79.920], ["M5", 270.300, 101.520], ["M5", 270.300, 123.120], ["M5", 270.300, 144.720], ["M5", 270.300, 166.320], ["M5", 270.300, 187.920],
]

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
