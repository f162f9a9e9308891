# The timing of these outlines is the partitions' port budget: an input is needed 500 ps before the edge, and an
# output leaves 400 ps after it.
package require json

lassign $argv ports_file out_dir
set channel [open $ports_file]
set modules [dict get [json::json2dict [read $channel]] modules]
close $channel
file mkdir $out_dir

# outlines
set outline(slc) {109.75 79.0}
set outline(rec) {96.5 158.0}

set pin_width(M4) 0.024
set pin_width(M5) 0.024
set pin_depth 0.5

proc port_bits {module} {
    set bits {}
    dict for {name port} [dict get $::modules $module ports] {
        set width [llength [dict get $port bits]]
        set direction [dict get $port direction]
        if {$width == 1 && ![dict exists $port offset]} {
            lappend bits [list $name $direction $name]
            continue
        }
        set offset [expr {[dict exists $port offset] ? [dict get $port offset] : 0}]
        for {set bit 0} {$bit < $width} {incr bit} {
            lappend bits [list "$name\[[expr {$offset + $bit}]\]" $direction $name]
        }
    }
    return $bits
}

# pin plan: a list of {pin direction layer x y} in the drawn orientation
proc place_row {pins edge layer start pitch} {
    lassign $::outline($::module) width height
    set placed {}
    set position $start
    foreach pin $pins {
        lassign $pin name direction
        switch $edge {
            south { lappend placed [list $name $direction $layer $position 0] }
            north { lappend placed [list $name $direction $layer $position $height] }
            west  { lappend placed [list $name $direction $layer 0 $position] }
            east  { lappend placed [list $name $direction $layer $width $position] }
        }
        set position [expr {$position + $pitch}]
    }
    return $placed
}

proc centred_start {count pitch centre} {
    return [expr {$centre - ($count - 1) * $pitch / 2.0}]
}

# slice: events south by pool, bus east from the south end, clock in the south-east corner
set module slc
lassign $outline(slc) width height
set groups [dict create events0 {} events1 {} bus {} clock {} control {}]
foreach pin [port_bits slc] {
    set base [lindex $pin 2]
    switch -glob $base {
        evt0_*  { dict lappend groups events0 $pin }
        evt1_*  { dict lappend groups events1 $pin }
        req_*   -
        ret*    { dict lappend groups bus $pin }
        clk     { dict lappend groups clock $pin }
        default { dict lappend groups control $pin }
    }
}
set event_pitch 0.384
set plan(slc) {}
foreach group {events0 events1} centre [list [expr {$width * 0.25}] [expr {$width * 0.75}]] {
    set pins [dict get $groups $group]
    lappend plan(slc) {*}[place_row $pins south M5 [centred_start [llength $pins] $event_pitch $centre] $event_pitch]
}
lappend plan(slc) {*}[place_row [dict get $groups bus] east M4 2.0 0.144]
lappend plan(slc) {*}[place_row [dict get $groups clock] south M5 [expr {$width - 1.0}] 0]
set control [dict get $groups control]
lappend plan(slc) {*}[place_row $control south M5 [expr {$width - 2.0 - [llength $control] * $event_pitch}] $event_pitch]

# recovery: AXI, clocks, resets and scan north, in the order of the top's own pins above them; slice buses
# on the side edges above the bank row
set module rec
lassign $outline(rec) width height
set groups [dict create north {} s0 {} s1 {} s2 {} s3 {}]
foreach pin [port_bits rec] {
    set base [lindex $pin 2]
    if {[regexp {^s([0-3])_} $base -> slice]} {
        dict lappend groups s$slice $pin
    } else {
        dict lappend groups north $pin
        dict set north_pin [lindex $pin 0] $pin
    }
}
proc ordered {names} {
    set pins {}
    foreach base $names {
        set bits [lsort -decreasing -dictionary [dict keys [dict filter $::north_pin key "$base\\\[*"]]]
        if {[dict exists $::north_pin $base]} { set bits [list $base] }
        foreach name $bits {
            lappend pins [dict get $::north_pin $name]
            dict unset ::north_pin $name
        }
    }
    return $pins
}
set bus_pitch 0.096
set north_pitch 0.384
set write [ordered {axi_awvalid axi_awready axi_awaddr axi_wvalid axi_wready axi_wdata axi_wstrb axi_bvalid axi_bready axi_bresp}]
set centre [ordered {aresetn aclk clk rst_n irq}]
set read [ordered {axi_arvalid axi_arready axi_araddr axi_rvalid axi_rready axi_rdata axi_rresp}]
set rest [dict values $north_pin]
set centre_start [expr {$width / 2.0 - 2 * $north_pitch}]
set plan(rec) [place_row $centre north M5 $centre_start $north_pitch]
lappend plan(rec) {*}[place_row [lreverse $write] north M5 \
    [expr {$centre_start - ([llength $write] + 1) * $north_pitch}] $north_pitch]
