module ssb_tb_clock_tracker #(
  parameter int RATIO = 2,               // clk_core edges per divided edge
  parameter int RESUME_LIMIT = 24,       // clk_core cycles from reset release to a running phase
  parameter string NAME = "clk_mem",
  parameter bit HINT_IS_READY = 1'b1,   // the hint is a ready that is high whenever the domain is out of reset
  parameter bit GATE_CHECKS = 1'b1      // judge the port's opening here (the fabric model judges its own)
) (
  input  logic clk_core,
  input  logic phase,
  input  logic hint,                     // an output that rises only on a divided edge
  input  logic port_active,              // valid and ready outputs of the domain, ORed
  input  logic domain_reset,             // a reset of this domain may already act
  input  logic domain_shut,              // the domain's port gates are surely closed
  input  logic clock_stop,               // rst_core_n asserted: the divided clock stops
  input  logic clock_may_stop,           // rst_core_n may already have stopped the divided clock
  input  logic forwarded,                // the block's forwarded copy of the divided clock
  input  logic shift,                    // test_mode: every gate is open and the divided clock is clk_core
  input  real  settle_ns,                // judging time of the forwarded clock after each clk_core edge
  output logic at_edge,                  // the coming clk_core edge is a divided edge
  output logic aligned,
  output logic running,
  output logic forwarded_edge            // the forwarded clock rose on the clk_core edge judged last
);
  import ssb_tb_pkg::*;

  int countdown;                         // clk_core edges from this sample to the next divided edge
  logic phase_last;
  logic hint_last;
  bit stopped_last;
  bit reset_last;
  bit waiting_resume;
  bit restarted;                         // the release followed a clk_core reset
  int since_release;
  int edges_since_release;
  bit out_of_reset;
  int since_start;                       // clk_core samples since rst_core_n let the clocks run
  int restart_offset = -1;               // divided edge position after the first restart
  int forwarded_rises;
  realtime forwarded_time;
  int forwarded_gap;                     // clk_core edges since the forwarded clock last rose
  bit gap_open;                          // a stop or test_mode leaves the next spacing free

  initial begin
    at_edge = 1'b0;
    aligned = 1'b0;
    running = 1'b0;
    countdown = 0;
    phase_last = 1'b0;
    hint_last = 1'b0;
    stopped_last = 1'b1;
    reset_last = 1'b1;
    waiting_resume = 1'b0;
    restarted = 1'b1;
    since_release = 0;
    edges_since_release = 0;
    since_start = 0;
    forwarded_edge = 1'b0;
    forwarded_rises = 0;
    forwarded_gap = 0;
    gap_open = 1'b1;
  end

  // FORWARDED CLOCK
  // Rising edges are stamped here and judged a little after the clk_core edge, once every gate has
  // settled, so the order of processes within the edge does not matter.
  always @(posedge forwarded) begin
    forwarded_rises++;
    forwarded_time = $realtime;
  end

  always @(posedge clk_core) begin
    realtime edge_time;
    bit in_shift, stopped, rose;
    edge_time = $realtime;
    in_shift = shift;
    stopped = clock_stop;
    if (in_shift || clock_may_stop) gap_open = 1'b1;
    #(settle_ns);

    rose = forwarded_rises > 0;
    forwarded_gap++;
    if (ports_judged) begin
      if (forwarded_rises > 1 || (rose && forwarded_time != edge_time))
        fail($sformatf("%s_clk rose away from a clk_core rising edge", NAME));
      if (rose && forwarded !== 1'b1) fail($sformatf("%s_clk is %b just after it rose with clk_core", NAME, forwarded));
      if (!rose && forwarded !== 1'b0)
        fail($sformatf("%s_clk is %b after a clk_core edge on which it did not rise", NAME, forwarded));
      if (in_shift && !rose) fail($sformatf("%s_clk does not follow clk_core with test_mode set", NAME));
      if (!in_shift && stopped && rose) fail($sformatf("%s_clk runs while rst_core_n holds the divider", NAME));
      if (!in_shift && rose && !gap_open && forwarded_gap != RATIO)
        fail($sformatf("%s_clk rose %0d clk_core edges after its last edge, not %0d", NAME, forwarded_gap, RATIO));
    end
    forwarded_edge = rose && forwarded_time == edge_time;
    forwarded_rises = 0;
    if (rose) begin
      forwarded_gap = 0;
      gap_open = in_shift;
    end
  end

  always @(posedge clk_core) begin
    bit toggled;
    bit hint_rose;
    bit previous_edge;
    bit edge_now;

    toggled = (phase !== phase_last);
    hint_rose = hint && !hint_last;
    phase_last = phase;
    hint_last = hint;
    previous_edge = aligned && (countdown == RATIO - 1);

    // CLOCK STOPPED BY THE CORE RESET
    if (clock_stop) begin
      if (toggled && stopped_last && ports_judged) fail($sformatf("%s phase toggled while rst_core_n held the divider", NAME));
      aligned = 1'b0;
      running = 1'b0;
      restarted = 1'b1;
    end else if (!aligned) begin
      if (toggled || hint_rose) begin
        aligned = 1'b1;
        countdown = RATIO - 1;
        previous_edge = 1'b1;

        // The divided clocks restart on a fixed clk_core edge after the core synchronizer releases.
        if (restart_offset < 0) restart_offset = (since_start - 1) % RATIO;
        else if ((since_start - 1) % RATIO != restart_offset)
          fail($sformatf("%s restarted on another clk_core edge after rst_core_n than before", NAME));
      end
    end else begin
      // A reset may clear the phase flop at once, so toggles are judged only out of reset.
      if (toggled && !previous_edge && !domain_reset) fail($sformatf("%s phase toggled between divided edges", NAME));
      if (hint_rose && !previous_edge) fail($sformatf("%s port control rose between divided edges", NAME));
      if (running && previous_edge && !toggled && !domain_reset && !reset_last)
        fail($sformatf("%s phase did not toggle on a divided edge", NAME));

      // The phase marks the block's own divided edges, which the forwarded clock must share, through
      // the domain's own reset as well.
      if (!clock_may_stop && !shift && ports_judged) begin
        if (forwarded_edge && !previous_edge)
          fail($sformatf("%s_clk rose on a clk_core edge that %s_phase does not mark as divided", NAME, NAME));
        if (!forwarded_edge && previous_edge)
          fail($sformatf("%s_clk did not rise on a divided edge marked by %s_phase", NAME, NAME));
      end
    end
    edge_now = aligned && (countdown == 0);

    // RESET AND RESUME
    if (domain_reset) begin
      running = 1'b0;
      waiting_resume = 1'b1;
      since_release = 0;
      edges_since_release = 0;
      if (port_active && domain_shut && ports_judged && GATE_CHECKS)
        fail($sformatf("%s port offers or accepts a transfer during reset", NAME));
    end else if (waiting_resume) begin
      since_release++;
      if (edge_now) edges_since_release++;

      // The synchronizer releases after three divided edges, so the port stays shut until then.
      if (port_active && GATE_CHECKS) begin
        if (restarted && since_release <= 2 + 2 * RATIO)
          fail($sformatf("%s port active %0d clk_core cycles after rst_core_n ended", NAME, since_release));
        if (!restarted && aligned && (edges_since_release < 3 || (edges_since_release == 3 && edge_now)))
          fail($sformatf("%s port active before three divided edges after its reset ended", NAME));
      end
      // The phase may toggle while the synchronizer still holds the domain, so it is required only
      // once the domain is surely out of reset.
      out_of_reset = HINT_IS_READY ? hint : since_release > (restarted ? 4 : 0) + 4 * RATIO;
      if (toggled && !reset_last && out_of_reset) begin
        running = 1'b1;
        waiting_resume = 1'b0;
        restarted = 1'b0;
      end else if (since_release > RESUME_LIMIT) begin
        fail($sformatf("%s phase not toggling %0d clk_core cycles after reset", NAME, RESUME_LIMIT));
        waiting_resume = 1'b0;
        restarted = 1'b0;
      end
    end

    since_start = clock_stop ? 0 : since_start + 1;
    if (aligned) countdown = (countdown == 0) ? RATIO - 1 : countdown - 1;
    at_edge <= aligned && (countdown == 0);
    stopped_last = clock_stop;
    reset_last = domain_reset;
  end

endmodule
