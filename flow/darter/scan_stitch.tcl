# Chains 0 to 7 are a head register, a slice chain and a tail register. Chains 8 and 9 run from the rec's
# chains through the top's own registers of that clock, in placement order, into their tail registers.
set scan_master [$db findMaster $scan_flop]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set tails {}
set own {clk {} aclk {}}
set heads 0
foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $scan_master} continue
    set data [[$inst findITerm D] getNet]
    set from_port [expr {[llength [$data getBTerms]] && [string match scan_in* [[lindex [$data getBTerms] 0] getName]]}]
    set driver [driver_of $data]
    set from_partition [expr {$driver ne "NULL" && [[[$driver getInst] getMaster] isBlock] && \
        [string match scan_out* [[$driver getMTerm] getName]]}]
    if {$from_port} {
        [$inst findITerm SI] connect $data
        incr heads
    } elseif {$from_partition && [[$driver getInst] getName] ne "u_rec"} {
        [$inst findITerm SI] connect $data
        lappend tails $inst
    } elseif {$from_partition} {
        dict set rec_tail [[$driver getMTerm] getName] $inst
    } else {
        dict lappend own [clock_root [$inst findITerm CLK]] $inst
    }
}
puts "scan: $heads heads, [llength $tails] slice tails"

# rec chain 0 is on clk, chain 1 on aclk
foreach clock {clk aclk} chain_out {scan_out[0] scan_out[1]} {
    set tail [dict get $rec_tail $chain_out]
    set source [[[$block findInst u_rec] findITerm $chain_out] getNet]
    set remaining [dict get $own $clock]
    set position [centre [$block findInst u_rec]]
    set previous $source
    set length 0
    while {[llength $remaining]} {
        set best -1
        set best_distance 0
        set index 0
        lassign $position x y
        foreach inst $remaining {
            lassign [centre $inst] ix iy
            set distance [expr {abs($ix - $x) + abs($iy - $y)}]
            if {$best < 0 || $distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        set inst [lindex $remaining $best]
        set remaining [lreplace $remaining $best $best]
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block scan_[$inst getName]]
            [$inst findITerm QN] connect $previous
        }
        set position [centre $inst]
        incr length
    }
    [$tail findITerm SI] connect $previous
    puts "scan: $clock chain through $length top registers"
}
