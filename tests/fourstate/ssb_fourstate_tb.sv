`timescale 1ns/1ps

module ssb_fourstate_tb;

  // TIMING
  localparam real CORE_PERIOD = 0.941;
  localparam real APB_PERIOD = 10.0;
  localparam real ASSERT_TIME = 5.3;     // inputs are unknown until here
  localparam real CORE_RESET_END = ASSERT_TIME + 6 * CORE_PERIOD;
  localparam real MEM_RESET_END = ASSERT_TIME + 4 * CORE_PERIOD;
  localparam real CKPT_RESET_END = ASSERT_TIME + 6 * CORE_PERIOD;
  localparam real APB_RESET_END = ASSERT_TIME + 3 * APB_PERIOD;

  // Cycles of the sampling clock from a pin to its domain's port gates
  localparam int  CORE_LATENCY = 5;
  localparam int  MEM_LATENCY = 6;
  localparam int  CKPT_LATENCY = 8;
  localparam int  APB_LATENCY = 5;
  localparam int  SETTLE_CYCLES = 300;   // clk_core cycles after the last release
  localparam int  APB_TIMEOUT = 64;      // pclk cycles
  localparam logic [31:0] ID_VALUE = 32'h5353_4201;

  // CLOCKS
  logic clk_core = 1'b0;
  logic pclk = 1'b0;

  always begin
    #0.471 clk_core = 1'b1;
    #0.470 clk_core = 1'b0;
  end

  initial begin
    #1.3;
    forever begin
      pclk = 1'b1;
      #(APB_PERIOD / 2);
      pclk = 1'b0;
      #(APB_PERIOD / 2);
    end
  end

  // INPUTS
  logic               rst_core_n;
  logic               rst_mem_n;
  logic               rst_ckpt_n;
  logic               presetn;
  logic               test_mode;
  logic               scan_en;
  logic [127:0]       scan_in;
  logic [7:0]         fab_req_ready;
  logic [7:0]         fab_rsp_valid;
  logic [7:0][255:0]  fab_rsp_data;
  logic [7:0][31:0]   fab_rsp_ecc;
  logic [7:0][5:0]    fab_rsp_tag;
  logic [7:0]         fab_rsp_beat;
  logic               sten_ready;
  logic               ckpt_ready;
  logic               apb_psel;
  logic               apb_penable;
  logic               apb_pwrite;
  logic [11:0]        apb_paddr;
  logic [31:0]        apb_pwdata;

  // OUTPUTS
  wire [127:0]        scan_out;
  wire [7:0]          fab_req_valid;
  wire [7:0][25:0]    fab_req_addr;
  wire [7:0][5:0]     fab_req_tag;
  wire [7:0]          fab_rsp_ready;
  wire [7:0]          fab_phase;
  wire [7:0]          fab_rst_n;
  wire                sten_valid;
  wire [2047:0]       sten_data;
  wire                sten_first;
  wire                sten_last;
  wire                sten_halo;
  wire                sten_column;
  wire                sten_poison;
  wire                ckpt_valid;
  wire [255:0]        ckpt_data;
  wire [26:0]         ckpt_addr;
  wire                ckpt_last;
  wire                ckpt_poison;
  wire                ckpt_phase;
  wire [31:0]         apb_prdata;
  wire                apb_pready;
  wire                apb_pslverr;
  wire                apb_irq;

  // DESIGN UNDER TEST
  yeadon_ssb u_dut (
    .clk_core         (clk_core),
    .pclk             (pclk),
    .rst_core_n       (rst_core_n),
    .rst_mem_n        (rst_mem_n),
    .rst_ckpt_n       (rst_ckpt_n),
    .presetn          (presetn),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out),

    .fab0_req_valid   (fab_req_valid[0]),
    .fab0_req_ready   (fab_req_ready[0]),
    .fab0_req_addr    (fab_req_addr[0]),
    .fab0_req_tag     (fab_req_tag[0]),
    .fab0_rsp_valid   (fab_rsp_valid[0]),
    .fab0_rsp_ready   (fab_rsp_ready[0]),
    .fab0_rsp_data    (fab_rsp_data[0]),
    .fab0_rsp_ecc     (fab_rsp_ecc[0]),
    .fab0_rsp_tag     (fab_rsp_tag[0]),
    .fab0_rsp_beat    (fab_rsp_beat[0]),
    .fab0_phase       (fab_phase[0]),
    .fab0_rst_n       (fab_rst_n[0]),

    .fab1_req_valid   (fab_req_valid[1]),
    .fab1_req_ready   (fab_req_ready[1]),
    .fab1_req_addr    (fab_req_addr[1]),
    .fab1_req_tag     (fab_req_tag[1]),
    .fab1_rsp_valid   (fab_rsp_valid[1]),
    .fab1_rsp_ready   (fab_rsp_ready[1]),
    .fab1_rsp_data    (fab_rsp_data[1]),
    .fab1_rsp_ecc     (fab_rsp_ecc[1]),
    .fab1_rsp_tag     (fab_rsp_tag[1]),
    .fab1_rsp_beat    (fab_rsp_beat[1]),
    .fab1_phase       (fab_phase[1]),
    .fab1_rst_n       (fab_rst_n[1]),

    .fab2_req_valid   (fab_req_valid[2]),
    .fab2_req_ready   (fab_req_ready[2]),
    .fab2_req_addr    (fab_req_addr[2]),
    .fab2_req_tag     (fab_req_tag[2]),
    .fab2_rsp_valid   (fab_rsp_valid[2]),
    .fab2_rsp_ready   (fab_rsp_ready[2]),
    .fab2_rsp_data    (fab_rsp_data[2]),
    .fab2_rsp_ecc     (fab_rsp_ecc[2]),
    .fab2_rsp_tag     (fab_rsp_tag[2]),
    .fab2_rsp_beat    (fab_rsp_beat[2]),
    .fab2_phase       (fab_phase[2]),
    .fab2_rst_n       (fab_rst_n[2]),

    .fab3_req_valid   (fab_req_valid[3]),
    .fab3_req_ready   (fab_req_ready[3]),
    .fab3_req_addr    (fab_req_addr[3]),
    .fab3_req_tag     (fab_req_tag[3]),
    .fab3_rsp_valid   (fab_rsp_valid[3]),
    .fab3_rsp_ready   (fab_rsp_ready[3]),
    .fab3_rsp_data    (fab_rsp_data[3]),
    .fab3_rsp_ecc     (fab_rsp_ecc[3]),
    .fab3_rsp_tag     (fab_rsp_tag[3]),
    .fab3_rsp_beat    (fab_rsp_beat[3]),
    .fab3_phase       (fab_phase[3]),
    .fab3_rst_n       (fab_rst_n[3]),

    .fab4_req_valid   (fab_req_valid[4]),
    .fab4_req_ready   (fab_req_ready[4]),
    .fab4_req_addr    (fab_req_addr[4]),
    .fab4_req_tag     (fab_req_tag[4]),
    .fab4_rsp_valid   (fab_rsp_valid[4]),
    .fab4_rsp_ready   (fab_rsp_ready[4]),
    .fab4_rsp_data    (fab_rsp_data[4]),
    .fab4_rsp_ecc     (fab_rsp_ecc[4]),
    .fab4_rsp_tag     (fab_rsp_tag[4]),
    .fab4_rsp_beat    (fab_rsp_beat[4]),
    .fab4_phase       (fab_phase[4]),
    .fab4_rst_n       (fab_rst_n[4]),

    .fab5_req_valid   (fab_req_valid[5]),
    .fab5_req_ready   (fab_req_ready[5]),
    .fab5_req_addr    (fab_req_addr[5]),
    .fab5_req_tag     (fab_req_tag[5]),
    .fab5_rsp_valid   (fab_rsp_valid[5]),
    .fab5_rsp_ready   (fab_rsp_ready[5]),
    .fab5_rsp_data    (fab_rsp_data[5]),
    .fab5_rsp_ecc     (fab_rsp_ecc[5]),
    .fab5_rsp_tag     (fab_rsp_tag[5]),
    .fab5_rsp_beat    (fab_rsp_beat[5]),
    .fab5_phase       (fab_phase[5]),
    .fab5_rst_n       (fab_rst_n[5]),

    .fab6_req_valid   (fab_req_valid[6]),
    .fab6_req_ready   (fab_req_ready[6]),
    .fab6_req_addr    (fab_req_addr[6]),
    .fab6_req_tag     (fab_req_tag[6]),
    .fab6_rsp_valid   (fab_rsp_valid[6]),
    .fab6_rsp_ready   (fab_rsp_ready[6]),
    .fab6_rsp_data    (fab_rsp_data[6]),
    .fab6_rsp_ecc     (fab_rsp_ecc[6]),
    .fab6_rsp_tag     (fab_rsp_tag[6]),
    .fab6_rsp_beat    (fab_rsp_beat[6]),
    .fab6_phase       (fab_phase[6]),
    .fab6_rst_n       (fab_rst_n[6]),

    .fab7_req_valid   (fab_req_valid[7]),
    .fab7_req_ready   (fab_req_ready[7]),
    .fab7_req_addr    (fab_req_addr[7]),
    .fab7_req_tag     (fab_req_tag[7]),
    .fab7_rsp_valid   (fab_rsp_valid[7]),
    .fab7_rsp_ready   (fab_rsp_ready[7]),
    .fab7_rsp_data    (fab_rsp_data[7]),
    .fab7_rsp_ecc     (fab_rsp_ecc[7]),
    .fab7_rsp_tag     (fab_rsp_tag[7]),
    .fab7_rsp_beat    (fab_rsp_beat[7]),
    .fab7_phase       (fab_phase[7]),
    .fab7_rst_n       (fab_rst_n[7]),

    .sten_valid       (sten_valid),
    .sten_ready       (sten_ready),
    .sten_data        (sten_data),
    .sten_first       (sten_first),
    .sten_last        (sten_last),
    .sten_halo        (sten_halo),
    .sten_column      (sten_column),
    .sten_poison      (sten_poison),

    .ckpt_valid       (ckpt_valid),
    .ckpt_ready       (ckpt_ready),
    .ckpt_data        (ckpt_data),
    .ckpt_addr        (ckpt_addr),
    .ckpt_last        (ckpt_last),
    .ckpt_poison      (ckpt_poison),
    .ckpt_phase       (ckpt_phase),

    .apb_psel         (apb_psel),
    .apb_penable      (apb_penable),
    .apb_pwrite       (apb_pwrite),
    .apb_paddr        (apb_paddr),
    .apb_pwdata       (apb_pwdata),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_pready),
    .apb_pslverr      (apb_pslverr),
    .apb_irq          (apb_irq)
  );

  // RESETS
  // Every input other than the clocks stays unknown until the resets are
  // asserted, so the flops and the clock gates start from X.
  initial begin
    #ASSERT_TIME;
    rst_core_n = 1'b0;
    rst_mem_n = 1'b0;
    rst_ckpt_n = 1'b0;
    presetn = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    fab_req_ready = '1;
    fab_rsp_valid = '0;
    fab_rsp_data = '0;
    fab_rsp_ecc = '0;
    fab_rsp_tag = '0;
    fab_rsp_beat = '0;
    sten_ready = 1'b1;
    ckpt_ready = 1'b1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
  end

  initial #CORE_RESET_END rst_core_n = 1'b1;
  initial #MEM_RESET_END rst_mem_n = 1'b1;
  initial #CKPT_RESET_END rst_ckpt_n = 1'b1;
  initial #APB_RESET_END presetn = 1'b1;

  // DOMAINS IN RESET
  // Both edges of every reset are synchronous, so a domain counts as in reset
  // once its pin has been low for the synchronizer latency, and stays so while
  // its internal reset is low. For the divided domains that lasts until three
  // of their own edges after the core restarts them.
  int   core_low_cycles = 0;
  int   mem_low_cycles = 0;
  int   ckpt_low_cycles = 0;
  int   apb_low_cycles = 0;
  logic core_in_reset;
  logic mem_in_reset;
  logic ckpt_in_reset;
  logic apb_in_reset;

  always @(posedge clk_core) begin
    core_low_cycles <= rst_core_n === 1'b0 ? core_low_cycles + 1 : 0;
    mem_low_cycles <= rst_mem_n === 1'b0 ? mem_low_cycles + 1 : 0;
    ckpt_low_cycles <= rst_ckpt_n === 1'b0 ? ckpt_low_cycles + 1 : 0;
  end

  always @(posedge pclk) begin
    apb_low_cycles <= presetn === 1'b0 ? apb_low_cycles + 1 : 0;
  end

  assign core_in_reset = core_low_cycles >= CORE_LATENCY || u_dut.core_rst_n === 1'b0;
  assign mem_in_reset = core_low_cycles >= MEM_LATENCY || mem_low_cycles >= MEM_LATENCY
                        || u_dut.mem_rst_n === 1'b0;
  assign ckpt_in_reset = core_low_cycles >= CKPT_LATENCY || ckpt_low_cycles >= CKPT_LATENCY
                         || u_dut.ckpt_rst_n === 1'b0;
  assign apb_in_reset = apb_low_cycles >= APB_LATENCY || u_dut.apb_rst_n === 1'b0;

  // CHECK RECORDS
  localparam int KNOWN_CHECKS = 45;
  localparam int ZERO_CHECKS = 43;

  string known_name [KNOWN_CHECKS];
  string known_condition [KNOWN_CHECKS];
  int    known_samples [KNOWN_CHECKS];
  int    known_errors [KNOWN_CHECKS];
  real   known_first_error [KNOWN_CHECKS];
  string zero_name [ZERO_CHECKS];
  string zero_condition [ZERO_CHECKS];
  int    zero_samples [ZERO_CHECKS];
  int    zero_errors [ZERO_CHECKS];
  real   zero_first_error [ZERO_CHECKS];
  int    passed = 0;
  int    failed = 0;

  initial begin
    for (int lane = 0; lane < 8; lane++) begin
      known_name[lane] = $sformatf("fab%0d_req_valid", lane);
      known_name[8 + lane] = $sformatf("fab%0d_rsp_ready", lane);
      known_name[16 + lane] = $sformatf("fab%0d_phase", lane);
      zero_name[lane] = known_name[lane];
      zero_name[8 + lane] = known_name[8 + lane];
    end
    known_name[24] = "sten_valid";
    known_name[25] = "sten_first";
    known_name[26] = "sten_last";
    known_name[27] = "sten_halo";
    known_name[28] = "sten_column";
    known_name[29] = "sten_poison";
    known_name[30] = "ckpt_valid";
    known_name[31] = "ckpt_last";
    known_name[32] = "ckpt_poison";
    known_name[33] = "ckpt_phase";
    known_name[34] = "apb_pready";
    known_name[35] = "apb_pslverr";
    known_name[36] = "apb_irq";
    zero_name[16] = "sten_valid";
    zero_name[17] = "ckpt_valid";
    zero_name[18] = "apb_pready";
    for (int lane = 0; lane < 8; lane++) begin
      known_name[37 + lane] = $sformatf("fab%0d_rst_n", lane);
      zero_name[19 + lane] = known_name[37 + lane];
      zero_name[27 + lane] = $sformatf("fab%0d_req_valid", lane);
      zero_name[35 + lane] = $sformatf("fab%0d_rsp_ready", lane);
    end
    for (int index = 0; index < KNOWN_CHECKS; index++) begin
      known_condition[index] = "";
      known_samples[index] = 0;
      known_errors[index] = 0;
    end
    for (int index = 25; index < 30; index++) begin
      known_condition[index] = "sten_valid";
    end
    known_condition[31] = "ckpt_valid";
    known_condition[32] = "ckpt_valid";
    for (int index = 0; index < ZERO_CHECKS; index++) begin
      zero_condition[index] = "in reset";
      if (index >= 27) begin
        zero_condition[index] = $sformatf("while fab%0d_rst_n is 0", (index - 27) % 8);
      end
      zero_samples[index] = 0;
      zero_errors[index] = 0;
    end
  end

  task automatic check_known(input int index, input real start, input logic qualifier, input logic value);
    if ($realtime >= start && qualifier === 1'b1) begin
      known_samples[index]++;
      if ($isunknown(value)) begin
        if (known_errors[index] == 0) begin
          known_first_error[index] = $realtime;
        end
        known_errors[index]++;
      end
    end
  endtask

  task automatic check_zero(input int index, input logic in_reset, input logic value);
    if ($realtime >= ASSERT_TIME && in_reset) begin
      zero_samples[index]++;
      if (value !== 1'b0) begin
        if (zero_errors[index] == 0) begin
          zero_first_error[index] = $realtime;
        end
        zero_errors[index]++;
      end
    end
  endtask

  // SAMPLING
  // Controls are the valid and ready outputs, the phase outputs, the fabric
  // resets and the APB response and interrupt. The beat flags of the stencil and
  // checkpoint ports belong to the beat, which the interface lets be unknown
  // while its valid is 0, so they are checked only where valid is 1. Data,
  // addresses and tags are not checked. Each output is checked once every reset
  // pin of its domain has been low for its minimum length and released, and the
  // synchronizer latency has passed, because outputs that the reset does not
  // gate are cleared only on the register stage's edge.
  localparam real MEM_START = (CORE_RESET_END > MEM_RESET_END ? CORE_RESET_END : MEM_RESET_END)
                              + MEM_LATENCY * CORE_PERIOD;
  localparam real CORE_START = CORE_RESET_END + CORE_LATENCY * CORE_PERIOD;
  localparam real CKPT_START = (CORE_RESET_END > CKPT_RESET_END ? CORE_RESET_END : CKPT_RESET_END)
                               + CKPT_LATENCY * CORE_PERIOD;
  localparam real APB_START = APB_RESET_END + APB_LATENCY * APB_PERIOD;

  always @(negedge clk_core) begin
    for (int lane = 0; lane < 8; lane++) begin
      check_known(lane, MEM_START, 1'b1, fab_req_valid[lane]);
      check_known(8 + lane, MEM_START, 1'b1, fab_rsp_ready[lane]);
      check_known(16 + lane, MEM_START, 1'b1, fab_phase[lane]);
      check_zero(lane, mem_in_reset, fab_req_valid[lane]);
      check_zero(8 + lane, mem_in_reset, fab_rsp_ready[lane]);
      check_known(37 + lane, MEM_START, 1'b1, fab_rst_n[lane]);
      check_zero(19 + lane, mem_in_reset, fab_rst_n[lane]);
      check_zero(27 + lane, fab_rst_n[lane] === 1'b0, fab_req_valid[lane]);
      check_zero(35 + lane, fab_rst_n[lane] === 1'b0, fab_rsp_ready[lane]);
    end
    check_known(24, CORE_START, 1'b1, sten_valid);
    check_known(25, CORE_START, sten_valid, sten_first);
    check_known(26, CORE_START, sten_valid, sten_last);
    check_known(27, CORE_START, sten_valid, sten_halo);
    check_known(28, CORE_START, sten_valid, sten_column);
    check_known(29, CORE_START, sten_valid, sten_poison);
    check_known(30, CKPT_START, 1'b1, ckpt_valid);
    check_known(31, CKPT_START, ckpt_valid, ckpt_last);
    check_known(32, CKPT_START, ckpt_valid, ckpt_poison);
    check_known(33, CKPT_START, 1'b1, ckpt_phase);
    check_known(34, APB_START, 1'b1, apb_pready);
    check_known(35, APB_START, 1'b1, apb_pslverr);
    check_known(36, APB_START, 1'b1, apb_irq);
    check_zero(16, core_in_reset, sten_valid);
    check_zero(17, ckpt_in_reset, ckpt_valid);
    check_zero(18, apb_in_reset, apb_pready);
  end

  // APB READ
  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, output logic error, output bit done);
    done = 1'b0;
    @(posedge pclk);
    #1;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = address;
    @(posedge pclk);
    #1;
    apb_penable = 1'b1;
    for (int cycle = 0; cycle < APB_TIMEOUT && !done; cycle++) begin
      @(posedge pclk);
      if (apb_pready === 1'b1) begin
        done = 1'b1;
        data = apb_prdata;
        error = apb_pslverr;
      end
    end
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  // RESULTS
  task automatic result(input bit pass, input string text);
    if (pass) begin
      passed++;
      $display("PASS %s", text);
    end else begin
      failed++;
      $display("FAIL %s", text);
    end
  endtask

  logic [31:0] id_data;
  logic        id_error;
  bit          id_done;
  string       text;

  initial begin
    #APB_RESET_END;
    repeat (SETTLE_CYCLES) @(posedge clk_core);
    apb_read(12'h000, id_data, id_error, id_done);
    repeat (20) @(posedge clk_core);

    for (int index = 0; index < KNOWN_CHECKS; index++) begin
      text = $sformatf("%s known", known_name[index]);
      if (known_condition[index] != "") begin
        text = $sformatf("%s where %s is 1 (%0d cycles)", text, known_condition[index], known_samples[index]);
      end else begin
        text = $sformatf("%s after reset (%0d cycles)", text, known_samples[index]);
      end
      if (known_errors[index] != 0) begin
        text = $sformatf("%s, unknown in %0d from %.3f ns", text, known_errors[index], known_first_error[index]);
      end
      if (known_condition[index] == "" && known_samples[index] == 0) begin
        text = $sformatf("%s, never sampled", text);
      end
      result(known_errors[index] == 0 && (known_condition[index] != "" || known_samples[index] != 0), text);
    end

    for (int index = 0; index < ZERO_CHECKS; index++) begin
      text = $sformatf("%s 0 %s (%0d cycles)", zero_name[index], zero_condition[index], zero_samples[index]);
      if (zero_errors[index] != 0) begin
        text = $sformatf("%s, not 0 in %0d from %.3f ns", text, zero_errors[index], zero_first_error[index]);
      end
      if (zero_samples[index] == 0) begin
        text = $sformatf("%s, never sampled", text);
      end
      result(zero_errors[index] == 0 && zero_samples[index] != 0, text);
    end

    result(id_done, $sformatf("ID read completes within %0d pclk cycles", APB_TIMEOUT));
    result(id_done && !$isunknown(id_data), $sformatf("ID read data known (%h)", id_data));
    result(id_done && id_data === ID_VALUE, $sformatf("ID read data is %h", ID_VALUE));
    result(id_done && id_error === 1'b0, $sformatf("ID read pslverr is 0 (%b)", id_error));

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
