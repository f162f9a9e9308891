# platform
set platform $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set lib_dir $platform/lib/NLDM

# threshold flavours: the first one gives flops, ties and taps
set vt_tags {R L}
set vt_names {R RVT L LVT SL SLVT}
set cell_lefs {}
foreach tag {R L SL} {
  lappend cell_lefs $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}

# every flavour is read, so that the timer can swap to one that synthesis did not use
proc cell_libs {corner {tags {R L SL}}} {
  global lib_dir vt_names
  set files {}
  foreach tag $tags {
    set vt [dict get $vt_names $tag]
    foreach group {AO OA SIMPLE} {
      lappend files $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_211120.lib.gz
    }
    lappend files $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  return $files
}

# macros have a typical view only, used at every corner
set macro_masters {fakeregfile_128x64 fakeram_256x128}
proc macro_lef {name} { return $::platform/lef/$name.lef }
proc macro_lib {name} { return $::lib_dir/$name.lib }

# cells kept out of synthesis and repair
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFHQNx2* DFFHQNx3* DFFL* DHL* DLL* *ASYNC* DFFASRHQNx1*}
set dont_use_repair {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFF* SDFL* DHL* DLL* *ASYNC* *_SL}

# scan flop and its plain twin
set plain_flop DFFHQNx1_ASAP7_75t_R
set scan_flop SDFHx1_ASAP7_75t_R

# rows, tracks and taps
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_R
set tie_lo {TIELOx1_ASAP7_75t_R L}
set tie_hi {TIEHIx1_ASAP7_75t_R H}
set row_height 0.270
set site_width 0.054

# spare cells, one kit each
set spare_kit {
  INVx2_ASAP7_75t_R 2
  NAND2x1_ASAP7_75t_R 2
  NOR2x1_ASAP7_75t_R 2
  AO22x1_ASAP7_75t_R 2
  SDFHx1_ASAP7_75t_R 1
}
set spare_area_pct 2.0

# clock tree and repair, margins in ps
set clock_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}
set delay_buffer BUFx2_ASAP7_75t_R
set macro_clock_buffer BUFx4_ASAP7_75t_R
set macro_clock_lead 15
set port_buffer BUFx2_ASAP7_75t_R
set setup_margin 10
set hold_margin 12
set hold_buffer_percent 40

# fill, plain filler only, since decap cells placed after routing can break spacing to wires
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
