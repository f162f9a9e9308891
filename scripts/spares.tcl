source scripts/level.tcl
source flow/lib/scan.tcl

# Spares are added for 2% of the cell area at global placement. The clock tree, repair and hold
# buffers added later grow the cell area and bring the share down to about 1.7%, so the band runs
# from 1.5% to 3%.
set share_low 1.5
set share_high 3.0
set cluster_reach 15.0
set spare_kinds {INVx2 NAND2x1 NOR2x1 AO22x1 SDFHx1}
set spare_clock clk

# clusters by kit name, each with the cells whose centre it must stay near: in a pool the loop of
# the P4 stage (select registers, adders and result registers), without the P5 flip registers
set clusters {
    slc {
        pool0 {^g_pool\[0\]\.u_pool\.(p4_|u_byte_adder/|u_packet_adder/|p5_byte\[|p5_packet\[)}
        pool1 {^g_pool\[1\]\.u_pool\.(p4_|u_byte_adder/|u_packet_adder/|p5_byte\[|p5_packet\[)}
    }
    rec {
        status {^u_registers\.(log_overflow|status_write|noslot_any|read_data\[)}
    }
    darter {}
}

proc centre_um {inst} {
    return [lmap value [inst_center $inst] {um $value}]
}

# the flop whose SI a net feeds, through buffers and inverters that hold repair may have added, and
# at the top through the chain of a partition
proc next_flop {net} {
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set pin [[$iterm getMTerm] getName]
            set output NULL
            if {[string match SDFH* [$master getName]] && $pin eq "SI"} {
                return $inst
            } elseif {[regexp {^(BUF|INV|HB)} [$master getName]]} {
                set output [$inst findITerm Y]
            } elseif {[$master isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin -> index]} {
                set output [$inst findITerm "scan_out\[$index\]"]
            }
            if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                lappend nets [$output getNet]
            }
        }
    }
    return NULL
}

# chain index of every flop on a chain from a scan input
proc chain_members {} {
    set block [ord::get_db_block]
    set members {}
    foreach bterm [$block getBTerms] {
        if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} continue
        set net [$bterm getNet]
        while {$net ne "NULL"} {
            set flop [next_flop $net]
            if {$flop eq "NULL" || [dict exists $members [$flop getName]]} break
            dict set members [$flop getName] $index
            set net [[$flop findITerm QN] getNet]
        }
    }
    return $members
}

run_check {
    set database [database_of $level]
    read_db $database
    set block [ord::get_db_block]

    # share of the cell area
    set cell_area 0.0
    set spare_area 0.0
    set spares {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![is_logic_cell $master]} continue
        set area [area_um2 $master]
        set cell_area [expr {$cell_area + $area}]
        if {[string match spare_* [plain_name $inst]]} {
            set spare_area [expr {$spare_area + $area}]
            lappend spares $inst
        }
    }
    if {$cell_area == 0.0} {
        error "$database holds no standard cell"
    }
    set share [expr {100.0 * $spare_area / $cell_area}]
    checked [format "%d spare cells of %.1f um2, %.2f%% of %.1f um2 cell area (%.1f%% to %.1f%%) in %s" \
        [llength $spares] $spare_area $share $cell_area $share_low $share_high $database]
    if {![llength $spares]} {
        fault "no spare cell"
    } elseif {$share < $share_low || $share > $share_high} {
        fault [format "spares take %.2f%% of the cell area, outside %.1f%% to %.1f%%" $share $share_low $share_high]
    }
    if {[llength $spares]} {
        set masters [lmap inst $spares {[$inst getMaster] getName}]
        foreach kind $spare_kinds {
            if {[lsearch -glob $masters ${kind}_*] < 0} {
                fault "no spare $kind"
            }
        }
    }

    # clusters near the cells that a metal fix will need
    dict for {name pattern} [dict get $clusters $level] {
        set xs {}
        set ys {}
        foreach inst [$block getInsts] {
            if {[regexp $pattern [plain_name $inst]]} {
                lassign [centre_um $inst] x y
                lappend xs $x
                lappend ys $y
            }
        }
        if {![llength $xs]} {
            fault "no cell of the $name cluster's stage matches $pattern"
            continue
        }
        set cx [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
        set cy [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
        set farthest 0.0
        set count 0
        foreach inst $spares {
            if {![string match spare_${name}_* [plain_name $inst]]} continue
            incr count
            lassign [centre_um $inst] x y
            set distance [expr {hypot($x - $cx, $y - $cy)}]
            if {$distance > $farthest} {
                set farthest $distance
                set far_inst [plain_name $inst]
            }
        }
        if {!$count} {
            fault "no spare cell in the $name cluster"
            continue
        }
        checked [format "cluster %s: %d cells, farthest %.1f um from (%.1f, %.1f), the centre of %d stage cells" \
            $name $count $farthest $cx $cy [llength $xs]]
        if {$farthest > $cluster_reach} {
            fault [format "%s of the %s cluster is %.1f um from its stage, more than %.0f um" \
                $far_inst $name $farthest $cluster_reach]
        }
    }

    # flops on the clock tree and on a chain
    set chains [chain_members]
    set flops 0
    set own_leaves 0
    set map {}
    foreach inst $spares {
        set name [plain_name $inst]
        set master [[$inst getMaster] getName]
        lassign [$inst getLocation] x y
        set clock_net ""
        set chain ""
        if {[string match SDFH* $master]} {
            incr flops
            set net [[$inst findITerm CLK] getNet]
            if {$net eq "NULL"} {
                fault "spare flop $name has no clock"
            } else {
                set clock_net [$net getName]
                set root [clock_root [$inst findITerm CLK]]
                set working 0
                foreach iterm [$net getITerms] {
                    set other [$iterm getInst]
                    if {[[$iterm getMTerm] getSigType] eq "CLOCK" && ![string match spare_* [plain_name $other]]} {
                        incr working
                    }
                }
                if {$root ne $spare_clock} {
                    fault "spare flop $name is clocked from '$root', not $spare_clock"
                }
                if {!$working} {
                    incr own_leaves
                }
            }
            if {[dict exists $chains [$inst getName]]} {
                set chain [dict get $chains [$inst getName]]
            } else {
                fault "spare flop $name is on no scan chain"
            }
        }
        lappend map [join [list $name $master [format %.3f [um $x]] [format %.3f [um $y]] $clock_net $chain] ,]
    }
    checked "$flops spare flops, $own_leaves of them on leaves with no working register, [dict size $chains] flops on chains in all"

    # map for the hand-off
    set file [output_of $level]/spares.csv
    file mkdir [file dirname $file]
    set handle [open $file w]
    puts $handle "instance,master,x_um,y_um,clock_net,chain"
    foreach line [lsort -dictionary $map] {
        puts $handle $line
    }
    close $handle
    checked "spare-cell map in $file"
}
