source flow/darter/setup.tcl

read_db $out_dir/7_fix.odb
set block [ord::get_db_block]

# The via stack columns were kept free of cells only for legalization. Filler goes under them too, since
# a row left open there breaks its n-well between taps.
clear_blockages

# fill the channel rows with a filler of each threshold flavour, since the placer fills a gap only with the
# flavour of the cells beside it
foreach tag {L SL} {
    lappend fill_cells FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
filler_placement $fill_cells
check_placement -verbose
global_connect

write_db $out_dir/final.odb
write_def $out_dir/final.def

# netlist without the physical-only cells
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[string match FILLER* [$master getName]] || [string match TAPCELL* [$master getName]]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $out_dir/darter.v
