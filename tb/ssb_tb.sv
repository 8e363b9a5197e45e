`timescale 1ns/1ps

module ssb_tb;
  import ssb_tb_pkg::*;

  // REGISTER MAP
  localparam logic [11:0] REG_ID          = 12'h000;
  localparam logic [11:0] REG_CTRL        = 12'h004;
  localparam logic [11:0] REG_STATUS      = 12'h008;
  localparam logic [11:0] REG_IRQ_STATUS  = 12'h00C;
  localparam logic [11:0] REG_IRQ_ENABLE  = 12'h010;
  localparam logic [11:0] REG_DONE_COUNT  = 12'h014;
  localparam logic [11:0] REG_DESC_BASE   = 12'h020;
  localparam logic [11:0] REG_DESC_CKPT   = 12'h024;
  localparam logic [11:0] REG_DESC_FLAGS  = 12'h028;
  localparam logic [11:0] REG_DESC_WIDTH0 = 12'h030;
  localparam logic [11:0] REG_DESC_PUSH   = 12'h040;
  localparam logic [11:0] REG_LANE        = 12'h100;
  localparam logic [31:0] ID_VALUE        = 32'h5353_4201;

  localparam int IRQ_DONE = 0;
  localparam int IRQ_ECC_DED = 1;
  localparam int IRQ_REPLAY_INVALID = 2;
  localparam int IRQ_MEM_ABORT = 3;
  localparam int IRQ_CKPT_ABORT = 4;
  localparam int IRQ_PUSH_REFUSED = 5;

  localparam int ABORT_GRACE = 6;        // clk_core cycles in which beats already on their way may still leave
  localparam int CKPT_GRACE = 16;

  // RUN SETTINGS
  string test_name = "workload";
  int unsigned seed = 1;
  real period_ns = 0.941;
  real core_high_ns;
  real core_low_ns;
  bit settings_ready = 1'b0;
  int lane_total = 0;                    // loop bounds set at run time keep the compiler from unrolling
  int width_registers = 0;

  // The design's assertions wait for the end of the power-on reset. A
  // gate-level run starts every register at a random value, and the lane's
  // clk_mem registers take their reset only once the divided clock runs again.
  function automatic void read_settings();
    $assertoff;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    core_high_ns = $floor(period_ns * 500.0) / 1000.0;
    core_low_ns = period_ns - core_high_ns;
    lane_total = LANES;
    width_registers = 4;
    run_name = $sformatf("test=%s seed=%0d", test_name, seed);
    random_seed(seed);
    fabric_defaults();
    clear_lane_counters();
    settings_ready = 1'b1;
  endfunction

  // CLOCKS
  logic clk_core = 1'b0;
  logic pclk = 1'b0;
  longint cycle = 0;
  longint pclk_cycle = 0;

  initial begin
    read_settings();
    forever begin
      #(core_low_ns) clk_core = 1'b1;
      #(core_high_ns) clk_core = 1'b0;
    end
  end

  // pclk is asynchronous, so its phase is unrelated to clk_core.
  initial begin
    #3.377;
    forever #5.0 pclk = ~pclk;
  end

  always @(posedge clk_core) cycle <= cycle + 1;
  always @(posedge pclk) pclk_cycle <= pclk_cycle + 1;

  // RESETS AND TEST PINS
  logic rst_core_n = 1'b0;
  logic rst_mem_n = 1'b0;
  logic rst_ckpt_n = 1'b0;
  logic presetn = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [127:0] scan_in = '0;
  wire  [127:0] scan_out;

  // FABRIC PORTS
  wire  [7:0]        fab_req_valid;
  wire  [7:0]        fab_req_ready;
  wire  [7:0][25:0]  fab_req_addr;
  wire  [7:0][5:0]   fab_req_tag;
  wire  [7:0]        fab_rsp_valid;
  wire  [7:0]        fab_rsp_ready;
  wire  [7:0][255:0] fab_rsp_data;
  wire  [7:0][31:0]  fab_rsp_ecc;
  wire  [7:0][5:0]   fab_rsp_tag;
  wire  [7:0]        fab_rsp_beat;
  wire  [7:0]        fab_phase;
  wire  [7:0]        fab_rst_n;
  wire  [7:0]        fab_clk;

  // STENCIL, CHECKPOINT AND APB PORTS
  wire          sten_valid;
  logic         sten_ready = 1'b1;
  bit           next_sten_ready = 1'b1;
  bit           next_ckpt_ready = 1'b1;
  wire [2047:0] sten_data;
  wire          sten_first;
  wire          sten_last;
  wire          sten_halo;
  wire          sten_column;
  wire          sten_poison;
  wire          ckpt_valid;
  logic         ckpt_ready = 1'b1;
  wire [255:0]  ckpt_data;
  wire [26:0]   ckpt_addr;
  wire          ckpt_last;
  wire          ckpt_poison;
  wire          ckpt_phase;
  wire          ckpt_clk;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;
  wire          apb_irq;

  yeadon_ssb dut (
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
    .fab0_clk         (fab_clk[0]),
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
    .fab1_clk         (fab_clk[1]),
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
    .fab2_clk         (fab_clk[2]),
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
    .fab3_clk         (fab_clk[3]),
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
    .fab4_clk         (fab_clk[4]),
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
    .fab5_clk         (fab_clk[5]),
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
    .fab6_clk         (fab_clk[6]),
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
    .fab7_clk         (fab_clk[7]),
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
    .ckpt_clk         (ckpt_clk),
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

  // INTERNAL RESETS
  // Every reset pin is sampled on clk_core as data. The bench never moves a pin on an edge, so S, the edge at
  // which the synchronizer takes the new level, is the first edge after the pin. The internal resets then fall
  // after edge S+2 (core), S+2 or S+3 (memory, on a clk_mem edge) and S+2 to S+5 (checkpoint, on a clk_ckpt
  // edge). A monitor sampling on an edge sees the state after the edge before, and samples[i] holds the pin
  // as the edge i+1 earlier took it, so a domain is surely gated once its pin was low 3, 4 or 6 edges back.
  logic [7:0] core_samples = '0;
  logic [7:0] mem_samples = '0;
  logic [7:0] ckpt_samples = '0;
  logic [2:0] apb_samples = '0;
  wire        core_held = !core_samples[2];
  wire        mem_held = !mem_samples[3] || !core_samples[3];
  wire        ckpt_held = !ckpt_samples[5] || !core_samples[5];
  wire        apb_held = !apb_samples[2];

  // A domain may already be shut once its pin was low 3 edges back; the clock trackers stop judging its phase
  // from then on and wait for it to come back.
  wire        core_maybe = !core_samples[2];
  wire        mem_maybe = !mem_samples[2] || core_maybe;
  wire        ckpt_maybe = !ckpt_samples[2] || core_maybe;

  // Expectations follow a reset once its domain is surely gated, so transfers made before then still count.
  wire        core_seen = !core_samples[3] && core_samples[4];
  wire        mem_seen = !mem_samples[3] && mem_samples[4];
  wire        ckpt_seen = !ckpt_samples[5] && ckpt_samples[6];
  wire        core_ckpt_seen = !core_samples[5] && core_samples[6];
  wire        divider_held = !core_samples[5];

  always @(posedge clk_core) begin
    core_samples <= {core_samples[6:0], rst_core_n};
    mem_samples <= {mem_samples[6:0], rst_mem_n};
    ckpt_samples <= {ckpt_samples[6:0], rst_ckpt_n};
  end

  always @(posedge pclk) apb_samples <= {apb_samples[1:0], presetn};

  // Outputs are judged once the power-up reset has reached every flop.
  always @(posedge clk_core) if (cycle == 12) ports_judged = 1'b1;

  // DIVIDED CLOCK EDGES AND FABRIC ENDPOINTS
  wire [7:0] mem_at_edge;
  wire [7:0] mem_aligned;
  wire [7:0] mem_running;
  wire [7:0] mem_forwarded_edge;
  wire       ckpt_at_edge;
  wire       ckpt_aligned;
  wire       ckpt_running;
  wire       ckpt_forwarded_edge;

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    ssb_tb_clock_tracker #(
      .RATIO        (2),
      .RESUME_LIMIT (24),
      .NAME         ($sformatf("fab%0d", k)),
      .GATE_CHECKS  (1'b0)
    ) u_mem_clock (
      .clk_core       (clk_core),
      .phase          (fab_phase[k]),
      .hint           (fab_rsp_ready[k]),
      .port_active    (fab_rsp_ready[k] | fab_req_valid[k]),
      .domain_reset   (mem_maybe || !fab_rst_n[k]),
      .domain_shut    (mem_held),
      .clock_stop     (divider_held),
      .clock_may_stop (core_maybe),
      .forwarded      (fab_clk[k]),
      .shift          (test_mode),
      .settle_ns      (period_ns * 0.05),
      .at_edge        (mem_at_edge[k]),
      .aligned        (mem_aligned[k]),
      .running        (mem_running[k]),
      .forwarded_edge (mem_forwarded_edge[k])
    );

    ssb_tb_fabric #(
      .LANE (k)
    ) u_fabric (
      .clk_core       (clk_core),
      .fab_clk        (fab_clk[k]),
      .delay_ns       (period_ns * 0.1),
      .cycle          (cycle),
      .at_edge        (mem_at_edge[k]),
      .aligned        (mem_aligned[k]),
      .endpoint_rst_n (fab_rst_n[k]),
      .reset_ns       (period_ns * 6.0),
      .req_valid      (fab_req_valid[k]),
      .req_ready      (fab_req_ready[k]),
      .req_addr       (fab_req_addr[k]),
      .req_tag        (fab_req_tag[k]),
      .rsp_valid      (fab_rsp_valid[k]),
      .rsp_ready      (fab_rsp_ready[k]),
      .rsp_data       (fab_rsp_data[k]),
      .rsp_ecc        (fab_rsp_ecc[k]),
      .rsp_tag        (fab_rsp_tag[k]),
      .rsp_beat       (fab_rsp_beat[k])
    );
  end

  ssb_tb_clock_tracker #(
    .RATIO        (4),
    .RESUME_LIMIT (40),
    .NAME         ("ckpt"),
    .HINT_IS_READY(1'b0)
  ) u_ckpt_clock (
    .clk_core       (clk_core),
    .phase          (ckpt_phase),
    .hint           (ckpt_valid),
    .port_active    (ckpt_valid),
    .domain_reset   (ckpt_maybe),
    .domain_shut    (ckpt_held),
    .clock_stop     (divider_held),
    .clock_may_stop (core_maybe),
    .forwarded      (ckpt_clk),
    .shift          (test_mode),
    .settle_ns      (period_ns * 0.05),
    .at_edge        (ckpt_at_edge),
    .aligned        (ckpt_aligned),
    .running        (ckpt_running),
    .forwarded_edge (ckpt_forwarded_edge)
  );

  // EXPECTED STATE
  Descriptor frames [$];                 // pushed and not retired, in push order
  Descriptor snapshots [$];              // checkpointed descriptors whose snapshot is not finished
  int frame_position = 0;                    // beats taken of frames[0]
  int snapshot_position = 0;                 // transfers taken of snapshots[0]
  bit halo_valid [2] = '{1'b0, 1'b0};
  logic [2047:0] halo_data [2][HALO_BEATS];
  bit halo_poison [2][HALO_BEATS];
  bit replay_valid = 1'b0;
  int done_expected = 0;
  logic [7:0] irq_must = '0;
  logic [7:0] irq_may = '0;
  int ded_events_seen = 0;
  int reset_epoch = 0;

  // Shadow of the staged descriptor and the RW registers
  logic [31:0] shadow_ctrl = '0;
  logic [31:0] shadow_irq_enable = '0;
  logic [25:0] shadow_base = '0;
  logic [26:0] shadow_ckpt = '0;
  logic [2:0]  shadow_flags;
  logic [31:0] shadow_width [4];

  // Frame timing
  longint frame_start_cycle [$];
  Descriptor frame_started [$];
  longint last_retire_cycle = 0;
  int frames_retired = 0;
  int abort_beats = 0;
  int watch_beat = -1;
  longint watch_cycle = -1;

  // Stencil port
  int sten_ready_percent = 100;
  bit sten_hold = 1'b0;
  bit sten_waiting = 1'b0;
  bit sten_offer_abort = 1'b0;
  bit sten_offer_end = 1'b0;
  bit end_beat_due = 1'b1;               // owed after every core reset, the power-up reset too
  longint end_beat_cycle = 0;            // clk_core cycle in which the core reset was seen to end
  int end_beats = 0;
  logic [2047:0] sten_held_data = '0;
  logic [4:0] sten_held_flags = '0;
  bit mem_abort_had_frames = 1'b0;
  bit mem_abort_active = 1'b0;
  longint mem_abort_cycle = 0;
  int mem_abort_frames = 0;
  Descriptor ckpt_abort_frame;
  longint ckpt_abort_cycle_core = 0;
  int ckpt_abort_remaining = 0;
  bit full_rate_expected = 1'b1;

  // Checkpoint port
  int ckpt_ready_percent = 100;
  bit ckpt_hold = 1'b0;
  bit ckpt_waiting = 1'b0;
  bit ckpt_offer_abort = 1'b0;
  logic [255:0] ckpt_held_data = '0;
  logic [28:0] ckpt_held_fields = '0;
  bit ckpt_mem_abort_active = 1'b0;
  longint ckpt_abort_cycle = 0;
  longint snapshot_first_cycle = -1;
  int snapshot_stalls = 0;
  int snapshots_done = 0;
  int drain_worst = 0;
  int transfers_taken = 0;
  bit ckpt_edge_last = 1'b0;
  logic ckpt_valid_last = 1'b0;
  logic [283:0] ckpt_fields_last = '0;
  bit ckpt_reset_recent = 1'b0;
  bit noc_reset_observed = 1'b0;         // checkpoint reset seen since power-up
  bit noc_awake = 1'b0;                  // power-up guard of the NoC model open

  // APB master
  bit apb_abort = 1'b0;
  int apb_idle_percent = 0;              // chance of idle pclk cycles before an access
  int apb_release_edges = 0;
  int apb_accesses = 0;

  function automatic void reset_expectations();

    frames.delete();
    frame_position = 0;
    halo_valid[0] = 1'b0;
    halo_valid[1] = 1'b0;
    done_expected = 0;
    irq_must = '0;
    irq_may = '0;
    ded_events_seen = ded_events;
    shadow_ctrl = '0;
    shadow_irq_enable = '0;
    shadow_base = '0;
    shadow_ckpt = '0;
    shadow_flags = '0;
    foreach (shadow_width[i]) shadow_width[i] = '0;
    for (int k = 0; k < LANES; k++) expected_requests[k].delete();
    clear_lane_counters();
  endfunction

  initial reset_expectations();

  // RESET LATENCY AT THE PINS
  // Sample n is taken at edge E1+n, E1 being the first clk_core edge after the pin moves, and sees the state
  // after edge E1+n-1. The first synchronizer stage may resolve late, so S is E1 or E1+1 and every window below
  // allows both. The figures follow the plan's Resets section.
  localparam int DOMAIN_UP_SAMPLE = 2;         // every internal reset is still high (falls after S+2 at the earliest)
  localparam int CORE_SHUT_SAMPLE = 4;         // core reset low after S+2
  localparam int MEM_SHUT_SAMPLE = 5;          // memory reset low after S+2 or S+3
  localparam int CKPT_SHUT_SAMPLE = 7;         // checkpoint reset low after S+2 to S+5
  localparam int CORE_END_BEAT [2] = '{6, 8};  // out of reset from S+5, end beat loaded on S+5 or S+6
  localparam int CORE_FABRIC_UP [2] = '{13, 14};  // first working clk_mem edge S+12
  localparam int CORE_CKPT_UP [2] = '{21, 22};    // first working clk_ckpt edge S+20
  localparam int MEM_FABRIC_UP [2] = '{9, 11};    // memory reset up after S+6 or S+7, fab_rst_n one clk_mem edge later
  localparam int CKPT_PHASE_UP [2] = '{15, 19};   // checkpoint reset up after S+10 to S+13, phase on the next clk_ckpt edge

  task automatic check_assertion(string reset_name, bit core, bit mem, bit ckpt);
    logic [7:0] endpoint_up;
    logic [7:0] ready_up;
    for (int n = 0; n <= CKPT_SHUT_SAMPLE; n++) begin
      @(posedge clk_core);
      if (n == 0) begin
        endpoint_up = fab_rst_n;
        ready_up = fab_rsp_ready;
      end
      if (n == DOMAIN_UP_SAMPLE && mem && ports_judged
          && ((fab_rst_n & endpoint_up) != endpoint_up || (fab_rsp_ready & ready_up) != ready_up))
        fail($sformatf("fab_rst_n or rsp_ready fell before edge S+2 after %s", reset_name));
      if (n == CORE_SHUT_SAMPLE && core && sten_valid)
        fail($sformatf("sten_valid still high after edge S+2 of %s", reset_name));
      if (n == MEM_SHUT_SAMPLE && mem && (fab_rst_n != '0 || fab_req_valid != '0 || fab_rsp_ready != '0 || fab_phase != '0))
        fail($sformatf("fabric reset, valid, ready or phase still high after edge S+3 of %s", reset_name));
      if (n == CKPT_SHUT_SAMPLE && ckpt && (ckpt_valid || ckpt_phase))
        fail($sformatf("ckpt_valid or ckpt_phase still high after edge S+5 of %s", reset_name));
    end
  endtask

  // Release of a reset pulsed alone, with the other pins high
  bit release_checks = 1'b0;

  function automatic void check_window(string what, int sample, int window [2], string reset_name);
    if (sample < window[0] || sample > window[1])
      fail($sformatf("%s at sample %0d after %s rose, the plan gives samples %0d to %0d", what, sample, reset_name,
                     window[0], window[1]));
  endfunction

  task automatic check_release(string reset_name, bit core, bit mem, bit ckpt);
    int endpoint_sample, phase_sample, end_beat_sample;
    int endpoint_low, phase_low, valid_low;
    endpoint_sample = -1;
    phase_sample = -1;
    end_beat_sample = -1;
    endpoint_low = 0;
    phase_low = 0;
    valid_low = 0;

    // A short pulse can end before its domain is shut, so each rise counts only after the output was seen low
    // (the phase for longer than its own low half).
    for (int n = 0; n <= CORE_CKPT_UP[1] + 2; n++) begin
      @(posedge clk_core);
      if (endpoint_sample < 0 && fab_rst_n == 8'hFF && endpoint_low > 0) endpoint_sample = n;
      if (phase_sample < 0 && ckpt_phase && phase_low > 4) phase_sample = n;
      if (end_beat_sample < 0 && sten_valid && valid_low > 0) end_beat_sample = n;
      endpoint_low = (fab_rst_n != 8'hFF) ? endpoint_low + 1 : 0;
      phase_low = ckpt_phase ? 0 : phase_low + 1;
      valid_low = sten_valid ? 0 : valid_low + 1;
    end
    if (core) begin
      check_window("fab_rst_n rose", endpoint_sample, CORE_FABRIC_UP, reset_name);
      check_window("ckpt_phase rose", phase_sample, CORE_CKPT_UP, reset_name);
      check_window("the end beat was offered", end_beat_sample, CORE_END_BEAT, reset_name);
    end else if (mem) begin
      check_window("fab_rst_n rose", endpoint_sample, MEM_FABRIC_UP, reset_name);
    end else if (ckpt) begin
      check_window("ckpt_phase rose", phase_sample, CKPT_PHASE_UP, reset_name);
    end
  endtask

  always @(negedge rst_core_n) if ($realtime > 0) check_assertion("rst_core_n", 1'b1, 1'b1, 1'b1);
  always @(negedge rst_mem_n) if ($realtime > 0) check_assertion("rst_mem_n", 1'b0, 1'b1, 1'b0);
  always @(negedge rst_ckpt_n) if ($realtime > 0) check_assertion("rst_ckpt_n", 1'b0, 1'b0, 1'b1);
  always @(posedge rst_core_n) if (release_checks) check_release("rst_core_n", 1'b1, 1'b0, 1'b0);
  always @(posedge rst_mem_n) if (release_checks) check_release("rst_mem_n", 1'b0, 1'b1, 1'b0);
  always @(posedge rst_ckpt_n) if (release_checks) check_release("rst_ckpt_n", 1'b0, 1'b0, 1'b1);

  always @(negedge presetn) begin
    if ($realtime > 0) begin
      apb_abort = 1'b1;
      apb_psel <= 1'b0;
      apb_penable <= 1'b0;
    end
  end

  // The core monitor and the checkpoint model share clk_ckpt edges, and whichever runs first follows the resets.
  longint resets_followed = -1;

  function automatic void follow_resets();
    if (resets_followed == cycle) return;
    resets_followed = cycle;
    if (core_seen) on_core_reset();
    else if (mem_seen && !core_held) on_mem_reset();
    if (core_ckpt_seen) clear_snapshots();
    else if (ckpt_seen && !core_held) on_ckpt_reset();
  endfunction

  function automatic void on_core_reset();

    reset_epoch++;
    reset_expectations();
    end_beat_due = 1'b1;
    sten_waiting = 1'b0;
    mem_abort_active = 1'b0;
  endfunction

  // The checkpoint side of a core reset, once the checkpoint port is surely shut
  function automatic void clear_snapshots();
    snapshots.delete();
    snapshot_position = 0;
    ckpt_waiting = 1'b0;
    ckpt_mem_abort_active = 1'b0;
    ckpt_abort_frame = null;
    snapshot_first_cycle = -1;
  endfunction

  function automatic void on_mem_reset();

    reset_epoch++;
    for (int k = 0; k < LANES; k++) expected_requests[k].delete();
    clear_lane_counters();
    if (!mem_abort_active) begin
      mem_abort_active = 1'b1;
      mem_abort_cycle = cycle;
      mem_abort_frames = frames.size();
      mem_abort_had_frames = frames.size() > 0;
    end
    if (!ckpt_mem_abort_active) begin
      ckpt_mem_abort_active = 1'b1;
      ckpt_abort_cycle = cycle;
    end
  endfunction

  function automatic void on_ckpt_reset();

    bit current;
    ckpt_waiting = 1'b0;
    if (snapshots.size() == 0) return;
    current = (snapshot_position > 0) || (frames.size() == 0) || (snapshots[0] == frames[0]);
    for (int i = 0; i < frames.size(); i++) if (frames[i] == snapshots[0]) current = current || (i == 0);
    if (!current) return;
    if (snapshot_position > 0 || frame_position > 0) irq_must[IRQ_CKPT_ABORT] = 1'b1;
    else irq_may[IRQ_CKPT_ABORT] = 1'b1;
    if (frames.size() > 0 && frames[0] == snapshots[0]) begin
      ckpt_abort_frame = frames[0];
      ckpt_abort_cycle_core = cycle;
      ckpt_abort_remaining = (frames[0].replay ? 640 : 512) - frame_position;
    end
    snapshots.pop_front();
    snapshot_position = 0;
    snapshot_first_cycle = -1;
  endfunction

  // STENCIL PORT

  function automatic void compare_data(string where, logic [2047:0] actual, logic [2047:0] expected,
                                       logic [2047:0] mask);

    logic [2047:0] difference;
    difference = (actual ^ expected) & mask;
    if (difference == '0) return;
    for (int v = 0; v < 64; v++) begin
      if (difference[32*v +: 32] != '0) begin
        fail($sformatf("%s: value %0d (lane %0d) is %08h, expected %08h", where, v, v / 8,
                       actual[32*v +: 32], expected[32*v +: 32]));
        return;
      end
    end
  endfunction

  function automatic void stencil_offer();

    Descriptor f;
    int p, length, live;
    bit halo_part, expect_poison;
    logic [2047:0] expected, mask;
    string where;

    sten_offer_abort = 1'b0;
    sten_offer_end = 1'b0;
    if (end_beat_due) begin
      sten_offer_end = 1'b1;
      if (sten_last !== 1'b1 || sten_poison !== 1'b1 || sten_first !== 1'b0 || sten_halo !== 1'b0
          || sten_column !== 1'b0 || sten_data !== '0)
        fail($sformatf("stencil: the first beat after a core reset is not the end beat (first %b last %b halo %b column %b poison %b)",
                       sten_first, sten_last, sten_halo, sten_column, sten_poison));
      return;
    end
    if (mem_abort_active && frames.size() > 0 && frame_position > 0 && sten_last && sten_poison && !sten_first
        && sten_data == '0) begin
      sten_offer_abort = 1'b1;
      if (sten_halo) fail("stencil: abort beat marked halo");
      if (sten_column !== frames[0].column) fail("stencil: abort beat on the wrong column");
      return;
    end
    if (mem_abort_active && cycle > mem_abort_cycle + ABORT_GRACE) begin
      fail($sformatf("stencil: beat other than the abort beat %0d cycles after rst_mem_n", cycle - mem_abort_cycle));
      return;
    end
    if (frames.size() == 0) begin
      fail("stencil: beat offered with no descriptor in the table");
      return;
    end

    f = frames[0];
    p = frame_position;
    length = f.replay ? BEATS + HALO_BEATS : BEATS;
    halo_part = f.replay && p < HALO_BEATS;
    live = p - (f.replay ? HALO_BEATS : 0);
    if (p == 0) begin
      frame_start_cycle.push_back(cycle);
      frame_started.push_back(f);
      if (f.replay) begin
        replay_valid = halo_valid[f.column];
        if (!replay_valid) irq_must[IRQ_REPLAY_INVALID] = 1'b1;
      end
    end
    if (halo_part) begin
      expected = halo_data[f.column][p];
      expect_poison = !replay_valid || halo_poison[f.column][p];
      mask = expect_poison ? '0 : '1;
      where = $sformatf("stencil %s halo beat %0d", f.name, p);
    end else begin
      expected = f.beat_data[live];
      expect_poison = f.beat_poison(live);
      mask = expect_poison ? '0 : '1;                  // the data of a poisoned beat is not defined
      where = $sformatf("stencil %s beat %0d", f.name, live);
      if (live == watch_beat) watch_cycle = cycle;
    end

    if (sten_first !== (p == 0)) fail($sformatf("%s: first is %b", where, sten_first));
    if (sten_last !== (p == length - 1)) fail($sformatf("%s: last is %b", where, sten_last));
    if (sten_halo !== halo_part) fail($sformatf("%s: halo is %b", where, sten_halo));
    if (sten_column !== f.column) fail($sformatf("%s: column is %b", where, sten_column));
    if (sten_poison !== expect_poison) fail($sformatf("%s: poison is %b, expected %b", where, sten_poison, expect_poison));
    compare_data(where, sten_data, expected, mask);

    // Planes 24 to 31 enter the halo store as they are loaded into the output register.
    if (!halo_part && live >= HALO_FIRST_BEAT) begin
      halo_data[f.column][live - HALO_FIRST_BEAT] = sten_data;
      halo_poison[f.column][live - HALO_FIRST_BEAT] = expect_poison;
      halo_valid[f.column] = (live == BEATS - 1);
    end
  endfunction

  function automatic void stencil_taken();

    Descriptor f;
    int length;
    if (sten_offer_end) begin
      end_beats++;
      end_beat_due = 1'b0;
      return;
    end
    if (sten_offer_abort) begin
      abort_beats++;
      irq_must[IRQ_MEM_ABORT] = 1'b1;
      drop_frames();
      frame_position = 0;
      mem_abort_active = 1'b0;
      return;
    end
    if (frames.size() == 0) return;
    f = frames[0];
    length = f.replay ? BEATS + HALO_BEATS : BEATS;
    frame_position++;
    if (frame_position == length) begin
      void'(frames.pop_front());
      frame_position = 0;
      done_expected++;
      frames_retired++;
      irq_must[IRQ_DONE] = 1'b1;
      last_retire_cycle = cycle;
      if (mem_abort_active && mem_abort_frames > 0) mem_abort_frames--;
      if (ckpt_abort_frame == f) begin
        if (full_rate_expected && cycle - ckpt_abort_cycle_core > ckpt_abort_remaining + 400)
          fail($sformatf("stencil: %s took %0d cycles for %0d beats after rst_ckpt_n, not full rate",
                         f.name, cycle - ckpt_abort_cycle_core, ckpt_abort_remaining));
        ckpt_abort_frame = null;
      end
    end
  endfunction

  // Without an open frame a memory-side reset drops the table silently; with one it ends it by an abort beat.
  // A memory-side reset drops every descriptor in the table, and each one leaves its column's halo invalid.
  function automatic void drop_frames();
    for (int i = 0; i < mem_abort_frames && frames.size() > 0; i++) begin
      halo_valid[frames[0].column] = 1'b0;
      void'(frames.pop_front());
    end
  endfunction

  // The end beat is offered as soon as the core side leaves reset, taken or not.
  function automatic void end_beat_progress();
    if (core_held || !end_beat_due) begin
      end_beat_cycle = cycle;
    end else if (!sten_valid && cycle == end_beat_cycle + 9) begin
      fail("stencil: no end beat within 8 clk_core cycles of the end of the core reset");
    end
  endfunction

  function automatic void stencil_abort_progress();
    if (!mem_abort_active || sten_waiting || cycle <= mem_abort_cycle + ABORT_GRACE) return;
    if (frame_position == 0) begin
      if (mem_abort_frames > 0) irq_must[IRQ_MEM_ABORT] = 1'b1;
      else if (mem_abort_had_frames) irq_may[IRQ_MEM_ABORT] = 1'b1;
      drop_frames();
      mem_abort_active = 1'b0;
    end else if (cycle > mem_abort_cycle + 4000) begin
      fail("stencil: no abort beat after rst_mem_n cut an open frame");
      mem_abort_active = 1'b0;
    end
  endfunction

  function automatic void stencil_sample();

    logic [4:0] flags;
    flags = {sten_first, sten_last, sten_halo, sten_column, sten_poison};
    if (core_held) begin
      if (sten_valid) fail("sten_valid high during rst_core_n");
      sten_waiting = 1'b0;
    end else if (sten_valid) begin
      if (sten_waiting) begin
        if (sten_data !== sten_held_data || flags !== sten_held_flags)
          fail("stencil: beat changed while waiting for sten_ready");
      end else begin
        stencil_offer();
        sten_held_data = sten_data;
        sten_held_flags = flags;
      end
      if (sten_ready) begin
        stencil_taken();
        sten_waiting = 1'b0;
      end else begin
        sten_waiting = 1'b1;
      end
    end else begin
      if (sten_waiting) fail("stencil: sten_valid dropped before the beat was taken");
      sten_waiting = 1'b0;
    end
    end_beat_progress();
    stencil_abort_progress();
  endfunction

  // CHECKPOINT PORT
  // The top's clk_ckpt registers and the gate of ckpt_clk share each clk_core edge, and a zero-delay simulator
  // may run the ckpt_clk process after those registers have been updated. The port is therefore taken once
  // per time step, by whichever of the clk_core and ckpt_clk processes runs first.
  realtime noc_sampled_at = -1.0;
  longint noc_cycle;
  logic noc_held;
  logic noc_valid;
  logic [255:0] noc_data;
  logic [26:0] noc_addr;
  logic noc_last;
  logic noc_poison;

  function automatic void noc_sample();
    if (noc_sampled_at == $realtime) return;
    noc_sampled_at = $realtime;
    noc_cycle = cycle;
    noc_held = ckpt_held;
    noc_valid = ckpt_valid;
    noc_data = ckpt_data;
    noc_addr = ckpt_addr;
    noc_last = ckpt_last;
    noc_poison = ckpt_poison;
  endfunction

  always @(posedge clk_core) noc_sample();

  function automatic void checkpoint_offer();

    Descriptor d;
    int n, beat, part;
    logic [26:0] address;
    string where;
    ckpt_offer_abort = 1'b0;
    if (snapshots.size() == 0) begin
      fail($sformatf("checkpoint: transfer at %07h with no snapshot expected", noc_addr));
      return;
    end
    d = snapshots[0];
    n = snapshot_position;
    address = d.snapshot + 27'(n);
    if (ckpt_mem_abort_active && n > 0 && noc_last && noc_poison && noc_data == '0 && noc_addr == address) begin
      ckpt_offer_abort = 1'b1;
      return;
    end
    if (ckpt_mem_abort_active && cycle > ckpt_abort_cycle + CKPT_GRACE) begin
      fail("checkpoint: transfer other than the abort transfer after rst_mem_n");
      return;
    end
    beat = n / 8;
    part = n % 8;
    where = $sformatf("checkpoint %s transfer %0d", d.name, n);
    if (noc_addr !== address) fail($sformatf("%s: address %07h, expected %07h", where, noc_addr, address));
    if (noc_last !== (n == TRANSFERS - 1)) fail($sformatf("%s: last is %b", where, noc_last));
    if (noc_poison !== d.beat_poison(beat)) fail($sformatf("%s: poison is %b", where, noc_poison));
    if (!d.beat_poison(beat) && noc_data !== d.beat_data[beat][256*part +: 256])
      fail($sformatf("%s: data differs from beat %0d bits %0d up", where, beat, 256 * part));
  endfunction

  function automatic void checkpoint_taken();

    int span;
    transfers_taken++;
    if (ckpt_offer_abort) begin
      snapshots.delete();
      snapshot_position = 0;
      snapshot_first_cycle = -1;
      ckpt_mem_abort_active = 1'b0;
      return;
    end
    if (snapshots.size() == 0) return;
    if (snapshot_position == 0) begin
      snapshot_first_cycle = cycle;
      snapshot_stalls = 0;
    end
    snapshot_position++;
    if (snapshot_position == TRANSFERS) begin
      // clk_ckpt cycles from the first transfer to the last, less those the NoC held off
      span = int'((cycle - snapshot_first_cycle) / 4) + 1 - snapshot_stalls;
      if (span > drain_worst) drain_worst = span;
      snapshots_done++;
      note($sformatf("snapshot %s drained in %0d clk_ckpt cycles (%0d held off by the NoC)",
                     snapshots[0].name, span, snapshot_stalls));
      if (span > TRANSFERS) fail($sformatf("checkpoint: %s took %0d clk_ckpt cycles, the specification's rate is %0d",
                                           snapshots[0].name, span, TRANSFERS));
      void'(snapshots.pop_front());
      snapshot_position = 0;
      snapshot_first_cycle = -1;
    end
  endfunction

  function automatic void checkpoint_abort_progress();
    if (!ckpt_mem_abort_active || ckpt_waiting || cycle <= ckpt_abort_cycle + CKPT_GRACE) return;
    if (snapshot_position == 0) begin
      snapshots.delete();
      ckpt_mem_abort_active = 1'b0;
    end else if (cycle > ckpt_abort_cycle + 4000) begin
      fail("checkpoint: no abort transfer after rst_mem_n cut a snapshot");
      ckpt_mem_abort_active = 1'b0;
    end
  endfunction

  function automatic void checkpoint_sample();

    logic [28:0] fields;
    fields = {noc_addr, noc_last, noc_poison};
    if (noc_held) begin
      if (noc_valid) fail("ckpt_valid high during reset");
      ckpt_waiting = 1'b0;
      return;
    end
    if (!ckpt_aligned || !noc_awake) begin
      if (noc_valid) fail("ckpt_valid high before ckpt_phase runs");
      return;
    end
    if (noc_valid) begin
      if (ckpt_waiting) begin
        if (noc_data !== ckpt_held_data || fields !== ckpt_held_fields)
          fail("checkpoint: transfer changed while waiting for ckpt_ready");
      end else begin
        checkpoint_offer();
        ckpt_held_data = noc_data;
        ckpt_held_fields = fields;
      end
      if (ckpt_ready) begin
        checkpoint_taken();
        ckpt_waiting = 1'b0;
      end else begin
        ckpt_waiting = 1'b1;
        if (snapshot_first_cycle >= 0) snapshot_stalls++;
      end
    end else begin
      if (ckpt_waiting) fail("checkpoint: ckpt_valid dropped before the transfer");
      ckpt_waiting = 1'b0;
    end
  endfunction

  // CORE EDGE MONITOR
  always @(posedge clk_core) begin
    logic [283:0] ckpt_fields;
    if (settings_ready && ports_judged) begin
      if (scan_out !== '0) fail("scan_out is not held low");

      follow_resets();
      if (mem_held && (fab_req_valid != '0 || fab_rsp_ready != '0)) fail("fabric port active during rst_mem_n");
      if (ckpt_held && ckpt_valid) fail("ckpt_valid high during rst_ckpt_n");

      for (int k = 1; k < LANES; k++)
        if (mem_aligned[k] && mem_aligned[0] && mem_at_edge[k] != mem_at_edge[0])
          fail($sformatf("fab%0d_phase and fab0_phase disagree on the clk_mem edges", k));
      if (ckpt_aligned && mem_aligned[0] && ckpt_at_edge && !mem_at_edge[0])
        fail("a clk_ckpt edge that is not a clk_mem edge");
      for (int k = 1; k < LANES; k++)
        if (mem_forwarded_edge[k] != mem_forwarded_edge[0])
          fail($sformatf("fab%0d_clk and fab0_clk rose on different clk_core edges", k));
      if (ckpt_forwarded_edge && mem_forwarded_edge != 8'hFF)
        fail("ckpt_clk rose on a clk_core edge where not every fab<k>_clk rose");

      // Checkpoint outputs change only after clk_ckpt edges.
      ckpt_fields = {ckpt_data, ckpt_addr};
      if (ckpt_aligned && !ckpt_edge_last && !ckpt_held && ckpt_valid_last !== 1'bx) begin
        if (ckpt_valid !== ckpt_valid_last && !(ckpt_valid == 1'b0 && ckpt_reset_recent))
          fail("ckpt_valid changed between clk_ckpt edges");
        if (ckpt_valid && ckpt_valid_last && ckpt_fields !== ckpt_fields_last)
          fail("checkpoint outputs changed between clk_ckpt edges");
      end
      ckpt_edge_last = ckpt_at_edge;
      ckpt_valid_last = ckpt_valid;
      ckpt_fields_last = ckpt_fields;
      ckpt_reset_recent = ckpt_held;

      if (poison_refresh) begin
        poison_refresh = 1'b0;
        foreach (frames[i]) frames[i].compute_poison();
      end

      if (ded_events != ded_events_seen) begin
        ded_events_seen = ded_events;
        irq_must[IRQ_ECC_DED] = 1'b1;
      end

      stencil_sample();
      next_sten_ready = !sten_hold && chance(sten_ready_percent);
    end
  end

  // Inputs change a tenth of a period after the edge, which keeps zero-delay netlists free of races.
  always @(posedge clk_core) begin
    #(period_ns * 0.1);
    sten_ready <= next_sten_ready;
  end

  // NOC MODEL
  // From power-up the NoC stays in reset until it has seen the checkpoint reset and the clock tracker has found
  // the clk_ckpt edges. Both are read a tenth of a period after the clk_core edge, once the tracker has settled.
  always @(posedge clk_core) begin
    #(period_ns * 0.1);
    if (ckpt_held) noc_reset_observed = 1'b1;
    if (noc_reset_observed && ckpt_aligned) noc_awake = 1'b1;
  end

  // The checkpoint port is sampled and driven on ckpt_clk, as the NoC's own port registers are. Once the
  // cycle count has moved, the core monitor has already followed the resets of this edge.
  always @(posedge ckpt_clk) begin
    noc_sample();
    if (settings_ready && ports_judged) begin
      if (cycle == noc_cycle) follow_resets();
      checkpoint_sample();
      checkpoint_abort_progress();
      next_ckpt_ready = !ckpt_hold && chance(ckpt_ready_percent);
    end
    #(period_ns * 0.1);
    ckpt_ready <= next_ckpt_ready;
  end

  // APB MASTER
  // An access that starts while rst_core_n is low must wait for the core. One that was already under way
  // may end while the pin is still low, because the core may have carried it out and sent its acknowledge
  // before the reset reached it, and no pclk flop can see a reset of a few clk_core cycles in time to hold
  // it back. Its response is judged by the test that made it.
  realtime apb_started_at = 0.0;
  realtime core_reset_fell_at = -1.0;

  always @(negedge rst_core_n) core_reset_fell_at = $realtime;

  always @(posedge pclk) begin
    if (apb_held) begin
      if (apb_pready && ports_judged) fail("apb_pready high during presetn");
      apb_release_edges = 0;
    end else begin
      apb_release_edges++;
      if (apb_release_edges <= 3 && apb_pready && apb_psel && apb_penable)
        fail("apb_pready high before presetn's synchronizer released");
    end
    if (core_held && apb_psel && apb_penable && apb_pready && apb_started_at > core_reset_fell_at)
      fail("APB access that started during rst_core_n completed before the reset ended");
  end

  // One process drives the APB pins; tasks hand it an access and wait for the result.
  bit apb_request = 1'b0;
  bit apb_request_write = 1'b0;
  logic [11:0] apb_request_address = '0;
  logic [31:0] apb_request_data = '0;
  bit apb_done = 1'b0;
  logic [31:0] apb_result_data = '0;
  bit apb_result_error = 1'b0;
  bit apb_result_completed = 1'b0;

  initial begin : apb_server
    int waited;
    forever begin
      @(posedge pclk);
      if (apb_request) begin
        while (apb_idle_percent > 0 && chance(apb_idle_percent)) @(posedge pclk);
        #1.0;
        apb_abort = 1'b0;
        apb_psel <= 1'b1;
        apb_started_at = $realtime;
        apb_penable <= 1'b0;
        apb_pwrite <= apb_request_write;
        apb_paddr <= apb_request_address;
        apb_pwdata <= apb_request_data;
        @(posedge pclk);
        #1.0;
        apb_penable <= 1'b1;
        waited = 0;
        apb_result_completed = 1'b0;
        apb_result_error = 1'b0;
        apb_result_data = '0;
        forever begin
          @(posedge pclk);
          if (apb_abort) break;
          if (apb_psel && apb_penable && apb_pready) begin
            apb_result_completed = 1'b1;
            apb_result_data = apb_prdata;
            apb_result_error = apb_pslverr;
            break;
          end
          waited++;
          if (waited > 3000) begin
            fail($sformatf("APB access to %03h never completed", apb_request_address));
            break;
          end
        end
        #1.0;
        apb_psel <= 1'b0;
        apb_penable <= 1'b0;
        apb_accesses++;
        apb_request = 1'b0;
        apb_done = 1'b1;
      end
    end
  end

  task automatic apb_access(bit write, logic [11:0] address, logic [31:0] wdata, output logic [31:0] rdata,
                            output bit error, output bit completed);
    apb_request_write = write;
    apb_request_address = address;
    apb_request_data = wdata;
    apb_done = 1'b0;
    apb_request = 1'b1;
    while (!apb_done) @(posedge pclk);
    rdata = apb_result_data;
    error = apb_result_error;
    completed = apb_result_completed;
  endtask

  task automatic reg_write(logic [11:0] address, logic [31:0] data, bit expect_error = 1'b0);

    logic [31:0] unused;
    bit error, completed;
    apb_access(1'b1, address, data, unused, error, completed);
    if (completed && error !== expect_error)
      fail($sformatf("APB write %03h: pslverr %b, expected %b", address, error, expect_error));
    if (completed && !error) begin
      case (address & 12'hFFC)
        REG_CTRL:       shadow_ctrl = data & 32'h1;
        REG_IRQ_ENABLE: shadow_irq_enable = data & 32'h3F;
        REG_DESC_BASE:  shadow_base = data[25:0];
        REG_DESC_CKPT:  shadow_ckpt = data[26:0];
        REG_DESC_FLAGS: shadow_flags = data[2:0];
        REG_DESC_WIDTH0, REG_DESC_WIDTH0 + 12'h4, REG_DESC_WIDTH0 + 12'h8, REG_DESC_WIDTH0 + 12'hC:
          shadow_width[(address - REG_DESC_WIDTH0) >> 2] = data;
        default: ;
      endcase
    end
  endtask

  task automatic reg_read(logic [11:0] address, output logic [31:0] data, input bit expect_error = 1'b0);

    bit error, completed;
    apb_access(1'b0, address, '0, data, error, completed);
    if (completed && error !== expect_error)
      fail($sformatf("APB read %03h: pslverr %b, expected %b", address, error, expect_error));
  endtask

  task automatic reg_check(logic [11:0] address, logic [31:0] expected, string what, logic [31:0] mask = '1);

    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("%s (%03h) reads %08h, expected %08h", what, address, data & mask, expected & mask));
  endtask

  // DESCRIPTOR PUSH
  task automatic push(Descriptor d, output bit refused);
    logic [31:0] data;
    bit error, completed;
    int epoch;
    logic [2:0] flags;
    logic [127:0] table_bits;
    flags = {d.checkpoint, d.replay, d.column};
    if (shadow_base !== d.base) reg_write(REG_DESC_BASE, 32'(d.base));
    if (d.checkpoint && shadow_ckpt !== d.snapshot) reg_write(REG_DESC_CKPT, 32'(d.snapshot));
    if (shadow_flags !== flags) reg_write(REG_DESC_FLAGS, 32'(flags));
    table_bits = d.width_table();
    for (int i = 0; i < width_registers; i++) begin
      data = table_bits[32*i +: 32];
      if (shadow_width[i] !== data) reg_write(REG_DESC_WIDTH0 + 12'(4 * i), data);
    end

    // Expect the requests before the push lands, because the scheduler may issue before pready returns.
    epoch = reset_epoch;
    for (int k = 0; k < lane_total; k++)
      for (int i = 0; i < d.request_count; i++) expected_requests[k].push_back(d.base + 26'(i));
    frames.push_back(d);
    if (d.checkpoint) snapshots.push_back(d);
    stream_starts[int'(d.base)] = 1'b1;
    apb_access(1'b1, REG_DESC_PUSH, 32'h1, data, error, completed);
    refused = error || !completed;
    if (refused && epoch == reset_epoch) begin
      for (int k = 0; k < lane_total; k++) repeat (d.request_count) void'(expected_requests[k].pop_back());
      void'(frames.pop_back());
      if (d.checkpoint) void'(snapshots.pop_back());
    end
    if (error) irq_must[IRQ_PUSH_REFUSED] = 1'b1;
  endtask

  task automatic push_expect(Descriptor d);
    bit refused;
    push(d, refused);
    if (refused) fail($sformatf("push of %s refused", d.describe()));
  endtask

  // Keep at most four descriptors in the table.
  task automatic push_when_room(Descriptor d);
    while (frames.size() >= 4) @(posedge clk_core);
    repeat (4) @(posedge clk_core);
    push_expect(d);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic wait_idle(int limit = 40000);

    longint start;
    start = cycle;
    while ((frames.size() > 0 || snapshots.size() > 0 || mem_abort_active || ckpt_mem_abort_active)
           && cycle - start < limit) @(posedge clk_core);
    if (frames.size() > 0 || snapshots.size() > 0)
      fail($sformatf("%0d frames and %0d snapshots still open after %0d cycles", frames.size(), snapshots.size(), limit));
    wait_cycles(20);
  endtask

  task automatic wait_position(int position, int limit = 20000);
    longint start;
    start = cycle;
    while (frames.size() > 0 && frame_position < position && cycle - start < limit) @(posedge clk_core);
  endtask

  task automatic wait_fabric_drained();
    int busy;
    longint start;
    start = cycle;
    do begin
      @(posedge clk_core);
      busy = 0;
      for (int k = 0; k < LANES; k++) busy += pending_returns[k];
    end while (busy > 0 && cycle - start < 5000);
    if (busy > 0) fail("fabric returns still pending");
  endtask

  task automatic wait_ports_up();
    longint start;
    start = cycle;
    while ((fab_rsp_ready != 8'hFF || mem_running != 8'hFF || !ckpt_running || !rst_core_n) && cycle - start < 200)
      @(posedge clk_core);
    if (fab_rsp_ready != 8'hFF) fail("fab_rsp_ready not high after reset");
    if (mem_running != 8'hFF || !ckpt_running) fail("phase outputs not running after reset");
  endtask

  // REGISTER CHECKS
  task automatic check_irq();
    logic [31:0] status;
    logic [7:0] allowed;
    reg_read(REG_IRQ_STATUS, status);
    allowed = irq_must | irq_may;
    if ((status[7:0] & irq_must) !== irq_must || (status & ~{24'h0, allowed}) !== '0)
      fail($sformatf("IRQ_STATUS reads %02h, expected %02h with %02h allowed", status, irq_must, irq_may));
    repeat (3) @(posedge pclk);
    if (apb_irq !== |(status[5:0] & shadow_irq_enable[5:0]))
      fail($sformatf("apb_irq is %b with IRQ_STATUS %02h and IRQ_ENABLE %02h", apb_irq, status, shadow_irq_enable));
  endtask

  task automatic clear_irq();
    reg_write(REG_IRQ_STATUS, 32'h3F);
    irq_must = '0;
    irq_may = '0;
    reg_check(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS after clearing");
  endtask

  task automatic check_status_idle();

    logic [31:0] expected;
    expected = '0;
    expected[8] = halo_valid[0];
    expected[9] = halo_valid[1];
    reg_check(REG_STATUS, expected, "STATUS when idle");
    reg_check(REG_DONE_COUNT, 32'(done_expected & 16'hFFFF), "DONE_COUNT");
  endtask

  function automatic int saturated(int count);
    return (count > 65535) ? 65535 : count;
  endfunction

  task automatic check_lane_counters();

    for (int k = 0; k < lane_total; k++) begin
      reg_check(REG_LANE + 12'(16 * k), 32'(saturated(sec_expected[k])), $sformatf("LANE_SEC(%0d)", k));
      reg_check(REG_LANE + 12'(16 * k + 4), 32'(saturated(ded_expected[k])), $sformatf("LANE_DED(%0d)", k));
      reg_check(REG_LANE + 12'(16 * k + 8), 32'(saturated(drop_expected[k])), $sformatf("LANE_DROP(%0d)", k));
      reg_check(REG_LANE + 12'(16 * k + 12), 32'(ded_address_expected[k]), $sformatf("LANE_DED_ADDR(%0d)", k));
    end
  endtask

  task automatic check_idle();

    wait_idle();
    check_status_idle();
    check_irq();
    check_lane_counters();
  endtask

  task automatic enable();
    reg_write(REG_CTRL, 32'h1);
  endtask

  // RESET SEQUENCES
  // Resets are asserted and released part way through a clk_core cycle, never on an edge.
  task automatic reset_offset();
    @(posedge clk_core);
    #(period_ns * 0.3);
  endtask

  task automatic power_on_reset();
    rst_core_n = 1'b0;
    rst_mem_n = 1'b0;
    rst_ckpt_n = 1'b0;
    presetn = 1'b0;
    wait_cycles(24);
    repeat (5) @(posedge pclk);
    #1.3 presetn = 1'b1;
    reset_offset();
    rst_core_n = 1'b1;
    rst_mem_n = 1'b1;
    rst_ckpt_n = 1'b1;
    wait_ports_up();
    $asserton;
    repeat (4) @(posedge pclk);
  endtask

  // Step to `offset` clk_core cycles after a clk_ckpt edge, part way through the cycle.
  task automatic align_to_ckpt(int offset, real fraction = 0.3);
    longint start;
    start = cycle;
    while (!ckpt_at_edge && cycle - start < 100) @(posedge clk_core);
    if (!ckpt_at_edge) fail("bench: clk_ckpt edges not found for a reset");
    @(posedge clk_core);
    repeat (offset) @(posedge clk_core);
    #(period_ns * fraction);
  endtask

  // DECODER AND ECC AGAINST THE REFERENCE MODEL VECTORS
  logic [395:0] block_vectors [0:335];
  logic [139:0] ecc_vectors [0:663];

  function automatic void check_reference_vectors();

    logic [255:0] line;
    logic [63:0] corrected;
    ecc_outcome_t outcome;
    int bad;
    $readmemh("tests/cases/block_decode.hex", block_vectors);
    $readmemh("tests/cases/ecc_words.hex", ecc_vectors);
    bad = 0;
    foreach (block_vectors[i]) begin
      line = decode_block(block_vectors[i][391:256], int'(block_vectors[i][395:392]) + 1);
      if (line !== block_vectors[i][255:0]) bad++;
    end
    if (block_vectors[335] === 'x || bad > 0)
      fail($sformatf("bench block decoder disagrees with block_decode.hex on %0d of 336 vectors", bad));
    bad = 0;
    foreach (ecc_vectors[i]) begin
      outcome = ecc_decode(ecc_vectors[i][135:72], ecc_vectors[i][71:64], corrected);
      if (int'(outcome) != int'(ecc_vectors[i][139:136])) bad++;
      else if (outcome != ECC_UNCORRECTABLE && corrected !== ecc_vectors[i][63:0]) bad++;
      else if (outcome == ECC_CLEAN && ecc_encode(ecc_vectors[i][135:72]) !== ecc_vectors[i][71:64]) bad++;
    end
    if (ecc_vectors[663] === 'x || bad > 0)
      fail($sformatf("bench ECC code disagrees with ecc_words.hex on %0d of 664 vectors", bad));
  endfunction

  // A subvolume of the reference model: its returned beats and its expected window.
  logic [127:0] file_config [0:2];
  logic [287:0] file_beats [0:2599];
  logic [2047:0] file_window [0:511];

  function automatic Descriptor file_descriptor(string name);

    Descriptor d;
    logic [135:0] bits;
    logic [7:0] bytes [];
    logic [511:0] block64;
    int rows, lines, w, bad;
    d = new($sformatf("model_%s", name));
    foreach (file_beats[i]) file_beats[i] = 'x;
    $readmemh($sformatf("tests/cases/subvolume_%s_config.hex", name), file_config);
    $readmemh($sformatf("tests/cases/subvolume_%s_beats.hex", name), file_beats);
    $readmemh($sformatf("tests/cases/subvolume_%s_window.hex", name), file_window);
    d.set_widths(file_config[0]);
    d.base = file_config[1][25:0];
    d.from_file = 1'b1;
    if (int'(file_config[2][15:0]) != d.request_count) fail($sformatf("%s: request count differs from the bench's", d.name));
    rows = 2 * d.request_count;
    lines = LANES * rows;
    if (file_beats[lines - 1] === 'x) fail($sformatf("%s: beats file is short", d.name));
    bad = 0;
    for (int k = 0; k < LANES; k++) begin
      bytes = new[64 * d.request_count];
      for (int r = 0; r < rows; r++) begin
        if (file_beats[k * rows + r][287:256] !== ecc_encode_beat(file_beats[k * rows + r][255:0])) bad++;
        for (int j = 0; j < 32; j++) bytes[32 * r + j] = file_beats[k * rows + r][8*j +: 8];
      end
      for (int i = 0; i < d.request_count; i++) begin
        for (int j = 0; j < 64; j++) block64[8*j +: 8] = bytes[64*i + j];
        memory[memory_key(k, d.base + 26'(i))] = block64;
      end

      // Decode the lane stream with the bench's own reading of the format.
      for (int b = 0; b < BEATS; b++) begin
        w = d.width[b / 16];
        bits = '0;
        for (int j = 0; j <= w; j++) bits[8*j +: 8] = bytes[d.block_offset[b] + j];
        if (decode_block(bits, w) !== file_window[b][256*k +: 256]) bad++;
      end
    end
    if (bad > 0) fail($sformatf("%s: bench stream decode or ECC disagrees with the model on %0d items", d.name, bad));
    foreach (d.beat_data[b]) d.beat_data[b] = file_window[b];
    d.compute_poison();
    return d;
  endfunction

  // TESTS
  `include "ssb_tb_tests.svh"

  // RUN
  task automatic finish_run();
    wait_cycles(10);
    note($sformatf("%0d frames, %0d abort beats, %0d end beats, %0d checkpoint transfers, %0d APB accesses, %0d clk_core cycles",
                   frames_retired, abort_beats, end_beats, transfers_taken, apb_accesses, cycle));
    if (latency_count > 0)
      note($sformatf("fabric latency: mean %0d, worst %0d clk_mem cycles; fab0 idle on %0d clk_mem edges with returns due",
                     latency_total / latency_count, latency_worst, port_idle_waiting[0]));
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", error_count);
    $finish;
  endtask

  initial begin
    wait (settings_ready);
    check_reference_vectors();
    power_on_reset();
    case (test_name)
      "workload":     test_workload();
      "latency":      test_latency();
      "replay":       test_replay();
      "checkpoint":   test_checkpoint();
      "ecc":          test_ecc();
      "backpressure": test_backpressure();
      "reset_core":   test_reset_core();
      "reset_mem":    test_reset_mem();
      "reset_ckpt":   test_reset_ckpt();
      "reset_apb":    test_reset_apb();
      "protocol":     test_protocol();
      "counterexamples": test_counterexamples();
      "sec_saturation": test_sec_saturation();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  // WATCHDOG
  // The saturation test streams about 140,000 clk_core cycles of beats, outside signoff's bench runs.
  initial begin
    int limit;
    wait (settings_ready);
    limit = (test_name == "sec_saturation") ? 180000 : 60000;
    #(real'(limit) * period_ns);
    fail($sformatf("watchdog: %s still running after %0d clk_core cycles", test_name, limit));
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
