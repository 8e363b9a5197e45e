rtl/ssb_request_issue.sv
rtl/ssb_tracker.sv
rtl/ssb_ecc_check.sv
rtl/ssb_status.sv
rtl/ssb_row_state.sv
rtl/ssb_queue_ram.sv
rtl/ssb_read_side.sv
rtl/ssb_width_table.sv
rtl/ssb_aligner.sv
rtl/ssb_normalizer.sv
rtl/ssb_line_skid.sv
rtl/ssb_lane.sv
rtl/ssb_reset_sync.sv
rtl/ssb_sync.sv
rtl/ssb_clock_unit.sv
rtl/ssb_apb_bridge.sv
rtl/ssb_regs.sv
rtl/ssb_scheduler.sv
rtl/ssb_window.sv
rtl/ssb_plane_ram.sv
rtl/ssb_halo_store.sv
rtl/ssb_ckpt_stage.sv
rtl/yeadon_ssb.sv
rtl/ssb_clock_gate.sv
