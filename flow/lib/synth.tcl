yosys -import
package require json

set block $::env(BLOCK)
set out $::env(SYNTH_OUT)
source flow/lib/settings.tcl
source flow/$block/setup.tcl

# sources as the design description lists them
set handle [open designs/$block.json]
set design [json::json2dict [read $handle]]
close $handle
set sources {}
foreach pattern [dict get $design files] {
  lappend sources {*}[lsort [glob $pattern]]
}

# cells and macros as black boxes
set libs [cell_libs SS $vt_tags]
foreach lib $libs {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}
foreach macro $macros {
  read_liberty -overwrite -setattr liberty_cell -lib [macro_lib $macro]
}

set parameters {}
foreach {name value} $synth_parameters {
  lappend parameters -G $name=$value
}
if {[info exists ::env(SYNTH_PARAMETERS)]} {
  foreach setting $::env(SYNTH_PARAMETERS) {
    lappend parameters -G $setting
  }
}
read_slang -D SYNTHESIS --keep-hierarchy --ignore-assertions --top $top {*}$parameters {*}$sources
setattr -unset init
hierarchy -check -top $top

# coarse
# arrays of registers are mapped to flops before the coarse passes, since the memory
# passes otherwise widen them into one word and the flops lose their element names
yosys proc
memory_collect
memory_map
synth -run :fine
# slang names each specialised module after its first instance
foreach module $synth_keep {
  setattr -mod -set keep_hierarchy 1 $module*
}
synth -flatten -run coarse:fine -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
synth -top $top -run fine: -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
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
set constraints /tmp/abc.$block.[pid].constr
set handle [open $constraints w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_R"
puts $handle "set_load 3.898"
close $handle
set lib_args {}
foreach lib $libs {
  lappend lib_args -liberty $lib
}
abc -D $clock_period -script $::env(FLOW_HOME)/scripts/abc_speed.script -constr $constraints {*}$lib_args {*}$dont_use_args
file delete $constraints
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_hi -locell {*}$tie_lo
insbuf -buf BUFx2_ASAP7_75t_R A Y

# reports
tee -o [file rootname $out].stat.txt stat -top $top {*}$lib_args -liberty [macro_lib [lindex $macros 0]]
tee -o [file rootname $out].check.txt check
check -assert -mapped
write_verilog -noexpr -nohex -nodec $out
