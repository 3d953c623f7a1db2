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

# Bumps of each rail at a 40 um pitch, VDD and VSS in a checkerboard, over the M9 straps that the
# grid puts 10 um (VSS) and 30 um (VDD) into each 40 um pitch from the core's west edge.
# Each bump feeds its strap at three points across its pad.
[power]
workload = "test=workload"
sources.VDD = [
  ["M9", 32.16, 26.16], ["M9", 32.16, 32.16], ["M9", 32.16, 38.16], ["M9", 72.16, 26.16], ["M9", 72.16, 32.16], ["M9", 72.16, 38.16], ["M9", 112.16, 26.16], ["M9", 112.16, 32.16], ["M9", 112.16, 38.16], ["M9", 152.16, 26.16], ["M9", 152.16, 32.16], ["M9", 152.16, 38.16], ["M9", 192.16, 26.16], ["M9", 192.16, 32.16], ["M9", 192.16, 38.16], ["M9", 232.16, 26.16], ["M9", 232.16, 32.16], ["M9", 232.16, 38.16], ["M9", 272.16, 26.16], ["M9", 272.16, 32.16], ["M9", 272.16, 38.16], ["M9", 312.16, 26.16], ["M9", 312.16, 32.16], ["M9", 312.16, 38.16], ["M9", 352.16, 26.16], ["M9", 352.16, 32.16], ["M9", 352.16, 38.16], ["M9", 392.16, 26.16], ["M9", 392.16, 32.16], ["M9", 392.16, 38.16],
  ["M9", 32.16, 66.16], ["M9", 32.16, 72.16], ["M9", 32.16, 78.16], ["M9", 72.16, 66.16], ["M9", 72.16, 72.16], ["M9", 72.16, 78.16], ["M9", 112.16, 66.16], ["M9", 112.16, 72.16], ["M9", 112.16, 78.16], ["M9", 152.16, 66.16], ["M9", 152.16, 72.16], ["M9", 152.16, 78.16], ["M9", 192.16, 66.16], ["M9", 192.16, 72.16], ["M9", 192.16, 78.16], ["M9", 232.16, 66.16], ["M9", 232.16, 72.16], ["M9", 232.16, 78.16], ["M9", 272.16, 66.16], ["M9", 272.16, 72.16], ["M9", 272.16, 78.16], ["M9", 312.16, 66.16], ["M9", 312.16, 72.16], ["M9", 312.16, 78.16], ["M9", 352.16, 66.16], ["M9", 352.16, 72.16], ["M9", 352.16, 78.16], ["M9", 392.16, 66.16], ["M9", 392.16, 72.16], ["M9", 392.16, 78.16],
  ["M9", 32.16, 106.16], ["M9", 32.16, 112.16], ["M9", 32.16, 118.16], ["M9", 72.16, 106.16], ["M9", 72.16, 112.16], ["M9", 72.16, 118.16], ["M9", 112.16, 106.16], ["M9", 112.16, 112.16], ["M9", 112.16, 118.16], ["M9", 152.16, 106.16], ["M9", 152.16, 112.16], ["M9", 152.16, 118.16], ["M9", 192.16, 106.16], ["M9", 192.16, 112.16], ["M9", 192.16, 118.16], ["M9", 232.16, 106.16], ["M9", 232.16, 112.16], ["M9", 232.16, 118.16], ["M9", 272.16, 106.16], ["M9", 272.16, 112.16], ["M9", 272.16, 118.16], ["M9", 312.16, 106.16], ["M9", 312.16, 112.16], ["M9", 312.16, 118.16], ["M9", 352.16, 106.16], ["M9", 352.16, 112.16], ["M9", 352.16, 118.16], ["M9", 392.16, 106.16], ["M9", 392.16, 112.16], ["M9", 392.16, 118.16],
  ["M9", 32.16, 146.16], ["M9", 32.16, 152.16], ["M9", 32.16, 158.16], ["M9", 72.16, 146.16], ["M9", 72.16, 152.16], ["M9", 72.16, 158.16], ["M9", 112.16, 146.16], ["M9", 112.16, 152.16], ["M9", 112.16, 158.16], ["M9", 152.16, 146.16], ["M9", 152.16, 152.16], ["M9", 152.16, 158.16], ["M9", 192.16, 146.16], ["M9", 192.16, 152.16], ["M9", 192.16, 158.16], ["M9", 232.16, 146.16], ["M9", 232.16, 152.16], ["M9", 232.16, 158.16], ["M9", 272.16, 146.16], ["M9", 272.16, 152.16], ["M9", 272.16, 158.16], ["M9", 312.16, 146.16], ["M9", 312.16, 152.16], ["M9", 312.16, 158.16], ["M9", 352.16, 146.16], ["M9", 352.16, 152.16], ["M9", 352.16, 158.16], ["M9", 392.16, 146.16], ["M9", 392.16, 152.16], ["M9", 392.16, 158.16],
  ["M9", 32.16, 186.16], ["M9", 32.16, 192.16], ["M9", 32.16, 198.16], ["M9", 72.16, 186.16], ["M9", 72.16, 192.16], ["M9", 72.16, 198.16], ["M9", 112.16, 186.16], ["M9", 112.16, 192.16], ["M9", 112.16, 198.16], ["M9", 152.16, 186.16], ["M9", 152.16, 192.16], ["M9", 152.16, 198.16], ["M9", 192.16, 186.16], ["M9", 192.16, 192.16], ["M9", 192.16, 198.16], ["M9", 232.16, 186.16], ["M9", 232.16, 192.16], ["M9", 232.16, 198.16], ["M9", 272.16, 186.16], ["M9", 272.16, 192.16], ["M9", 272.16, 198.16], ["M9", 312.16, 186.16], ["M9", 312.16, 192.16], ["M9", 312.16, 198.16], ["M9", 352.16, 186.16], ["M9", 352.16, 192.16], ["M9", 352.16, 198.16], ["M9", 392.16, 186.16], ["M9", 392.16, 192.16], ["M9", 392.16, 198.16],
  ["M9", 32.16, 226.16], ["M9", 32.16, 232.16], ["M9", 32.16, 238.16], ["M9", 72.16, 226.16], ["M9", 72.16, 232.16], ["M9", 72.16, 238.16], ["M9", 112.16, 226.16], ["M9", 112.16, 232.16], ["M9", 112.16, 238.16], ["M9", 152.16, 226.16], ["M9", 152.16, 232.16], ["M9", 152.16, 238.16], ["M9", 192.16, 226.16], ["M9", 192.16, 232.16], ["M9", 192.16, 238.16], ["M9", 232.16, 226.16], ["M9", 232.16, 232.16], ["M9", 232.16, 238.16], ["M9", 272.16, 226.16], ["M9", 272.16, 232.16], ["M9", 272.16, 238.16], ["M9", 312.16, 226.16], ["M9", 312.16, 232.16], ["M9", 312.16, 238.16], ["M9", 352.16, 226.16], ["M9", 352.16, 232.16], ["M9", 352.16, 238.16], ["M9", 392.16, 226.16], ["M9", 392.16, 232.16], ["M9", 392.16, 238.16],
  ["M9", 32.16, 266.16], ["M9", 32.16, 272.16], ["M9", 32.16, 278.16], ["M9", 72.16, 266.16], ["M9", 72.16, 272.16], ["M9", 72.16, 278.16], ["M9", 112.16, 266.16], ["M9", 112.16, 272.16], ["M9", 112.16, 278.16], ["M9", 152.16, 266.16], ["M9", 152.16, 272.16], ["M9", 152.16, 278.16], ["M9", 192.16, 266.16], ["M9", 192.16, 272.16], ["M9", 192.16, 278.16], ["M9", 232.16, 266.16], ["M9", 232.16, 272.16], ["M9", 232.16, 278.16], ["M9", 272.16, 266.16], ["M9", 272.16, 272.16], ["M9", 272.16, 278.16], ["M9", 312.16, 266.16], ["M9", 312.16, 272.16], ["M9", 312.16, 278.16], ["M9", 352.16, 266.16], ["M9", 352.16, 272.16], ["M9", 352.16, 278.16], ["M9", 392.16, 266.16], ["M9", 392.16, 272.16], ["M9", 392.16, 278.16],
  ["M9", 32.16, 306.16], ["M9", 32.16, 312.16], ["M9", 32.16, 318.16], ["M9", 72.16, 306.16], ["M9", 72.16, 312.16], ["M9", 72.16, 318.16], ["M9", 112.16, 306.16], ["M9", 112.16, 312.16], ["M9", 112.16, 318.16], ["M9", 152.16, 306.16], ["M9", 152.16, 312.16], ["M9", 152.16, 318.16], ["M9", 192.16, 306.16], ["M9", 192.16, 312.16], ["M9", 192.16, 318.16], ["M9", 232.16, 306.16], ["M9", 232.16, 312.16], ["M9", 232.16, 318.16], ["M9", 272.16, 306.16], ["M9", 272.16, 312.16], ["M9", 272.16, 318.16], ["M9", 312.16, 306.16], ["M9", 312.16, 312.16], ["M9", 312.16, 318.16], ["M9", 352.16, 306.16], ["M9", 352.16, 312.16], ["M9", 352.16, 318.16], ["M9", 392.16, 306.16], ["M9", 392.16, 312.16], ["M9", 392.16, 318.16],
  ["M9", 32.16, 346.16], ["M9", 32.16, 352.16], ["M9", 32.16, 358.16], ["M9", 72.16, 346.16], ["M9", 72.16, 352.16], ["M9", 72.16, 358.16], ["M9", 112.16, 346.16], ["M9", 112.16, 352.16], ["M9", 112.16, 358.16], ["M9", 152.16, 346.16], ["M9", 152.16, 352.16], ["M9", 152.16, 358.16], ["M9", 192.16, 346.16], ["M9", 192.16, 352.16], ["M9", 192.16, 358.16], ["M9", 232.16, 346.16], ["M9", 232.16, 352.16], ["M9", 232.16, 358.16], ["M9", 272.16, 346.16], ["M9", 272.16, 352.16], ["M9", 272.16, 358.16], ["M9", 312.16, 346.16], ["M9", 312.16, 352.16], ["M9", 312.16, 358.16], ["M9", 352.16, 346.16], ["M9", 352.16, 352.16], ["M9", 352.16, 358.16], ["M9", 392.16, 346.16], ["M9", 392.16, 352.16], ["M9", 392.16, 358.16],
  ["M9", 32.16, 386.16], ["M9", 32.16, 392.16], ["M9", 32.16, 398.16], ["M9", 72.16, 386.16], ["M9", 72.16, 392.16], ["M9", 72.16, 398.16], ["M9", 112.16, 386.16], ["M9", 112.16, 392.16], ["M9", 112.16, 398.16], ["M9", 152.16, 386.16], ["M9", 152.16, 392.16], ["M9", 152.16, 398.16], ["M9", 192.16, 386.16], ["M9", 192.16, 392.16], ["M9", 192.16, 398.16], ["M9", 232.16, 386.16], ["M9", 232.16, 392.16], ["M9", 232.16, 398.16], ["M9", 272.16, 386.16], ["M9", 272.16, 392.16], ["M9", 272.16, 398.16], ["M9", 312.16, 386.16], ["M9", 312.16, 392.16], ["M9", 312.16, 398.16], ["M9", 352.16, 386.16], ["M9", 352.16, 392.16], ["M9", 352.16, 398.16], ["M9", 392.16, 386.16], ["M9", 392.16, 392.16], ["M9", 392.16, 398.16],
  ["M9", 32.16, 426.16], ["M9", 32.16, 432.16], ["M9", 32.16, 438.16], ["M9", 72.16, 426.16], ["M9", 72.16, 432.16], ["M9", 72.16, 438.16], ["M9", 112.16, 426.16], ["M9", 112.16, 432.16], ["M9", 112.16, 438.16], ["M9", 152.16, 426.16], ["M9", 152.16, 432.16], ["M9", 152.16, 438.16], ["M9", 192.16, 426.16], ["M9", 192.16, 432.16], ["M9", 192.16, 438.16], ["M9", 232.16, 426.16], ["M9", 232.16, 432.16], ["M9", 232.16, 438.16], ["M9", 272.16, 426.16], ["M9", 272.16, 432.16], ["M9", 272.16, 438.16], ["M9", 312.16, 426.16], ["M9", 312.16, 432.16], ["M9", 312.16, 438.16], ["M9", 352.16, 426.16], ["M9", 352.16, 432.16], ["M9", 352.16, 438.16], ["M9", 392.16, 426.16], ["M9", 392.16, 432.16], ["M9", 392.16, 438.16],
  ["M9", 32.16, 466.16], ["M9", 32.16, 472.16], ["M9", 32.16, 478.16], ["M9", 72.16, 466.16], ["M9", 72.16, 472.16], ["M9", 72.16, 478.16], ["M9", 112.16, 466.16], ["M9", 112.16, 472.16], ["M9", 112.16, 478.16], ["M9", 152.16, 466.16], ["M9", 152.16, 472.16], ["M9", 152.16, 478.16], ["M9", 192.16, 466.16], ["M9", 192.16, 472.16], ["M9", 192.16, 478.16], ["M9", 232.16, 466.16], ["M9", 232.16, 472.16], ["M9", 232.16, 478.16], ["M9", 272.16, 466.16], ["M9", 272.16, 472.16], ["M9", 272.16, 478.16], ["M9", 312.16, 466.16], ["M9", 312.16, 472.16], ["M9", 312.16, 478.16], ["M9", 352.16, 466.16], ["M9", 352.16, 472.16], ["M9", 352.16, 478.16], ["M9", 392.16, 466.16], ["M9", 392.16, 472.16], ["M9", 392.16, 478.16],
]
sources.VSS = [
  ["M9", 12.16, 6.16], ["M9", 12.16, 12.16], ["M9", 12.16, 18.16], ["M9", 52.16, 6.16], ["M9", 52.16, 12.16], ["M9", 52.16, 18.16], ["M9", 92.16, 6.16], ["M9", 92.16, 12.16], ["M9", 92.16, 18.16], ["M9", 132.16, 6.16], ["M9", 132.16, 12.16], ["M9", 132.16, 18.16], ["M9", 172.16, 6.16], ["M9", 172.16, 12.16], ["M9", 172.16, 18.16], ["M9", 212.16, 6.16], ["M9", 212.16, 12.16], ["M9", 212.16, 18.16], ["M9", 252.16, 6.16], ["M9", 252.16, 12.16], ["M9", 252.16, 18.16], ["M9", 292.16, 6.16], ["M9", 292.16, 12.16], ["M9", 292.16, 18.16], ["M9", 332.16, 6.16], ["M9", 332.16, 12.16], ["M9", 332.16, 18.16], ["M9", 372.16, 6.16], ["M9", 372.16, 12.16], ["M9", 372.16, 18.16],
  ["M9", 12.16, 46.16], ["M9", 12.16, 52.16], ["M9", 12.16, 58.16], ["M9", 52.16, 46.16], ["M9", 52.16, 52.16], ["M9", 52.16, 58.16], ["M9", 92.16, 46.16], ["M9", 92.16, 52.16], ["M9", 92.16, 58.16], ["M9", 132.16, 46.16], ["M9", 132.16, 52.16], ["M9", 132.16, 58.16], ["M9", 172.16, 46.16], ["M9", 172.16, 52.16], ["M9", 172.16, 58.16], ["M9", 212.16, 46.16], ["M9", 212.16, 52.16], ["M9", 212.16, 58.16], ["M9", 252.16, 46.16], ["M9", 252.16, 52.16], ["M9", 252.16, 58.16], ["M9", 292.16, 46.16], ["M9", 292.16, 52.16], ["M9", 292.16, 58.16], ["M9", 332.16, 46.16], ["M9", 332.16, 52.16], ["M9", 332.16, 58.16], ["M9", 372.16, 46.16], ["M9", 372.16, 52.16], ["M9", 372.16, 58.16],
  ["M9", 12.16, 86.16], ["M9", 12.16, 92.16], ["M9", 12.16, 98.16], ["M9", 52.16, 86.16], ["M9", 52.16, 92.16], ["M9", 52.16, 98.16], ["M9", 92.16, 86.16], ["M9", 92.16, 92.16], ["M9", 92.16, 98.16], ["M9", 132.16, 86.16], ["M9", 132.16, 92.16], ["M9", 132.16, 98.16], ["M9", 172.16, 86.16], ["M9", 172.16, 92.16], ["M9", 172.16, 98.16], ["M9", 212.16, 86.16], ["M9", 212.16, 92.16], ["M9", 212.16, 98.16], ["M9", 252.16, 86.16], ["M9", 252.16, 92.16], ["M9", 252.16, 98.16], ["M9", 292.16, 86.16], ["M9", 292.16, 92.16], ["M9", 292.16, 98.16], ["M9", 332.16, 86.16], ["M9", 332.16, 92.16], ["M9", 332.16, 98.16], ["M9", 372.16, 86.16], ["M9", 372.16, 92.16], ["M9", 372.16, 98.16],
  ["M9", 12.16, 126.16], ["M9", 12.16, 132.16], ["M9", 12.16, 138.16], ["M9", 52.16, 126.16], ["M9", 52.16, 132.16], ["M9", 52.16, 138.16], ["M9", 92.16, 126.16], ["M9", 92.16, 132.16], ["M9", 92.16, 138.16], ["M9", 132.16, 126.16], ["M9", 132.16, 132.16], ["M9", 132.16, 138.16], ["M9", 172.16, 126.16], ["M9", 172.16, 132.16], ["M9", 172.16, 138.16], ["M9", 212.16, 126.16], ["M9", 212.16, 132.16], ["M9", 212.16, 138.16], ["M9", 252.16, 126.16], ["M9", 252.16, 132.16], ["M9", 252.16, 138.16], ["M9", 292.16, 126.16], ["M9", 292.16, 132.16], ["M9", 292.16, 138.16], ["M9", 332.16, 126.16], ["M9", 332.16, 132.16], ["M9", 332.16, 138.16], ["M9", 372.16, 126.16], ["M9", 372.16, 132.16], ["M9", 372.16, 138.16],
  ["M9", 12.16, 166.16], ["M9", 12.16, 172.16], ["M9", 12.16, 178.16], ["M9", 52.16, 166.16], ["M9", 52.16, 172.16], ["M9", 52.16, 178.16], ["M9", 92.16, 166.16], ["M9", 92.16, 172.16], ["M9", 92.16, 178.16], ["M9", 132.16, 166.16], ["M9", 132.16, 172.16], ["M9", 132.16, 178.16], ["M9", 172.16, 166.16], ["M9", 172.16, 172.16], ["M9", 172.16, 178.16], ["M9", 212.16, 166.16], ["M9", 212.16, 172.16], ["M9", 212.16, 178.16], ["M9", 252.16, 166.16], ["M9", 252.16, 172.16], ["M9", 252.16, 178.16], ["M9", 292.16, 166.16], ["M9", 292.16, 172.16], ["M9", 292.16, 178.16], ["M9", 332.16, 166.16], ["M9", 332.16, 172.16], ["M9", 332.16, 178.16], ["M9", 372.16, 166.16], ["M9", 372.16, 172.16], ["M9", 372.16, 178.16],
  ["M9", 12.16, 206.16], ["M9", 12.16, 212.16], ["M9", 12.16, 218.16], ["M9", 52.16, 206.16], ["M9", 52.16, 212.16], ["M9", 52.16, 218.16], ["M9", 92.16, 206.16], ["M9", 92.16, 212.16], ["M9", 92.16, 218.16], ["M9", 132.16, 206.16], ["M9", 132.16, 212.16], ["M9", 132.16, 218.16], ["M9", 172.16, 206.16], ["M9", 172.16, 212.16], ["M9", 172.16, 218.16], ["M9", 212.16, 206.16], ["M9", 212.16, 212.16], ["M9", 212.16, 218.16], ["M9", 252.16, 206.16], ["M9", 252.16, 212.16], ["M9", 252.16, 218.16], ["M9", 292.16, 206.16], ["M9", 292.16, 212.16], ["M9", 292.16, 218.16], ["M9", 332.16, 206.16], ["M9", 332.16, 212.16], ["M9", 332.16, 218.16], ["M9", 372.16, 206.16], ["M9", 372.16, 212.16], ["M9", 372.16, 218.16],
  ["M9", 12.16, 246.16], ["M9", 12.16, 252.16], ["M9", 12.16, 258.16], ["M9", 52.16, 246.16], ["M9", 52.16, 252.16], ["M9", 52.16, 258.16], ["M9", 92.16, 246.16], ["M9", 92.16, 252.16], ["M9", 92.16, 258.16], ["M9", 132.16, 246.16], ["M9", 132.16, 252.16], ["M9", 132.16, 258.16], ["M9", 172.16, 246.16], ["M9", 172.16, 252.16], ["M9", 172.16, 258.16], ["M9", 212.16, 246.16], ["M9", 212.16, 252.16], ["M9", 212.16, 258.16], ["M9", 252.16, 246.16], ["M9", 252.16, 252.16], ["M9", 252.16, 258.16], ["M9", 292.16, 246.16], ["M9", 292.16, 252.16], ["M9", 292.16, 258.16], ["M9", 332.16, 246.16], ["M9", 332.16, 252.16], ["M9", 332.16, 258.16], ["M9", 372.16, 246.16], ["M9", 372.16, 252.16], ["M9", 372.16, 258.16],
  ["M9", 12.16, 286.16], ["M9", 12.16, 292.16], ["M9", 12.16, 298.16], ["M9", 52.16, 286.16], ["M9", 52.16, 292.16], ["M9", 52.16, 298.16], ["M9", 92.16, 286.16], ["M9", 92.16, 292.16], ["M9", 92.16, 298.16], ["M9", 132.16, 286.16], ["M9", 132.16, 292.16], ["M9", 132.16, 298.16], ["M9", 172.16, 286.16], ["M9", 172.16, 292.16], ["M9", 172.16, 298.16], ["M9", 212.16, 286.16], ["M9", 212.16, 292.16], ["M9", 212.16, 298.16], ["M9", 252.16, 286.16], ["M9", 252.16, 292.16], ["M9", 252.16, 298.16], ["M9", 292.16, 286.16], ["M9", 292.16, 292.16], ["M9", 292.16, 298.16], ["M9", 332.16, 286.16], ["M9", 332.16, 292.16], ["M9", 332.16, 298.16], ["M9", 372.16, 286.16], ["M9", 372.16, 292.16], ["M9", 372.16, 298.16],
  ["M9", 12.16, 326.16], ["M9", 12.16, 332.16], ["M9", 12.16, 338.16], ["M9", 52.16, 326.16], ["M9", 52.16, 332.16], ["M9", 52.16, 338.16], ["M9", 92.16, 326.16], ["M9", 92.16, 332.16], ["M9", 92.16, 338.16], ["M9", 132.16, 326.16], ["M9", 132.16, 332.16], ["M9", 132.16, 338.16], ["M9", 172.16, 326.16], ["M9", 172.16, 332.16], ["M9", 172.16, 338.16], ["M9", 212.16, 326.16], ["M9", 212.16, 332.16], ["M9", 212.16, 338.16], ["M9", 252.16, 326.16], ["M9", 252.16, 332.16], ["M9", 252.16, 338.16], ["M9", 292.16, 326.16], ["M9", 292.16, 332.16], ["M9", 292.16, 338.16], ["M9", 332.16, 326.16], ["M9", 332.16, 332.16], ["M9", 332.16, 338.16], ["M9", 372.16, 326.16], ["M9", 372.16, 332.16], ["M9", 372.16, 338.16],
  ["M9", 12.16, 366.16], ["M9", 12.16, 372.16], ["M9", 12.16, 378.16], ["M9", 52.16, 366.16], ["M9", 52.16, 372.16], ["M9", 52.16, 378.16], ["M9", 92.16, 366.16], ["M9", 92.16, 372.16], ["M9", 92.16, 378.16], ["M9", 132.16, 366.16], ["M9", 132.16, 372.16], ["M9", 132.16, 378.16], ["M9", 172.16, 366.16], ["M9", 172.16, 372.16], ["M9", 172.16, 378.16], ["M9", 212.16, 366.16], ["M9", 212.16, 372.16], ["M9", 212.16, 378.16], ["M9", 252.16, 366.16], ["M9", 252.16, 372.16], ["M9", 252.16, 378.16], ["M9", 292.16, 366.16], ["M9", 292.16, 372.16], ["M9", 292.16, 378.16], ["M9", 332.16, 366.16], ["M9", 332.16, 372.16], ["M9", 332.16, 378.16], ["M9", 372.16, 366.16], ["M9", 372.16, 372.16], ["M9", 372.16, 378.16],
  ["M9", 12.16, 406.16], ["M9", 12.16, 412.16], ["M9", 12.16, 418.16], ["M9", 52.16, 406.16], ["M9", 52.16, 412.16], ["M9", 52.16, 418.16], ["M9", 92.16, 406.16], ["M9", 92.16, 412.16], ["M9", 92.16, 418.16], ["M9", 132.16, 406.16], ["M9", 132.16, 412.16], ["M9", 132.16, 418.16], ["M9", 172.16, 406.16], ["M9", 172.16, 412.16], ["M9", 172.16, 418.16], ["M9", 212.16, 406.16], ["M9", 212.16, 412.16], ["M9", 212.16, 418.16], ["M9", 252.16, 406.16], ["M9", 252.16, 412.16], ["M9", 252.16, 418.16], ["M9", 292.16, 406.16], ["M9", 292.16, 412.16], ["M9", 292.16, 418.16], ["M9", 332.16, 406.16], ["M9", 332.16, 412.16], ["M9", 332.16, 418.16], ["M9", 372.16, 406.16], ["M9", 372.16, 412.16], ["M9", 372.16, 418.16],
  ["M9", 12.16, 446.16], ["M9", 12.16, 452.16], ["M9", 12.16, 458.16], ["M9", 52.16, 446.16], ["M9", 52.16, 452.16], ["M9", 52.16, 458.16], ["M9", 92.16, 446.16], ["M9", 92.16, 452.16], ["M9", 92.16, 458.16], ["M9", 132.16, 446.16], ["M9", 132.16, 452.16], ["M9", 132.16, 458.16], ["M9", 172.16, 446.16], ["M9", 172.16, 452.16], ["M9", 172.16, 458.16], ["M9", 212.16, 446.16], ["M9", 212.16, 452.16], ["M9", 212.16, 458.16], ["M9", 252.16, 446.16], ["M9", 252.16, 452.16], ["M9", 252.16, 458.16], ["M9", 292.16, 446.16], ["M9", 292.16, 452.16], ["M9", 292.16, 458.16], ["M9", 332.16, 446.16], ["M9", 332.16, 452.16], ["M9", 332.16, 458.16], ["M9", 372.16, 446.16], ["M9", 372.16, 452.16], ["M9", 372.16, 458.16],
  ["M9", 12.16, 486.16], ["M9", 12.16, 492.16], ["M9", 12.16, 498.16], ["M9", 52.16, 486.16], ["M9", 52.16, 492.16], ["M9", 52.16, 498.16], ["M9", 92.16, 486.16], ["M9", 92.16, 492.16], ["M9", 92.16, 498.16], ["M9", 132.16, 486.16], ["M9", 132.16, 492.16], ["M9", 132.16, 498.16], ["M9", 172.16, 486.16], ["M9", 172.16, 492.16], ["M9", 172.16, 498.16], ["M9", 212.16, 486.16], ["M9", 212.16, 492.16], ["M9", 212.16, 498.16], ["M9", 252.16, 486.16], ["M9", 252.16, 492.16], ["M9", 252.16, 498.16], ["M9", 292.16, 486.16], ["M9", 292.16, 492.16], ["M9", 292.16, 498.16], ["M9", 332.16, 486.16], ["M9", 332.16, 492.16], ["M9", 332.16, 498.16], ["M9", 372.16, 486.16], ["M9", 372.16, 492.16], ["M9", 372.16, 498.16],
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
