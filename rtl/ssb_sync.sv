// Two-flop synchronizer for a level that comes from another clock domain.
module ssb_sync (
  input  logic clk,
  input  logic rst_n,  // synchronous, from the receiving domain's reset register
  input  logic d,
  output logic q
);

  logic meta_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      meta_q <= 1'b0;
      q <= 1'b0;
    end else begin
      meta_q <= d;
      q <= meta_q;
    end
  end

endmodule
