source flow/darter/setup.tcl
set corner $::env(CORNER)
# The constraints are read at global level and loop over a variable called name, so the corner's file
# name is kept under another.
set view [string tolower $corner]

# one corner a session, since with several loaded the fast view takes the slow corner's delays, and the
# parasitics come first as sign-off reads them
source $platform/liberty_suppressions.tcl
read_corner $corner
read_db $out_dir/final.odb
set reports $out_dir/reports
file mkdir $reports
set spef $reports/abstract.$view.spef
extract $spef
read_spef $spef

# The top's constraints drive every input by a BUFx2, which write_timing_model would count into every arc
# and into the clock insertion delays, so the view is written from a copy without set_driving_cell.
set handle [open flow/darter/func.sdc]
set lines [split [read $handle] \n]
close $handle
set view_sdc $reports/abstract.func.sdc
set handle [open $view_sdc w]
puts $handle [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\M}] \n]
close $handle
set ::clock_tree_built 1
read_sdc $view_sdc

write_timing_model -library_name darter_$view -cell_name darter $out_dir/darter_$view.lib

# The chip checks the skew between clk and aclk from the insertion delays in the view, so a view that
# lacks them fails here.
set handle [open $out_dir/darter_$view.lib]
set pin ""
set side ""
set insertion [dict create]
while {[gets $handle line] >= 0} {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin] || [regexp {^\s*timing\(\)} $line]} {
        set side ""
    } elseif {[regexp {timing_type : (min|max)_clock_tree_path;} $line -> path_side]} {
        set side $path_side
    } elseif {$side ne "" && [regexp {values\("([^",]+)} $line -> value]} {
        dict lappend insertion $pin/$side [format %.1f $value]
    }
}
close $handle
foreach clock {clk aclk} {
    foreach side {min max} {
        if {![dict exists $insertion $clock/$side]} {
            error "abstract: darter_$view.lib has no ${side}_clock_tree_path on $clock"
        }
        puts "insertion $corner: $clock $side rise and fall [dict get $insertion $clock/$side] ps"
    }
}

if {$view eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $out_dir/darter.lef
}
# The final report writes the SS and FF parasitics. ASAP7 has one set of extraction rules, so TT is the
# same extraction.
if {$view eq "tt"} {
    file copy -force $spef $out_dir/darter_tt.spef
}
file delete $spef
