// Written and poison bits of the queue rows, and the in-order completion pointer.
module ssb_row_state (
  input  logic       clk_mem,
  input  logic       mem_reset,

  input  logic       allocate,
  input  logic [6:0] allocate_slot,   // slot and lap of the next allocation
  input  logic       write_valid,
  input  logic [6:0] write_row,
  input  logic       write_poison,

  output logic [7:0] complete_ptr,    // row and lap after the last completed row
  input  logic [6:0] poison_row,      // clk_core
  output logic       poison_bit
);

  // ROW BITS

  logic [127:0] written_q;
  logic [127:0] poison_q;
  logic [127:0] write_mask;
  logic [127:0] clear_mask;

  assign write_mask = write_valid ? 128'd1 << write_row : '0;
  assign clear_mask = allocate ? 128'd3 << {allocate_slot[5:0], 1'b0} : '0;

  always_ff @(posedge clk_mem) begin
    if (mem_reset) begin
      written_q <= '0;
    end else begin
      written_q <= (written_q & ~clear_mask) | write_mask;
    end
  end

  // A row is only read after it is written in the current lap, so its
  // poison bit is simply replaced by every write.
  always_ff @(posedge clk_mem) begin
    for (int r = 0; r < 128; r++) begin
      if (write_mask[r]) begin
        poison_q[r] <= write_poison;
      end
    end
  end

  assign poison_bit = poison_q[poison_row];

  // COMPLETION POINTER

  // The pointer stops at the first row of the next slot to be allocated:
  // rows beyond it still carry written bits of the previous lap.
  logic [7:0] complete_q;
  logic [7:0] boundary;
  logic [7:0] complete_plus_one;
  logic       done_first;
  logic       done_second;
  logic       step_first;
  logic       step_second;

  assign boundary = {allocate_slot, 1'b0};
  assign complete_plus_one = complete_q + 8'd1;

  assign done_first = written_q[complete_q[6:0]] || (write_valid && write_row == complete_q[6:0]);
  assign done_second = written_q[complete_plus_one[6:0]] || (write_valid && write_row == complete_plus_one[6:0]);

  assign step_first = complete_q != boundary && done_first;
  assign step_second = step_first && complete_plus_one != boundary && done_second;

  always_ff @(posedge clk_mem) begin
    if (mem_reset) begin
      complete_q <= '0;
    end else begin
      complete_q <= complete_q + 8'(step_first) + 8'(step_second);
    end
  end

  assign complete_ptr = complete_q;

  // ASSERTIONS

  complete_within_boundary: assert property (@(posedge clk_mem) disable iff (mem_reset)
    8'(boundary - complete_q) <= 8'd128);

endmodule
