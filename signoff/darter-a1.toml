include = "signoff/darter.limits.toml"
design = "designs/darter-a1.json"
patience = 4
related_clocks = [["clk", "aclk"]]

# base = build/a1/base signs off a prototype made from a copy of the A0 databases
[vars]
base = "build"

# the top's own netlist and database are A0's, and its GDS holds the A1 partitions
[files]
synth = "$base/darter/1_synth.v"
odb = "build/a1/darter/final.odb"
gds = "build/a1/darter/final.gds"

[[mode]]
name = "func"
sdc = ["flow/darter/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/darter/shift.sdc"]

# ports that the specification gives no budget: clocks, resets, scan controls, and every
# port in the mode where its own entry does not apply
[[timing.port]]
name = "*"
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[crossing]]
scheme = "other"
from = ["aresetn"]
to = ["axi_reset_sampled_n"]
modes = ["func"]
reason = "one flop samples aresetn beside its synchroniser, and only masks the register slice's response valids and holds its responses from the edge that samples the reset low; a sample made metastable by an asynchronous assertion settles within the aclk cycle, and either value is right at that edge, since the master is entering reset"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
modes = ["func"]
reason = "the core reset comes from outside the block with no timing, and is sampled by two stages on clk; aresetn, sampled by two stages on aclk as well, is listed under the entry above, since sign-off reports one crossing from aresetn, the one into the sample flop beside its synchroniser (crossings.tsv of darter-route-18)"

[[crossing]]
scheme = "static"
from = ["u_rec.axi_bresp[0]", "u_rec.axi_rresp[0]"]
to = ["u_axi_slice.s_bresp", "u_axi_slice.s_rresp"]
reason = "bit 0 of each REC response is tied low, since the REC answers only OKAY or SLVERR, so the register slice samples a constant"

[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["axi_scan_head", "core_scan_head"]
modes = ["func"]
reason = "in func mode the head registers drive only the partitions' scan inputs, which scan_en at 0 leaves unread, so a value from scan_in reaches no functional register"

[[macro]]
name = "slc"
lef = "build/a1/slc/slc.lef"
gds = "build/a1/slc/final.gds"
lib = { slow = "build/a1/slc/slc_ss.lib", typical = "build/a1/slc/slc_tt.lib", fast = "build/a1/slc/slc_ff.lib" }
report = "build/a1/signoff/slc-a1/report.json"

[[macro]]
name = "rec"
lef = "build/a1/rec/rec.lef"
gds = "build/a1/rec/final.gds"
lib = { slow = "build/a1/rec/rec_ss.lib", typical = "build/a1/rec/rec_tt.lib", fast = "build/a1/rec/rec_ff.lib" }
report = "build/a1/signoff/rec-a1/report.json"

[[macro]]
name = "fakeregfile_128x64"
model = ["build/a1/rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["build/a1/rtl/macros/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched by the flow after synthesis"

# The A1 top database is a copy of A0's, which frozen does not take as its own start, so the
# start is the DEF that flow/a1/darter.tcl writes from the A0 database. A DEF holds no core
# area (its core reads from the rows, 0.27 um up), so the outline is left to the die figures.
[frozen]
start = "build/a1/darter/final.def"
keep = ["ports", "netlist", "placement", "base_layers", "clock_tree", "pins", "pin_order"]
layers = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "the top's database is A0's, and only the partitions' layouts and views inside it change"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0
