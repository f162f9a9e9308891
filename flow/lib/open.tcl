proc read_physical {} {
  global tech_lef cell_lefs macros
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  foreach macro $macros {
    read_lef [macro_lef $macro]
  }
}

# cells first: the first Liberty read sets the units, and the macros' are in ns and pF
proc read_timing {corner} {
  global macros platform
  source $platform/liberty_suppressions.tcl
  foreach lib [cell_libs $corner] {
    read_liberty $lib
  }
  foreach macro $macros {
    read_liberty [macro_lib $macro]
  }
}

proc set_layers {} {
  global max_layer platform
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  set_routing_layers -signal M2-$max_layer -clock M2-$max_layer
  set_global_routing_layer_adjustment M2-$max_layer 0.25
}

proc load_design {block stage corner {sdc func}} {
  read_timing $corner
  read_db build/$block/$stage.odb
  read_sdc flow/$block/$sdc.sdc
  set_layers
}

proc apply_dont_use {} {
  foreach pattern $::dont_use_repair {
    set cells [get_lib_cells -quiet */$pattern]
    if {[llength $cells]} {
      set_dont_use $cells
    }
  }
}
