// Clock dividers, reset synchronizers and the matched clock gates of the lanes and the top.
module ssb_clock_unit (
  input  logic       clk_core,
  input  logic       rst_core_n,  // reset pins
  input  logic       rst_mem_n,
  input  logic       rst_ckpt_n,
  input  logic       test_mode,
  output logic [7:0] lane_clk_core,
  output logic [7:0] lane_clk_mem,
  output logic       top_clk_core,
  output logic       clk_ckpt,
  output logic       core_rst_n,  // internal resets, each from its own domain's register
  output logic [7:0] lane_core_rst_n,  // core_rst_n from a copy of its last stage beside each lane
  output logic       mem_rst_n,
  output logic [7:0] lane_mem_rst_n,  // mem_rst_n from a copy of its last stage beside each lane
  output logic       ckpt_rst_n
);

  // ALWAYS-ON ENABLE
  // The core gates take their enable from a flop rather than a tie, because a
  // gate whose enable is a constant 1 passes no edge in OpenSTA and would leave
  // the core registers of the flow's own timing runs unclocked. In test mode the
  // test enable holds every gate open, so the flop's value matters only in
  // functional mode, where it is 1 from the first clk_core edge on.
  logic core_enable_q;

  always_ff @(posedge clk_core) begin
    core_enable_q <= !test_mode;
  end

  // TOP GATES
  logic top_clk_mem;  // memory reset register only
  logic mem_enable;
  logic ckpt_enable_q;

  ssb_clock_gate u_top_core_gate (
    .clk         (clk_core),
    .enable      (core_enable_q),
    .test_enable (test_mode),
    .gated_clk   (top_clk_core)
  );

  ssb_clock_gate u_top_mem_gate (
    .clk         (clk_core),
    .enable      (mem_enable),
    .test_enable (test_mode),
    .gated_clk   (top_clk_mem)
  );

  ssb_clock_gate u_ckpt_gate (
    .clk         (clk_core),
    .enable      (ckpt_enable_q),
    .test_enable (test_mode),
    .gated_clk   (clk_ckpt)
  );

  // LANE GATES
  // Each pair sits at the lane's clock pins, so that both clocks pass one gate
  // of the same cell on the way into the partition.
  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    ssb_clock_gate u_core_gate (
      .clk         (clk_core),
      .enable      (core_enable_q),
      .test_enable (test_mode),
      .gated_clk   (lane_clk_core[lane])
    );

    ssb_clock_gate u_mem_gate (
      .clk         (clk_core),
      .enable      (mem_enable),
      .test_enable (test_mode),
      .gated_clk   (lane_clk_mem[lane])
    );
  end

  // RESETS
  // Every pin is sampled on free clk_core, and each reset register runs on its
  // own domain's clock. The memory and checkpoint registers must not be on
  // clk_core, because their port gates drive fabric and checkpoint outputs
  // that have 1.0 ns and 1.5 ns outside the block, more than one core cycle.
  logic core_sampled_n;
  logic core_release_n;
  logic mem_release_n;
  logic mem_cleared;
  logic ckpt_cleared;

  /* verilator lint_off PINCONNECTEMPTY */
  ssb_reset_sync u_core_reset (
    .sample_clk (top_clk_core),
    .clk        (top_clk_core),
    .pin_n      (rst_core_n),
    .enable_n   (1'b1),
    .test_mode  (test_mode),
    .test_rst_n (rst_core_n),
    .sampled_n  (core_sampled_n),
    .release_n  (core_release_n),
    .cleared    (),
    .rst_n      (core_rst_n)
  );

  // LANE CORE RESETS
  // Each lane gates its line, request and width valid and ready outputs with
  // its core reset pin, and the line valid enables the window's entry gates in
  // the same cycle, too far from one register in the middle of the band. Each
  // lane gets its own copy of the last release stage with the same input and
  // clock, which follows core_rst_n from the first edge on. The clock never
  // stops in functional mode, so the divider stop need not wait for the copies.
  for (genvar lane = 0; lane < 8; lane++) begin : g_lane_core_reset
    logic release_q;

    (* keep *)
    always_ff @(posedge top_clk_core) begin
      release_q <= core_release_n;
    end

    assign lane_core_rst_n[lane] = test_mode ? rst_core_n : release_q;
  end

  ssb_reset_sync u_mem_reset (
    .sample_clk (top_clk_core),
    .clk        (top_clk_mem),
    .pin_n      (rst_mem_n),
    .enable_n   (core_sampled_n),
    .test_mode  (test_mode),
    .test_rst_n (rst_mem_n && rst_core_n),
    .sampled_n  (),
    .release_n  (mem_release_n),
    .cleared    (mem_cleared),
    .rst_n      (mem_rst_n)
  );

  // LANE MEMORY RESETS
  // The memory reset gates the fabric outputs of every lane within their 1.0 ns
  // budget, too far to reach from one register in the middle of the band. Each
  // lane gets its own copy of the last release stage, with the same input, so
  // all eight release and assert on the same clk_mem edge. Yosys merges equal
  // registers, so the copies carry keep.
  logic [7:0] lane_release;

  for (genvar lane = 0; lane < 8; lane++) begin : g_lane_reset
    logic release_q;

    (* keep *)
    always_ff @(posedge top_clk_mem) begin
      release_q <= mem_release_n;
    end

    assign lane_release[lane] = release_q;
    assign lane_mem_rst_n[lane] = test_mode ? (rst_mem_n && rst_core_n) : release_q;
  end

  ssb_reset_sync u_ckpt_reset (
    .sample_clk (top_clk_core),
    .clk        (clk_ckpt),
    .pin_n      (rst_ckpt_n),
    .enable_n   (core_sampled_n),
    .test_mode  (test_mode),
    .test_rst_n (rst_ckpt_n && rst_core_n),
    .sampled_n  (),
    .release_n  (),
    .cleared    (ckpt_cleared),
    .rst_n      (ckpt_rst_n)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // DIVIDER
  // A gate enable set after edge n lets edge n+1 through. count_q[0] is 1 after
  // every odd edge, so it serves directly as the clk_mem enable. A core reset
  // holds the counter at 0, which closes both divided gates, but only once every
  // stage of the memory and checkpoint release registers and every lane copy is
  // low, so that their port gates stay closed while the clocks stand. The last
  // stages alone are not enough. From a power-up state with an earlier stage
  // high the counter would stop at once, and the lanes would be released on the
  // first clk_mem edge after the core reset, before their own flops are reset.
  logic [1:0] count_q;
  logic       divider_stop;

  assign divider_stop = !core_rst_n && !mem_rst_n && !ckpt_rst_n && mem_cleared && ckpt_cleared && lane_release == 8'h00;

  always_ff @(posedge clk_core) begin
    if (divider_stop) begin
      count_q <= 2'd0;
      ckpt_enable_q <= 1'b0;
    end else begin
      count_q <= count_q + 2'd1;
      ckpt_enable_q <= count_q == 2'd2;
    end
  end

  assign mem_enable = count_q[0];

  // The divided clocks stand only with their port gates closed. The property
  // starts from a sampled edge rather than $past, whose first value is the
  // register's power-up state, before any reset has acted. Icarus Verilog 13
  // does not parse the |=> implication even with assertions off, so the
  // four-state reset simulation compiles the unit without it.
`ifndef __ICARUS__
  gates_closed_while_stopped: assert property (@(posedge clk_core) disable iff (test_mode)
    count_q == 2'd0 |=> count_q != 2'd0 || (!mem_rst_n && !ckpt_rst_n));
`endif

endmodule
