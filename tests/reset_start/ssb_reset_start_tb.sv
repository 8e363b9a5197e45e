`timescale 1ns/1ps

module ssb_reset_start_tb;

  // TIMING
  localparam real CORE_PERIOD = 0.941;
  localparam int  PIN_LOW_CYCLES = 40;
  localparam real PIN_RELEASE = PIN_LOW_CYCLES * CORE_PERIOD + 0.2;
  localparam int  SETTLE_CYCLES = 40;    // clk_core cycles after the pins
  localparam real END_TIME = PIN_RELEASE + SETTLE_CYCLES * CORE_PERIOD;
  localparam int  MIN_LOW_EDGES = 2;     // own-clock edges with the reset low

  // Every reset is low after clk_core edge 6: two synchronizer edges, then at
  // most four cycles to the next clk_ckpt edge. Before that its level still
  // comes from the power-up state, so it is not checked.
  localparam int  ASSERT_EDGES = 6;

  // Every reset is high within 17 clk_core edges of the pins: two synchronizer
  // edges, three on the core release register, then three clk_ckpt edges four
  // cycles apart, the first at most four cycles after the counter restarts.
  localparam int  RELEASE_EDGES = 17;

  // CLOCK
  logic clk_core = 1'b0;
  int   core_edges = 0;

  always begin
    #0.471 clk_core = 1'b1;
    #0.470 clk_core = 1'b0;
  end

  always @(posedge clk_core) begin
    core_edges++;
  end

  // PINS
  logic rst_core_n = 1'b0;
  logic rst_mem_n = 1'b0;
  logic rst_ckpt_n = 1'b0;
  logic test_mode = 1'b0;
  bit   pins_released = 1'b0;
  int   release_edge = 0;

  initial begin
    #PIN_RELEASE;
    rst_core_n = 1'b1;
    rst_mem_n = 1'b1;
    rst_ckpt_n = 1'b1;
    pins_released = 1'b1;
    release_edge = core_edges;
  end

  // POWER-UP STATES
  typedef struct packed {
    logic [7:0] lane_release;
    logic [1:0] core_sync;     // {q, meta_q}
    logic [1:0] mem_sync;
    logic [1:0] ckpt_sync;
    logic [2:0] core_stage;
    logic [2:0] mem_stage;
    logic [2:0] ckpt_stage;
    logic       core_enable;
    logic       ckpt_enable;
    logic [1:0] count;
  } power_up_t;

  localparam int STARTS = 12;
  localparam int RESETS = 11;            // lane copies 0 to 7, mem, ckpt, core

  function automatic logic [31:0] scramble(input int index);
    logic [31:0] value;
    value = 32'h2545_f491;
    for (int step = 0; step <= index; step++) begin
      value = value ^ (value << 13);
      value = value ^ (value >> 17);
      value = value ^ (value << 5);
    end
    return value;
  endfunction

  // Starts 0 and 1 leave every last release stage low with stage 1 of the
  // memory register high and the counter one edge short of a clk_mem edge.
  function automatic power_up_t start_state(input int start);
    power_up_t state;
    state = '0;
    case (start)
      0, 1: begin
        state.lane_release = start == 0 ? 8'b0101_1010 : 8'h00;
        state.core_sync = 2'b11;
        state.mem_sync = 2'b11;
        state.ckpt_sync = 2'b11;
        state.core_stage = 3'b000;
        state.mem_stage = 3'b010;
        state.ckpt_stage = 3'b000;
        state.core_enable = 1'b1;
        state.ckpt_enable = 1'b0;
        state.count = 2'd2;
      end
      2: state = '1;
      3: state = '0;
      default: state = scramble(start - 4);
    endcase
    return state;
  endfunction

  function automatic string start_name(input int start);
    power_up_t state;
    state = start_state(start);
    case (start)
      0: return "memory stage 1 high, lane copies mixed";
      1: return "memory stage 1 high, lane copies low";
      2: return "every register high";
      3: return "every register low";
      default: return $sformatf("scrambled %07h", state);
    endcase
  endfunction

  function automatic string reset_name(input int index);
    case (index)
      8: return "mem_rst_n";
      9: return "ckpt_rst_n";
      10: return "core_rst_n";
      default: return $sformatf("lane_mem_rst_n[%0d]", index);
    endcase
  endfunction

  function automatic string clock_name(input int index);
    case (index)
      8: return "clk_mem";
      9: return "clk_ckpt";
      10: return "clk_core";
      default: return $sformatf("lane_clk_mem[%0d]", index);
    endcase
  endfunction

  // RESULTS PER RESET
  bit    failed [STARTS * RESETS];
  string failure [STARTS * RESETS];
  int    release_cycles [STARTS * RESETS];
  int    held_edges [STARTS * RESETS];

  initial begin
    for (int slot = 0; slot < STARTS * RESETS; slot++) begin
      failed[slot] = 1'b0;
      failure[slot] = "";
      release_cycles[slot] = -1;
      held_edges[slot] = 0;
    end
  end

  // UNITS UNDER TEST
  for (genvar start = 0; start < STARTS; start++) begin : g_start
    wire [7:0] lane_clk_core;
    wire [7:0] lane_clk_mem;
    wire       top_clk_core;
    wire       clk_ckpt;
    wire       core_rst_n;
    wire       mem_rst_n;
    wire [7:0] lane_mem_rst_n;
    wire       ckpt_rst_n;

    ssb_clock_unit u_dut (
      .clk_core       (clk_core),
      .rst_core_n     (rst_core_n),
      .rst_mem_n      (rst_mem_n),
      .rst_ckpt_n     (rst_ckpt_n),
      .test_mode      (test_mode),
      .lane_clk_core  (lane_clk_core),
      .lane_clk_mem   (lane_clk_mem),
      .top_clk_core   (top_clk_core),
      .clk_ckpt       (clk_ckpt),
      .core_rst_n     (core_rst_n),
      .mem_rst_n      (mem_rst_n),
      .lane_mem_rst_n (lane_mem_rst_n),
      .ckpt_rst_n     (ckpt_rst_n)
    );

    // DEPOSIT
    initial begin
      power_up_t state;
      state = start_state(start);
      u_dut.count_q = state.count;
      u_dut.ckpt_enable_q = state.ckpt_enable;
      u_dut.core_enable_q = state.core_enable;
      u_dut.u_core_reset.stage_q = state.core_stage;
      u_dut.u_mem_reset.stage_q = state.mem_stage;
      u_dut.u_ckpt_reset.stage_q = state.ckpt_stage;
      {u_dut.u_core_reset.u_sync.q, u_dut.u_core_reset.u_sync.meta_q} = state.core_sync;
      {u_dut.u_mem_reset.u_sync.q, u_dut.u_mem_reset.u_sync.meta_q} = state.mem_sync;
      {u_dut.u_ckpt_reset.u_sync.q, u_dut.u_ckpt_reset.u_sync.meta_q} = state.ckpt_sync;
    end

    for (genvar lane = 0; lane < 8; lane++) begin : g_copy
      initial begin
        power_up_t state;
        state = start_state(start);
        u_dut.g_lane_reset[lane].release_q = state.lane_release[lane];
      end
    end

    // WATCHES
    // The mem_rst_n register runs on the unit's own clk_mem gate, which has no
    // output, so that clock is taken from inside.
    wire [RESETS-1:0] level = {core_rst_n, ckpt_rst_n, mem_rst_n, lane_mem_rst_n};
    wire [RESETS-1:0] clock = {top_clk_core, clk_ckpt, u_dut.top_clk_mem, lane_clk_mem};

    for (genvar index = 0; index < RESETS; index++) begin : g_watch
      localparam int SLOT = start * RESETS + index;
      int   edges = 0;
      int   counted_edges = 0;
      int   low_edges = 0;
      logic last_level;
      bit   held = 1'b0;

      task automatic fail(input string text);
        if (!failed[SLOT]) begin
          failure[SLOT] = $sformatf("%s %s at %.3f ns", reset_name(index), text, $realtime);
        end
        failed[SLOT] = 1'b1;
      endtask

      always @(posedge clock[index]) begin
        edges++;
      end

      initial begin
        #0.1;
        last_level = level[index];
      end

      // Sampled between edges, where every divided clock is low. An edge whose
      // previous sample saw the reset low is one that the domain's flops saw.
      always @(negedge clk_core) begin
        if (last_level === 1'b0) begin
          low_edges += edges - counted_edges;
        end
        counted_edges = edges;

        if (level[index] === 1'b0 && last_level !== 1'b0) begin
          low_edges = 0;
          if (held && core_edges >= ASSERT_EDGES) begin
            fail("asserted again");
          end
          held = 1'b0;
        end

        if (level[index] !== 1'b0 && last_level === 1'b0 && core_edges >= ASSERT_EDGES) begin
          if (low_edges < MIN_LOW_EDGES) begin
            fail($sformatf("released after %0d of the %0d %s edges needed", low_edges, MIN_LOW_EDGES,
                           clock_name(index)));
          end else if (!pins_released) begin
            fail("released with the pins low");
          end else begin
            held = 1'b1;
            held_edges[SLOT] = low_edges;
            release_cycles[SLOT] = core_edges - release_edge;
            if (release_cycles[SLOT] > RELEASE_EDGES) begin
              fail($sformatf("released %0d clk_core edges after the pins", release_cycles[SLOT]));
            end
          end
        end

        if (level[index] !== 1'b0 && !held && core_edges >= ASSERT_EDGES) begin
          fail($sformatf("not asserted by clk_core edge %0d", core_edges));
        end

        if (level[index] !== 1'b0 && level[index] !== 1'b1) begin
          fail("unknown");
        end

        last_level = level[index];
      end

      initial begin
        #END_TIME;
        if (level[index] !== 1'b1) begin
          fail($sformatf("not released %0d clk_core edges after the pins", core_edges - release_edge));
        end
      end
    end
  end

  // REPORT
  int passed = 0;
  int starts_failed = 0;

  initial begin
    #(END_TIME + 1.0);

    for (int start = 0; start < STARTS; start++) begin
      int failures;
      int first;
      int latest;
      int fewest;
      failures = 0;
      first = -1;
      latest = 0;
      fewest = 0;
      for (int index = 0; index < RESETS; index++) begin
        if (failed[start * RESETS + index]) begin
          failures++;
          if (first < 0) begin
            first = index;
          end
        end
        if (release_cycles[start * RESETS + index] > latest) begin
          latest = release_cycles[start * RESETS + index];
        end
        if (index == 0 || held_edges[start * RESETS + index] < fewest) begin
          fewest = held_edges[start * RESETS + index];
        end
      end

      if (failures == 0) begin
        passed++;
        $display("PASS start %0d (%s): every reset low from clk_core edge %0d, held across %0d or more own edges (%0d needed), released %0d edges after the pins (%0d allowed)",
                 start, start_name(start), ASSERT_EDGES, fewest, MIN_LOW_EDGES, latest, RELEASE_EDGES);
      end else begin
        starts_failed++;
        $display("FAIL start %0d (%s): %0d of %0d resets, first %s",
                 start, start_name(start), failures, RESETS, failure[start * RESETS + first]);
        for (int index = 0; index < RESETS; index++) begin
          if (failed[start * RESETS + index]) begin
            $display("  %s", failure[start * RESETS + index]);
          end
        end
      end
    end

    $display("%0d passed, %0d failed", passed, starts_failed);
    $finish;
  end

endmodule