lappend plan(rec) {*}[place_row [concat $read $rest] north M5 [expr {$centre_start + 7 * $north_pitch}] $north_pitch]
set lower_start 88.0
set upper_start [expr {$lower_start + [llength [dict get $groups s2]] * $bus_pitch + 3.0}]
lappend plan(rec) {*}[place_row [dict get $groups s2] west M4 $lower_start $bus_pitch]
lappend plan(rec) {*}[place_row [dict get $groups s0] west M4 $upper_start $bus_pitch]
lappend plan(rec) {*}[place_row [dict get $groups s3] east M4 $lower_start $bus_pitch]
lappend plan(rec) {*}[place_row [dict get $groups s1] east M4 $upper_start $bus_pitch]

# supply straps: slc on M5, rec on M6, pairs 10.8 um apart
set strap(slc) {M5 0.12 vertical}
set strap(rec) {M6 0.288 horizontal}
set obstruct(slc) {M1 M2 M3 M4 M5}
set obstruct(rec) {M1 M2 M3 M4 M5 M6}

proc fmt {value} { return [format %.3f $value] }

proc pin_rect {layer x y} {
    lassign $::outline($::module) width height
    set half [expr {$::pin_width($layer) / 2.0}]
    set depth $::pin_depth
    set along_x [expr {round($x / 0.048) * 0.048}]
    set along_y [expr {round($y / 0.048) * 0.048}]
    if {$y == 0} { return [list [expr {$along_x - $half}] 0 [expr {$along_x + $half}] $depth] }
    if {$y == $height} { return [list [expr {$along_x - $half}] [expr {$height - $depth}] [expr {$along_x + $half}] $height] }
    if {$x == 0} { return [list 0 [expr {$along_y - $half}] $depth [expr {$along_y + $half}]] }
    return [list [expr {$width - $depth}] [expr {$along_y - $half}] $width [expr {$along_y + $half}]]
}

foreach module {slc rec} {
    lassign $outline($module) width height
    set lef [open $out_dir/$module.lef w]
    puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n"
    puts $lef "MACRO $module\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  FOREIGN $module 0 0 ;"
    puts $lef "  SIZE [fmt $width] BY [fmt $height] ;\n  SYMMETRY X Y ;"
    foreach pin $plan($module) {
        lassign $pin name direction layer x y
        puts $lef "  PIN $name\n    DIRECTION [string toupper $direction] ;\n    USE SIGNAL ;\n    PORT"
        puts $lef "      LAYER $layer ;\n        RECT [join [lmap value [pin_rect $layer $x $y] {fmt $value}]] ;"
        puts $lef "    END\n  END $name"
    }
    lassign $strap($module) layer strap_width run
    set span [expr {$run eq "vertical" ? $width : $height}]
    foreach net {VDD VSS} first {2.0 7.4} {
        set use [expr {$net eq "VDD" ? "POWER" : "GROUND"}]
        puts $lef "  PIN $net\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT"
        puts $lef "      LAYER $layer ;"
        for {set centre $first} {$centre + $strap_width < $span} {set centre [expr {$centre + 10.8}]} {
            set low [expr {$centre - $strap_width / 2.0}]
            set high [expr {$centre + $strap_width / 2.0}]
            if {$run eq "vertical"} {
                puts $lef "        RECT [fmt $low] 1.000 [fmt $high] [fmt [expr {$height - 1.0}]] ;"
            } else {
                puts $lef "        RECT 1.000 [fmt $low] [fmt [expr {$width - 1.0}]] [fmt $high] ;"
            }
        }
        puts $lef "    END\n  END $net"
    }
    puts $lef "  OBS"
    foreach layer $obstruct($module) {
        puts $lef "    LAYER $layer ;\n      RECT 0.700 0.700 [fmt [expr {$width - 0.7}]] [fmt [expr {$height - 0.7}]] ;"
    }
    puts $lef "  END\nEND $module\n\nEND LIBRARY"
    close $lef
}

