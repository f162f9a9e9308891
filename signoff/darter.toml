include = "signoff/darter.limits.toml"
design = "designs/darter.json"
patience = 4
related_clocks = [["clk", "aclk"]]

[files]
synth = "build/darter/1_synth.v"
odb = "build/darter/final.odb"
gds = "build/darter/final.gds"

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
lef = "build/slc/slc.lef"
gds = "build/slc/final.gds"
lib = { slow = "build/slc/slc_ss.lib", typical = "build/slc/slc_tt.lib", fast = "build/slc/slc_ff.lib" }
report = "build/signoff/slc/report.json"

[[macro]]
name = "rec"
lef = "build/rec/rec.lef"
gds = "build/rec/final.gds"
lib = { slow = "build/rec/rec_ss.lib", typical = "build/rec/rec_tt.lib", fast = "build/rec/rec_ff.lib" }
report = "build/signoff/rec/report.json"

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched by the flow after synthesis"
