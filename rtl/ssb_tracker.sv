// Prefetch tracker: outstanding requests by tag, return beat lookup and the return control pipeline.
module ssb_tracker #(
  parameter int ENTRIES = 32
) (
  input  logic        clk_mem,
  input  logic        mem_reset,
  input  logic        port_open,        // fab_rst_n
  input  logic        scan_en,

  output logic        entry_free,
  output logic [5:0]  free_tag,
  input  logic        allocate,
  input  logic [25:0] allocate_addr,
  input  logic [5:0]  allocate_slot,
  input  logic        request_held,     // the request register holds a request the fabric has not taken
  input  logic [5:0]  request_tag,

  input  logic        fab_rsp_valid,
  output logic        fab_rsp_ready,
  input  logic [5:0]  fab_rsp_tag,
  input  logic        fab_rsp_beat,

  output logic        beat_load,        // a beat is taken from the port on this edge
  output logic        beat_hit_q,       // the registered beat belongs to an outstanding request
  output logic        beat_drop_q,
  output logic        write_valid_q,    // row written into the queue on the next edge
  output logic [6:0]  write_row_q,
  output logic [26:0] write_addr_q      // byte address [31:5] of the beat
);

  // ENTRIES

  logic [ENTRIES-1:0] valid_q;
  logic [ENTRIES-1:0] first_q;          // beat 0 received
  logic [ENTRIES-1:0] second_q;         // beat 1 received
  logic [5:0]         entry_slot [ENTRIES];
  logic [25:0]        entry_addr [ENTRIES];

  // Lowest free entry
  logic [ENTRIES-1:0] lowest_free;
  logic [ENTRIES-1:0] allocate_mask;

  assign lowest_free = ~valid_q & (valid_q + ENTRIES'(1));
  assign entry_free = lowest_free != '0;
  assign allocate_mask = allocate ? lowest_free : '0;

  always_comb begin
    free_tag = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      free_tag = free_tag | (lowest_free[i] ? 6'(i) : 6'd0);
    end
  end

  for (genvar i = 0; i < ENTRIES; i++) begin : gen_entry
    logic entry_clk;

    ssb_clock_gate u_gate (
      .clk         (clk_mem),
      .enable      (allocate_mask[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [5:0]  entry_slot_q;
    logic [25:0] entry_addr_q;

    always_ff @(posedge entry_clk) begin
      entry_slot_q <= allocate_slot;
      entry_addr_q <= allocate_addr;
    end

    assign entry_slot[i] = entry_slot_q;
    assign entry_addr[i] = entry_addr_q;
  end

  // RETURN LOOKUP AT THE PORT

  logic [ENTRIES-1:0] tag_match;
  logic [ENTRIES-1:0] expected;
  logic               hit;
  logic [ENTRIES-1:0] hit_mask;
  logic [ENTRIES-1:0] complete_mask;

  assign fab_rsp_ready = port_open;
  assign beat_load = fab_rsp_valid && fab_rsp_ready;

  // Tags at or above ENTRIES match no entry and are dropped.
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      tag_match[i] = fab_rsp_tag == 6'(i);
    end
  end

  // A beat on the tag still waiting in the request register is not for an
  // outstanding request, because the fabric has not taken that request yet.
  assign expected = valid_q & ~(fab_rsp_beat ? second_q : first_q);
  assign hit = beat_load && ((tag_match & expected) != '0) && !(request_held && fab_rsp_tag == request_tag);
  assign hit_mask = hit ? tag_match : '0;

  // The entry is freed by whichever beat arrives second.
  assign complete_mask = hit_mask & (fab_rsp_beat ? first_q : second_q);

  always_ff @(posedge clk_mem) begin
    if (mem_reset) begin
      valid_q <= '0;
    end else begin
      valid_q <= (valid_q | allocate_mask) & ~complete_mask;
    end
  end

  always_ff @(posedge clk_mem) begin
    first_q <= (first_q & ~allocate_mask) | (fab_rsp_beat ? '0 : hit_mask);
    second_q <= (second_q & ~allocate_mask) | (fab_rsp_beat ? hit_mask : '0);
  end

  // STAGE 0: BEAT REGISTERED

  logic [5:0] tag_q;
  logic       beat_q;

  always_ff @(posedge clk_mem) begin
    if (mem_reset) begin
      beat_hit_q <= 1'b0;
      beat_drop_q <= 1'b0;
    end else begin
      beat_hit_q <= hit;
      beat_drop_q <= beat_load && !hit;
    end
  end

  always_ff @(posedge clk_mem) begin
    tag_q <= fab_rsp_tag;
    beat_q <= fab_rsp_beat;
  end

  // STAGE 1: SLOT AND ADDRESS

  // An entry freed at stage 0 can be allocated again on this edge at the
  // earliest, and its fields are still read here before they change.
  logic [5:0]  slot_lookup;
  logic [25:0] addr_lookup;

  always_comb begin
    slot_lookup = '0;
    addr_lookup = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      slot_lookup = slot_lookup | (tag_q == 6'(i) ? entry_slot[i] : 6'd0);
      addr_lookup = addr_lookup | (tag_q == 6'(i) ? entry_addr[i] : 26'd0);
    end
  end

  always_ff @(posedge clk_mem) begin
    if (mem_reset) begin
      write_valid_q <= 1'b0;
    end else begin
      write_valid_q <= beat_hit_q;
    end
  end

  logic stage_clk;

  ssb_clock_gate u_stage_gate (
    .clk         (clk_mem),
    .enable      (beat_hit_q),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    write_row_q <= {slot_lookup, beat_q};
    write_addr_q <= {addr_lookup, beat_q};
  end

endmodule
