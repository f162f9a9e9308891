source flow/lib/settings.tcl
source flow/lib/open.tcl

# partition views
set partition_lef(slc) $::env(SLC_LEF)
set partition_lef(rec) $::env(REC_LEF)
set partition_lib(slc) $::env(SLC_LIB)
set partition_lib(rec) $::env(REC_LIB)

set out_dir build/darter
set threads [expr {[info exists ::env(NUM_THREADS)] ? $::env(NUM_THREADS) : 4}]
set_thread_count $threads

source flow/darter/settings.tcl

# Functional mode takes the scan ports' paths out with false paths, and read_sdc adds to the constraints that
# a session holds, so the shift constraints read after the functional ones left the scan inputs without a
# hold check, and no repair saw their -25 ps at SS in darter-route-5. The functional exceptions come off
# before the shift constraints are read.
proc read_mode {mode} {
    if {$mode eq "shift"} {
        unset_path_exceptions -from [get_ports scan_in*]
        unset_path_exceptions -to [get_ports scan_out*]
    }
    read_sdc flow/darter/$mode.sdc
}

# placement blockages under the grid's via stack columns in the channel rows, except where a tap stands
proc block_stack_columns {} {
    set block [ord::get_db_block]
    set stack_clearance [ord::microns_to_dbu 0.25]
    set columns {}
    foreach supply {VDD VSS} {
        foreach swire [[$block findNet $supply] getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia]} continue
                set via [$box getTechVia]
                if {$via eq "NULL"} { set via [$box getBlockVia] }
                if {[[$via getBottomLayer] getName] ne "M2"} continue
                set key [list [$box xMin] [$box xMax]]
                if {[dict exists $columns $key]} {
                    lassign [dict get $columns $key] low high
                    dict set columns $key [list [expr {min($low, [$box yMin])}] [expr {max($high, [$box yMax])}]]
                } else {
                    dict set columns $key [list [$box yMin] [$box yMax]]
                }
            }
        }
    }
    set fixed_cells {}
    foreach inst [$block getInsts] {
        if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            dict lappend fixed_cells [$box yMin] [list [$box xMin] [$box xMax]]
        }
    }
    set blocked 0
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        set bottom [$row_box yMin]
        dict for {key span} $columns {
            lassign $key left right
            lassign $span low high
            set left [expr {$left - $stack_clearance}]
            set right [expr {$right + $stack_clearance}]
            if {[$row_box yMax] <= $low || $bottom >= $high || [$row_box xMax] <= $left || [$row_box xMin] >= $right} continue
            set clear 1
            if {[dict exists $fixed_cells $bottom]} {
                foreach cell [dict get $fixed_cells $bottom] {
                    if {[lindex $cell 1] > $left && [lindex $cell 0] < $right} { set clear 0 }
                }
            }
            if {$clear} {
                odb::dbBlockage_create $block $left $bottom $right [$row_box yMax]
                incr blocked
            }
        }
    }
    puts "stack columns: [dict size $columns] columns, $blocked row segments kept free of cells"
}

# The tree builder takes placement blockages as obstructions and carried the lanes' leaf buffers 60 um
# out of the centre channel, past its first stack column (clk port skew 96 ps in darter-route-6), so the
# columns come off while the tree is built.
proc clear_blockages {} {
    foreach blockage [[ord::get_db_block] getBlockages] {
        odb::dbBlockage_destroy $blockage
    }
}

proc mode_hold {sdc_dir mode} {
    view_early_derates
    read_mode $mode
    set worst [expr {min([worst_slack -corner slow -min], [worst_slack -corner fast -min])}]
    read_mode func
    return $worst
}

