include = "signoff/fwd_port.limits.toml"
design = "designs/fwd_port.json"

# The flow's build folder, and the bench run whose activity gives power. A trial run can judge
# another folder with -D build=FOLDER, and another run with -D workload=test=NAME.
[vars]
build = "build"
workload = "test=workload"

[files]
synth = "$build/fwd_port/synth.v"
def = "$build/fwd_port/final.def"
gds = "$build/fwd_port/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/fwd_port.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fwd_port.shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["models/fakeregfile_128x64.sv"]

# Only simulated here, in the table banks of the top that the bench builds around the partition
[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[routing]
top_supply_layer = "M6"

[power]
workload = "$workload"

# Port budgets. The PCS ports take the top's 830 ps. The spine ports leave 370 ps of the 850 ps
# core_clk period outside: the top's register and buffer, the spine wire and the skew between levels.
[[timing.port]]
name = ["pcs_*"]
modes = ["func"]
input_ns = [0.0, 0.830]
output_ns = [0.0, 0.830]

[[timing.port]]
name = ["alloc_*", "xbar_*", "table_*", "link_up", "stat_*"]
modes = ["func"]
input_ns = [0.0, 0.370]
output_ns = [0.0, 0.370]

# In shift the top's own 5 ns at its scan ports and up to 1 ns across the top lie outside
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]

# Each pin meets a buffer of about this size at the top, and its input and a short stub of wire
[[timing.port]]
name = ["*"]
driver = "BUFx4f_ASAP7_75t_R"
load_ff = 10

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_rx_fifo.wr_gray*", "u_rx_fifo.drop_gray*", "u_rx_fifo.rd_gray*", "u_tx_fifo.wr_gray*",
        "u_tx_fifo.g_pair.even_gray*", "u_tx_fifo.g_pair.odd_gray*"]
reason = "Gray pointers of the receive and transmit FIFOs, each through a two-flop synchronizer; the transmit read side counts even and odd flits apart, since an entry holds two flits"

[[crossing]]
scheme = "synchroniser"
from = ["u_rx_fifo.u_wr_flush.req*", "u_rx_fifo.u_wr_flush.ack*", "u_rx_fifo.u_rd_flush.req*", "u_rx_fifo.u_rd_flush.ack*",
        "u_tx_fifo.u_wr_flush.req*", "u_tx_fifo.u_wr_flush.ack*", "u_tx_fifo.u_rd_flush.req*", "u_tx_fifo.u_rd_flush.ack*"]
reason = "flush request and acknowledge levels of each FIFO side"

[[crossing]]
scheme = "synchroniser"
from = ["u_ingress.slip_toggle*"]
reason = "slip request toggle from ingress to the receive gearbox"

[[crossing]]
scheme = "qualified"
from = ["u_rx_fifo.g_slot*.word*", "u_tx_fifo.g_slot*.word*"]
reason = "FIFO words, read only where the synchronized write pointer shows them written"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "rx_rst_n", "tx_rst_n"]
reason = "asynchronous resets, each released through reset_sync in every domain that uses it (rx_rst_n in rx_clk and core_clk), in shift as well since no test mode bypasses it"

# PCS clock trees at the slow corner (specification, Clocks): rx_clk at most 250 ps from the partition
# pin, and tx_clk within 25 ps either side of core_clk's 260 ps. The figure is the mean arrival at the
# registers, from which the partition's own PCS budgets count.
[[goal]]
figure = "clock_arrival_rx_clk_func_SS_ns"
max = 0.250

[[goal]]
figure = "clock_arrival_tx_clk_func_SS_ns"
min = 0.235
max = 0.285

# Bound assertion checkers are listed among the design files so that their binds reach the RTL;
# they are verification code, not design, and synthesis leaves them out
[[coverage.exclude]]
module = "*_checker"
reason = "bound assertion checkers, which synthesis leaves out"
