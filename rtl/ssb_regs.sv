// APB register map, carried out in the core clock domain.
module ssb_regs (
  input  logic         clk,
  input  logic         rst_core_n,
  input  logic         rst_mem_n,

  // ACCESS FROM THE BRIDGE
  input  logic         cmd_valid,
  input  logic         cmd_write,
  input  logic [9:0]   cmd_addr,  // word address, byte address [11:2]
  input  logic [31:0]  cmd_wdata,
  output logic         rsp_valid,
  output logic [31:0]  rsp_rdata,
  output logic         rsp_error,
  output logic         irq,

  // CONTROL AND STAGED DESCRIPTOR
  output logic         enable,
  output logic         push_valid,
  input  logic         push_ready,
  output logic [25:0]  desc_base,
  output logic [26:0]  desc_ckpt_addr,
  output logic [2:0]   desc_flags,
  output logic [127:0] desc_widths,

  // STATUS AND INTERRUPT CAUSES
  input  logic [2:0]   table_count,
  input  logic         ckpt_busy,
  input  logic [1:0]   halo_valid,
  input  logic         done_event,
  input  logic         replay_invalid_event,
  input  logic         mem_abort_event,
  input  logic         ckpt_abort_event,
  input  logic [7:0]   lane_ded_pulse,
  input  logic [127:0] lane_sec_count,
  input  logic [127:0] lane_ded_count,
  input  logic [127:0] lane_drop_count,
  input  logic [215:0] lane_ded_addr
);

  localparam logic [9:0] ADDR_ID          = 10'h000;
  localparam logic [9:0] ADDR_CTRL        = 10'h001;
  localparam logic [9:0] ADDR_STATUS      = 10'h002;
  localparam logic [9:0] ADDR_IRQ_STATUS  = 10'h003;
  localparam logic [9:0] ADDR_IRQ_ENABLE  = 10'h004;
  localparam logic [9:0] ADDR_DONE_COUNT  = 10'h005;
  localparam logic [9:0] ADDR_DESC_BASE   = 10'h008;
  localparam logic [9:0] ADDR_DESC_CKPT   = 10'h009;
  localparam logic [9:0] ADDR_DESC_FLAGS  = 10'h00A;
  localparam logic [9:0] ADDR_DESC_WIDTH0 = 10'h00C;
  localparam logic [9:0] ADDR_DESC_WIDTH1 = 10'h00D;
  localparam logic [9:0] ADDR_DESC_WIDTH2 = 10'h00E;
  localparam logic [9:0] ADDR_DESC_WIDTH3 = 10'h00F;
  localparam logic [9:0] ADDR_DESC_PUSH   = 10'h010;
  localparam logic [31:0] BLOCK_ID        = 32'h5353_4201;

  logic reset_q;
  logic mem_up_q;

  always_ff @(posedge clk) begin
    reset_q <= ~rst_core_n;
    mem_up_q <= rst_mem_n;
  end

  // DECODE
  logic write;
  logic lane_select;
  logic listed;
  logic push_refused;

  assign write = cmd_valid & cmd_write;
  assign lane_select = cmd_addr[9:5] == 5'd2;
  assign push_valid = write & (cmd_addr == ADDR_DESC_PUSH);
  assign push_refused = push_valid & ~push_ready;

  always_comb begin
    case (cmd_addr)
      ADDR_ID,
      ADDR_CTRL,
      ADDR_STATUS,
      ADDR_IRQ_STATUS,
      ADDR_IRQ_ENABLE,
      ADDR_DONE_COUNT,
      ADDR_DESC_BASE,
      ADDR_DESC_CKPT,
      ADDR_DESC_FLAGS,
      ADDR_DESC_WIDTH0,
      ADDR_DESC_WIDTH1,
      ADDR_DESC_WIDTH2,
      ADDR_DESC_WIDTH3,
      ADDR_DESC_PUSH: listed = 1'b1;
      default: listed = lane_select;
    endcase
  end

  // CONTROL AND DESCRIPTOR REGISTERS
  logic [5:0]  irq_status_q;
  logic [5:0]  irq_enable_q;
  logic [15:0] done_count_q;
  logic        done_q;  // retired frame, one cycle late
  logic [5:0]  irq_cause;
  logic [5:0]  irq_clear;

  assign irq_cause = {push_refused, ckpt_abort_event, mem_abort_event, replay_invalid_event, (|lane_ded_pulse) & mem_up_q, done_q};
  assign irq_clear = (write && cmd_addr == ADDR_IRQ_STATUS) ? cmd_wdata[5:0] : 6'd0;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      enable <= 1'b0;
      irq_status_q <= 6'd0;
      irq_enable_q <= 6'd0;
      done_count_q <= 16'd0;
      done_q <= 1'b0;
      desc_base <= 26'd0;
      desc_ckpt_addr <= 27'd0;
      desc_flags <= 3'd0;
      desc_widths <= 128'd0;
      irq <= 1'b0;
    end else begin
      if (write && cmd_addr == ADDR_CTRL) begin
        enable <= cmd_wdata[0];
      end
      if (write && cmd_addr == ADDR_IRQ_ENABLE) begin
        irq_enable_q <= cmd_wdata[5:0];
      end
      if (write && cmd_addr == ADDR_DESC_BASE) begin
        desc_base <= cmd_wdata[25:0];
      end
      if (write && cmd_addr == ADDR_DESC_CKPT) begin
        desc_ckpt_addr <= cmd_wdata[26:0];
      end
      if (write && cmd_addr == ADDR_DESC_FLAGS) begin
        desc_flags <= cmd_wdata[2:0];
      end
      if (write && cmd_addr == ADDR_DESC_WIDTH0) begin
        desc_widths[31:0] <= cmd_wdata;
      end
      if (write && cmd_addr == ADDR_DESC_WIDTH1) begin
        desc_widths[63:32] <= cmd_wdata;
      end
      if (write && cmd_addr == ADDR_DESC_WIDTH2) begin
        desc_widths[95:64] <= cmd_wdata;
      end
      if (write && cmd_addr == ADDR_DESC_WIDTH3) begin
        desc_widths[127:96] <= cmd_wdata;
      end

      // A cause in the cycle of the clearing write keeps its bit set
      irq_status_q <= (irq_status_q & ~irq_clear) | irq_cause;
      done_q <= done_event;
      done_count_q <= done_count_q + {15'd0, done_q};
      irq <= |(irq_status_q & irq_enable_q);
    end
  end

  // READ DATA
  logic [2:0]  lane;
  logic [31:0] lane_word;
  logic [31:0] read_word;

  assign lane = cmd_addr[4:2];

  always_comb begin
    case (cmd_addr[1:0])
      2'd0: lane_word = {16'd0, lane_sec_count[16*lane +: 16]};
      2'd1: lane_word = {16'd0, lane_ded_count[16*lane +: 16]};
      2'd2: lane_word = {16'd0, lane_drop_count[16*lane +: 16]};
      default: lane_word = {5'd0, lane_ded_addr[27*lane +: 27]};
    endcase
  end

  always_comb begin
    case (cmd_addr)
      ADDR_ID: read_word = BLOCK_ID;
      ADDR_CTRL: read_word = {31'd0, enable};
      ADDR_STATUS: read_word = {22'd0, halo_valid, 3'd0, ckpt_busy, table_count == 3'd4, table_count};
      ADDR_IRQ_STATUS: read_word = {26'd0, irq_status_q};
      ADDR_IRQ_ENABLE: read_word = {26'd0, irq_enable_q};
      ADDR_DONE_COUNT: read_word = {16'd0, done_count_q};
      ADDR_DESC_BASE: read_word = {6'd0, desc_base};
      ADDR_DESC_CKPT: read_word = {5'd0, desc_ckpt_addr};
      ADDR_DESC_FLAGS: read_word = {29'd0, desc_flags};
      ADDR_DESC_WIDTH0: read_word = desc_widths[31:0];
      ADDR_DESC_WIDTH1: read_word = desc_widths[63:32];
      ADDR_DESC_WIDTH2: read_word = desc_widths[95:64];
      ADDR_DESC_WIDTH3: read_word = desc_widths[127:96];
      default: read_word = lane_select ? lane_word : 32'd0;
    endcase
  end

  // RESPONSE
  // The read data is held until the next access, so the APB side can take it
  // after the acknowledge has crossed. The data and error have no reset,
  // because a core reset may meet the acknowledge on its way to pclk.
  always_ff @(posedge clk) begin
    if (reset_q) begin
      rsp_valid <= 1'b0;
    end else begin
      rsp_valid <= cmd_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (cmd_valid) begin
      rsp_rdata <= cmd_write ? 32'd0 : read_word;
      rsp_error <= ~listed | push_refused;
    end
  end

endmodule
