include = "signoff/lorca_dfa.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/lorca_dfa.v"
def = "build/flow/final/lorca_dfa.def"
gds = "build/flow/final/lorca_dfa.gds"

# MODES

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MACROS

[[macro]]
name = "fakeram7_256x32"
model = ["model/sram_model.sv", "model/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["model/sram_model.sv", "model/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["model/sram_model.sv", "model/fakeram_256x128.sv"]

# SCAN

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# POWER

[power]
mode = "func"
workload = "test=workload"
# Supply bumps of 16 um on a 50 um array, VDD and VSS taking turns every
# 25 um along a row; each bump feeds the M9 straps of its rail beneath it.
# scripts/supply_bumps.py writes these from the layout and checks them.
sources.VDD = [
  ["M9", 15.444, 12.580], ["M9", 15.444, 18.580], ["M9", 15.444, 24.580],
  ["M9", 73.494, 12.580], ["M9", 73.494, 18.580], ["M9", 73.494, 24.580],
  ["M9", 61.884, 12.580], ["M9", 61.884, 18.580], ["M9", 61.884, 24.580],
  ["M9", 119.934, 12.580], ["M9", 119.934, 18.580], ["M9", 119.934, 24.580],
  ["M9", 166.374, 12.580], ["M9", 166.374, 18.580], ["M9", 166.374, 24.580],
  ["M9", 38.664, 62.580], ["M9", 38.664, 68.580], ["M9", 38.664, 74.580],
  ["M9", 96.714, 62.580], ["M9", 96.714, 68.580], ["M9", 96.714, 74.580],
  ["M9", 85.104, 62.580], ["M9", 85.104, 68.580], ["M9", 85.104, 74.580],
  ["M9", 143.154, 62.580], ["M9", 143.154, 68.580], ["M9", 143.154, 74.580],
  ["M9", 189.594, 62.580], ["M9", 189.594, 68.580], ["M9", 189.594, 74.580],
  ["M9", 15.444, 112.580], ["M9", 15.444, 118.580], ["M9", 15.444, 124.580],
  ["M9", 73.494, 112.580], ["M9", 73.494, 118.580], ["M9", 73.494, 124.580],
  ["M9", 61.884, 112.580], ["M9", 61.884, 118.580], ["M9", 61.884, 124.580],
  ["M9", 119.934, 112.580], ["M9", 119.934, 118.580], ["M9", 119.934, 124.580],
  ["M9", 166.374, 112.580], ["M9", 166.374, 118.580], ["M9", 166.374, 124.580],
]
sources.VSS = [
  ["M9", 44.469, 12.580], ["M9", 44.469, 18.580], ["M9", 44.469, 24.580],
  ["M9", 90.909, 12.580], ["M9", 90.909, 18.580], ["M9", 90.909, 24.580],
  ["M9", 148.959, 12.580], ["M9", 148.959, 18.580], ["M9", 148.959, 24.580],
  ["M9", 137.349, 12.580], ["M9", 137.349, 18.580], ["M9", 137.349, 24.580],
  ["M9", 195.399, 12.580], ["M9", 195.399, 18.580], ["M9", 195.399, 24.580],
  ["M9", 21.249, 62.580], ["M9", 21.249, 68.580], ["M9", 21.249, 74.580],
  ["M9", 9.639, 62.580], ["M9", 9.639, 68.580], ["M9", 9.639, 74.580],
  ["M9", 67.689, 62.580], ["M9", 67.689, 68.580], ["M9", 67.689, 74.580],
  ["M9", 114.129, 62.580], ["M9", 114.129, 68.580], ["M9", 114.129, 74.580],
  ["M9", 172.179, 62.580], ["M9", 172.179, 68.580], ["M9", 172.179, 74.580],
  ["M9", 160.569, 62.580], ["M9", 160.569, 68.580], ["M9", 160.569, 74.580],
  ["M9", 44.469, 112.580], ["M9", 44.469, 118.580], ["M9", 44.469, 124.580],
  ["M9", 90.909, 112.580], ["M9", 90.909, 118.580], ["M9", 90.909, 124.580],
  ["M9", 148.959, 112.580], ["M9", 148.959, 118.580], ["M9", 148.959, 124.580],
  ["M9", 137.349, 112.580], ["M9", 137.349, 118.580], ["M9", 137.349, 124.580],
  ["M9", 195.399, 112.580], ["M9", 195.399, 118.580], ["M9", 195.399, 124.580],
]
