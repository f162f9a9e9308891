include = "signoff/darter.limits.toml"
design = "designs/darter.json"
patience = 4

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
