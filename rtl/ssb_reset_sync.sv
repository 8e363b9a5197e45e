// Reset synchronizer with asynchronous assertion and release after three clock edges.
module ssb_reset_sync (
  input  logic clk,
  input  logic arst_n,
  input  logic test_mode,
  output logic rst_n
);

  logic [2:0] stage_q;

  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      stage_q <= 3'b000;
    end else begin
      stage_q <= {stage_q[1:0], 1'b1};
    end
  end

  // Scan modes take the reset straight from the port
  assign rst_n = test_mode ? arst_n : stage_q[2];

endmodule
