// Stencil streaming buffer: eight lane partitions, scheduler, window, halo store and checkpoint staging.
module yeadon_ssb (
  // CLOCKS, RESETS AND TEST
  input  logic          clk_core,
  input  logic          pclk,
  input  logic          rst_core_n,
  input  logic          rst_mem_n,
  input  logic          rst_ckpt_n,
  input  logic          presetn,
  input  logic          test_mode,
  input  logic          scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  // Chains 96 to 127 belong to the top and are stitched by the layout flow
  input  logic [127:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [127:0]  scan_out,

  // FABRIC PORT 0
  output logic         fab0_req_valid,
  input  logic         fab0_req_ready,
  output logic [25:0]  fab0_req_addr,
  output logic [5:0]   fab0_req_tag,
  input  logic         fab0_rsp_valid,
  output logic         fab0_rsp_ready,
  input  logic [255:0] fab0_rsp_data,
  input  logic [31:0]  fab0_rsp_ecc,
  input  logic [5:0]   fab0_rsp_tag,
  input  logic         fab0_rsp_beat,
  output logic         fab0_phase,
  output logic         fab0_clk,
  output logic         fab0_rst_n,

  // FABRIC PORT 1
  output logic         fab1_req_valid,
  input  logic         fab1_req_ready,
  output logic [25:0]  fab1_req_addr,
  output logic [5:0]   fab1_req_tag,
  input  logic         fab1_rsp_valid,
  output logic         fab1_rsp_ready,
  input  logic [255:0] fab1_rsp_data,
  input  logic [31:0]  fab1_rsp_ecc,
  input  logic [5:0]   fab1_rsp_tag,
  input  logic         fab1_rsp_beat,
  output logic         fab1_phase,
  output logic         fab1_clk,
  output logic         fab1_rst_n,

  // FABRIC PORT 2
  output logic         fab2_req_valid,
  input  logic         fab2_req_ready,
  output logic [25:0]  fab2_req_addr,
  output logic [5:0]   fab2_req_tag,
  input  logic         fab2_rsp_valid,
  output logic         fab2_rsp_ready,
  input  logic [255:0] fab2_rsp_data,
  input  logic [31:0]  fab2_rsp_ecc,
  input  logic [5:0]   fab2_rsp_tag,
  input  logic         fab2_rsp_beat,
  output logic         fab2_phase,
  output logic         fab2_clk,
  output logic         fab2_rst_n,

  // FABRIC PORT 3
  output logic         fab3_req_valid,
  input  logic         fab3_req_ready,
  output logic [25:0]  fab3_req_addr,
  output logic [5:0]   fab3_req_tag,
  input  logic         fab3_rsp_valid,
  output logic         fab3_rsp_ready,
  input  logic [255:0] fab3_rsp_data,
  input  logic [31:0]  fab3_rsp_ecc,
  input  logic [5:0]   fab3_rsp_tag,
  input  logic         fab3_rsp_beat,
  output logic         fab3_phase,
  output logic         fab3_clk,
  output logic         fab3_rst_n,

  // FABRIC PORT 4
  output logic         fab4_req_valid,
  input  logic         fab4_req_ready,
  output logic [25:0]  fab4_req_addr,
  output logic [5:0]   fab4_req_tag,
  input  logic         fab4_rsp_valid,
  output logic         fab4_rsp_ready,
  input  logic [255:0] fab4_rsp_data,
  input  logic [31:0]  fab4_rsp_ecc,
  input  logic [5:0]   fab4_rsp_tag,
  input  logic         fab4_rsp_beat,
  output logic         fab4_phase,
  output logic         fab4_clk,
  output logic         fab4_rst_n,

  // FABRIC PORT 5
  output logic         fab5_req_valid,
  input  logic         fab5_req_ready,
  output logic [25:0]  fab5_req_addr,
  output logic [5:0]   fab5_req_tag,
  input  logic         fab5_rsp_valid,
  output logic         fab5_rsp_ready,
  input  logic [255:0] fab5_rsp_data,
  input  logic [31:0]  fab5_rsp_ecc,
  input  logic [5:0]   fab5_rsp_tag,
  input  logic         fab5_rsp_beat,
  output logic         fab5_phase,
  output logic         fab5_clk,
  output logic         fab5_rst_n,

  // FABRIC PORT 6
  output logic         fab6_req_valid,
  input  logic         fab6_req_ready,
  output logic [25:0]  fab6_req_addr,
  output logic [5:0]   fab6_req_tag,
  input  logic         fab6_rsp_valid,
  output logic         fab6_rsp_ready,
  input  logic [255:0] fab6_rsp_data,
  input  logic [31:0]  fab6_rsp_ecc,
  input  logic [5:0]   fab6_rsp_tag,
  input  logic         fab6_rsp_beat,
  output logic         fab6_phase,
  output logic         fab6_clk,
  output logic         fab6_rst_n,

  // FABRIC PORT 7
  output logic         fab7_req_valid,
  input  logic         fab7_req_ready,
  output logic [25:0]  fab7_req_addr,
  output logic [5:0]   fab7_req_tag,
  input  logic         fab7_rsp_valid,
  output logic         fab7_rsp_ready,
  input  logic [255:0] fab7_rsp_data,
  input  logic [31:0]  fab7_rsp_ecc,
  input  logic [5:0]   fab7_rsp_tag,
  input  logic         fab7_rsp_beat,
  output logic         fab7_phase,
  output logic         fab7_clk,
  output logic         fab7_rst_n,

  // STENCIL PORT
  output logic          sten_valid,
  input  logic          sten_ready,
  output logic [2047:0] sten_data,
  output logic          sten_first,
  output logic          sten_last,
  output logic          sten_halo,
  output logic          sten_column,
  output logic          sten_poison,

  // CHECKPOINT PORT
  output logic          ckpt_valid,
  input  logic          ckpt_ready,
  output logic [255:0]  ckpt_data,
  output logic [26:0]   ckpt_addr,
  output logic          ckpt_last,
  output logic          ckpt_poison,
  output logic          ckpt_phase,
  output logic          ckpt_clk,

  // APB PORT
  input  logic          apb_psel,
  input  logic          apb_penable,
  input  logic          apb_pwrite,
  input  logic [11:0]   apb_paddr,
  input  logic [31:0]   apb_pwdata,
  output logic [31:0]   apb_prdata,
  output logic          apb_pready,
  output logic          apb_pslverr,
  output logic          apb_irq
);

  // CLOCKS AND RESETS
  logic [7:0] lane_clk_core;
  logic [7:0] lane_clk_mem;
  logic       top_clk_core;
  logic       clk_ckpt;
  logic       core_rst_n;
  logic [7:0] lane_core_rst_n;  // copies of core_rst_n, one beside each lane
  logic       mem_rst_n;
  logic [7:0] lane_mem_rst_n;  // copies of mem_rst_n, one beside each lane
  logic       ckpt_rst_n;
  logic       apb_rst_n;

  ssb_clock_unit u_clock_unit (
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_n),
    .rst_mem_n       (rst_mem_n),
    .rst_ckpt_n      (rst_ckpt_n),
    .test_mode       (test_mode),
    .lane_clk_core   (lane_clk_core),
    .lane_clk_mem    (lane_clk_mem),
    .top_clk_core    (top_clk_core),
    .clk_ckpt        (clk_ckpt),
    .core_rst_n      (core_rst_n),
    .lane_core_rst_n (lane_core_rst_n),
    .mem_rst_n       (mem_rst_n),
    .lane_mem_rst_n  (lane_mem_rst_n),
    .ckpt_rst_n      (ckpt_rst_n)
  );

  /* verilator lint_off PINCONNECTEMPTY */
  ssb_reset_sync u_apb_reset (
    .sample_clk (pclk),
    .clk        (pclk),
    .pin_n      (presetn),
    .enable_n   (1'b1),
    .test_mode  (test_mode),
    .test_rst_n (presetn),
    .sampled_n  (),
    .release_n  (),
    .cleared    (),
    .rst_n      (apb_rst_n)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // LANE INTERFACES
  logic [7:0]    sreq_valid;
  logic [7:0]    sreq_ready;
  logic [207:0]  sreq_addr;
  logic [7:0]    width_valid;
  logic [7:0]    width_ready;
  logic [1023:0] width_data;
  logic [7:0]    line_valid;
  logic [7:0]    line_ready;
  logic [2047:0] line_data;
  logic [7:0]    line_poison;
  logic [127:0]  stat_sec_count;
  logic [127:0]  stat_ded_count;
  logic [127:0]  stat_drop_count;
  logic [215:0]  stat_ded_addr;
  logic [7:0]    stat_ded_pulse;

  // LANES
  ssb_lane u_lane_0 (
    .clk_core        (lane_clk_core[0]),
    .clk_mem         (lane_clk_mem[0]),
    .rst_core_n      (lane_core_rst_n[0]),
    .rst_mem_n       (lane_mem_rst_n[0]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[11:0]),
    .scan_out        (scan_out[11:0]),
    .fab_req_valid   (fab0_req_valid),
    .fab_req_ready   (fab0_req_ready),
    .fab_req_addr    (fab0_req_addr),
    .fab_req_tag     (fab0_req_tag),
    .fab_rsp_valid   (fab0_rsp_valid),
    .fab_rsp_ready   (fab0_rsp_ready),
    .fab_rsp_data    (fab0_rsp_data),
    .fab_rsp_ecc     (fab0_rsp_ecc),
    .fab_rsp_tag     (fab0_rsp_tag),
    .fab_rsp_beat    (fab0_rsp_beat),
    .fab_phase       (fab0_phase),
    .fab_clk         (fab0_clk),
    .fab_rst_n       (fab0_rst_n),
    .sreq_valid      (sreq_valid[0]),
    .sreq_ready      (sreq_ready[0]),
    .sreq_addr       (sreq_addr[25:0]),
    .width_valid     (width_valid[0]),
    .width_ready     (width_ready[0]),
    .width_data      (width_data[127:0]),
    .line_valid      (line_valid[0]),
    .line_ready      (line_ready[0]),
    .line_data       (line_data[255:0]),
    .line_poison     (line_poison[0]),
    .stat_sec_count  (stat_sec_count[15:0]),
    .stat_ded_count  (stat_ded_count[15:0]),
    .stat_drop_count (stat_drop_count[15:0]),
    .stat_ded_addr   (stat_ded_addr[26:0]),
    .stat_ded_pulse  (stat_ded_pulse[0])
  );

  ssb_lane u_lane_1 (
    .clk_core        (lane_clk_core[1]),
    .clk_mem         (lane_clk_mem[1]),
    .rst_core_n      (lane_core_rst_n[1]),
    .rst_mem_n       (lane_mem_rst_n[1]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[23:12]),
    .scan_out        (scan_out[23:12]),
    .fab_req_valid   (fab1_req_valid),
    .fab_req_ready   (fab1_req_ready),
    .fab_req_addr    (fab1_req_addr),
    .fab_req_tag     (fab1_req_tag),
    .fab_rsp_valid   (fab1_rsp_valid),
    .fab_rsp_ready   (fab1_rsp_ready),
    .fab_rsp_data    (fab1_rsp_data),
    .fab_rsp_ecc     (fab1_rsp_ecc),
    .fab_rsp_tag     (fab1_rsp_tag),
    .fab_rsp_beat    (fab1_rsp_beat),
    .fab_phase       (fab1_phase),
    .fab_clk         (fab1_clk),
    .fab_rst_n       (fab1_rst_n),
    .sreq_valid      (sreq_valid[1]),
    .sreq_ready      (sreq_ready[1]),
    .sreq_addr       (sreq_addr[51:26]),
    .width_valid     (width_valid[1]),
    .width_ready     (width_ready[1]),
    .width_data      (width_data[255:128]),
    .line_valid      (line_valid[1]),
    .line_ready      (line_ready[1]),
    .line_data       (line_data[511:256]),
    .line_poison     (line_poison[1]),
    .stat_sec_count  (stat_sec_count[31:16]),
    .stat_ded_count  (stat_ded_count[31:16]),
    .stat_drop_count (stat_drop_count[31:16]),
    .stat_ded_addr   (stat_ded_addr[53:27]),
    .stat_ded_pulse  (stat_ded_pulse[1])
  );

  ssb_lane u_lane_2 (
    .clk_core        (lane_clk_core[2]),
    .clk_mem         (lane_clk_mem[2]),
    .rst_core_n      (lane_core_rst_n[2]),
    .rst_mem_n       (lane_mem_rst_n[2]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[35:24]),
    .scan_out        (scan_out[35:24]),
    .fab_req_valid   (fab2_req_valid),
    .fab_req_ready   (fab2_req_ready),
    .fab_req_addr    (fab2_req_addr),
    .fab_req_tag     (fab2_req_tag),
    .fab_rsp_valid   (fab2_rsp_valid),
    .fab_rsp_ready   (fab2_rsp_ready),
    .fab_rsp_data    (fab2_rsp_data),
    .fab_rsp_ecc     (fab2_rsp_ecc),
    .fab_rsp_tag     (fab2_rsp_tag),
    .fab_rsp_beat    (fab2_rsp_beat),
    .fab_phase       (fab2_phase),
    .fab_clk         (fab2_clk),
    .fab_rst_n       (fab2_rst_n),
    .sreq_valid      (sreq_valid[2]),
    .sreq_ready      (sreq_ready[2]),
    .sreq_addr       (sreq_addr[77:52]),
    .width_valid     (width_valid[2]),
    .width_ready     (width_ready[2]),
    .width_data      (width_data[383:256]),
    .line_valid      (line_valid[2]),
    .line_ready      (line_ready[2]),
    .line_data       (line_data[767:512]),
    .line_poison     (line_poison[2]),
    .stat_sec_count  (stat_sec_count[47:32]),
    .stat_ded_count  (stat_ded_count[47:32]),
    .stat_drop_count (stat_drop_count[47:32]),
    .stat_ded_addr   (stat_ded_addr[80:54]),
    .stat_ded_pulse  (stat_ded_pulse[2])
  );

  ssb_lane u_lane_3 (
    .clk_core        (lane_clk_core[3]),
    .clk_mem         (lane_clk_mem[3]),
    .rst_core_n      (lane_core_rst_n[3]),
    .rst_mem_n       (lane_mem_rst_n[3]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[47:36]),
    .scan_out        (scan_out[47:36]),
    .fab_req_valid   (fab3_req_valid),
    .fab_req_ready   (fab3_req_ready),
    .fab_req_addr    (fab3_req_addr),
    .fab_req_tag     (fab3_req_tag),
    .fab_rsp_valid   (fab3_rsp_valid),
    .fab_rsp_ready   (fab3_rsp_ready),
    .fab_rsp_data    (fab3_rsp_data),
    .fab_rsp_ecc     (fab3_rsp_ecc),
    .fab_rsp_tag     (fab3_rsp_tag),
    .fab_rsp_beat    (fab3_rsp_beat),
    .fab_phase       (fab3_phase),
    .fab_clk         (fab3_clk),
    .fab_rst_n       (fab3_rst_n),
    .sreq_valid      (sreq_valid[3]),
    .sreq_ready      (sreq_ready[3]),
    .sreq_addr       (sreq_addr[103:78]),
    .width_valid     (width_valid[3]),
    .width_ready     (width_ready[3]),
    .width_data      (width_data[511:384]),
    .line_valid      (line_valid[3]),
    .line_ready      (line_ready[3]),
    .line_data       (line_data[1023:768]),
    .line_poison     (line_poison[3]),
    .stat_sec_count  (stat_sec_count[63:48]),
    .stat_ded_count  (stat_ded_count[63:48]),
    .stat_drop_count (stat_drop_count[63:48]),
    .stat_ded_addr   (stat_ded_addr[107:81]),
    .stat_ded_pulse  (stat_ded_pulse[3])
  );

  ssb_lane u_lane_4 (
    .clk_core        (lane_clk_core[4]),
    .clk_mem         (lane_clk_mem[4]),
    .rst_core_n      (lane_core_rst_n[4]),
    .rst_mem_n       (lane_mem_rst_n[4]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[59:48]),
    .scan_out        (scan_out[59:48]),
    .fab_req_valid   (fab4_req_valid),
    .fab_req_ready   (fab4_req_ready),
    .fab_req_addr    (fab4_req_addr),
    .fab_req_tag     (fab4_req_tag),
    .fab_rsp_valid   (fab4_rsp_valid),
    .fab_rsp_ready   (fab4_rsp_ready),
    .fab_rsp_data    (fab4_rsp_data),
    .fab_rsp_ecc     (fab4_rsp_ecc),
    .fab_rsp_tag     (fab4_rsp_tag),
    .fab_rsp_beat    (fab4_rsp_beat),
    .fab_phase       (fab4_phase),
    .fab_clk         (fab4_clk),
    .fab_rst_n       (fab4_rst_n),
    .sreq_valid      (sreq_valid[4]),
    .sreq_ready      (sreq_ready[4]),
    .sreq_addr       (sreq_addr[129:104]),
    .width_valid     (width_valid[4]),
    .width_ready     (width_ready[4]),
    .width_data      (width_data[639:512]),
    .line_valid      (line_valid[4]),
    .line_ready      (line_ready[4]),
    .line_data       (line_data[1279:1024]),
    .line_poison     (line_poison[4]),
    .stat_sec_count  (stat_sec_count[79:64]),
    .stat_ded_count  (stat_ded_count[79:64]),
    .stat_drop_count (stat_drop_count[79:64]),
    .stat_ded_addr   (stat_ded_addr[134:108]),
    .stat_ded_pulse  (stat_ded_pulse[4])
  );

  ssb_lane u_lane_5 (
    .clk_core        (lane_clk_core[5]),
    .clk_mem         (lane_clk_mem[5]),
    .rst_core_n      (lane_core_rst_n[5]),
    .rst_mem_n       (lane_mem_rst_n[5]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[71:60]),
    .scan_out        (scan_out[71:60]),
    .fab_req_valid   (fab5_req_valid),
    .fab_req_ready   (fab5_req_ready),
    .fab_req_addr    (fab5_req_addr),
    .fab_req_tag     (fab5_req_tag),
    .fab_rsp_valid   (fab5_rsp_valid),
    .fab_rsp_ready   (fab5_rsp_ready),
    .fab_rsp_data    (fab5_rsp_data),
    .fab_rsp_ecc     (fab5_rsp_ecc),
    .fab_rsp_tag     (fab5_rsp_tag),
    .fab_rsp_beat    (fab5_rsp_beat),
    .fab_phase       (fab5_phase),
    .fab_clk         (fab5_clk),
    .fab_rst_n       (fab5_rst_n),
    .sreq_valid      (sreq_valid[5]),
    .sreq_ready      (sreq_ready[5]),
    .sreq_addr       (sreq_addr[155:130]),
    .width_valid     (width_valid[5]),
    .width_ready     (width_ready[5]),
    .width_data      (width_data[767:640]),
    .line_valid      (line_valid[5]),
    .line_ready      (line_ready[5]),
    .line_data       (line_data[1535:1280]),
    .line_poison     (line_poison[5]),
    .stat_sec_count  (stat_sec_count[95:80]),
    .stat_ded_count  (stat_ded_count[95:80]),
    .stat_drop_count (stat_drop_count[95:80]),
    .stat_ded_addr   (stat_ded_addr[161:135]),
    .stat_ded_pulse  (stat_ded_pulse[5])
  );

  ssb_lane u_lane_6 (
    .clk_core        (lane_clk_core[6]),
    .clk_mem         (lane_clk_mem[6]),
    .rst_core_n      (lane_core_rst_n[6]),
    .rst_mem_n       (lane_mem_rst_n[6]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[83:72]),
    .scan_out        (scan_out[83:72]),
    .fab_req_valid   (fab6_req_valid),
    .fab_req_ready   (fab6_req_ready),
    .fab_req_addr    (fab6_req_addr),
    .fab_req_tag     (fab6_req_tag),
    .fab_rsp_valid   (fab6_rsp_valid),
    .fab_rsp_ready   (fab6_rsp_ready),
    .fab_rsp_data    (fab6_rsp_data),
    .fab_rsp_ecc     (fab6_rsp_ecc),
    .fab_rsp_tag     (fab6_rsp_tag),
    .fab_rsp_beat    (fab6_rsp_beat),
    .fab_phase       (fab6_phase),
    .fab_clk         (fab6_clk),
    .fab_rst_n       (fab6_rst_n),
    .sreq_valid      (sreq_valid[6]),
    .sreq_ready      (sreq_ready[6]),
    .sreq_addr       (sreq_addr[181:156]),
    .width_valid     (width_valid[6]),
    .width_ready     (width_ready[6]),
    .width_data      (width_data[895:768]),
    .line_valid      (line_valid[6]),
    .line_ready      (line_ready[6]),
    .line_data       (line_data[1791:1536]),
    .line_poison     (line_poison[6]),
    .stat_sec_count  (stat_sec_count[111:96]),
    .stat_ded_count  (stat_ded_count[111:96]),
    .stat_drop_count (stat_drop_count[111:96]),
    .stat_ded_addr   (stat_ded_addr[188:162]),
    .stat_ded_pulse  (stat_ded_pulse[6])
  );

  ssb_lane u_lane_7 (
    .clk_core        (lane_clk_core[7]),
    .clk_mem         (lane_clk_mem[7]),
    .rst_core_n      (lane_core_rst_n[7]),
    .rst_mem_n       (lane_mem_rst_n[7]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[95:84]),
    .scan_out        (scan_out[95:84]),
    .fab_req_valid   (fab7_req_valid),
    .fab_req_ready   (fab7_req_ready),
    .fab_req_addr    (fab7_req_addr),
    .fab_req_tag     (fab7_req_tag),
    .fab_rsp_valid   (fab7_rsp_valid),
    .fab_rsp_ready   (fab7_rsp_ready),
    .fab_rsp_data    (fab7_rsp_data),
    .fab_rsp_ecc     (fab7_rsp_ecc),
    .fab_rsp_tag     (fab7_rsp_tag),
    .fab_rsp_beat    (fab7_rsp_beat),
    .fab_phase       (fab7_phase),
    .fab_clk         (fab7_clk),
    .fab_rst_n       (fab7_rst_n),
    .sreq_valid      (sreq_valid[7]),
    .sreq_ready      (sreq_ready[7]),
    .sreq_addr       (sreq_addr[207:182]),
    .width_valid     (width_valid[7]),
    .width_ready     (width_ready[7]),
    .width_data      (width_data[1023:896]),
    .line_valid      (line_valid[7]),
    .line_ready      (line_ready[7]),
    .line_data       (line_data[2047:1792]),
    .line_poison     (line_poison[7]),
    .stat_sec_count  (stat_sec_count[127:112]),
    .stat_ded_count  (stat_ded_count[127:112]),
    .stat_drop_count (stat_drop_count[127:112]),
    .stat_ded_addr   (stat_ded_addr[215:189]),
    .stat_ded_pulse  (stat_ded_pulse[7])
  );

  assign scan_out[127:96] = 32'd0;

  // APB BRIDGE AND REGISTERS
  logic         cmd_valid;
  logic         cmd_write;
  logic [9:0]   cmd_addr;
  logic [31:0]  cmd_wdata;
  logic         rsp_valid;
  logic [31:0]  rsp_rdata;
  logic         rsp_error;
  logic         irq_core;
  logic         enable;
  logic         push_valid;
  logic         push_ready;
  logic [25:0]  desc_base;
  logic [26:0]  desc_ckpt_addr;
  logic [2:0]   desc_flags;
  logic [127:0] desc_widths;
  logic [2:0]   table_count;
  logic         ckpt_busy;
  logic [1:0]   halo_valid;
  logic [1:0]   halo_clear;
  logic         mem_abort_event;
  logic         replay_invalid;
  logic         snapshot_drop;
  logic         stage_abort;
  logic         frame_valid;
  logic         frame_column;
  logic         frame_replay;
  logic         frame_checkpoint;
  logic [26:0]  frame_ckpt_addr;
  logic         frame_start;
  logic         frame_retire;
  logic         frame_abort;

  ssb_apb_bridge u_apb_bridge (
    .pclk       (pclk),
    .rst_apb_n  (apb_rst_n),
    .psel       (apb_psel),
    .penable    (apb_penable),
    .pwrite     (apb_pwrite),
    .paddr      (apb_paddr),
    .pwdata     (apb_pwdata),
    .prdata     (apb_prdata),
    .pready     (apb_pready),
    .pslverr    (apb_pslverr),
    .irq        (apb_irq),
    .clk_core   (top_clk_core),
    .rst_core_n (core_rst_n),
    .cmd_valid  (cmd_valid),
    .cmd_write  (cmd_write),
    .cmd_addr   (cmd_addr),
    .cmd_wdata  (cmd_wdata),
    .rsp_valid  (rsp_valid),
    .rsp_rdata  (rsp_rdata),
    .rsp_error  (rsp_error),
    .irq_core   (irq_core)
  );

  ssb_regs u_regs (
    .clk                  (top_clk_core),
    .rst_core_n           (core_rst_n),
    .rst_mem_n            (mem_rst_n),
    .cmd_valid            (cmd_valid),
    .cmd_write            (cmd_write),
    .cmd_addr             (cmd_addr),
    .cmd_wdata            (cmd_wdata),
    .rsp_valid            (rsp_valid),
    .rsp_rdata            (rsp_rdata),
    .rsp_error            (rsp_error),
    .irq                  (irq_core),
    .enable               (enable),
    .push_valid           (push_valid),
    .push_ready           (push_ready),
    .desc_base            (desc_base),
    .desc_ckpt_addr       (desc_ckpt_addr),
    .desc_flags           (desc_flags),
    .desc_widths          (desc_widths),
    .table_count          (table_count),
    .ckpt_busy            (ckpt_busy),
    .halo_valid           (halo_valid),
    .done_event           (frame_retire),
    .replay_invalid_event (replay_invalid),
    .mem_abort_event      (mem_abort_event),
    .ckpt_abort_event     (snapshot_drop | stage_abort),
    .lane_ded_pulse       (stat_ded_pulse),
    .lane_sec_count       (stat_sec_count),
    .lane_ded_count       (stat_ded_count),
    .lane_drop_count      (stat_drop_count),
    .lane_ded_addr        (stat_ded_addr)
  );

  // SCHEDULER
  ssb_scheduler u_scheduler (
    .clk              (top_clk_core),
    .rst_core_n       (core_rst_n),
    .rst_mem_n        (mem_rst_n),
    .scan_en          (scan_en),
    .enable           (enable),
    .push_valid       (push_valid),
    .push_ready       (push_ready),
    .push_base        (desc_base),
    .push_ckpt_addr   (desc_ckpt_addr),
    .push_flags       (desc_flags),
    .push_widths      (desc_widths),
    .table_count      (table_count),
    .mem_abort_event  (mem_abort_event),
    .frame_valid      (frame_valid),
    .frame_column     (frame_column),
    .frame_replay     (frame_replay),
    .frame_checkpoint (frame_checkpoint),
    .frame_ckpt_addr  (frame_ckpt_addr),
    .frame_start      (frame_start),
    .frame_retire     (frame_retire),
    .frame_abort      (frame_abort),
    .halo_clear       (halo_clear),
    .sreq_valid       (sreq_valid),
    .sreq_ready       (sreq_ready),
    .sreq_addr        (sreq_addr),
    .width_valid      (width_valid),
    .width_ready      (width_ready),
    .width_data       (width_data)
  );

  // WINDOW AND HALO STORE
  logic          halo_port_full;
  logic          halo_free_ce;
  logic          halo_free_we;
  logic [7:0]    halo_free_addr;
  logic          halo_full_ce;
  logic [7:0]    halo_full_addr;
  logic [2047:0] halo_write_data;
  logic          halo_write_poison;
  logic [2047:0] halo_read_data;
  logic          halo_read_poison;
  logic          ckpt_down;
  logic          stage_ready;
  logic          stage_valid;
  logic          stage_armed;
  logic          stage_last;
  logic [511:0]  capture_data;
  logic          stage_poison;
  logic          snapshot_start;

  ssb_window u_window (
    .clk               (top_clk_core),
    .rst_core_n        (core_rst_n),
    .rst_mem_n         (mem_rst_n),
    .scan_en           (scan_en),
    .line_valid        (line_valid),
    .line_ready        (line_ready),
    .line_data         (line_data),
    .line_poison       (line_poison),
    .frame_valid       (frame_valid),
    .frame_column      (frame_column),
    .frame_replay      (frame_replay),
    .frame_checkpoint  (frame_checkpoint),
    .frame_start       (frame_start),
    .frame_retire      (frame_retire),
    .frame_abort       (frame_abort),
    .replay_invalid    (replay_invalid),
    .halo_port_full    (halo_port_full),
    .halo_free_ce      (halo_free_ce),
    .halo_free_we      (halo_free_we),
    .halo_free_addr    (halo_free_addr),
    .halo_full_ce      (halo_full_ce),
    .halo_full_addr    (halo_full_addr),
    .halo_write_data   (halo_write_data),
    .halo_write_poison (halo_write_poison),
    .halo_read_data    (halo_read_data),
    .halo_read_poison  (halo_read_poison),
    .halo_column_valid (halo_valid),
    .ckpt_down         (ckpt_down),
    .stage_ready       (stage_ready),
    .stage_valid       (stage_valid),
    .stage_armed       (stage_armed),
    .stage_last        (stage_last),
    .capture_data      (capture_data),
    .stage_poison      (stage_poison),
    .snapshot_start    (snapshot_start),
    .snapshot_drop     (snapshot_drop),
    .sten_valid        (sten_valid),
    .sten_ready        (sten_ready),
    .sten_data         (sten_data),
    .sten_first        (sten_first),
    .sten_last         (sten_last),
    .sten_halo         (sten_halo),
    .sten_column       (sten_column),
    .sten_poison       (sten_poison)
  );

  ssb_halo_store u_halo_store (
    .clk          (top_clk_core),
    .rst_core_n   (core_rst_n),
    .port_full    (halo_port_full),
    .free_ce      (halo_free_ce),
    .free_we      (halo_free_we),
    .free_addr    (halo_free_addr),
    .full_ce      (halo_full_ce),
    .full_addr    (halo_full_addr),
    .column_clear (halo_clear),
    .write_data   (halo_write_data),
    .write_poison (halo_write_poison),
    .read_data    (halo_read_data),
    .read_poison  (halo_read_poison),
    .column_valid (halo_valid)
  );

  // CHECKPOINT STAGING
  ssb_ckpt_stage u_ckpt_stage (
    .clk_core       (top_clk_core),
    .clk_ckpt       (clk_ckpt),
    .rst_core_n     (core_rst_n),
    .rst_mem_n      (mem_rst_n),
    .rst_ckpt_n     (ckpt_rst_n),
    .scan_en        (scan_en),
    .snapshot_start (snapshot_start),
    .snapshot_base  (frame_ckpt_addr),
    .stage_valid    (stage_valid),
    .stage_armed    (stage_armed),
    .stage_last     (stage_last),
    .capture_data   (capture_data),
    .stage_poison   (stage_poison),
    .stage_ready    (stage_ready),
    .ckpt_down      (ckpt_down),
    .busy           (ckpt_busy),
    .abort_event    (stage_abort),
    .ckpt_valid     (ckpt_valid),
    .ckpt_ready     (ckpt_ready),
    .ckpt_data      (ckpt_data),
    .ckpt_addr      (ckpt_addr),
    .ckpt_last      (ckpt_last),
    .ckpt_poison    (ckpt_poison),
    .ckpt_phase     (ckpt_phase)
  );

  // CHECKPOINT CLOCK FORWARD
  // One gate of the clock unit's cell passes clk_ckpt to the NoC. Its enable
  // comes from a flop for the same reason as the core gates' enable, and
  // test_mode holds it open in shift.
  logic ckpt_forward_enable_q;

  always_ff @(posedge clk_ckpt) ckpt_forward_enable_q <= !test_mode;

  ssb_clock_gate u_ckpt_forward_gate (
    .clk         (clk_ckpt),
    .enable      (ckpt_forward_enable_q),
    .test_enable (test_mode),
    .gated_clk   (ckpt_clk)
  );

endmodule
