# timing groups in the reports, by the registers and partition pins that end them
set timing_stages {
  lane_pin {g_lane[*].u_lane.pin_*}
  lane_west {g_lane[0].u_lane.out_* g_lane[1].u_lane.out_* g_lane[4].u_lane.out_* g_lane[5].u_lane.out_*}
  lane_east {g_lane[2].u_lane.out_* g_lane[3].u_lane.out_* g_lane[6].u_lane.out_* g_lane[7].u_lane.out_*}
  slc_in {u_slc*/evt* u_slc*/req_* u_slc*/rst_n}
  bus {g_bus[*].u_bus.*}
  rec_in {u_rec/s*_ret* u_rec/axi_* u_rec/rst_n u_rec/aresetn}
  axi {u_axi_slice.*}
  control {u_core_reset_sync.* u_axi_reset_sync.* core_reset_* axi_reset_* bus_enable* err_irq*}
}
