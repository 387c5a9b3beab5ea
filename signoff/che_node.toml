include = "signoff/che_node.limits.toml"
design = "design.json"

# core_clk and ctl_clk come from one PLL, ctl_clk divided by two with aligned edges
related_clocks = [["core_clk", "ctl_clk"]]

# netlist and database, which a trial run can point elsewhere with -D
[vars]
synth = "build/che_node/results/1_2_yosys.v"
odb = "build/che_node/final/che_node.odb"

[files]
synth = "$synth"
odb = "$odb"
gds = "build/che_node/final/che_node.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# hand-off views, which make views rebuilds from the routed block
[[rebuilt]]
committed = "views/che_node.lef"
built = "build/che_node/views/che_node.lef"

[[rebuilt]]
committed = "views/che_node_*.lib"
built = "build/che_node/views/che_node_*.lib"

[[rebuilt]]
committed = "views/che_node_*.sdc"
built = "build/che_node/views/che_node_*.sdc"

# own behavioural models, the kit ships an empty stub for the working buffer
[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]

# scan ports in mode shift, tester budgets at 200 MHz
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

# scan ports in mode func, against the clock of the flop each one meets
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# pilot FIFO, rx_clk and core_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_pil_fifo.u_wr_gray_sync.d"]
gated_by = ["core_rst", "rx_rst_core"]
reason = "Gray write pointer into the core, cleared by the stretched core reset and the core copy of rx_rst_n"

[[crossing]]
scheme = "synchroniser"
from = ["u_pil_fifo.rd_gray", "u_pil_fifo.rd_bin[4]"]
reason = "Gray read pointer into the rx domain, whose top bit synthesis shares with the binary count"

[[crossing]]
scheme = "synchroniser"
from = ["stray_toggle"]
gated_by = ["core_rst", "rx_rst_core"]
reason = "stray beat toggle, a single status bit, cleared like the write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_pil_fifo.storage"]
reason = "FIFO words, read in the core only behind the synchronized write pointer"

# reset ports
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ctl_rst_n", "rx_rst_n"]
modes = ["func"]
reason = "each raw reset reaches only the flops of its reset synchronizers"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ctl_rst_n", "rx_rst_n"]
modes = ["shift"]
reason = "the reset synchronizers are left out of scan, so shift keeps the functional reset structure"

# netlist structure
[[allow]]
what = "unread_input"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]"]
reason = "registers are word aligned, so the byte offset within a word is not decoded"

[[allow]]
what = "constant_output"
names = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "the port answers OKAY or SLVERR only, whose low bit is 0"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to the next"

# scan
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, clock gate test enables and chains are added after synthesis"
