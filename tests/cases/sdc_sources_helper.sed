/^current_design /a source /opt/signoff/sdc.tcl