# A partition's view gives each output its latest arrival without derate, and the top's early derate of
# 0.95 on that arc left hold 34 ps better than flat timing on the slice's return data at FF. Each view
# lists every output's arc at 10 fF beside its earliest derated arrival, and the arcs of every instance
# of the partition are timed early at the smallest ratio of the two over its outputs at SS and FF.
proc view_early_derates {} {
    global partition_lib
    foreach block {slc rec} {
        set ratio 1.0
        foreach tag {ss ff} {
            set file [string map [list _ss.lib _$tag.early] $partition_lib($block)]
            set handle [open $file]
            set outputs 0
            while {[gets $handle line] >= 0} {
                lassign $line port arc early
                set ratio [expr {min($ratio, $early / $arc)}]
                incr outputs
            }
            close $handle
            if {!$outputs} {
                error "view_early_derates: no output in $file"
            }
        }
        set names {}
        foreach inst [[ord::get_db_block] getInsts] {
            if {[[$inst getMaster] getName] eq $block} {
                lappend names [$inst getName]
            }
        }
        set insts [get_cells $names]
        if {![llength $names] || [llength $insts] != [llength $names]} {
            error "view_early_derates: no instance of $block"
        }
        set_timing_derate -early -cell_delay $ratio $insts
        puts [format "hold: %s arcs timed early at %.3f of the view" $block $ratio]
    }
}

# clock pins of the flops that the scan inputs reach
proc scan_head_clock_pins {} {
    set pins {}
    foreach path [find_timing_paths -path_delay min -from [get_ports scan_in*] -group_path_count 1000 -endpoint_path_count 1] {
        set pin [get_property $path endpoint_clock_pin]
        if {[string match */CLK [get_full_name $pin]]} {
            lappend pins $pin
        }
    }
    if {![llength $pins]} {
        error "scan_head_clock_pins: no path from the scan inputs"
    }
    return $pins
}

# The global route's estimate gave the wire from a scan input's port buffer to its first flop up to 18 ps
# more delay than the routed top did, and shift hold at SS missed by 6.2 ps there after routing
# (scan_in[5] on darter-route-12), which cost an ECO with a full reroute. Those flops are repaired in
# shift with 20 ps more hold uncertainty than the constraints give, in the stages before routing.
set scan_head_hold_uncertainty 30

# The host inputs are budgeted against the register nearest aclk's mean, and without common path
# pessimism removal between that pin and the capture register the 5% derates over the 600 ps of the
# top's aclk tree at FF ask about 80 ps of delay on every host input (axi_rready to r_valid: 580.6 ps
# early at the reference, 653.4 ps late at the capture register, darter-route-15). In BUFx2 that was
# 3,134 hold buffers at the tree stage, most of them in the north channel, and with the bridges
# placed first repair stopped at its buffer limit (RSZ-0060). The ASAP7 hold cells give the most
# delay for their area at FF but about 120 ps each at SS, so they are offered first only where setup
# keeps 100 ps of slack after them, and BUFx2 and the other buffers repair the rest as before.
set hold_cell_setup_margin 100
proc repair_hold {margin percent} {
    set hold_cells [get_lib_cells {*/HB*xp67_ASAP7_75t_R */HB*xp67_ASAP7_75t_L}]
    if {![llength $hold_cells]} {
        error "repair_hold: no HB*xp67 cell in the libraries"
    }
    unset_dont_use $hold_cells
    repair_timing -hold -hold_margin $margin -setup_margin $::hold_cell_setup_margin -max_buffer_percent $percent
    set_dont_use $hold_cells
    repair_timing -hold -hold_margin $margin -max_buffer_percent $percent
}

proc repair_hold_modes {sdc_dir margin percent {estimate 0}} {
    view_early_derates
    repair_hold $margin $percent
    read_mode shift
    set heads [scan_head_clock_pins]
    if {$estimate} {
        set_clock_uncertainty -hold $::scan_head_hold_uncertainty $heads
    }
    repair_hold $margin $percent
    if {$estimate} {
        unset_clock_uncertainty -hold $heads
    }
    read_mode func
    unset_case_analysis [get_ports scan_en]
}

proc read_views {} {
    global tech_lef cell_lefs partition_lef
    read_lef $tech_lef
    foreach lef $cell_lefs {
        read_lef $lef
    }
    read_lef $partition_lef(slc)
    read_lef $partition_lef(rec)
}

