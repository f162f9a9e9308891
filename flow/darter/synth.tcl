yosys -import
package require json

set out_dir build/darter
source flow/lib/settings.tcl

# sources as the design description lists them
set handle [open designs/darter.json]
set design [json::json2dict [read $handle]]
close $handle
set sources {}
foreach pattern [dict get $design files] {
    lappend sources {*}[lsort [glob -nocomplain $pattern]]
}

set libs [cell_libs SS R]
foreach lib $libs {
    read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# The partitions are hardened on their own, so only their port lists are taken from their RTL. Their memories
# are known from their Liberty, since the RTL has no source for them.
foreach macro $macro_masters {
    read_liberty -overwrite -setattr liberty_cell -lib [macro_lib $macro]
}
read_slang -D SYNTHESIS --ignore-assertions --top darter \
    --blackboxed-module slc --blackboxed-module rec {*}$sources
setattr -unset init
hierarchy -check -top darter
write_json $out_dir/partition_ports.json

synth -top darter -flatten -run :fine -noabc
synth -top darter -run fine: -noabc
chformal -remove
delete t:\$print
yosys rename -wire
opt -purge

# flops, all of one plain kind that has a scan twin
set dont_use_args {}
foreach pattern $dont_use {
    lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty [lindex [cell_libs SS R] end] {*}$dont_use_args
opt
setundef -zero

# logic
set constraints /tmp/abc.darter.[pid].constr
set handle [open $constraints w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_R"
puts $handle "set_load 3.898"
close $handle
set lib_args {}
foreach lib $libs {
    lappend lib_args -liberty $lib
}
abc -D 1000 -script $::env(FLOW_HOME)/scripts/abc_speed.script -constr $constraints {*}$lib_args {*}$dont_use_args
file delete $constraints
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_hi -locell {*}$tie_lo
insbuf -buf BUFx2_ASAP7_75t_R A Y

# reports
tee -o $out_dir/1_synth.stat.txt stat -top darter {*}$lib_args
tee -o $out_dir/1_synth.check.txt check
check -assert -mapped
write_verilog -noexpr -nohex -nodec $out_dir/1_synth.v

# The partitions carry their RTL's default parameters, which a netlist of hardened blocks must not name.
set handle [open $out_dir/1_synth.v]
set netlist [read $handle]
close $handle
regsub -all {\n  (slc|rec) #\((?:\n    [^\n]*)*\n  \) } $netlist "\n  \\1 " netlist
set handle [open $out_dir/1_synth.v w]
puts -nonewline $handle $netlist
close $handle
