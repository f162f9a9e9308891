# Every plain flop becomes a scan flop on the same nets. Scan inputs stay open until the chains are stitched by
# location after global placement.
set plain_master [$db findMaster $plain_flop]
set scan_master [$db findMaster $scan_flop]
set scan_enable [$block findNet scan_en]
set swapped 0
foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $plain_master} continue
    set name [$inst getName]
    set nets {}
    foreach term {D CLK QN} {
        dict set nets $term [[$inst findITerm $term] getNet]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $scan_master $name]
    dict for {term net} $nets {
        if {$net ne "NULL"} {
            [$flop findITerm $term] connect $net
        }
    }
    [$flop findITerm SE] connect $scan_enable
    incr swapped
}
puts "swapped $swapped flops to $scan_flop"
