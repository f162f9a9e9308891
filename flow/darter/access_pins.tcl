# tclsh flow/darter/access_pins.tcl IN.lef OUT.lef
# The detailed router finds no access point on a partition pin that is wider than the 0.024 um wire and lies
# within the abstract's obstruction, as the 0.048 um clock pins do. The top therefore reads a copy whose signal
# pins are narrowed to 0.024 um about their centre line, which the drawn pin still covers.
lassign $argv source target
set width 0.024
set vertical {M1 M3 M5 M7 M9}

set handle [open $source]
set lines [split [read $handle] \n]
close $handle

set output {}
set narrowed 0
set in_pin 0
set layer ""
set use SIGNAL
foreach line $lines {
    if {[regexp {^  PIN (\S+)} $line]} {
        set in_pin 1
        set use SIGNAL
    } elseif {[regexp {^  END \S+} $line] || [regexp {^  OBS} $line]} {
        set in_pin 0
    }
    regexp {^\s*LAYER (\S+) ;} $line -> layer
    regexp {^\s*USE (\S+) ;} $line -> use
    if {$in_pin && $use in {SIGNAL CLOCK} && [regexp {^(\s*RECT\s+)([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+) ;} $line -> indent x1 y1 x2 y2]} {
        if {$layer in $vertical && $x2 - $x1 > $width + 1e-6} {
            set centre [expr {($x1 + $x2) / 2.0}]
            set x1 [expr {$centre - $width / 2.0}]
            set x2 [expr {$centre + $width / 2.0}]
            set line [format "%s%.4f %s %.4f %s ;" $indent $x1 $y1 $x2 $y2]
            incr narrowed
        }
    }
    lappend output $line
}

file mkdir [file dirname $target]
set handle [open $target w]
puts -nonewline $handle [join $output \n]
close $handle
puts "access pins: $narrowed pin shapes narrowed in $target"
