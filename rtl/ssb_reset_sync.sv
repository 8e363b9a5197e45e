// Reset synchronizer that samples its pin as data, so both edges of the reset are synchronous.
module ssb_reset_sync (
  input  logic sample_clk,  // free-running clock that samples the pin
  input  logic clk,         // clock of the reset's own domain
  input  logic pin_n,       // asynchronous reset pin
  input  logic enable_n,    // further release condition, on sample_clk
  input  logic test_mode,
  input  logic test_rst_n,  // reset taken in test mode
  output logic sampled_n,   // pin level after the two synchronizer stages
  output logic release_n,   // input of the last release stage, for copies of it
  output logic cleared,     // every release stage low
  output logic rst_n
);

  logic [2:0] stage_q;

  ssb_sync u_sync (
    .clk   (sample_clk),
    .rst_n (1'b1),
    .d     (pin_n),
    .q     (sampled_n)
  );

  // Asserted on the first edge of clk that sees the synchronized pin low, and
  // released after three edges that see it high.
  always_ff @(posedge clk) begin
    if (!(sampled_n && enable_n)) begin
      stage_q <= 3'b000;
    end else begin
      stage_q <= {stage_q[1:0], 1'b1};
    end
  end

  assign release_n = sampled_n & enable_n & stage_q[1];
  assign cleared = stage_q == 3'b000;

  // Scan modes take the reset straight from the pins
  assign rst_n = test_mode ? test_rst_n : stage_q[2];

endmodule