# liberty: one view serves every corner, since the budget is the same at each
proc clock_of {module name} {
    if {$module eq "rec" && ([string match axi_* $name] || $name eq "aresetn" || $name eq "scan_in\[1\]" || $name eq "scan_out\[1\]")} {
        return aclk
    }
    return clk
}

foreach module {slc rec} {
    lassign $outline($module) width height
    foreach corner {ss tt ff} {
        set lib [open $out_dir/${module}_$corner.lib w]
        puts $lib "library (${module}_$corner) {"
        puts $lib "  delay_model : table_lookup;\n  time_unit : \"1ps\";\n  voltage_unit : \"1V\";\n  current_unit : \"1mA\";"
        puts $lib "  capacitive_load_unit (1, ff);\n  pulling_resistance_unit : \"1kohm\";\n  leakage_power_unit : \"1uW\";"
        puts $lib "  nom_process : 1;\n  nom_voltage : 0.63;\n  nom_temperature : 100;"
        puts $lib "  default_max_transition : 320;\n  default_inout_pin_cap : 1;\n  default_input_pin_cap : 1;\n  default_output_pin_cap : 0;"
        puts $lib "  slew_lower_threshold_pct_rise : 10;\n  slew_upper_threshold_pct_rise : 90;"
        puts $lib "  slew_lower_threshold_pct_fall : 10;\n  slew_upper_threshold_pct_fall : 90;"
        puts $lib "  input_threshold_pct_rise : 50;\n  input_threshold_pct_fall : 50;"
        puts $lib "  output_threshold_pct_rise : 50;\n  output_threshold_pct_fall : 50;"
        set widths [lsort -unique -integer [lmap {name port} [dict get $modules $module ports] {llength [dict get $port bits]}]]
        foreach bus_width $widths {
            if {$bus_width == 1} continue
            puts $lib "  type (bus_$bus_width) {\n    base_type : array;\n    data_type : bit;\n    bit_width : $bus_width;"
            puts $lib "    bit_from : [expr {$bus_width - 1}];\n    bit_to : 0;\n    downto : true;\n  }"
        }
        puts $lib "  cell ($module) {\n    area : [fmt [expr {$width * $height}]];\n    dont_use : true;\n    dont_touch : true;"
        puts $lib "    interface_timing : true;"
        dict for {name port} [dict get $modules $module ports] {
            set bus_width [llength [dict get $port bits]]
            set direction [dict get $port direction]
            if {$name in {clk aclk}} {
                puts $lib "    pin ($name) {\n      direction : input;\n      clock : true;\n      capacitance : 2;\n    }"
                continue
            }
            set offset [expr {[dict exists $port offset] ? [dict get $port offset] : 0}]
            if {$bus_width > 1} {
                puts $lib "    bus ($name) \{\n      bus_type : bus_$bus_width;\n      direction : $direction;"
                set names {}
                for {set bit 0} {$bit < $bus_width} {incr bit} { lappend names "$name\[[expr {$offset + $bit}]\]" }
            } else {
                set names [list $name]
            }
            foreach pin $names {
                set clock [clock_of $module $pin]
                if {$direction eq "input"} {
                    puts $lib "    pin ($pin) {\n      direction : input;\n      capacitance : 1;"
                    foreach check {setup_rising hold_rising} value {500 0} {
                        puts $lib "      timing () {\n        related_pin : \"$clock\";\n        timing_type : $check;"
                        puts $lib "        rise_constraint (scalar) { values (\"$value\"); }"
                        puts $lib "        fall_constraint (scalar) { values (\"$value\"); }\n      }"
                    }
                    puts $lib "    }"
                } else {
                    puts $lib "    pin ($pin) {\n      direction : output;\n      max_capacitance : 40;"
                    puts $lib "      timing () {\n        related_pin : \"$clock\";\n        timing_type : rising_edge;"
                    foreach table {cell_rise cell_fall} { puts $lib "        $table (scalar) { values (\"400\"); }" }
                    foreach table {rise_transition fall_transition} { puts $lib "        $table (scalar) { values (\"30\"); }" }
                    puts $lib "      }\n    }"
                }
            }
            if {$bus_width > 1} { puts $lib "    \}" }
        }
        puts $lib "  }\n}"
        close $lib
    }
}
