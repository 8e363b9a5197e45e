// Window assembly: lane input buffers, stencil output register, halo replay and checkpoint quarters.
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
  output logic          halo_ce,
  output logic          halo_we,
  output logic [7:0]    halo_addr,
  output logic [2047:0] halo_write_data,
  output logic          halo_write_poison,
  input  logic [2047:0] halo_read_data,
  input  logic          halo_read_poison,
  input  logic [1:0]    halo_column_valid,

  // CHECKPOINT STAGING
  input  logic          ckpt_down,
  input  logic          stage_ready,
  output logic          stage_valid,
  output logic          stage_last,
  output logic [511:0]  stage_data,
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
  logic [2047:0] beat_data;
  logic [7:0]    head_poison;
  logic          pop;
  logic [7:0]    live_select_q;  // one copy per lane column
  logic [7:0]    halo_select_q;

  for (genvar lane = 0; lane < 8; lane++) begin : g_buffer
    logic [1:0]   count_q;
    logic [1:0]   count_next;
    logic         write_select_q;
    logic         read_select_q;
    logic         ready_q;
    logic         push;
    logic         entry0_clk;
    logic         entry1_clk;
    logic [256:0] entry0_q;  // {poison, line}
    logic [256:0] entry1_q;
    logic [255:0] line_value;
    logic         select0;
    logic         select1;

    assign push = line_valid[lane] & ready_q;
    assign count_next = count_q + {1'b0, push} - {1'b0, pop};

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
        ready_q <= count_next != 2'd2;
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

    assign select0 = live_select_q[lane] & ~read_select_q;
    assign select1 = live_select_q[lane] & read_select_q;
    assign beat_data[256*lane +: 256] = ({256{select0}} & entry0_q[255:0]) | ({256{select1}} & entry1_q[255:0]) | ({256{halo_select_q[lane]}} & halo_read_data[256*lane +: 256]);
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
  logic [7:0] replay_next_q;
  logic [6:0] replay_shown_q;
  logic       stage_q;
  logic       staged_q;
  logic [1:0] quarter_q;

  logic sten_valid_q;
  logic retire_q;

  logic all_present;
  logic out_free;
  logic live_phase;
  logic load_live;
  logic load_halo;
  logic load_abort;
  logic load_end;
  logic load;
  logic live_last;
  logic replay_last;
  logic close_abort;
  logic replay_hold;
  logic halo_read;
  logic halo_write;
  logic [6:0] halo_read_row;

  assign all_present = &lane_present;
  assign out_free = ~sten_valid_q | sten_ready;
  assign live_phase = frame_active_q & ~replay_phase_q;

  // An open frame is closed by the abort beat even when the reset has ended
  // before the stencil port was ready for it.
  assign dropping = abort_q | abort_pending_q;
  assign load_live = live_phase & all_present & (~stage_q | staged_q) & out_free & ~dropping;
  assign load_halo = replay_phase_q & replay_checked_q & (replay_invalid_q | replay_data_q) & out_free & ~dropping;
  assign load_abort = dropping & frame_active_q & frame_open_q & out_free;

  // The engine may still hold a frame that a core reset cut short, so the first
  // cycle out of reset loads an end beat. The reset has emptied the output
  // register and turned the beat selects off, so it needs no ready and carries
  // zero data. No frame can load a beat in the same cycle.
  assign load_end = end_owed_q & ~reset_q;
  assign load = load_live | load_halo | load_abort | load_end;
  assign pop = load_live;

  assign live_last = load_live & (live_index_q == 9'd511);
  assign replay_last = load_halo & (replay_shown_q == 7'd127);
  assign close_abort = dropping & frame_active_q & (~frame_open_q | out_free);

  assign frame_start = frame_valid & ~abort_q & (~frame_active_q | live_last);
  assign frame_abort = close_abort;
  assign frame_retire = sten_valid_q & sten_ready & retire_q;

  // Next values of the flops that decide the beat selects
  logic abort_pending_next;
  logic dropping_next;
  logic frame_active_next;
  logic replay_phase_next;
  logic replay_invalid_next;

  assign abort_pending_next = ~reset_q & dropping & frame_active_q & ~close_abort;
  assign dropping_next = ~rst_mem_n | abort_pending_next;

  always_comb begin
    if (reset_q) begin
      frame_active_next = 1'b0;
    end else if (frame_start) begin
      frame_active_next = 1'b1;
    end else if (live_last || close_abort) begin
      frame_active_next = 1'b0;
    end else begin
      frame_active_next = frame_active_q;
    end
  end

  always_ff @(posedge clk) begin
    abort_pending_q <= abort_pending_next;
    frame_active_q <= frame_active_next;
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      frame_open_q <= 1'b0;
      frame_column_q <= 1'b0;
    end else if (frame_start) begin
      frame_open_q <= 1'b0;
      frame_column_q <= frame_column;
    end else if (live_last || close_abort) begin
      frame_open_q <= 1'b0;
    end else if (load) begin
      frame_open_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_q || frame_start) begin
      live_index_q <= 9'd0;
    end else if (load_live) begin
      live_index_q <= live_index_q + 9'd1;
    end
  end

  // HALO REPLAY
  // The macros are read one beat ahead. While the output register is full the
  // shown row is read again, because the macro output is lost after an idle cycle.
  assign replay_hold = replay_data_q & ~load_halo;
  assign halo_read = replay_phase_q & ~dropping & ~replay_invalid_q & (replay_hold | ~replay_next_q[7]);
  assign halo_read_row = replay_hold ? replay_shown_q : replay_next_q[6:0];
  assign halo_write = load_live & (live_index_q[8:7] == 2'b11);

  // The column is checked in the first replay cycle, after the previous frame's
  // last halo write has set its valid bit.
  assign replay_invalid = replay_phase_q & ~replay_checked_q & ~dropping & ~halo_column_valid[frame_column_q];

  always_comb begin
    if (reset_q || abort_q || close_abort) begin
      replay_phase_next = 1'b0;
    end else if (frame_start) begin
      replay_phase_next = frame_replay;
    end else if (replay_last) begin
      replay_phase_next = 1'b0;
    end else begin
      replay_phase_next = replay_phase_q;
    end
  end

  always_comb begin
    if (reset_q || frame_start) begin
      replay_invalid_next = 1'b0;
    end else if (replay_phase_q && !replay_checked_q) begin
      replay_invalid_next = ~halo_column_valid[frame_column_q];
    end else begin
      replay_invalid_next = replay_invalid_q;
    end
  end

  always_ff @(posedge clk) begin
    replay_phase_q <= replay_phase_next;
    replay_invalid_q <= replay_invalid_next;
  end

  always_ff @(posedge clk) begin
    if (reset_q || frame_start) begin
      replay_checked_q <= 1'b0;
      replay_data_q <= 1'b0;
      replay_next_q <= 8'd0;
      replay_shown_q <= 7'd0;
    end else begin
      replay_data_q <= halo_read;
      if (replay_phase_q && !replay_checked_q) begin
        replay_checked_q <= 1'b1;
      end
      if (halo_read && !replay_hold) begin
        replay_next_q <= replay_next_q + 8'd1;
        replay_shown_q <= replay_next_q[6:0];
      end else if (load_halo && replay_invalid_q) begin
        replay_shown_q <= replay_shown_q + 7'd1;
      end
    end
  end

  assign halo_ce = halo_read | halo_write;
  assign halo_we = halo_write;
  assign halo_addr = {frame_column_q, live_phase ? live_index_q[6:0] : halo_read_row};
  assign halo_write_data = beat_data;
  assign halo_write_poison = |head_poison;

  // CHECKPOINT QUARTERS
  // A checkpointed beat stays in the input buffers while its four quarters are
  // staged, and is loaded into the output register after the last one.
  assign stage_valid = stage_q & live_phase & all_present & ~staged_q & stage_ready & ~ckpt_down & ~dropping;
  assign stage_last = stage_valid & (quarter_q == 2'd3) & (live_index_q == 9'd511);
  assign stage_poison = |head_poison;
  assign snapshot_start = frame_start & frame_checkpoint & ~ckpt_down;
  assign snapshot_drop = (frame_start & frame_checkpoint & ckpt_down) | (stage_q & ckpt_down);

  always_comb begin
    case (quarter_q)
      2'd0: stage_data = beat_data[511:0];
      2'd1: stage_data = beat_data[1023:512];
      2'd2: stage_data = beat_data[1535:1024];
      default: stage_data = beat_data[2047:1536];
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset_q || abort_q || close_abort) begin
      stage_q <= 1'b0;
    end else if (frame_start) begin
      stage_q <= frame_checkpoint & ~ckpt_down;
    end else if (ckpt_down || live_last) begin
      stage_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_q || frame_start) begin
      quarter_q <= 2'd0;
      staged_q <= 1'b0;
    end else if (stage_valid) begin
      quarter_q <= quarter_q + 2'd1;
      staged_q <= quarter_q == 2'd3;
    end else if (load_live) begin
      staged_q <= 1'b0;
    end
  end

  // BEAT SELECTS
  // Decoded from the next state and kept as one flop per lane column, so no
  // select drives more than 256 data bits. Yosys merges flops with equal inputs
  // into one, so the blocks carry keep. An abort beat and an invalid replay
  // carry zero data, and so does the end beat after a core reset.
  for (genvar column = 0; column < 8; column++) begin : g_select
    (* keep *)
    always_ff @(posedge clk) begin
      live_select_q[column] <= frame_active_next & ~replay_phase_next & ~dropping_next;
      halo_select_q[column] <= replay_phase_next & ~replay_invalid_next & ~dropping_next;
    end
  end

  // STENCIL OUTPUT REGISTER
  // The data selects come from flops, so only the clock gate enables wait for
  // sten_ready.

  for (genvar column = 0; column < 8; column++) begin : g_output
    logic         data_clk;
    logic [255:0] data_q;

    ssb_clock_gate u_data_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (data_clk)
    );

    always_ff @(posedge data_clk) begin
      data_q <= beat_data[256*column +: 256];
    end

    assign sten_data[256*column +: 256] = data_q;
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      sten_valid_q <= 1'b0;
      sten_first <= 1'b0;
      sten_last <= 1'b0;
      sten_halo <= 1'b0;
      sten_column <= 1'b0;
      sten_poison <= 1'b0;
      retire_q <= 1'b0;
    end else if (load) begin
      sten_valid_q <= 1'b1;
      sten_first <= ~frame_open_q & ~load_end;
      sten_last <= load_abort | load_end | live_last;
      sten_halo <= load_halo;
      sten_column <= frame_column_q;
      sten_poison <= load_abort | load_end | (load_live & (|head_poison)) | (load_halo & (replay_invalid_q | halo_read_poison));
      retire_q <= live_last;
    end else if (sten_ready) begin
      sten_valid_q <= 1'b0;
    end
  end

  assign sten_valid = sten_valid_q & rst_core_n;

endmodule
