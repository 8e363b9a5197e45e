// Plane-width tables of the current and the next subvolume.
module ssb_width_table (
  input  logic         clk_core,
  input  logic         core_reset,
  input  logic         core_port_enable,  // rst_core_n
  input  logic         scan_en,

  input  logic         width_valid,
  output logic         width_ready,
  input  logic [127:0] width_data,

  input  logic [4:0]   plane,             // plane of the block at the aligner
  input  logic         release_table,     // last block of the current subvolume taken
  output logic         current_valid,
  output logic [3:0]   code_current,      // W-1 of the plane
  output logic [3:0]   code_following     // W-1 of the plane after it, in the next table after plane 31
);

  logic [127:0] table_codes [2];
  logic [1:0]   valid_q;
  logic         write_sel_q;
  logic         read_sel_q;
  logic         ready_q;
  logic         current_valid_q;
  logic         read_sel_next;
  logic         accept;
  logic [1:0]   valid_next;
  logic         write_sel_next;

  // TABLE WRITE

  assign width_ready = ready_q && core_port_enable;
  assign accept = width_valid && width_ready;

  assign valid_next = (valid_q | (accept ? 2'b01 << write_sel_q : 2'b00)) & ~(release_table ? 2'b01 << read_sel_q : 2'b00);
  assign write_sel_next = write_sel_q ^ accept;
  assign read_sel_next = read_sel_q ^ release_table;

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      valid_q <= '0;
      write_sel_q <= 1'b0;
      read_sel_q <= 1'b0;
      ready_q <= 1'b0;
      current_valid_q <= 1'b0;
    end else begin
      valid_q <= valid_next;
      write_sel_q <= write_sel_next;
      read_sel_q <= read_sel_next;
      ready_q <= !valid_next[write_sel_next];
      current_valid_q <= valid_next[read_sel_next];
    end
  end

  for (genvar i = 0; i < 2; i++) begin : gen_table
    logic table_clk;

    ssb_clock_gate u_gate (
      .clk         (clk_core),
      .enable      (accept && write_sel_q == 1'(i)),
      .test_enable (scan_en),
      .gated_clk   (table_clk)
    );

    logic [127:0] codes_q;

    always_ff @(posedge table_clk) codes_q <= width_data;

    assign table_codes[i] = codes_q;
  end

  // LOOKUP

  logic [127:0] current_table;
  logic [4:0]   plane_following;

  assign current_valid = current_valid_q;
  assign current_table = table_codes[read_sel_q];
  assign plane_following = plane + 5'd1;

  assign code_current = current_table[4*plane +: 4];
  assign code_following = plane == 5'd31 ? table_codes[!read_sel_q][3:0] : current_table[4*plane_following +: 4];

endmodule
