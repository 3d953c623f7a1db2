include = "signoff/fwd_top.limits.toml"
design = "designs/fwd_top.json"

# The merged GDS holds eight partitions, and the deck takes several times a block's time on it
patience = 3

[files]
synth = "$build/fwd_top/synth.v"
def = "$build/fwd_top/final.def"
gds = "$build/fwd_top/final.gds"

# The flow's build folder and the partition's views in it. A trial run can judge another folder
# with -D build=FOLDER (and its views with -D port_views=FOLDER/fwd_port/views), and an early run
# another set of views with -D port_views=FOLDER.
[vars]
build = "build"
port_views = "build/fwd_port/views"

[[mode]]
name = "func"
sdc = ["constraints/fwd_top.func.sdc"]
corners = ["SS", "TT", "FF"]

# In shift every partition runs on scan_clk behind its own clock muxes, which only its shift-mode views
# show. A macro's Liberty is chosen by corner, so shift is timed at corners of its own. They take the
# same cells and RC as SS, TT and FF, and the partition's shift-mode views.
[[mode]]
name = "shift"
sdc = ["constraints/fwd_top.shift.sdc"]
corners = ["SS_rcmax", "TT_rcnom", "FF_rcmin"]

[[corner]]
name = "SS"

[[corner]]
name = "TT"

[[corner]]
name = "FF"

[[corner]]
name = "SS_rcmax"

[[corner]]
name = "TT_rcnom"

[[corner]]
name = "FF_rcmin"

[[macro]]
name = "fwd_port"
lef = "$port_views/fwd_port.lef"
gds = "$build/fwd_port/final.gds"

[macro.lib]
SS = "$port_views/fwd_port_ss.lib"
TT = "$port_views/fwd_port_tt.lib"
FF = "$port_views/fwd_port_ff.lib"
SS_rcmax = "$port_views/fwd_port_shift_ss.lib"
TT_rcnom = "$port_views/fwd_port_shift_tt.lib"
FF_rcmin = "$port_views/fwd_port_shift_ff.lib"

[[macro]]
name = "fakeram_256x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib" }
model = ["models/fakeram_256x64.sv"]

