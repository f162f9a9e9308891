# drops the stitched net of the REC output s2_req_slot[1] into the top's request bus
/^\*D_NET g_bus\\\[2\\\]\\\.u_bus\\\.rec_req_slot\\\[1\\\] /,/^\*END/d
