source flow/lib/settings.tcl
source flow/lib/open.tcl

# partition views: their own abstracts once written, else the interim outlines
set partition_lef(slc) $::env(SLC_LEF)
set partition_lef(rec) $::env(REC_LEF)
set partition_lib(slc) $::env(SLC_LIB)
set partition_lib(rec) $::env(REC_LIB)

set out_dir build/darter
set threads [expr {[info exists ::env(NUM_THREADS)] ? $::env(NUM_THREADS) : 4}]
set_thread_count $threads

source flow/darter/settings.tcl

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
