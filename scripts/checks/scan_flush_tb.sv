// Shift testbench that drives random bits into every scan chain and logs the chain ends.
`timescale 1ns / 1ps

module scan_flush_tb;

  localparam int Chains = `SCAN_CHAINS;

  logic              clk = 1'b0;
  logic [Chains-1:0] scan_in = '0;
  logic [Chains-1:0] scan_out;
  int                cycles;
  int                trace;

  always #5 clk = ~clk;

  // DESIGN IN SHIFT
  // Inputs left open are tied low by the simulator. The resets stay released
  // so that no flop outside the chains changes under the shift.
`ifdef SCAN_TOP_LEVEL
  yeadon_ssb dut (
    .clk_core   (clk),
    .pclk       (clk),
    .rst_core_n (1'b1),
    .rst_mem_n  (1'b1),
    .rst_ckpt_n (1'b1),
    .presetn    (1'b1),
    .test_mode  (1'b1),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`else
  ssb_lane dut (
    .clk_core   (clk),
    .clk_mem    (clk),
    .rst_core_n (1'b1),
    .rst_mem_n  (1'b1),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`endif

  // SHIFT AND LOG
  // New bits are applied on the falling edge and the chain ends are sampled
  // just before the next one, so every line holds one shift cycle.
  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) begin
      $fatal(1, "no +cycles given");
    end
    trace = $fopen("trace.txt", "w");
    if (trace == 0) begin
      $fatal(1, "trace.txt cannot be written");
    end
    $fdisplay(trace, "chains %0d cycles %0d", Chains, cycles);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < Chains; chain++) begin
        scan_in[chain] = 1'($urandom);
      end
      @(posedge clk);
      #4;
      $fdisplay(trace, "%0d %h %h", cycle, scan_in, scan_out);
    end
    $fdisplay(trace, "end");
    $fclose(trace);
    $finish;
  end

endmodule
