# Functions that ECO 2 takes from existing nets where one carries exactly that function

# DROP_STATUS is word 0x006
bias u_apb_bridge.req_addr[2] 0
bias u_apb_bridge.req_addr[3] 1
bias u_apb_bridge.req_addr[4] 1
bias u_apb_bridge.req_addr[5] 0
bias u_apb_bridge.req_addr[6] 0
bias u_apb_bridge.req_addr[7] 0
bias u_apb_bridge.req_addr[8] 0
bias u_apb_bridge.req_addr[9] 0
bias u_apb_bridge.req_addr[10] 0
bias u_apb_bridge.req_addr[11] 0

query word_drop_status equals(field("u_apb_bridge.req_addr", 2, 11), 0x006)
query state_execute equals(field("u_regs.state", 0, 2), 2)
query state_table_wait equals(field("u_regs.state", 0, 2), 3)
query state_idle equals(field("u_regs.state", 0, 2), 0)
query core_running mux(p("test_mode"), p("rst_n"), r("u_core_reset.second_stage"))
query stale state_idle & r("u_regs.settle_q[1]") & r("u_regs.u_req_sync.second_stage") & ~r("u_regs.armed")
query write state_execute & r("u_apb_bridge.req_write") & ~r("u_regs.reject_q")
query clear_select write & word_drop_status
query plain_read ~state_table_wait & ~stale & ~r("u_apb_bridge.req_write") & ~r("u_regs.reject_q")
query plain_read_running plain_read & core_running
query read_select plain_read & word_drop_status
query read_select_running read_select & core_running
query drop_reason_0 r("g_port[0].u_buffer.drop") & ~r("g_port[0].u_buffer.drop_overflow") & ~r("g_port[0].u_buffer.drop_full")
