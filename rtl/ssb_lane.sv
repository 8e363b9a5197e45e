// Lane partition: one memory pseudo-channel in, one line of eight FP32 values per core cycle out.
module ssb_lane #(
  parameter int TRACKER_ENTRIES = 48
) (
  input  logic         clk_core,
  input  logic         clk_mem,
  input  logic         rst_core_n,
  input  logic         rst_mem_n,
  input  logic         scan_en,
  // Chains are stitched by the layout flow, so scan_in has no load in the RTL.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [11:0]  scan_out,

  output logic         fab_req_valid,
  input  logic         fab_req_ready,
  output logic [25:0]  fab_req_addr,
  output logic [5:0]   fab_req_tag,
  input  logic         fab_rsp_valid,
  output logic         fab_rsp_ready,
  input  logic [255:0] fab_rsp_data,
  input  logic [31:0]  fab_rsp_ecc,
  input  logic [5:0]   fab_rsp_tag,
  input  logic         fab_rsp_beat,
  output logic         fab_phase,
  output logic         fab_clk,
  output logic         fab_rst_n,

  input  logic         sreq_valid,
  output logic         sreq_ready,
  input  logic [25:0]  sreq_addr,

  input  logic         width_valid,
  output logic         width_ready,
  input  logic [127:0] width_data,

  output logic         line_valid,
  input  logic         line_ready,
  output logic [255:0] line_data,
  output logic         line_poison,

  output logic [15:0]  stat_sec_count,
  output logic [15:0]  stat_ded_count,
  output logic [15:0]  stat_drop_count,
  output logic [26:0]  stat_ded_addr,
  output logic         stat_ded_pulse
);

  // RESET STAGES

  // The core side is also held while the memory side is in reset, so that
  // it drops its read side, credits, tables and decoder with it.
  logic mem_reset;
  logic core_reset;

  always_ff @(posedge clk_mem) mem_reset <= !rst_mem_n;

  always_ff @(posedge clk_core) core_reset <= !(rst_core_n && rst_mem_n);

  // PHASE AND SCAN

  logic phase_q;

  // Reset straight from the synchronizer rather than the reset register stage,
  // so that the phase toggles on the first clk_mem edge after the release.
  always_ff @(posedge clk_mem) begin
    if (!rst_mem_n) begin
      phase_q <= 1'b0;
    end else begin
      phase_q <= !phase_q;
    end
  end

  // Gated like valid and ready: the flop holds its power-up value while a core
  // reset stops clk_mem.
  assign fab_phase = phase_q && rst_mem_n;
  assign scan_out = '0;

  // FORWARDED CLOCK
  // The fabric clocks its port registers with clk_mem itself, passed by one
  // gate of the same cell as the top's clk_mem gates. The enable comes from a
  // flop rather than a tie, because OpenSTA passes no edge through a gate whose
  // enable is a constant 1. scan_en holds the gate open in shift, where the
  // flop may hold a shifted value, so the fabric sees every shift edge.
  logic forward_enable_q;

  always_ff @(posedge clk_mem) forward_enable_q <= !scan_en;

  ssb_clock_gate u_fab_clock_gate (
    .clk         (clk_mem),
    .enable      (forward_enable_q),
    .test_enable (scan_en),
    .gated_clk   (fab_clk)
  );

  // FABRIC ENDPOINT RESET

  // The same flop opens rsp_ready, so the lane takes no beat before the
  // endpoint has left reset and dropped its old requests.
  logic fab_open_q;

  always_ff @(posedge clk_mem) fab_open_q <= rst_mem_n;

  assign fab_rst_n = fab_open_q && rst_mem_n;

  // REQUEST ISSUE

  logic        credit_return;
  logic        entry_free;
  logic [5:0]  free_tag;
  logic        allocate;
  logic [25:0] allocate_addr;
  logic [6:0]  allocate_slot;
  logic        request_held;

  ssb_request_issue u_request_issue (
    .clk_core         (clk_core),
    .clk_mem          (clk_mem),
    .core_reset       (core_reset),
    .mem_reset        (mem_reset),
    .core_port_enable (rst_core_n),
    .mem_port_enable  (rst_mem_n),
    .scan_en          (scan_en),
    .sreq_valid       (sreq_valid),
    .sreq_ready       (sreq_ready),
    .sreq_addr        (sreq_addr),
    .credit_return    (credit_return),
    .entry_free       (entry_free),
    .free_tag         (free_tag),
    .allocate         (allocate),
    .allocate_addr    (allocate_addr),
    .allocate_slot    (allocate_slot),
    .request_held     (request_held),
    .fab_req_valid    (fab_req_valid),
    .fab_req_ready    (fab_req_ready),
    .fab_req_addr     (fab_req_addr),
    .fab_req_tag      (fab_req_tag)
  );

  // TRACKER AND RETURN PATH

  logic        beat_load;
  logic        beat_hit;
  logic        beat_drop;
  logic        write_valid;
  logic [6:0]  write_row;
  logic [26:0] write_addr;
  logic [255:0] write_data;
  logic        corrected;
  logic        uncorrectable;

  ssb_tracker #(
    .ENTRIES (TRACKER_ENTRIES)
  ) u_tracker (
    .clk_mem         (clk_mem),
    .mem_reset       (mem_reset),
    .port_open       (fab_rst_n),
    .scan_en         (scan_en),
    .entry_free      (entry_free),
    .free_tag        (free_tag),
    .allocate        (allocate),
    .allocate_addr   (allocate_addr),
    .allocate_slot   (allocate_slot[5:0]),
    .request_held    (request_held),
    .request_tag     (fab_req_tag),
    .fab_rsp_valid   (fab_rsp_valid),
    .fab_rsp_ready   (fab_rsp_ready),
    .fab_rsp_tag     (fab_rsp_tag),
    .fab_rsp_beat    (fab_rsp_beat),
    .beat_load       (beat_load),
    .beat_hit_q      (beat_hit),
    .beat_drop_q     (beat_drop),
    .write_valid_q   (write_valid),
    .write_row_q     (write_row),
    .write_addr_q    (write_addr)
  );

  ssb_ecc_check u_ecc_check (
    .clk_mem       (clk_mem),
    .scan_en       (scan_en),
    .beat_load     (beat_load),
    .fab_rsp_data  (fab_rsp_data),
    .fab_rsp_ecc   (fab_rsp_ecc),
    .beat_hit      (beat_hit),
    .write_data    (write_data),
    .corrected     (corrected),
    .uncorrectable (uncorrectable)
  );

  ssb_status u_status (
    .clk_mem         (clk_mem),
    .mem_reset       (mem_reset),
    .beat_drop       (beat_drop),
    .write_valid     (write_valid),
    .corrected       (corrected),
    .uncorrectable   (uncorrectable),
    .write_addr      (write_addr),
    .stat_sec_count  (stat_sec_count),
    .stat_ded_count  (stat_ded_count),
    .stat_drop_count (stat_drop_count),
    .stat_ded_addr   (stat_ded_addr),
    .stat_ded_pulse  (stat_ded_pulse)
  );

  // QUEUE AND COMPLETION

  logic [7:0]   complete_ptr;
  logic [6:0]   landing_row;
  logic         landing_poison;
  logic         ram_read;
  logic [6:0]   ram_read_row;
  logic [255:0] ram_data;

  ssb_row_state u_row_state (
    .clk_mem       (clk_mem),
    .mem_reset     (mem_reset),
    .allocate      (allocate),
    .allocate_slot (allocate_slot),
    .write_valid   (write_valid),
    .write_row     (write_row),
    .write_poison  (uncorrectable),
    .complete_ptr  (complete_ptr),
    .poison_row    (landing_row),
    .poison_bit    (landing_poison)
  );

  ssb_queue_ram u_queue_ram (
    .wclk  (clk_mem),
    .wen   (write_valid),
    .waddr (write_row),
    .wdata (write_data),
    .rclk  (clk_core),
    .ren   (ram_read),
    .raddr (ram_read_row),
    .rdata (ram_data)
  );

  // READ SIDE

  logic take;
  logic landing;

  ssb_read_side u_read_side (
    .clk_core      (clk_core),
    .core_reset    (core_reset),
    .complete_ptr  (complete_ptr),
    .take          (take),
    .landing       (landing),
    .landing_row   (landing_row),
    .ram_read      (ram_read),
    .ram_read_row  (ram_read_row),
    .credit_return (credit_return)
  );

  // DECOMPRESSOR

  logic         table_valid;
  logic [3:0]   code_current;
  logic [3:0]   code_following;
  logic [4:0]   plane;
  logic         release_table;
  logic         advance;
  logic         block_valid;
  logic [135:0] block_data;
  logic [3:0]   block_code;
  logic [15:0]  block_width;
  logic         block_poison;
  logic         value_valid;
  logic [191:0] value;
  logic         value_poison;

  ssb_width_table u_width_table (
    .clk_core         (clk_core),
    .core_reset       (core_reset),
    .core_port_enable (rst_core_n),
    .scan_en          (scan_en),
    .width_valid      (width_valid),
    .width_ready      (width_ready),
    .width_data       (width_data),
    .plane            (plane),
    .release_table    (release_table),
    .current_valid    (table_valid),
    .code_current     (code_current),
    .code_following   (code_following)
  );

  ssb_aligner u_aligner (
    .clk_core       (clk_core),
    .core_reset     (core_reset),
    .scan_en        (scan_en),
    .advance        (advance),
    .landing        (landing),
    .landing_odd    (landing_row[0]),
    .landing_poison (landing_poison),
    .ram_data       (ram_data),
    .take           (take),
    .table_valid    (table_valid),
    .code_current   (code_current),
    .code_following (code_following),
    .plane          (plane),
    .release_table  (release_table),
    .block_valid_q  (block_valid),
    .block_data_q   (block_data),
    .block_code_q   (block_code),
    .block_width_q  (block_width),
    .block_poison_q (block_poison)
  );

  ssb_normalizer u_normalizer (
    .clk_core       (clk_core),
    .core_reset     (core_reset),
    .scan_en        (scan_en),
    .advance        (advance),
    .block_valid    (block_valid),
    .block_data     (block_data),
    .block_code     (block_code),
    .block_width    (block_width),
    .block_poison   (block_poison),
    .value_valid_q  (value_valid),
    .value_q        (value),
    .value_poison_q (value_poison)
  );

  ssb_line_skid u_line_skid (
    .clk_core         (clk_core),
    .core_reset       (core_reset),
    .core_port_enable (rst_core_n),
    .scan_en          (scan_en),
    .advance_q        (advance),
    .value_valid      (value_valid),
    .value            (value),
    .value_poison     (value_poison),
    .line_valid       (line_valid),
    .line_ready       (line_ready),
    .line_data        (line_data),
    .line_poison      (line_poison)
  );

  // ASSERTIONS

  // Each row's writes and fresh reads are counted modulo 2, so a read must
  // find one write more than reads. These flops feed only the assertion and
  // leave with it in synthesis.
  logic [127:0] write_lap_q;
  logic [127:0] read_lap_q;
  logic         fresh_read;

  assign fresh_read = ram_read && !(landing && !take);

  always_ff @(posedge clk_mem) begin
    if (mem_reset) begin
      write_lap_q <= '0;
    end else if (write_valid) begin
      write_lap_q[write_row] <= !write_lap_q[write_row];
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      read_lap_q <= '0;
    end else if (fresh_read) begin
      read_lap_q[ram_read_row] <= !read_lap_q[ram_read_row];
    end
  end

  row_read_once: assert property (@(posedge clk_core) disable iff (core_reset)
    !fresh_read || write_lap_q[ram_read_row] != read_lap_q[ram_read_row]);

endmodule