proc read_corner {corner} {
    global partition_lib
    foreach lib [cell_libs $corner] {
        read_liberty $lib
    }
    foreach block {slc rec} {
        set lib [string map [list _ss.lib _[string tolower $corner].lib] $partition_lib($block)]
        read_liberty $lib
    }
}

proc open_stage {stage {mode func}} {
    global out_dir
    read_corner SS
    read_db $out_dir/$stage.odb
    read_sdc flow/darter/$mode.sdc
    set_layers
}

# slow and fast corners in one session, the partitions' views included, so that repair sees both
proc read_corners {} {
    global partition_lib platform
    source $platform/liberty_suppressions.tcl
    define_corners slow fast
    foreach {corner tag} {slow SS fast FF} {
        foreach lib [cell_libs $tag] {
            read_liberty -corner $corner $lib
        }
        foreach block {slc rec} {
            read_liberty -corner $corner [string map [list _ss.lib _[string tolower $tag].lib] $partition_lib($block)]
        }
    }
}

proc open_corners {stage {mode func}} {
    global out_dir
    read_corners
    read_db $out_dir/$stage.odb
    read_sdc flow/darter/$mode.sdc
    set_layers
}

# West and east meet only through the north channel, since no top wire crosses the rec. A net with a driver on
# one side and loads on the other, and no pin in that channel, takes a buffer at the top of each vertical
# channel, so that every part of its route runs along one channel. Left alone, the global router sends such a
# net straight over the rec and then needs dozens of passes to move it.
proc bridge_north {} {
    global bridge_buffer
    set block [ord::get_db_block]
    set rec [[$block findInst u_rec] getBBox]
    set west_box [[$block findInst u_slc0] getBBox]
    set east_box [[$block findInst u_slc1] getBBox]
    set north [$rec yMax]
    set y [expr {($north + [[$block getDieArea] yMax]) / 2}]
    set x(west) [expr {([$west_box xMax] + [$rec xMin]) / 2}]
    set x(east) [expr {([$rec xMax] + [$east_box xMin]) / 2}]
    set middle [expr {([$rec xMin] + [$rec xMax]) / 2}]
    set master [[ord::get_db] findMaster $bridge_buffer]
    set bridged 0
    set index 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
        set loads {west {} east {}}
        set driver ""
        set in_channel 0
        foreach term [concat [$net getITerms] [$net getBTerms]] {
            set box [$term getBBox]
            if {[$box yMin] >= $north} {
                set in_channel 1
                break
            }
            set side [expr {([$box xMin] + [$box xMax]) / 2 < $middle ? "west" : "east"}]
            if {[string match *dbITerm* $term]} {
                set drives [$term isOutputSignal]
            } else {
                set drives [expr {[$term getIoType] eq "INPUT"}]
            }
            if {$drives} {
                set driver $side
            } else {
                dict lappend loads $side $term
            }
        }
        if {$in_channel || $driver eq ""} continue
        set far [expr {$driver eq "west" ? "east" : "west"}]
        if {![llength [dict get $loads $far]]} continue

        while {[$block findNet bridge_${index}_north] ne "NULL"} {
            incr index
        }
        set near_buffer [odb::dbInst_create $block $master bridge_${index}_$driver]
        set far_buffer [odb::dbInst_create $block $master bridge_${index}_$far]
        $near_buffer setLocation [expr {int($x($driver))}] [expr {int($y)}]
        $far_buffer setLocation [expr {int($x($far))}] [expr {int($y)}]
        $near_buffer setPlacementStatus PLACED
        $far_buffer setPlacementStatus PLACED
        set across [odb::dbNet_create $block bridge_${index}_north]
        set far_net [odb::dbNet_create $block bridge_${index}_${far}_net]
        foreach term [dict get $loads $far] {
            $term disconnect
            $term connect $far_net
        }
        [$near_buffer findITerm A] connect $net
        [$near_buffer findITerm Y] connect $across
        [$far_buffer findITerm A] connect $across
        [$far_buffer findITerm Y] connect $far_net
        puts "bridge: [$net getName] from the $driver, [llength [dict get $loads $far]] loads in the $far"
        incr bridged
    }
    return $bridged
}
