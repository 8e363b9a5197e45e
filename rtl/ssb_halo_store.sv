// Halo store: planes 24 to 31 of the last subvolume of each column, with row poison.
module ssb_halo_store (
  input  logic          clk,
  input  logic          rst_core_n,
  input  logic          port_full,  // ports of the next cycle from here on
  input  logic          free_ce,
  input  logic          free_we,
  input  logic [7:0]    free_addr,  // {column, plane - 24, beat in plane}
  input  logic          full_ce,
  input  logic [7:0]    full_addr,
  input  logic [1:0]    column_clear,
  input  logic [2047:0] write_data,
  input  logic          write_poison,
  output logic [2047:0] read_data,
  output logic          read_poison,
  output logic [1:0]    column_valid
);

  logic reset_q;

  always_ff @(posedge clk) begin
    reset_q <= ~rst_core_n;
  end

  // PORT REGISTERS
  // Each group of four macros has its own copy of the port registers beside
  // it, and copy 4 serves the row poison and column valid logic. The window
  // offers the next cycle's port for a free and for a full stencil port slot,
  // and the copy's full flag picks one after the registers, so the macros see
  // the same port in every cycle as if the window drove them directly. Yosys
  // merges flops with equal inputs into one, so the copies carry keep.
  logic [4:0]      group_ce;
  logic [4:0]      group_we;
  logic [4:0][7:0] group_addr;

  for (genvar group = 0; group < 5; group++) begin : g_port
    logic       full_q;
    logic       free_ce_q;
    logic       free_we_q;
    logic [7:0] free_addr_q;
    logic       full_ce_q;
    logic [7:0] full_addr_q;

    (* keep *)
    always_ff @(posedge clk) begin
      full_q <= port_full;
      free_ce_q <= free_ce;
      free_we_q <= free_we;
      free_addr_q <= free_addr;
      full_ce_q <= full_ce;
      full_addr_q <= full_addr;
    end

    assign group_ce[group] = full_q ? full_ce_q : free_ce_q;
    assign group_we[group] = ~full_q & free_we_q;
    assign group_addr[group] = full_q ? full_addr_q : free_addr_q;
  end

  logic       ce;
  logic       we;
  logic [7:0] addr;

  assign ce = group_ce[4];
  assign we = group_we[4];
  assign addr = group_addr[4];

  // MACROS
  for (genvar bank = 0; bank < 16; bank++) begin : g_bank
    ssb_plane_ram u_ram (
      .clk     (clk),
      .addr_in (group_addr[bank / 4]),
      .ce_in   (group_ce[bank / 4]),
      .we_in   (group_we[bank / 4]),
      .wd_in   (write_data[128*bank +: 128]),
      .rd_out  (read_data[128*bank +: 128])
    );
  end

  // ROW POISON
  // Written one cycle after the macros, which is long before the row can be
  // replayed, to keep the stencil ready path short.
  logic [255:0] poison_q;
  logic         poison_write_q;
  logic [7:0]   poison_addr_q;
  logic         poison_data_q;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      poison_write_q <= 1'b0;
    end else begin
      poison_write_q <= ce & we;
    end
  end

  always_ff @(posedge clk) begin
    poison_addr_q <= addr;
    poison_data_q <= write_poison;
  end

  always_ff @(posedge clk) begin
    if (poison_write_q) begin
      poison_q[poison_addr_q] <= poison_data_q;
    end
  end

  // The row of the last read is registered and its poison looked up after the
  // edge, to keep the row decode off the stencil ready path. The result is the
  // same, because a replay's beats leave before the halo is written again. The
  // one poison write that can land after a replay read is that of the previous
  // frame's row 127, on the edge that reads row 0.
  logic [7:0] read_addr_q;

  always_ff @(posedge clk) begin
    if (ce && !we) begin
      read_addr_q <= addr;
    end
  end

  assign read_poison = poison_q[read_addr_q];

  // COLUMN VALID
  // A column is invalid from the write of its first halo beat until the write
  // of its last. An abort clears it at any plane, and never meets a halo write.
  always_ff @(posedge clk) begin
    if (reset_q) begin
      column_valid <= 2'b00;
    end else if (column_clear != 2'b00) begin
      column_valid <= column_valid & ~column_clear;
    end else if (ce && we && addr[6:0] == 7'd0) begin
      column_valid[addr[7]] <= 1'b0;
    end else if (ce && we && addr[6:0] == 7'd127) begin
      column_valid[addr[7]] <= 1'b1;
    end
  end

endmodule
