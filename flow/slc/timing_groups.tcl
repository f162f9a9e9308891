# timing groups in the reports, by the registers and macro pins that end them
set timing_stages {
  inputs {p0_* reset_sample* u_request.request_*}
  P1 {g_pool[*].u_pool.p2* g_pool[*].u_pool.u_*_macro.u_macro/r*_in*}
  P2 {g_pool[*].u_pool.p3* g_pool[*].u_pool.u_*_macro.read_word*}
  P3 {g_pool[*].u_pool.p4_* g_pool[*].u_pool.u_slots.*}
  P4 {g_pool[*].u_pool.p5_*}
  P5 {g_pool[*].u_pool.u_*_macro.u_macro/w*_in* g_pool[*].u_pool.h6_* g_pool[*].u_pool.h7_* g_pool[*].u_pool.written*}
  return {u_return.*}
}
