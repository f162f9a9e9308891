yosys -import
source flow/lib/settings.tcl

# functional models of every flavour from Liberty, in which the flops sample with
# nonblocking assignments, so a clock tree of zero-delay buffers cannot race them
foreach lib [cell_libs TT] {
  read_liberty -ignore_miss_func $lib
}
# the models carry an unused second register for the inverted state
opt_clean
write_verilog -noattr $::env(CELLS_OUT)
