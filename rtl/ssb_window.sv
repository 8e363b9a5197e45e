// Window assembly: lane input buffers, stencil port registers, halo replay and checkpoint quarters.
module ssb_window (
  input  logic          clk,
  input  logic          rst_core_n,
  input  logic          rst_mem_n,
  input  logic          scan_en,

  // LANE LINES
  input  logic [7:0]    line_valid,
  output logic [7:0]    line_ready,
  input  logic [2047:0] line_data,
  input  logic [7:0]    line_poison,

  // FRAMES
  input  logic          frame_valid,
  input  logic          frame_column,
  input  logic          frame_replay,
  input  logic          frame_checkpoint,
  output logic          frame_start,
  output logic          frame_retire,
  output logic          frame_abort,
  output logic          replay_invalid,

  // HALO STORE
  output logic          halo_port_full,  // ports of the next cycle from here on
  output logic          halo_free_ce,
  output logic          halo_free_we,
  output logic [7:0]    halo_free_addr,
  output logic          halo_full_ce,
  output logic [7:0]    halo_full_addr,
  output logic [2047:0] halo_write_data,
  output logic          halo_write_poison,
  input  logic [2047:0] halo_read_data,
  input  logic          halo_read_poison,
  input  logic [1:0]    halo_column_valid,

  // CHECKPOINT STAGING
  input  logic          ckpt_down,
  input  logic          stage_ready,
  output logic          stage_valid,
  output logic          stage_armed,  // a quarter may be staged in this cycle
  output logic          stage_last,
  output logic [511:0]  capture_data,  // quarter of the last take, from flops
  output logic          stage_poison,
  output logic          snapshot_start,
  output logic          snapshot_drop,

  // STENCIL PORT
  output logic          sten_valid,
  input  logic          sten_ready,
  output logic [2047:0] sten_data,
  output logic          sten_first,
  output logic          sten_last,
  output logic          sten_halo,
  output logic          sten_column,
  output logic          sten_poison
);

  logic reset_q;
  logic abort_q;  // memory-side reset as seen in the core
  logic end_owed_q;  // reset_q one cycle late
  logic abort_pending_q;
  logic dropping;

  always_ff @(posedge clk) begin
    reset_q <= ~rst_core_n;
    abort_q <= ~rst_mem_n;
    end_owed_q <= reset_q;
  end

  // INPUT BUFFERS
  // The buffer heads and the halo read data share one and-or per bit into the
  // beat, which also feeds the halo and staging writes.
  logic [7:0]    lane_present;
  logic [7:0]    present_next;
  logic [2047:0] beat_data;
  logic [7:0]    head_poison;
  logic          port_free;  // a stencil port slot is empty
  logic          pop;
  logic [31:0]   live_select_q;  // one copy per 64-bit slice
  logic [31:0]   halo_select_q;

  for (genvar lane = 0; lane < 8; lane++) begin : g_buffer
    logic [1:0]   count_q;
    logic [1:0]   count_held;
    logic [1:0]   count_taken;
    logic [1:0]   count_next;
    logic         write_select_q;
    logic         read_select_q;
    logic [3:0]   slice_read_q;  // copies of read_select_q for the beat mux
    logic         ready_q;
    logic         push;
    logic         entry0_clk;
    logic         entry1_clk;
    logic [256:0] entry0_q;  // {poison, line}
    logic [256:0] entry1_q;
    logic [255:0] line_value;

    assign push = line_valid[lane] & ready_q;
    assign count_held = count_q + {1'b0, push};
    assign count_taken = count_held - {1'b0, pop};

    always_comb begin
      if (reset_q || abort_q) begin
        count_next = 2'd0;
      end else begin
        count_next = count_taken;
      end
    end

    assign present_next[lane] = count_next != 2'd0;

    always_ff @(posedge clk) begin
      if (reset_q || abort_q) begin
        count_q <= 2'd0;
        write_select_q <= 1'b0;
        read_select_q <= 1'b0;
        ready_q <= 1'b0;
      end else begin
        count_q <= count_next;
        write_select_q <= write_select_q ^ push;
        read_select_q <= read_select_q ^ pop;
        ready_q <= count_taken != 2'd2;
      end
    end

    (* keep *)
    always_ff @(posedge clk) begin
      if (reset_q || abort_q) begin
        slice_read_q <= 4'd0;
      end else begin
        slice_read_q <= slice_read_q ^ {4{pop}};
      end
    end

    ssb_clock_gate u_entry0_gate (
      .clk         (clk),
      .enable      (push & ~write_select_q),
      .test_enable (scan_en),
      .gated_clk   (entry0_clk)
    );

    ssb_clock_gate u_entry1_gate (
      .clk         (clk),
      .enable      (push & write_select_q),
      .test_enable (scan_en),
      .gated_clk   (entry1_clk)
    );

    // Bits 7 to 0 of every FP32 value are zero by the block format, since a
    // mantissa of at most 16 bits leaves at most 15 fraction bits. The lanes
    // drive them from ties, which have no arc in the lane's timing view, so
    // they are not registered here.
    assign line_value = line_data[256*lane +: 256] & {8{32'hFFFF_FF00}};

    always_ff @(posedge entry0_clk) begin
      entry0_q <= {line_poison[lane], line_value};
    end

    always_ff @(posedge entry1_clk) begin
      entry1_q <= {line_poison[lane], line_value};
    end

    for (genvar slice = 0; slice < 4; slice++) begin : g_slice
      logic live;
      logic halo;
      logic select0;
      logic select1;

      assign live = live_select_q[4*lane + slice];
      assign halo = halo_select_q[4*lane + slice];
      assign select0 = live & ~slice_read_q[slice];
      assign select1 = live & slice_read_q[slice];
      assign beat_data[256*lane + 64*slice +: 64] = ({64{select0}} & entry0_q[64*slice +: 64]) | ({64{select1}} & entry1_q[64*slice +: 64]) | ({64{halo}} & halo_read_data[256*lane + 64*slice +: 64]);
    end

    assign head_poison[lane] = read_select_q ? entry1_q[256] : entry0_q[256];
    assign lane_present[lane] = count_q != 2'd0;
    assign line_ready[lane] = ready_q;
  end

  // FRAME STATE
  logic       frame_active_q;
  logic       frame_open_q;  // at least one beat of the frame loaded
  logic       frame_column_q;
  logic [8:0] live_index_q;
  logic       replay_phase_q;
  logic       replay_checked_q;
  logic       replay_invalid_q;
  logic       replay_data_q;  // the halo macros show row replay_shown_q
  logic [7:0] replay_next_q;  // row to read
  logic [6:0] replay_shown_q;
  logic       stage_q;
  logic       staged_q;
  logic [1:0] quarter_q;

  logic all_present;
  logic live_phase;
  logic load_end;
  logic stage_next;
  logic staged_next;
  logic port_full_next;

  // Window state that decides the halo port
  typedef struct packed {
    logic       live_phase;
    logic       live_ready;  // every lane present and the beat's quarters staged
    logic       dropping;
    logic       column;
    logic [8:0] live_index;
    logic       replay_phase;
    logic       replay_checked;
    logic       replay_invalid;
    logic       replay_data;
    logic [7:0] replay_next;
    logic [6:0] replay_shown;
  } halo_state_t;

  typedef struct packed {
    logic       ce;
    logic       we;
    logic [7:0] addr;
  } halo_port_t;

  halo_state_t coming;  // state of the next cycle

  assign all_present = &lane_present;
  assign live_phase = frame_active_q & ~replay_phase_q;

  // An open frame is closed by the abort beat even when the reset has ended
  // before the stencil port was ready for it.
  assign dropping = abort_q | abort_pending_q;

  // The engine may still hold a frame that a core reset cut short, so the first
  // cycle out of reset loads an end beat. The reset has emptied the port
  // slots and turned the beat selects off, so it needs no ready and carries
  // zero data. No frame can load a beat in the same cycle.
  assign load_end = end_owed_q & ~reset_q;

  // OUTCOME OF THE CYCLE
  // The window loads a beat whenever a slot of the stencil port is free, so
  // every decision below is made from flops and sten_ready reaches only the
  // port's own control flops.
  typedef struct packed {
    logic       load_live;
    logic       load_halo;
    logic       load_abort;
    logic       load;
    logic       live_last;
    logic       close_abort;
    logic       frame_start;
    logic       abort_pending;  // next values from here on
    logic       frame_active;
    logic       replay_phase;
    logic       replay_invalid;
    logic       live_select;
    logic       halo_select;
    logic       replay_hold;
    logic       halo_read;
    logic       snapshot_start;
    logic       snapshot_drop;
  } outcome_t;

  outcome_t result;
  logic     replay_last;
  logic     dropping_next;

  always_comb begin
    result.load_live = live_phase & all_present & (~stage_q | staged_q) & port_free & ~dropping;
    result.load_halo = replay_phase_q & replay_checked_q & (replay_invalid_q | replay_data_q) & port_free & ~dropping;
    result.load_abort = dropping & frame_active_q & frame_open_q & port_free;
    result.load = result.load_live | result.load_halo | result.load_abort | load_end;

    result.live_last = result.load_live & (live_index_q == 9'd511);
    replay_last = result.load_halo & (replay_shown_q == 7'd127);
    result.close_abort = dropping & frame_active_q & (~frame_open_q | port_free);
    result.frame_start = frame_valid & ~abort_q & (~frame_active_q | result.live_last);

    // Flops that decide the beat selects
    result.abort_pending = ~reset_q & dropping & frame_active_q & ~result.close_abort;
    dropping_next = ~rst_mem_n | result.abort_pending;

    if (reset_q) begin
      result.frame_active = 1'b0;
    end else if (result.frame_start) begin
      result.frame_active = 1'b1;
    end else if (result.live_last || result.close_abort) begin
      result.frame_active = 1'b0;
    end else begin
      result.frame_active = frame_active_q;
    end

    if (reset_q || abort_q || result.close_abort) begin
      result.replay_phase = 1'b0;
    end else if (result.frame_start) begin
      result.replay_phase = frame_replay;
    end else if (replay_last) begin
      result.replay_phase = 1'b0;
    end else begin
      result.replay_phase = replay_phase_q;
    end

    if (reset_q || result.frame_start) begin
      result.replay_invalid = 1'b0;
    end else if (replay_phase_q && !replay_checked_q) begin
      result.replay_invalid = ~halo_column_valid[frame_column_q];
    end else begin
      result.replay_invalid = replay_invalid_q;
    end

    result.live_select = result.frame_active & ~result.replay_phase & ~dropping_next;
    result.halo_select = result.replay_phase & ~result.replay_invalid & ~dropping_next;

    // Halo macros
    // They are read one beat ahead. While the port is full the shown row is
    // read again, because the macro output is lost after an idle cycle.
    result.replay_hold = replay_data_q & ~result.load_halo;
    result.halo_read = replay_phase_q & ~dropping & ~replay_invalid_q & (result.replay_hold | ~replay_next_q[7]);

    result.snapshot_start = result.frame_start & frame_checkpoint & ~ckpt_down;
    result.snapshot_drop = (result.frame_start & frame_checkpoint & ckpt_down) | (stage_q & ckpt_down);
  end

  assign pop = result.load_live;

  assign frame_start = result.frame_start;
  assign frame_abort = result.close_abort;

  always_ff @(posedge clk) begin
    abort_pending_q <= result.abort_pending;
    frame_active_q <= result.frame_active;
    replay_phase_q <= result.replay_phase;
    replay_invalid_q <= result.replay_invalid;
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      frame_open_q <= 1'b0;
    end else if (result.frame_start) begin
      frame_open_q <= 1'b0;
    end else if (result.live_last || result.close_abort) begin
      frame_open_q <= 1'b0;
    end else if (result.load) begin
      frame_open_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    frame_column_q <= coming.column;
    live_index_q <= coming.live_index;
  end

  // HALO REPLAY
  // The column is checked in the first replay cycle, after the previous frame's
  // last halo write has set its valid bit.
  assign replay_invalid = replay_phase_q & ~replay_checked_q & ~dropping & ~halo_column_valid[frame_column_q];

  always_ff @(posedge clk) begin
    replay_checked_q <= coming.replay_checked;
    replay_data_q <= coming.replay_data;
    replay_next_q <= coming.replay_next;
    replay_shown_q <= coming.replay_shown;
  end

  assign halo_write_data = beat_data;
  assign halo_write_poison = |head_poison;

  // CHECKPOINT QUARTERS
  // A checkpointed beat stays in the input buffers while its four quarters are
  // staged, and is loaded for the stencil port after the last one.
  assign stage_valid = stage_q & live_phase & all_present & ~staged_q & stage_ready & ~ckpt_down & ~dropping;
  assign stage_armed = stage_q & live_phase & ~staged_q & ~dropping;
  assign stage_last = stage_valid & (quarter_q == 2'd3) & (live_index_q == 9'd511);
  assign stage_poison = |head_poison;
  assign snapshot_start = result.snapshot_start;
  assign snapshot_drop = result.snapshot_drop;

  logic [1:0]    quarter_next;
  logic [2047:0] quarter_part_q;  // one gated line per lane column

  always_comb begin
    if (reset_q || result.frame_start) begin
      quarter_next = 2'd0;
    end else if (stage_valid) begin
      quarter_next = quarter_q + 2'd1;
    end else begin
      quarter_next = quarter_q;
    end
  end

  // QUARTER PARTS
  // Each lane column gates its own line with its own copy of the quarter
  // select and registers it in place, so only the OR of four flops reaches the
  // staging side's relay register. The select copies are decoded from the
  // next quarter and carry keep, like the beat selects. The gates open whenever
  // a quarter may be taken, which covers every take, and the staging side reads
  // the parts only in the cycle after a take.
  for (genvar column = 0; column < 8; column++) begin : g_quarter
    logic quarter_select_q;
    logic part_clk;

    (* keep *)
    always_ff @(posedge clk) begin
      quarter_select_q <= quarter_next == 2'(column / 2);
    end

    ssb_clock_gate u_part_gate (
      .clk         (clk),
      .enable      (stage_armed),
      .test_enable (scan_en),
      .gated_clk   (part_clk)
    );

    always_ff @(posedge part_clk) begin
      quarter_part_q[256*column +: 256] <= {256{quarter_select_q}} & beat_data[256*column +: 256];
    end
  end

  // Quarter q holds lanes 2q and 2q+1, so the even columns fill the low half
  assign capture_data[255:0] = quarter_part_q[255:0] | quarter_part_q[767:512] | quarter_part_q[1279:1024] | quarter_part_q[1791:1536];
  assign capture_data[511:256] = quarter_part_q[511:256] | quarter_part_q[1023:768] | quarter_part_q[1535:1280] | quarter_part_q[2047:1792];

  always_comb begin
    if (reset_q || abort_q || result.close_abort) begin
      stage_next = 1'b0;
    end else if (result.frame_start) begin
      stage_next = frame_checkpoint & ~ckpt_down;
    end else if (ckpt_down || result.live_last) begin
      stage_next = 1'b0;
    end else begin
      stage_next = stage_q;
    end

    if (reset_q || result.frame_start) begin
      staged_next = 1'b0;
    end else if (stage_valid) begin
      staged_next = quarter_q == 2'd3;
    end else if (result.load_live) begin
      staged_next = 1'b0;
    end else begin
      staged_next = staged_q;
    end
  end

  always_ff @(posedge clk) begin
    stage_q <= stage_next;
    staged_q <= staged_next;
    quarter_q <= quarter_next;
  end

  // BEAT SELECTS
  // Decoded from the next state and kept as one flop per 64-bit slice of a
  // lane column, so no select drives more than 64 data bits. The input buffers
  // copy their read select per slice in the same way. Yosys merges flops with
  // equal inputs into one, so the blocks carry keep. An abort beat and an
  // invalid replay carry zero data, and so does the end beat after a core reset.
  for (genvar slice = 0; slice < 32; slice++) begin : g_select
    (* keep *)
    always_ff @(posedge clk) begin
      live_select_q[slice] <= result.live_select;
      halo_select_q[slice] <= result.halo_select;
    end
  end

  // STENCIL PORT
  // Two slot registers hold the port's beats, and the port shows the head slot
  // through a mux after them. A beat is loaded into the slot behind the head,
  // which flops decide, so sten_ready moves only the head and valid flops and
  // reaches no clock gate enable or data register. The head flop is kept once
  // per lane column, like the beat selects, so no copy drives more than 256
  // data bits.
  typedef struct packed {
    logic first;
    logic last;
    logic halo;
    logic column;
    logic poison;
    logic retire;  // last beat of the descriptor's frame
  } flags_t;

  flags_t beat_flags;
  flags_t slot0_flags_q;
  flags_t slot1_flags_q;
  flags_t head_flags;
  logic   sten_valid_q;  // head slot full
  logic   second_valid_q;  // both slots full
  logic   flags_head_q;
  logic   taken;
  logic   tail;  // slot of the next load
  logic   head_load;
  logic   second_load;
  logic   retire_taken_q;

  assign beat_flags.first = ~frame_open_q & ~load_end;
  assign beat_flags.last = result.load_abort | load_end | result.live_last;
  assign beat_flags.halo = result.load_halo;
  assign beat_flags.column = frame_column_q;
  assign beat_flags.poison = result.load_abort | load_end | (result.load_live & (|head_poison)) | (result.load_halo & (replay_invalid_q | halo_read_poison));
  assign beat_flags.retire = result.live_last;

  assign port_free = ~second_valid_q;
  assign taken = sten_valid_q & sten_ready;
  assign tail = flags_head_q ^ sten_valid_q;
  assign head_load = second_valid_q ? sten_ready : result.load & (~sten_valid_q | sten_ready);
  assign second_load = result.load & sten_valid_q & ~sten_ready;

  always_comb begin
    if (reset_q) begin
      port_full_next = 1'b0;
    end else if (second_load) begin
      port_full_next = 1'b1;
    end else if (sten_ready) begin
      port_full_next = 1'b0;
    end else begin
      port_full_next = second_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    second_valid_q <= port_full_next;
  end

  for (genvar column = 0; column < 8; column++) begin : g_output
    logic         head_q;
    logic         slot0_clk;
    logic         slot1_clk;
    logic [255:0] slot0_q;
    logic [255:0] slot1_q;

    (* keep *)
    always_ff @(posedge clk) begin
      if (reset_q) begin
        head_q <= 1'b0;
      end else begin
        head_q <= head_q ^ taken;
      end
    end

    ssb_clock_gate u_slot0_gate (
      .clk         (clk),
      .enable      (result.load & ~tail),
      .test_enable (scan_en),
      .gated_clk   (slot0_clk)
    );

    ssb_clock_gate u_slot1_gate (
      .clk         (clk),
      .enable      (result.load & tail),
      .test_enable (scan_en),
      .gated_clk   (slot1_clk)
    );

    always_ff @(posedge slot0_clk) begin
      slot0_q <= beat_data[256*column +: 256];
    end

    always_ff @(posedge slot1_clk) begin
      slot1_q <= beat_data[256*column +: 256];
    end

    assign sten_data[256*column +: 256] = head_q ? slot1_q : slot0_q;
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      sten_valid_q <= 1'b0;
      flags_head_q <= 1'b0;
      slot0_flags_q <= '0;
      slot1_flags_q <= '0;
    end else begin
      if (head_load) begin
        sten_valid_q <= 1'b1;
      end else if (sten_ready) begin
        sten_valid_q <= 1'b0;
      end
      flags_head_q <= flags_head_q ^ taken;
      if (result.load && !tail) begin
        slot0_flags_q <= beat_flags;
      end
      if (result.load && tail) begin
        slot1_flags_q <= beat_flags;
      end
    end
  end

  assign head_flags = flags_head_q ? slot1_flags_q : slot0_flags_q;

  // A descriptor retires one cycle after its last beat is taken, to keep
  // sten_ready out of the scheduler.
  always_ff @(posedge clk) begin
    if (reset_q) begin
      retire_taken_q <= 1'b0;
    end else begin
      retire_taken_q <= taken & head_flags.retire;
    end
  end

  assign frame_retire = retire_taken_q;

  // HALO PORT
  // The halo macros sit across the die from the window, so the store registers
  // their enable, write enable and row beside them. The window works out what
  // it would present in the next cycle from the next state, once for a free
  // stencil port slot and once for a full port. The store registers the port's
  // full flag too and picks between the two, so sten_ready reaches only a flop
  // in each copy and never the row decode.
  function automatic halo_port_t halo_port(halo_state_t state, logic slot_free);
    logic load_live;
    logic load_halo;
    logic hold;
    logic write;
    halo_port_t port;

    load_live = state.live_phase & state.live_ready & slot_free & ~state.dropping;
    load_halo = state.replay_phase & state.replay_checked & (state.replay_invalid | state.replay_data) & slot_free & ~state.dropping;
    hold = state.replay_data & ~load_halo;
    write = load_live & (state.live_index[8:7] == 2'b11);
    port.ce = write | (state.replay_phase & ~state.dropping & ~state.replay_invalid & (hold | ~state.replay_next[7]));
    port.we = write;
    if (state.live_phase) begin
      port.addr = {state.column, state.live_index[6:0]};
    end else if (hold) begin
      port.addr = {state.column, state.replay_shown};
    end else begin
      port.addr = {state.column, state.replay_next[6:0]};
    end
    return port;
  endfunction

  always_comb begin
    coming.live_phase = result.frame_active & ~result.replay_phase;
    coming.live_ready = &present_next & (~stage_next | staged_next);
    coming.dropping = dropping_next;
    coming.replay_phase = result.replay_phase;
    coming.replay_invalid = result.replay_invalid;

    if (reset_q) begin
      coming.column = 1'b0;
    end else if (result.frame_start) begin
      coming.column = frame_column;
    end else begin
      coming.column = frame_column_q;
    end

    if (reset_q || result.frame_start) begin
      coming.live_index = 9'd0;
    end else if (result.load_live) begin
      coming.live_index = live_index_q + 9'd1;
    end else begin
      coming.live_index = live_index_q;
    end

    if (reset_q || result.frame_start) begin
      coming.replay_checked = 1'b0;
      coming.replay_data = 1'b0;
      coming.replay_next = 8'd0;
      coming.replay_shown = 7'd0;
    end else begin
      coming.replay_checked = replay_checked_q;
      if (replay_phase_q && !replay_checked_q) begin
        coming.replay_checked = 1'b1;
      end
      coming.replay_data = result.halo_read;
      coming.replay_next = replay_next_q;
      coming.replay_shown = replay_shown_q;
      if (result.halo_read && !result.replay_hold) begin
        coming.replay_next = replay_next_q + 8'd1;
        coming.replay_shown = replay_next_q[6:0];
      end else if (result.load_halo && replay_invalid_q) begin
        coming.replay_shown = replay_shown_q + 7'd1;
      end
    end
  end

  halo_port_t free_port;
  halo_port_t full_port;

  assign free_port = halo_port(coming, 1'b1);
  assign full_port = halo_port(coming, 1'b0);

  assign halo_port_full = port_full_next;
  assign halo_free_ce = free_port.ce;
  assign halo_free_we = free_port.we;
  assign halo_free_addr = free_port.addr;
  assign halo_full_ce = full_port.ce;
  assign halo_full_addr = full_port.addr;

  assign sten_valid = sten_valid_q & rst_core_n;
  assign sten_first = head_flags.first;
  assign sten_last = head_flags.last;
  assign sten_halo = head_flags.halo;
  assign sten_column = head_flags.column;
  assign sten_poison = head_flags.poison;

endmodule
