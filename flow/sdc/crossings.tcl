# Crossing endpoints (the specification, section 11.2)
# Each crossing exception names the pins that the crossing table names, never a whole clock, so a path
# between domains that the table does not list is timed as a synchronous path and shows in the slack.

# Gray pointers, first synchronizer stage
set gray_sync_at_core [get_pins {u_qin.u_wr_gray_sync.sync_stage1*/D u_qout.u_head_gray_sync.sync_stage1*/D}]
set gray_sync_at_link [get_pins {u_qin.u_head_gray_sync.sync_stage1*/D u_qout.u_wr_gray_sync.sync_stage1*/D}]

# Level synchronizers, first stage
set core_ready_sync [get_pins u_link_rx.u_core_ready_sync.sync_stage1*/D]
set request_sync [get_pins u_regs.u_req_sync.sync_stage1*/D]
set acknowledge_sync [get_pins u_apb.u_ack_sync.sync_stage1*/D]
set core_reset_sync [get_pins u_core_rst_sync.sync_stage1*/D]
set capture_core_sync [get_pins u_occ_core.u_cap_sync.sync_stage1*/D]
set capture_link_sync [get_pins u_occ_link.u_cap_sync.sync_stage1*/D]

# Registers that take held data after a synchronized level
set request_data [get_pins {u_regs.op_addr*/D u_regs.op_wdata*/D u_regs.op_write*/D u_regs.thresh_chan*/D}]
set answer_data [get_pins {u_apb.apb_prdata*/D u_apb.apb_pslverr*/D}]

# Reset synchronizers, both stages
set reset_sync_core [get_pins {u_rst_core.sync_stage*/RESET_B u_occ_core.u_rst_sync.sync_stage*/RESET_B}]
set reset_sync_link [get_pins {u_rst_link.sync_stage*/RESET_B u_occ_link.u_rst_sync.sync_stage*/RESET_B}]
set reset_sync_apb [get_pins u_rst_apb.sync_stage*/RESET_B]
