rtl/ssb_clock_gate.sv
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
