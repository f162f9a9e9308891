# every scan flop taken off its clock net, so that no register is left on the tree
read_db $::env(CASE_DB)
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        [$inst findITerm CLK] disconnect
    }
}
write_db $::env(CASE_OUT)
