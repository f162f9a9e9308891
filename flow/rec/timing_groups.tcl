# timing groups in the reports, by the registers and macro pins that end them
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