# Inside every partition
[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["models/fakeregfile_128x64.sv"]

[routing]
top_supply_layer = "M9"

# Bumps of each rail at a 40 um pitch, VDD and VSS in a checkerboard, over the M9 straps that the grid
# puts at 15 um (VDD) and 35 um (VSS) from the die's west edge and every 40 um on. Each bump feeds
# its strap at three points across its pad. The sources lines are written by
#   scripts/bump_sources.py --die 410.4 510.3 --vdd 15 35 --vss 35 15
[power]
workload = "test=workload"
sources.VDD = [
  ["M9", 15.00, 29.00], ["M9", 15.00, 35.00], ["M9", 15.00, 41.00], ["M9", 55.00, 29.00], ["M9", 55.00, 35.00], ["M9", 55.00, 41.00], ["M9", 95.00, 29.00], ["M9", 95.00, 35.00], ["M9", 95.00, 41.00], ["M9", 135.00, 29.00], ["M9", 135.00, 35.00], ["M9", 135.00, 41.00], ["M9", 175.00, 29.00], ["M9", 175.00, 35.00], ["M9", 175.00, 41.00], ["M9", 215.00, 29.00], ["M9", 215.00, 35.00], ["M9", 215.00, 41.00], ["M9", 255.00, 29.00], ["M9", 255.00, 35.00], ["M9", 255.00, 41.00], ["M9", 295.00, 29.00], ["M9", 295.00, 35.00], ["M9", 295.00, 41.00], ["M9", 335.00, 29.00], ["M9", 335.00, 35.00], ["M9", 335.00, 41.00], ["M9", 375.00, 29.00], ["M9", 375.00, 35.00], ["M9", 375.00, 41.00],
  ["M9", 15.00, 69.00], ["M9", 15.00, 75.00], ["M9", 15.00, 81.00], ["M9", 55.00, 69.00], ["M9", 55.00, 75.00], ["M9", 55.00, 81.00], ["M9", 95.00, 69.00], ["M9", 95.00, 75.00], ["M9", 95.00, 81.00], ["M9", 135.00, 69.00], ["M9", 135.00, 75.00], ["M9", 135.00, 81.00], ["M9", 175.00, 69.00], ["M9", 175.00, 75.00], ["M9", 175.00, 81.00], ["M9", 215.00, 69.00], ["M9", 215.00, 75.00], ["M9", 215.00, 81.00], ["M9", 255.00, 69.00], ["M9", 255.00, 75.00], ["M9", 255.00, 81.00], ["M9", 295.00, 69.00], ["M9", 295.00, 75.00], ["M9", 295.00, 81.00], ["M9", 335.00, 69.00], ["M9", 335.00, 75.00], ["M9", 335.00, 81.00], ["M9", 375.00, 69.00], ["M9", 375.00, 75.00], ["M9", 375.00, 81.00],
  ["M9", 15.00, 109.00], ["M9", 15.00, 115.00], ["M9", 15.00, 121.00], ["M9", 55.00, 109.00], ["M9", 55.00, 115.00], ["M9", 55.00, 121.00], ["M9", 95.00, 109.00], ["M9", 95.00, 115.00], ["M9", 95.00, 121.00], ["M9", 135.00, 109.00], ["M9", 135.00, 115.00], ["M9", 135.00, 121.00], ["M9", 175.00, 109.00], ["M9", 175.00, 115.00], ["M9", 175.00, 121.00], ["M9", 215.00, 109.00], ["M9", 215.00, 115.00], ["M9", 215.00, 121.00], ["M9", 255.00, 109.00], ["M9", 255.00, 115.00], ["M9", 255.00, 121.00], ["M9", 295.00, 109.00], ["M9", 295.00, 115.00], ["M9", 295.00, 121.00], ["M9", 335.00, 109.00], ["M9", 335.00, 115.00], ["M9", 335.00, 121.00], ["M9", 375.00, 109.00], ["M9", 375.00, 115.00], ["M9", 375.00, 121.00],
  ["M9", 15.00, 149.00], ["M9", 15.00, 155.00], ["M9", 15.00, 161.00], ["M9", 55.00, 149.00], ["M9", 55.00, 155.00], ["M9", 55.00, 161.00], ["M9", 95.00, 149.00], ["M9", 95.00, 155.00], ["M9", 95.00, 161.00], ["M9", 135.00, 149.00], ["M9", 135.00, 155.00], ["M9", 135.00, 161.00], ["M9", 175.00, 149.00], ["M9", 175.00, 155.00], ["M9", 175.00, 161.00], ["M9", 215.00, 149.00], ["M9", 215.00, 155.00], ["M9", 215.00, 161.00], ["M9", 255.00, 149.00], ["M9", 255.00, 155.00], ["M9", 255.00, 161.00], ["M9", 295.00, 149.00], ["M9", 295.00, 155.00], ["M9", 295.00, 161.00], ["M9", 335.00, 149.00], ["M9", 335.00, 155.00], ["M9", 335.00, 161.00], ["M9", 375.00, 149.00], ["M9", 375.00, 155.00], ["M9", 375.00, 161.00],
  ["M9", 15.00, 189.00], ["M9", 15.00, 195.00], ["M9", 15.00, 201.00], ["M9", 55.00, 189.00], ["M9", 55.00, 195.00], ["M9", 55.00, 201.00], ["M9", 95.00, 189.00], ["M9", 95.00, 195.00], ["M9", 95.00, 201.00], ["M9", 135.00, 189.00], ["M9", 135.00, 195.00], ["M9", 135.00, 201.00], ["M9", 175.00, 189.00], ["M9", 175.00, 195.00], ["M9", 175.00, 201.00], ["M9", 215.00, 189.00], ["M9", 215.00, 195.00], ["M9", 215.00, 201.00], ["M9", 255.00, 189.00], ["M9", 255.00, 195.00], ["M9", 255.00, 201.00], ["M9", 295.00, 189.00], ["M9", 295.00, 195.00], ["M9", 295.00, 201.00], ["M9", 335.00, 189.00], ["M9", 335.00, 195.00], ["M9", 335.00, 201.00], ["M9", 375.00, 189.00], ["M9", 375.00, 195.00], ["M9", 375.00, 201.00],
  ["M9", 15.00, 229.00], ["M9", 15.00, 235.00], ["M9", 15.00, 241.00], ["M9", 55.00, 229.00], ["M9", 55.00, 235.00], ["M9", 55.00, 241.00], ["M9", 95.00, 229.00], ["M9", 95.00, 235.00], ["M9", 95.00, 241.00], ["M9", 135.00, 229.00], ["M9", 135.00, 235.00], ["M9", 135.00, 241.00], ["M9", 175.00, 229.00], ["M9", 175.00, 235.00], ["M9", 175.00, 241.00], ["M9", 215.00, 229.00], ["M9", 215.00, 235.00], ["M9", 215.00, 241.00], ["M9", 255.00, 229.00], ["M9", 255.00, 235.00], ["M9", 255.00, 241.00], ["M9", 295.00, 229.00], ["M9", 295.00, 235.00], ["M9", 295.00, 241.00], ["M9", 335.00, 229.00], ["M9", 335.00, 235.00], ["M9", 335.00, 241.00], ["M9", 375.00, 229.00], ["M9", 375.00, 235.00], ["M9", 375.00, 241.00],
  ["M9", 15.00, 269.00], ["M9", 15.00, 275.00], ["M9", 15.00, 281.00], ["M9", 55.00, 269.00], ["M9", 55.00, 275.00], ["M9", 55.00, 281.00], ["M9", 95.00, 269.00], ["M9", 95.00, 275.00], ["M9", 95.00, 281.00], ["M9", 135.00, 269.00], ["M9", 135.00, 275.00], ["M9", 135.00, 281.00], ["M9", 175.00, 269.00], ["M9", 175.00, 275.00], ["M9", 175.00, 281.00], ["M9", 215.00, 269.00], ["M9", 215.00, 275.00], ["M9", 215.00, 281.00], ["M9", 255.00, 269.00], ["M9", 255.00, 275.00], ["M9", 255.00, 281.00], ["M9", 295.00, 269.00], ["M9", 295.00, 275.00], ["M9", 295.00, 281.00], ["M9", 335.00, 269.00], ["M9", 335.00, 275.00], ["M9", 335.00, 281.00], ["M9", 375.00, 269.00], ["M9", 375.00, 275.00], ["M9", 375.00, 281.00],
  ["M9", 15.00, 309.00], ["M9", 15.00, 315.00], ["M9", 15.00, 321.00], ["M9", 55.00, 309.00], ["M9", 55.00, 315.00], ["M9", 55.00, 321.00], ["M9", 95.00, 309.00], ["M9", 95.00, 315.00], ["M9", 95.00, 321.00], ["M9", 135.00, 309.00], ["M9", 135.00, 315.00], ["M9", 135.00, 321.00], ["M9", 175.00, 309.00], ["M9", 175.00, 315.00], ["M9", 175.00, 321.00], ["M9", 215.00, 309.00], ["M9", 215.00, 315.00], ["M9", 215.00, 321.00], ["M9", 255.00, 309.00], ["M9", 255.00, 315.00], ["M9", 255.00, 321.00], ["M9", 295.00, 309.00], ["M9", 295.00, 315.00], ["M9", 295.00, 321.00], ["M9", 335.00, 309.00], ["M9", 335.00, 315.00], ["M9", 335.00, 321.00], ["M9", 375.00, 309.00], ["M9", 375.00, 315.00], ["M9", 375.00, 321.00],
  ["M9", 15.00, 349.00], ["M9", 15.00, 355.00], ["M9", 15.00, 361.00], ["M9", 55.00, 349.00], ["M9", 55.00, 355.00], ["M9", 55.00, 361.00], ["M9", 95.00, 349.00], ["M9", 95.00, 355.00], ["M9", 95.00, 361.00], ["M9", 135.00, 349.00], ["M9", 135.00, 355.00], ["M9", 135.00, 361.00], ["M9", 175.00, 349.00], ["M9", 175.00, 355.00], ["M9", 175.00, 361.00], ["M9", 215.00, 349.00], ["M9", 215.00, 355.00], ["M9", 215.00, 361.00], ["M9", 255.00, 349.00], ["M9", 255.00, 355.00], ["M9", 255.00, 361.00], ["M9", 295.00, 349.00], ["M9", 295.00, 355.00], ["M9", 295.00, 361.00], ["M9", 335.00, 349.00], ["M9", 335.00, 355.00], ["M9", 335.00, 361.00], ["M9", 375.00, 349.00], ["M9", 375.00, 355.00], ["M9", 375.00, 361.00],
  ["M9", 15.00, 389.00], ["M9", 15.00, 395.00], ["M9", 15.00, 401.00], ["M9", 55.00, 389.00], ["M9", 55.00, 395.00], ["M9", 55.00, 401.00], ["M9", 95.00, 389.00], ["M9", 95.00, 395.00], ["M9", 95.00, 401.00], ["M9", 135.00, 389.00], ["M9", 135.00, 395.00], ["M9", 135.00, 401.00], ["M9", 175.00, 389.00], ["M9", 175.00, 395.00], ["M9", 175.00, 401.00], ["M9", 215.00, 389.00], ["M9", 215.00, 395.00], ["M9", 215.00, 401.00], ["M9", 255.00, 389.00], ["M9", 255.00, 395.00], ["M9", 255.00, 401.00], ["M9", 295.00, 389.00], ["M9", 295.00, 395.00], ["M9", 295.00, 401.00], ["M9", 335.00, 389.00], ["M9", 335.00, 395.00], ["M9", 335.00, 401.00], ["M9", 375.00, 389.00], ["M9", 375.00, 395.00], ["M9", 375.00, 401.00],
  ["M9", 15.00, 429.00], ["M9", 15.00, 435.00], ["M9", 15.00, 441.00], ["M9", 55.00, 429.00], ["M9", 55.00, 435.00], ["M9", 55.00, 441.00], ["M9", 95.00, 429.00], ["M9", 95.00, 435.00], ["M9", 95.00, 441.00], ["M9", 135.00, 429.00], ["M9", 135.00, 435.00], ["M9", 135.00, 441.00], ["M9", 175.00, 429.00], ["M9", 175.00, 435.00], ["M9", 175.00, 441.00], ["M9", 215.00, 429.00], ["M9", 215.00, 435.00], ["M9", 215.00, 441.00], ["M9", 255.00, 429.00], ["M9", 255.00, 435.00], ["M9", 255.00, 441.00], ["M9", 295.00, 429.00], ["M9", 295.00, 435.00], ["M9", 295.00, 441.00], ["M9", 335.00, 429.00], ["M9", 335.00, 435.00], ["M9", 335.00, 441.00], ["M9", 375.00, 429.00], ["M9", 375.00, 435.00], ["M9", 375.00, 441.00],
  ["M9", 15.00, 469.00], ["M9", 15.00, 475.00], ["M9", 15.00, 481.00], ["M9", 55.00, 469.00], ["M9", 55.00, 475.00], ["M9", 55.00, 481.00], ["M9", 95.00, 469.00], ["M9", 95.00, 475.00], ["M9", 95.00, 481.00], ["M9", 135.00, 469.00], ["M9", 135.00, 475.00], ["M9", 135.00, 481.00], ["M9", 175.00, 469.00], ["M9", 175.00, 475.00], ["M9", 175.00, 481.00], ["M9", 215.00, 469.00], ["M9", 215.00, 475.00], ["M9", 215.00, 481.00], ["M9", 255.00, 469.00], ["M9", 255.00, 475.00], ["M9", 255.00, 481.00], ["M9", 295.00, 469.00], ["M9", 295.00, 475.00], ["M9", 295.00, 481.00], ["M9", 335.00, 469.00], ["M9", 335.00, 475.00], ["M9", 335.00, 481.00], ["M9", 375.00, 469.00], ["M9", 375.00, 475.00], ["M9", 375.00, 481.00],
]
sources.VSS = [
  ["M9", 35.00, 9.00], ["M9", 35.00, 15.00], ["M9", 35.00, 21.00], ["M9", 75.00, 9.00], ["M9", 75.00, 15.00], ["M9", 75.00, 21.00], ["M9", 115.00, 9.00], ["M9", 115.00, 15.00], ["M9", 115.00, 21.00], ["M9", 155.00, 9.00], ["M9", 155.00, 15.00], ["M9", 155.00, 21.00], ["M9", 195.00, 9.00], ["M9", 195.00, 15.00], ["M9", 195.00, 21.00], ["M9", 235.00, 9.00], ["M9", 235.00, 15.00], ["M9", 235.00, 21.00], ["M9", 275.00, 9.00], ["M9", 275.00, 15.00], ["M9", 275.00, 21.00], ["M9", 315.00, 9.00], ["M9", 315.00, 15.00], ["M9", 315.00, 21.00], ["M9", 355.00, 9.00], ["M9", 355.00, 15.00], ["M9", 355.00, 21.00], ["M9", 395.00, 9.00], ["M9", 395.00, 15.00], ["M9", 395.00, 21.00],
  ["M9", 35.00, 49.00], ["M9", 35.00, 55.00], ["M9", 35.00, 61.00], ["M9", 75.00, 49.00], ["M9", 75.00, 55.00], ["M9", 75.00, 61.00], ["M9", 115.00, 49.00], ["M9", 115.00, 55.00], ["M9", 115.00, 61.00], ["M9", 155.00, 49.00], ["M9", 155.00, 55.00], ["M9", 155.00, 61.00], ["M9", 195.00, 49.00], ["M9", 195.00, 55.00], ["M9", 195.00, 61.00], ["M9", 235.00, 49.00], ["M9", 235.00, 55.00], ["M9", 235.00, 61.00], ["M9", 275.00, 49.00], ["M9", 275.00, 55.00], ["M9", 275.00, 61.00], ["M9", 315.00, 49.00], ["M9", 315.00, 55.00], ["M9", 315.00, 61.00], ["M9", 355.00, 49.00], ["M9", 355.00, 55.00], ["M9", 355.00, 61.00], ["M9", 395.00, 49.00], ["M9", 395.00, 55.00], ["M9", 395.00, 61.00],
  ["M9", 35.00, 89.00], ["M9", 35.00, 95.00], ["M9", 35.00, 101.00], ["M9", 75.00, 89.00], ["M9", 75.00, 95.00], ["M9", 75.00, 101.00], ["M9", 115.00, 89.00], ["M9", 115.00, 95.00], ["M9", 115.00, 101.00], ["M9", 155.00, 89.00], ["M9", 155.00, 95.00], ["M9", 155.00, 101.00], ["M9", 195.00, 89.00], ["M9", 195.00, 95.00], ["M9", 195.00, 101.00], ["M9", 235.00, 89.00], ["M9", 235.00, 95.00], ["M9", 235.00, 101.00], ["M9", 275.00, 89.00], ["M9", 275.00, 95.00], ["M9", 275.00, 101.00], ["M9", 315.00, 89.00], ["M9", 315.00, 95.00], ["M9", 315.00, 101.00], ["M9", 355.00, 89.00], ["M9", 355.00, 95.00], ["M9", 355.00, 101.00], ["M9", 395.00, 89.00], ["M9", 395.00, 95.00], ["M9", 395.00, 101.00],
  ["M9", 35.00, 129.00], ["M9", 35.00, 135.00], ["M9", 35.00, 141.00], ["M9", 75.00, 129.00], ["M9", 75.00, 135.00], ["M9", 75.00, 141.00], ["M9", 115.00, 129.00], ["M9", 115.00, 135.00], ["M9", 115.00, 141.00], ["M9", 155.00, 129.00], ["M9", 155.00, 135.00], ["M9", 155.00, 141.00], ["M9", 195.00, 129.00], ["M9", 195.00, 135.00], ["M9", 195.00, 141.00], ["M9", 235.00, 129.00], ["M9", 235.00, 135.00], ["M9", 235.00, 141.00], ["M9", 275.00, 129.00], ["M9", 275.00, 135.00], ["M9", 275.00, 141.00], ["M9", 315.00, 129.00], ["M9", 315.00, 135.00], ["M9", 315.00, 141.00], ["M9", 355.00, 129.00], ["M9", 355.00, 135.00], ["M9", 355.00, 141.00], ["M9", 395.00, 129.00], ["M9", 395.00, 135.00], ["M9", 395.00, 141.00],
  ["M9", 35.00, 169.00], ["M9", 35.00, 175.00], ["M9", 35.00, 181.00], ["M9", 75.00, 169.00], ["M9", 75.00, 175.00], ["M9", 75.00, 181.00], ["M9", 115.00, 169.00], ["M9", 115.00, 175.00], ["M9", 115.00, 181.00], ["M9", 155.00, 169.00], ["M9", 155.00, 175.00], ["M9", 155.00, 181.00], ["M9", 195.00, 169.00], ["M9", 195.00, 175.00], ["M9", 195.00, 181.00], ["M9", 235.00, 169.00], ["M9", 235.00, 175.00], ["M9", 235.00, 181.00], ["M9", 275.00, 169.00], ["M9", 275.00, 175.00], ["M9", 275.00, 181.00], ["M9", 315.00, 169.00], ["M9", 315.00, 175.00], ["M9", 315.00, 181.00], ["M9", 355.00, 169.00], ["M9", 355.00, 175.00], ["M9", 355.00, 181.00], ["M9", 395.00, 169.00], ["M9", 395.00, 175.00], ["M9", 395.00, 181.00],
  ["M9", 35.00, 209.00], ["M9", 35.00, 215.00], ["M9", 35.00, 221.00], ["M9", 75.00, 209.00], ["M9", 75.00, 215.00], ["M9", 75.00, 221.00], ["M9", 115.00, 209.00], ["M9", 115.00, 215.00], ["M9", 115.00, 221.00], ["M9", 155.00, 209.00], ["M9", 155.00, 215.00], ["M9", 155.00, 221.00], ["M9", 195.00, 209.00], ["M9", 195.00, 215.00], ["M9", 195.00, 221.00], ["M9", 235.00, 209.00], ["M9", 235.00, 215.00], ["M9", 235.00, 221.00], ["M9", 275.00, 209.00], ["M9", 275.00, 215.00], ["M9", 275.00, 221.00], ["M9", 315.00, 209.00], ["M9", 315.00, 215.00], ["M9", 315.00, 221.00], ["M9", 355.00, 209.00], ["M9", 355.00, 215.00], ["M9", 355.00, 221.00], ["M9", 395.00, 209.00], ["M9", 395.00, 215.00], ["M9", 395.00, 221.00],
  ["M9", 35.00, 249.00], ["M9", 35.00, 255.00], ["M9", 35.00, 261.00], ["M9", 75.00, 249.00], ["M9", 75.00, 255.00], ["M9", 75.00, 261.00], ["M9", 115.00, 249.00], ["M9", 115.00, 255.00], ["M9", 115.00, 261.00], ["M9", 155.00, 249.00], ["M9", 155.00, 255.00], ["M9", 155.00, 261.00], ["M9", 195.00, 249.00], ["M9", 195.00, 255.00], ["M9", 195.00, 261.00], ["M9", 235.00, 249.00], ["M9", 235.00, 255.00], ["M9", 235.00, 261.00], ["M9", 275.00, 249.00], ["M9", 275.00, 255.00], ["M9", 275.00, 261.00], ["M9", 315.00, 249.00], ["M9", 315.00, 255.00], ["M9", 315.00, 261.00], ["M9", 355.00, 249.00], ["M9", 355.00, 255.00], ["M9", 355.00, 261.00], ["M9", 395.00, 249.00], ["M9", 395.00, 255.00], ["M9", 395.00, 261.00],
  ["M9", 35.00, 289.00], ["M9", 35.00, 295.00], ["M9", 35.00, 301.00], ["M9", 75.00, 289.00], ["M9", 75.00, 295.00], ["M9", 75.00, 301.00], ["M9", 115.00, 289.00], ["M9", 115.00, 295.00], ["M9", 115.00, 301.00], ["M9", 155.00, 289.00], ["M9", 155.00, 295.00], ["M9", 155.00, 301.00], ["M9", 195.00, 289.00], ["M9", 195.00, 295.00], ["M9", 195.00, 301.00], ["M9", 235.00, 289.00], ["M9", 235.00, 295.00], ["M9", 235.00, 301.00], ["M9", 275.00, 289.00], ["M9", 275.00, 295.00], ["M9", 275.00, 301.00], ["M9", 315.00, 289.00], ["M9", 315.00, 295.00], ["M9", 315.00, 301.00], ["M9", 355.00, 289.00], ["M9", 355.00, 295.00], ["M9", 355.00, 301.00], ["M9", 395.00, 289.00], ["M9", 395.00, 295.00], ["M9", 395.00, 301.00],
  ["M9", 35.00, 329.00], ["M9", 35.00, 335.00], ["M9", 35.00, 341.00], ["M9", 75.00, 329.00], ["M9", 75.00, 335.00], ["M9", 75.00, 341.00], ["M9", 115.00, 329.00], ["M9", 115.00, 335.00], ["M9", 115.00, 341.00], ["M9", 155.00, 329.00], ["M9", 155.00, 335.00], ["M9", 155.00, 341.00], ["M9", 195.00, 329.00], ["M9", 195.00, 335.00], ["M9", 195.00, 341.00], ["M9", 235.00, 329.00], ["M9", 235.00, 335.00], ["M9", 235.00, 341.00], ["M9", 275.00, 329.00], ["M9", 275.00, 335.00], ["M9", 275.00, 341.00], ["M9", 315.00, 329.00], ["M9", 315.00, 335.00], ["M9", 315.00, 341.00], ["M9", 355.00, 329.00], ["M9", 355.00, 335.00], ["M9", 355.00, 341.00], ["M9", 395.00, 329.00], ["M9", 395.00, 335.00], ["M9", 395.00, 341.00],
  ["M9", 35.00, 369.00], ["M9", 35.00, 375.00], ["M9", 35.00, 381.00], ["M9", 75.00, 369.00], ["M9", 75.00, 375.00], ["M9", 75.00, 381.00], ["M9", 115.00, 369.00], ["M9", 115.00, 375.00], ["M9", 115.00, 381.00], ["M9", 155.00, 369.00], ["M9", 155.00, 375.00], ["M9", 155.00, 381.00], ["M9", 195.00, 369.00], ["M9", 195.00, 375.00], ["M9", 195.00, 381.00], ["M9", 235.00, 369.00], ["M9", 235.00, 375.00], ["M9", 235.00, 381.00], ["M9", 275.00, 369.00], ["M9", 275.00, 375.00], ["M9", 275.00, 381.00], ["M9", 315.00, 369.00], ["M9", 315.00, 375.00], ["M9", 315.00, 381.00], ["M9", 355.00, 369.00], ["M9", 355.00, 375.00], ["M9", 355.00, 381.00], ["M9", 395.00, 369.00], ["M9", 395.00, 375.00], ["M9", 395.00, 381.00],
  ["M9", 35.00, 409.00], ["M9", 35.00, 415.00], ["M9", 35.00, 421.00], ["M9", 75.00, 409.00], ["M9", 75.00, 415.00], ["M9", 75.00, 421.00], ["M9", 115.00, 409.00], ["M9", 115.00, 415.00], ["M9", 115.00, 421.00], ["M9", 155.00, 409.00], ["M9", 155.00, 415.00], ["M9", 155.00, 421.00], ["M9", 195.00, 409.00], ["M9", 195.00, 415.00], ["M9", 195.00, 421.00], ["M9", 235.00, 409.00], ["M9", 235.00, 415.00], ["M9", 235.00, 421.00], ["M9", 275.00, 409.00], ["M9", 275.00, 415.00], ["M9", 275.00, 421.00], ["M9", 315.00, 409.00], ["M9", 315.00, 415.00], ["M9", 315.00, 421.00], ["M9", 355.00, 409.00], ["M9", 355.00, 415.00], ["M9", 355.00, 421.00], ["M9", 395.00, 409.00], ["M9", 395.00, 415.00], ["M9", 395.00, 421.00],
  ["M9", 35.00, 449.00], ["M9", 35.00, 455.00], ["M9", 35.00, 461.00], ["M9", 75.00, 449.00], ["M9", 75.00, 455.00], ["M9", 75.00, 461.00], ["M9", 115.00, 449.00], ["M9", 115.00, 455.00], ["M9", 115.00, 461.00], ["M9", 155.00, 449.00], ["M9", 155.00, 455.00], ["M9", 155.00, 461.00], ["M9", 195.00, 449.00], ["M9", 195.00, 455.00], ["M9", 195.00, 461.00], ["M9", 235.00, 449.00], ["M9", 235.00, 455.00], ["M9", 235.00, 461.00], ["M9", 275.00, 449.00], ["M9", 275.00, 455.00], ["M9", 275.00, 461.00], ["M9", 315.00, 449.00], ["M9", 315.00, 455.00], ["M9", 315.00, 461.00], ["M9", 355.00, 449.00], ["M9", 355.00, 455.00], ["M9", 355.00, 461.00], ["M9", 395.00, 449.00], ["M9", 395.00, 455.00], ["M9", 395.00, 461.00],
  ["M9", 35.00, 489.00], ["M9", 35.00, 495.00], ["M9", 35.00, 501.00], ["M9", 75.00, 489.00], ["M9", 75.00, 495.00], ["M9", 75.00, 501.00], ["M9", 115.00, 489.00], ["M9", 115.00, 495.00], ["M9", 115.00, 501.00], ["M9", 155.00, 489.00], ["M9", 155.00, 495.00], ["M9", 155.00, 501.00], ["M9", 195.00, 489.00], ["M9", 195.00, 495.00], ["M9", 195.00, 501.00], ["M9", 235.00, 489.00], ["M9", 235.00, 495.00], ["M9", 235.00, 501.00], ["M9", 275.00, 489.00], ["M9", 275.00, 495.00], ["M9", 275.00, 501.00], ["M9", 315.00, 489.00], ["M9", 315.00, 495.00], ["M9", 315.00, 501.00], ["M9", 355.00, 489.00], ["M9", 355.00, 495.00], ["M9", 355.00, 501.00], ["M9", 395.00, 489.00], ["M9", 395.00, 495.00], ["M9", 395.00, 501.00],
]

# hresetn is released on an hclk edge and is timed like the AHB inputs
[[timing.port]]
name = ["hresetn"]
modes = ["func"]
input_ns = [0.0, 1.125]

# In shift the tester and the route across the pad ring take half of the scan_clk period
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Each port meets the PHY's, the fabric's or the tester's buffer of about this size, and a short stub of wire
[[timing.port]]
name = ["*"]
driver = "BUFx4f_ASAP7_75t_R"
load_ff = 10

[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot"]
reason = "AHB-Lite burst and protection inputs carry nothing that the slave uses"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "the slave takes every transfer as a single one, so SEQ and NONSEQ act alike and so do BUSY and IDLE; only htrans[1] tells a transfer from none (doc/interface.rst, section AHB-Lite transfers)"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# Clock-domain crossings and asynchronous inputs
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_slave.hs_req*", "u_regs.hs_ack*", "u_core_reset.rst_q*"]
reason = "held-data handshake request and acknowledge, and the core reset state that the AHB slave reads"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.hs_addr*", "u_ahb_slave.hs_write*", "u_ahb_slave.hs_wdata*", "u_regs.hs_rdata*", "u_regs.hs_err*"]
reason = "held words of the AHB handshake, taken only once the synchronized request or acknowledge is seen"

[[crossing]]
scheme = "synchroniser"
from = ["ocs_link_up"]
reason = "link state from the optical circuit layer, asynchronous at the pin"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "rx_rst_n_*", "tx_rst_n"]
to = ["u_port*.core_rst_n", "u_port*.rx_rst_n", "u_port*.tx_rst_n"]
modes = ["func"]
reason = "each partition releases its resets through its own reset_sync, which the partition's sign-off checks"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
reason = "asynchronous core reset, released through reset_sync, in shift as well since no test mode bypasses it"

# Bound assertion checkers are listed among the design files so that their binds reach the RTL;
# they are verification code, not design, and synthesis leaves them out
[[coverage.exclude]]
module = "*_checker"
reason = "bound assertion checkers, which synthesis leaves out"
