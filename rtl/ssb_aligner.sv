// Byte aligner: a window of two queue rows from which one compressed block is cut per core cycle.
module ssb_aligner (
  input  logic         clk_core,
  input  logic         core_reset,
  input  logic         scan_en,
  input  logic         advance,          // the stages below move on this edge

  input  logic         landing,          // a queue row is on the read data
  input  logic         landing_odd,      // row index bit 0
  input  logic         landing_poison,
  input  logic [255:0] ram_data,
  output logic         take,             // the landing row is stored or dropped

  input  logic         table_valid,
  input  logic [3:0]   code_current,
  input  logic [3:0]   code_following,
  output logic [4:0]   plane,
  output logic         release_table,

  output logic         block_valid_q,
  output logic [135:0] block_data_q,     // exponent in [7:0], mantissas above
  output logic [3:0]   block_code_q,     // W-1
  output logic [15:0]  block_width_q,    // W-1 decoded, bit W-1 set
  output logic         block_poison_q
);

  // WINDOW STATE

  logic [255:0] head_q;                  // oldest row
  logic [255:0] next_q;
  logic         head_valid_q;
  logic         next_valid_q;
  logic         head_poison_q;
  logic         next_poison_q;
  logic         head_odd_q;
  logic         next_odd_q;
  logic [4:0]   offset_q;                // byte offset of the block in the head row
  logic [8:0]   block_q;                 // block of the subvolume
  logic [3:0]   code_q;
  logic [5:0]   block_end_q;             // offset plus block bytes (W+1)
  logic [3:0]   following_code_q;
  logic [1:0]   drop_pending_q;          // rows still to drop after a subvolume

  // BLOCK POSITION

  logic       spans;
  logic       final_block;
  logic       fire;
  logic       consume;
  logic       plane_end;
  logic [4:0] offset_next;
  logic [3:0] code_next;

  assign spans = block_end_q > 6'd32;
  assign final_block = block_q == 9'd511;

  // Rows of a subvolume are only in the window once its table has been
  // accepted, because the table is sent ahead of the first request and the
  // block end register follows the table one cycle later.
  assign fire = advance && table_valid && head_valid_q && (next_valid_q || !spans);
  assign consume = fire && (block_end_q[5] || final_block);

  assign plane = block_q[8:4];
  assign release_table = fire && final_block;

  // SLOT END

  // Each subvolume starts on a slot of two rows. After its last block the
  // rest of its slot is dropped: the odd row after an even head, or both rows
  // of a new slot that the last block (W = 16 only) runs 16 bytes into.
  logic [1:0] extra_rows;
  logic       drop_next;
  logic [1:0] outstanding;
  logic       drop_landing;

  always_comb begin
    extra_rows = 2'd0;
    if (fire && final_block) begin
      if (!head_odd_q) begin
        extra_rows = 2'd1;
      end else if (spans) begin
        extra_rows = 2'd2;
      end
    end
  end

  assign drop_next = extra_rows != 2'd0 && next_valid_q;
  assign outstanding = drop_pending_q + extra_rows - 2'(drop_next);
  assign drop_landing = landing && outstanding != 2'd0;

  // WINDOW UPDATE

  logic head_left;
  logic next_left;
  logic store;
  logic store_head;
  logic store_next;
  logic shift;

  assign head_left = consume ? next_valid_q && !drop_next : head_valid_q;
  assign next_left = !consume && next_valid_q;
  assign store = landing && !drop_landing && !(head_left && next_left);
  assign take = store || drop_landing;
  assign store_head = store && !head_left;
  assign store_next = store && head_left;
  assign shift = consume && next_valid_q && !drop_next;

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      head_valid_q <= 1'b0;
      next_valid_q <= 1'b0;
      drop_pending_q <= '0;
      offset_q <= '0;
      block_q <= '0;
    end else begin
      head_valid_q <= head_left || store_head;
      next_valid_q <= next_left || store_next;
      drop_pending_q <= outstanding - 2'(drop_landing);
      offset_q <= offset_next;
      if (fire) begin
        block_q <= block_q + 9'd1;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (shift) begin
      head_poison_q <= next_poison_q;
      head_odd_q <= next_odd_q;
    end else if (store_head) begin
      head_poison_q <= landing_poison;
      head_odd_q <= landing_odd;
    end
    if (store_next) begin
      next_poison_q <= landing_poison;
      next_odd_q <= landing_odd;
    end
  end

  logic head_clk;
  logic next_clk;

  ssb_clock_gate u_head_gate (
    .clk         (clk_core),
    .enable      (shift || store_head),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  ssb_clock_gate u_next_gate (
    .clk         (clk_core),
    .enable      (store_next),
    .test_enable (scan_en),
    .gated_clk   (next_clk)
  );

  always_ff @(posedge head_clk) head_q <= shift ? next_q : ram_data;

  always_ff @(posedge next_clk) next_q <= ram_data;

  // PLANE WIDTH

  // The end of the next block is computed a cycle ahead, which keeps the
  // adder off the path into the macro read pins. The width of the next plane
  // is kept ready so that a plane change costs no cycle.
  assign plane_end = fire && block_q[3:0] == 4'hf;
  assign offset_next = fire ? (final_block ? 5'd0 : block_end_q[4:0]) : offset_q;
  assign code_next = plane_end ? following_code_q : code_current;

  always_ff @(posedge clk_core) begin
    following_code_q <= code_following;
    code_q <= code_next;
    block_end_q <= {1'b0, offset_next} + 6'(code_next) + 6'd2;
  end

  // BYTE SHIFTER

  // A block starts in the head row and ends at most 16 bytes into the next.
  logic [383:0] window;
  logic [255:0] shift_16;
  logic [191:0] shift_8;
  logic [159:0] shift_4;
  logic [143:0] shift_2;
  logic [135:0] extract;

  assign window = {next_q[127:0], head_q};
  assign shift_16 = offset_q[4] ? window[383:128] : window[255:0];
  assign shift_8 = offset_q[3] ? shift_16[255:64] : shift_16[191:0];
  assign shift_4 = offset_q[2] ? shift_8[191:32] : shift_8[159:0];
  assign shift_2 = offset_q[1] ? shift_4[159:16] : shift_4[143:0];
  assign extract = offset_q[0] ? shift_2[143:8] : shift_2[135:0];

  // BLOCK REGISTER

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      block_valid_q <= 1'b0;
    end else if (advance) begin
      block_valid_q <= fire;
    end
  end

  logic block_clk;

  ssb_clock_gate u_block_gate (
    .clk         (clk_core),
    .enable      (fire),
    .test_enable (scan_en),
    .gated_clk   (block_clk)
  );

  always_ff @(posedge block_clk) begin
    block_data_q <= extract;
    block_code_q <= code_q;
    block_width_q <= 16'd1 << code_q;
    block_poison_q <= head_poison_q || (spans && next_poison_q);
  end

endmodule
