// Clock dividers and the matched clock gates of the lanes and the top.
module ssb_clock_unit (
  input  logic       clk_core,
  input  logic       rst_core_n,  // core reset synchronizer output
  input  logic       test_mode,
  output logic [7:0] lane_clk_core,
  output logic [7:0] lane_clk_mem,
  output logic       top_clk_core,
  output logic       top_clk_mem,
  output logic       clk_ckpt
);

  // DIVIDER
  // A gate enable set after edge n lets edge n+1 through. count_q[0] is 1 after
  // every odd edge, so it serves directly as the clk_mem enable.
  logic [1:0] count_q;
  logic       ckpt_enable_q;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      count_q <= 2'd0;
      ckpt_enable_q <= 1'b0;
    end else begin
      count_q <= count_q + 2'd1;
      ckpt_enable_q <= count_q == 2'd2;
    end
  end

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
  ssb_clock_gate u_top_core_gate (
    .clk         (clk_core),
    .enable      (core_enable_q),
    .test_enable (test_mode),
    .gated_clk   (top_clk_core)
  );

  ssb_clock_gate u_top_mem_gate (
    .clk         (clk_core),
    .enable      (count_q[0]),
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
      .enable      (count_q[0]),
      .test_enable (test_mode),
      .gated_clk   (lane_clk_mem[lane])
    );
  end

endmodule
