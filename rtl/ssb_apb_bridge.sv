// APB slave that carries each access to the core over a four-phase handshake.
module ssb_apb_bridge (
  // APB SIDE
  input  logic        pclk,
  input  logic        rst_apb_n,
  input  logic        psel,
  /* verilator lint_off UNUSEDSIGNAL */
  // An access starts on psel alone, and the byte offset bits are ignored.
  input  logic        penable,
  input  logic [11:0] paddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        pwrite,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  output logic        irq,

  // CORE SIDE
  input  logic        clk_core,
  input  logic        rst_core_n,
  output logic        cmd_valid,
  output logic        cmd_write,
  output logic [9:0]  cmd_addr,
  output logic [31:0] cmd_wdata,
  input  logic        rsp_valid,
  input  logic [31:0] rsp_rdata,
  input  logic        rsp_error,
  input  logic        irq_core
);

  logic        apb_reset_q;
  logic        request_q;
  logic        pready_q;
  logic        start;
  logic        finish;
  logic        acknowledge_sync;
  logic        held_write_q;
  logic [9:0]  held_addr_q;
  logic [31:0] held_wdata_q;
  logic        core_reset_q;
  logic        request_sync;
  logic        busy_q;
  logic        acknowledge_q;
  logic        take;

  // APB SIDE
  always_ff @(posedge pclk) begin
    apb_reset_q <= ~rst_apb_n;
  end

  // A new request waits for the acknowledge of the last one to fall
  assign start = psel & ~request_q & ~pready_q & ~acknowledge_sync;
  assign finish = request_q & acknowledge_sync;

  always_ff @(posedge pclk) begin
    if (apb_reset_q) begin
      request_q <= 1'b0;
      pready_q <= 1'b0;
      pslverr <= 1'b0;
    end else if (start) begin
      request_q <= 1'b1;
    end else if (finish) begin
      request_q <= 1'b0;
      pready_q <= 1'b1;
      pslverr <= rsp_error;
    end else if (pready_q) begin
      pready_q <= 1'b0;
      pslverr <= 1'b0;
    end
  end

  always_ff @(posedge pclk) begin
    if (start) begin
      held_write_q <= pwrite;
      held_addr_q <= paddr[11:2];
      held_wdata_q <= pwdata;
    end
  end

  always_ff @(posedge pclk) begin
    if (finish) begin
      prdata <= rsp_rdata;
    end
  end

  ssb_sync u_acknowledge_sync (
    .clk   (pclk),
    .rst_n (rst_apb_n),
    .d     (acknowledge_q),
    .q     (acknowledge_sync)
  );

  ssb_sync u_irq_sync (
    .clk   (pclk),
    .rst_n (rst_apb_n),
    .d     (irq_core),
    .q     (irq)
  );

  assign pready = pready_q & rst_apb_n;

  // CORE SIDE
  always_ff @(posedge clk_core) begin
    core_reset_q <= ~rst_core_n;
  end

  // A core reset must not cut the handshake, so the request synchronizer and
  // the acknowledge have no core reset. An access that the registers have
  // carried out (rsp_valid) is acknowledged, also during the reset, and is not
  // taken again. One that the reset stops before that is taken after it.
  ssb_sync u_request_sync (
    .clk   (clk_core),
    .rst_n (1'b1),
    .d     (request_q),
    .q     (request_sync)
  );

  assign take = request_sync & ~busy_q & ~acknowledge_q;

  always_ff @(posedge clk_core) begin
    if (core_reset_q) begin
      cmd_valid <= 1'b0;
      busy_q <= 1'b0;
    end else begin
      cmd_valid <= take;
      if (take) begin
        busy_q <= 1'b1;
      end else if (rsp_valid) begin
        busy_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (rsp_valid) begin
      acknowledge_q <= 1'b1;
    end else if (!request_sync) begin
      acknowledge_q <= 1'b0;
    end
  end

  // The held APB fields are stable while the request is high
  always_ff @(posedge clk_core) begin
    if (take) begin
      cmd_write <= held_write_q;
      cmd_addr <= held_addr_q;
      cmd_wdata <= held_wdata_q;
    end
  end

endmodule
