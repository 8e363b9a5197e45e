// Queue read pointer, compared each core cycle with the completion pointer to drive the macro read.
module ssb_read_side (
  input  logic       clk_core,
  input  logic       core_reset,

  input  logic [7:0] complete_ptr,   // clk_mem flops
  input  logic       take,           // the aligner takes or drops the landing row

  output logic       landing,        // the row read on the last edge is on the read data
  output logic [6:0] landing_row,
  output logic       ram_read,
  output logic [6:0] ram_read_row,
  output logic       credit_return
);

  logic [7:0] read_ptr_q;            // next row to read, with lap bit
  logic [6:0] landing_row_q;
  logic       landing_q;
  logic       credit_q;
  logic       retry;
  logic       fresh;

  // ONE-CYCLE PATH

  // A row that the window cannot take yet is read again on the next edge,
  // so the macro output needs no hold behaviour and the window gets a third
  // row in waiting.
  assign retry = landing_q && !take;
  assign fresh = !retry && read_ptr_q != complete_ptr;

  assign ram_read = retry || fresh;
  assign ram_read_row = retry ? landing_row_q : read_ptr_q[6:0];

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      read_ptr_q <= '0;
      landing_q <= 1'b0;
      credit_q <= 1'b0;
    end else begin
      if (fresh) begin
        read_ptr_q <= read_ptr_q + 8'd1;
      end
      landing_q <= ram_read;
      credit_q <= landing_q && take && landing_row_q[0];
    end
  end

  always_ff @(posedge clk_core) begin
    if (fresh) begin
      landing_row_q <= read_ptr_q[6:0];
    end
  end

  assign landing = landing_q;
  assign landing_row = landing_row_q;
  assign credit_return = credit_q;

endmodule
