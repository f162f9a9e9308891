source flow/lib/settings.tcl
source flow/lib/open.tcl
set block_name $::env(BLOCK)
source flow/$block_name/setup.tcl
set out $::env(A1_OUT)

# the top reads the partitions' views with the cells
if {$block_name eq "darter"} {
  read_views
  read_def $out/patched.def
  read_corner SS
} else {
  read_physical
  read_def $out/patched.def
  read_timing SS
}
set block [ord::get_db_block]
set handle [open $out/touched.txt]
set touched [split [string trim [read $handle]] \n]
close $handle

# A routed net becomes special, its wires copied as special wires, so that the router takes
# them as fixed shapes and routes only the touched nets. Each path point extends its segment
# by half the wire's width unless it gives its own extension. The decoder gives no patch
# rectangle in Tcl, so patches come from the DEF.
proc hold_net {net} {
  set swire [odb::dbSWire_create $net ROUTED]
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  set last {}
  set width 0
  set rule NULL
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    switch -- $op \
      $odb::dbWireDecoder_PATH - $odb::dbWireDecoder_JUNCTION - $odb::dbWireDecoder_SHORT - $odb::dbWireDecoder_VWIRE {
        set layer [$decoder getLayer]
        set width [$layer getWidth]
        set rule NULL
        set last {}
      } $odb::dbWireDecoder_RULE {
        set rule [[$decoder getRule] getNonDefaultRule]
        set width [[$decoder getRule] getWidth]
      } $odb::dbWireDecoder_POINT - $odb::dbWireDecoder_POINT_EXT {
        if {$op == $odb::dbWireDecoder_POINT} {
          lassign [$decoder getPoint] x y
          set ext [expr {$width / 2}]
        } else {
          lassign [$decoder getPoint_ext] x y ext
        }
        set point [list $x $y $ext]
        if {[llength $last]} {
          lassign $last x0 y0 ext0
          set half [expr {$width / 2}]
          if {$y == $y0 && $x != $x0} {
            if {$x < $x0} { lassign [list $x $y $ext $x0 $ext0] x0 y0 ext0 x ext }
            odb::dbSBox_create $swire $layer [expr {$x0 - $ext0}] [expr {$y - $half}] [expr {$x + $ext}] [expr {$y + $half}] NONE
          } elseif {$x == $x0 && $y != $y0} {
            if {$y < $y0} { lassign [list $x $y $ext $y0 $ext0] x0 y0 ext0 y ext }
            odb::dbSBox_create $swire $layer [expr {$x - $half}] [expr {$y0 - $ext0}] [expr {$x + $half}] [expr {$y + $ext}] NONE
          }
        }
        set last $point
      } $odb::dbWireDecoder_TECH_VIA - $odb::dbWireDecoder_VIA {
        lassign [$decoder getPoint] x y
        set via [expr {$op == $odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
        odb::dbSBox_create $swire $via $x $y NONE
        set layer [$decoder getLayer]
        set width [$layer getWidth]
        if {$rule ne "NULL" && [$rule getLayerRule $layer] ne "NULL"} {
          set width [[$rule getLayerRule $layer] getWidth]
        }
        set last [list $x $y [expr {$width / 2}]]
      }
  }
  odb::dbWire_destroy [$net getWire]
  $net setSpecial
}

set held 0
foreach net [$block getNets] {
  if {[$net getWire] eq "NULL" || [$net isSpecial] || [string map {\\ {}} [$net getName]] in $touched} continue
  hold_net $net
  incr held
}
set patches 0
set handle [open $out/patches.txt]
while {[gets $handle line] >= 0} {
  lassign $line name layer x0 y0 x1 y1
  if {$name in $touched} continue
  set net [$block findNet [string map {[ \\[ ] \\]} $name]]
  if {$net eq "NULL"} {
    set net [$block findNet $name]
  }
  if {$net eq "NULL" || ![$net isSpecial]} {
    error "patch of $name on a net that is not held"
  }
  odb::dbSBox_create [lindex [$net getSWires] 0] [[ord::get_db_tech] findLayer $layer] $x0 $y0 $x1 $y1 NONE
  incr patches
}
close $handle
puts "a1: $held nets held as special wiring with $patches patches, [llength $touched] to route"

source $platform/setRC.tcl
set_routing_layers -signal M2-$max_layer -clock M2-$max_layer
global_route
detailed_route -output_drc $out/route.drc.rpt -verbose 1
set handle [open $out/route.drc.rpt a+]
seek $handle 0
set violations [regexp -all -line {^\s*violation type:} [read $handle]]
close $handle
puts "a1: [llength $touched] nets routed, $violations routing violations"
write_def $out/routed.def
