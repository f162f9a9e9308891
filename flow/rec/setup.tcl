set top rec
set macros {fakeram_256x128}
set clock_period 1000
set max_layer M6

# synthesis
set synth_parameters {}
set synth_keep {}

# outline, twice the slice height so that the REC spans both slice rows at the top
set die_width 97.2
set die_height 172.8
set core_margin 1.08

# banks 0 and 2 face across the west channel, 3 and 1 across the east one, the inner two
# back to back on the centre line; columns from west to east: bank, orientation
set bank_columns {0 MY 2 R0 3 MY 1 R0}
set macro_halo 2.0
set pin_keepout 1.0

# placement
set place_density 0.62

# scan chains: index and clock
set scan_chains {0 clk 1 aclk}

# spare cluster at the status register and the read-data path
set spare_clusters {
  status {u_registers.log_overflow* u_registers.status_* u_registers.read_data*} 0.3
}
set spare_radius 15.0

# timing groups, named by the registers and macro pins that end them
set timing_stages {
  inputs {rst_n_q* aresetn_q*}
  slice_ports {u_slice*}
  host {u_host.*}
  registers {u_registers.*}
  scrape {g_scrape[*].* u_inject.*}
  rebuild {u_rebuild.*}
  log {u_log.*}
  bank_macro {u_snapshot.g_bank[*].u_bank.u_ram.u_macro}
  bank {u_snapshot.*}
}
