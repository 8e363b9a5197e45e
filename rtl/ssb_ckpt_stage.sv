// Checkpoint staging: a 256x512 SRAM FIFO of quarter-beats drained to the NoC on clk_ckpt.
module ssb_ckpt_stage (
  input  logic         clk_core,
  input  logic         clk_ckpt,
  input  logic         rst_core_n,
  input  logic         rst_mem_n,
  input  logic         rst_ckpt_n,
  input  logic         scan_en,

  // WINDOW
  input  logic         snapshot_start,
  input  logic [26:0]  snapshot_base,
  input  logic         stage_valid,
  input  logic         stage_armed,
  input  logic         stage_last,
  input  logic [511:0] capture_data,  // quarter of the last take, an OR of the window's part registers
  input  logic         stage_poison,
  output logic         stage_ready,
  output logic         ckpt_down,
  output logic         busy,
  output logic         abort_event,

  // NOC PORT
  output logic         ckpt_valid,
  input  logic         ckpt_ready,
  output logic [255:0] ckpt_data,
  output logic [26:0]  ckpt_addr,
  output logic         ckpt_last,
  output logic         ckpt_poison,
  output logic         ckpt_phase
);

  logic reset_q;
  logic mem_abort_q;  // memory-side reset as seen in the core
  logic ckpt_down_q;  // checkpoint-side reset as seen in the core
  logic ckpt_down_seen_q;

  // Kept apart from the drain's copies of mem_abort_q, which take the same input
  (* keep *)
  always_ff @(posedge clk_core) begin
    reset_q <= ~rst_core_n;
    mem_abort_q <= ~rst_mem_n;
    ckpt_down_q <= ~rst_ckpt_n;
    ckpt_down_seen_q <= ckpt_down_q;
  end

  assign ckpt_down = ckpt_down_q;

  // Drain side state, read by the core side
  logic         drain_valid_q;
  logic         drain_half_q;
  logic         drain_toggle_q;  // flips when both halves of the hold row are taken
  logic [11:0]  drain_count_q;   // transfers of the current snapshot
  logic         drain_term_q;

  // FIFO STATE
  logic [8:0]   write_row_q;
  logic [8:0]   read_row_q;
  logic [8:0]   used;
  logic [63:0]  beat_poison_q;
  logic         read_now_q;  // the macros read row read_row_q on the next edge
  logic         fill_q;      // the hold register takes the macro output on the next edge
  logic         read_poison_q;
  logic         hold_full_q;
  logic         hold_full_next;
  logic         hold_poison_q;
  logic [511:0] hold_data_q;
  logic         hold_seen_q;
  logic         hold_seen_next;
  logic         consumed;
  logic         read_next;
  logic         flush;

  // Snapshot being staged
  logic [26:0]  base_q;
  logic         open_q;
  logic [8:0]   open_row_q;
  logic         draining_q;  // its first row has been read
  logic         draining;
  logic         term_request_q;
  logic         start_q;  // snapshot_start, one cycle late
  logic [26:0]  start_base_q;

  // Quarter taken from the window, three cycles ahead of the macros
  logic         capture_valid_q;
  logic [7:0]   capture_addr_q;
  logic         capture_poison_q;

  // Relay register, two cycles ahead of the macros
  logic         relay_valid_q;
  logic [7:0]   relay_addr_q;
  logic [511:0] relay_data_q;

  // Staging write, one cycle ahead of the macros
  logic         write_valid_q;
  logic [7:0]   write_addr_q;
  logic [511:0] write_data_q;
  logic         second_half_due;

  assign used = write_row_q - read_row_q;
  assign consumed = drain_toggle_q != hold_seen_q;
  assign flush = reset_q | ckpt_down_q;

  // Rows are read while the memory side is up and the hold register will be
  // free. A quarter reaches the macros three cycles after it is taken. A read
  // never starts in the second cycle after a take, where it would meet the
  // write on the single port, and starts in the first only when it fetches an
  // older row than the one just taken, which has not landed. Waiting in both
  // cycles after every take would starve the drain while the window takes
  // quarters back to back. The drain has no slack for a wait when the hold
  // register frees up, so no quarter is taken while the drain owes the second
  // half of the hold row, which a clk_ckpt edge may take. A beat reserves its
  // four rows with its first quarter.
  logic capture_row_due;

  assign capture_row_due = capture_valid_q & (capture_addr_q == read_row_q[7:0]);
  assign second_half_due = hold_full_q & ~consumed & drain_half_q;
  assign read_next = (used != 9'd0) & (~hold_full_q | consumed) & ~read_now_q & ~fill_q & ~capture_row_due & ~relay_valid_q & ~mem_abort_q & ~flush;
  assign stage_ready = ~second_half_due & ~flush & ~mem_abort_q & ((write_row_q[1:0] != 2'd0) | (used <= 9'd252));

  assign draining = draining_q | (read_now_q & (read_row_q == open_row_q));

  // Beat boundary at or after the first row not yet read
  logic [6:0] abort_beat;

  assign abort_beat = read_row_q[8:2] + {6'd0, read_now_q | (read_row_q[1:0] != 2'd0)};

  // HOLD FLAGS
  // Their next state also feeds the drain's copies, which would otherwise be
  // merged with them, so both sides carry keep.
  always_comb begin
    hold_full_next = hold_full_q;
    hold_seen_next = hold_seen_q;
    if (flush) begin
      hold_full_next = 1'b0;
      hold_seen_next = 1'b0;
    end else if (mem_abort_q && open_q && draining) begin
      hold_full_next = 1'b0;
      hold_seen_next = drain_toggle_q;
    end else if (fill_q) begin
      hold_full_next = 1'b1;
    end else if (consumed) begin
      hold_full_next = 1'b0;
      hold_seen_next = drain_toggle_q;
    end
  end

  (* keep *)
  always_ff @(posedge clk_core) begin
    hold_full_q <= hold_full_next;
    hold_seen_q <= hold_seen_next;
  end

  always_ff @(posedge clk_core) begin
    if (flush) begin
      write_row_q <= 9'd0;
      read_row_q <= 9'd0;
      read_now_q <= 1'b0;
      fill_q <= 1'b0;
      open_q <= 1'b0;
      draining_q <= 1'b0;
      term_request_q <= 1'b0;
    end else if (mem_abort_q && open_q && draining) begin
      // The aborted snapshot has reached the drain: drop every unread row and
      // the hold row, and ask the drain for a terminating transfer. Both
      // pointers move on to the next beat boundary, because the poison flops
      // and the room checks take a beat to start on a row that is a multiple
      // of four, and the drain may stop inside a beat.
      write_row_q <= {abort_beat, 2'd0};
      read_row_q <= {abort_beat, 2'd0};
      read_now_q <= 1'b0;
      fill_q <= 1'b0;
      open_q <= 1'b0;
      draining_q <= 1'b0;
      term_request_q <= 1'b1;
    end else begin
      if (mem_abort_q && open_q) begin
        write_row_q <= open_row_q;
        open_q <= 1'b0;
      end else begin
        write_row_q <= write_row_q + {8'd0, stage_valid};
        if (start_q) begin
          open_q <= 1'b1;
        end else if (stage_last) begin
          open_q <= 1'b0;
        end
      end
      read_row_q <= read_row_q + {8'd0, read_now_q};
      read_now_q <= read_next;
      fill_q <= read_now_q;
      if (start_q) begin
        draining_q <= 1'b0;
      end else if (open_q && draining) begin
        draining_q <= 1'b1;
      end
      term_request_q <= term_request_q & mem_abort_q;
    end
  end

  // The snapshot opens one cycle after the frame start. Its first quarter can
  // be taken in that cycle at the earliest, so write_row_q is still its first row.
  always_ff @(posedge clk_core) begin
    if (reset_q) begin
      start_q <= 1'b0;
    end else begin
      start_q <= snapshot_start;
    end
  end

  always_ff @(posedge clk_core) begin
    start_base_q <= snapshot_base;
  end

  always_ff @(posedge clk_core) begin
    if (start_q) begin
      base_q <= start_base_q;
      open_row_q <= write_row_q;
    end
  end

  always_ff @(posedge clk_core) begin
    if (capture_valid_q && capture_addr_q[1:0] == 2'd0) begin
      beat_poison_q[capture_addr_q[7:2]] <= capture_poison_q;
    end
  end

  always_ff @(posedge clk_core) begin
    if (read_now_q) begin
      read_poison_q <= beat_poison_q[read_row_q[7:2]];
    end
  end

  // CAPTURE REGISTER
  // Takes the row and the poison of the quarter in the cycle the window offers
  // it. The window registers the quarter's data on the same edge in each lane
  // column, and the relay register takes the OR of the four column registers of
  // each bit on the next edge. The write register beside the macros follows one
  // edge later. A write still in flight when its snapshot is aborted lands in a
  // row that the row pointers have already given up, so it is not cancelled.
  logic capture_clk;

  always_ff @(posedge clk_core) begin
    if (flush) begin
      capture_valid_q <= 1'b0;
    end else begin
      capture_valid_q <= stage_valid;
    end
  end

  // The gate opens on every cycle in which a quarter may be taken, not only
  // on those where one is, because stage_valid comes through the lane columns
  // too late for a gate enable. The register is read only after a take, so
  // the extra loads are never seen. A quarter needs room in the FIFO on the
  // edge before, which room_q records with one row of slack.
  logic room_q;
  logic write_enable;

  always_ff @(posedge clk_core) begin
    room_q <= flush | mem_abort_q | (write_row_q[1:0] != 2'd0) | (used <= 9'd253);
  end

  assign write_enable = stage_armed & room_q & ~flush & ~mem_abort_q;

  write_gate_covers_quarters: assert property (@(posedge clk_core) !stage_valid || write_enable);

  ssb_clock_gate u_capture_gate (
    .clk         (clk_core),
    .enable      (write_enable),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture_addr_q <= write_row_q[7:0];
    capture_poison_q <= stage_poison;
  end

  // RELAY REGISTER
  // Splits the wire from the lane columns to the macros over two cycles, so
  // that the window's part registers can sit by their columns.
  logic relay_clk;

  always_ff @(posedge clk_core) begin
    if (flush) begin
      relay_valid_q <= 1'b0;
    end else begin
      relay_valid_q <= capture_valid_q;
    end
  end

  ssb_clock_gate u_relay_gate (
    .clk         (clk_core),
    .enable      (capture_valid_q),
    .test_enable (scan_en),
    .gated_clk   (relay_clk)
  );

  always_ff @(posedge relay_clk) begin
    relay_addr_q <= capture_addr_q;
    relay_data_q <= capture_data;
  end

  // WRITE REGISTER
  logic write_clk;

  always_ff @(posedge clk_core) begin
    if (flush) begin
      write_valid_q <= 1'b0;
    end else begin
      write_valid_q <= relay_valid_q;
    end
  end

  ssb_clock_gate u_write_gate (
    .clk         (clk_core),
    .enable      (relay_valid_q),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_addr_q <= relay_addr_q;
    write_data_q <= relay_data_q;
  end

  // MACROS
  logic [7:0]   ram_addr;
  logic         ram_ce;
  logic [511:0] ram_data;

  assign ram_ce = read_now_q | write_valid_q;
  assign ram_addr = read_now_q ? read_row_q[7:0] : write_addr_q;

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    ssb_plane_ram u_ram (
      .clk     (clk_core),
      .addr_in (ram_addr),
      .ce_in   (ram_ce),
      .we_in   (write_valid_q),
      .wd_in   (write_data_q[128*bank +: 128]),
      .rd_out  (ram_data[128*bank +: 128])
    );
  end

  // HOLD REGISTER
  logic hold_clk;

  ssb_clock_gate u_hold_gate (
    .clk         (clk_core),
    .enable      (fill_q),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_data_q <= ram_data;
    hold_poison_q <= read_poison_q;
  end

  // STATUS
  logic drain_busy;

  assign drain_busy = drain_valid_q | (drain_count_q != 12'd0) | drain_term_q;
  assign busy = ((used != 9'd0) | read_now_q | fill_q | hold_full_q | open_q | drain_busy) & ~ckpt_down_q;
  assign abort_event = ckpt_down_q & ~ckpt_down_seen_q & ((used != 9'd0) | read_now_q | fill_q | hold_full_q | open_q | drain_busy);

  // DRAIN (clk_ckpt)
  // Every clk_ckpt edge is also a clk_core edge, so the drain reads the core
  // side flops as ordinary one-cycle paths.
  logic         ckpt_reset_q;
  logic         port_free;
  logic         load_term;
  logic         load_half;
  logic         drain_phase_q;
  logic [255:0] drain_data;
  logic [26:0]  drain_addr_q;
  logic         drain_last_q;
  logic         drain_poison_q;

  always_ff @(posedge clk_ckpt) begin
    ckpt_reset_q <= ~rst_ckpt_n;
  end

  // Reset straight from the synchronizer rather than the reset register stage,
  // so that the phase toggles on the first clk_ckpt edge after the release.
  always_ff @(posedge clk_ckpt) begin
    if (!rst_ckpt_n) begin
      drain_phase_q <= 1'b0;
    end else begin
      drain_phase_q <= ~drain_phase_q;
    end
  end

  assign port_free = ~drain_valid_q | ckpt_ready;
  assign load_term = port_free & drain_term_q;
  assign load_half = port_free & ~drain_term_q & hold_full_q & ~consumed & ~mem_abort_q;

  always_ff @(posedge clk_ckpt) begin
    if (ckpt_reset_q) begin
      drain_valid_q <= 1'b0;
      drain_half_q <= 1'b0;
      drain_toggle_q <= 1'b0;
      drain_count_q <= 12'd0;
      drain_term_q <= 1'b0;
      drain_last_q <= 1'b0;
      drain_poison_q <= 1'b0;
    end else begin
      drain_term_q <= ~load_term & (drain_term_q | (term_request_q & (drain_count_q != 12'd0)));
      if (load_term) begin
        drain_valid_q <= 1'b1;
        drain_half_q <= 1'b0;
        drain_count_q <= 12'd0;
        drain_last_q <= 1'b1;
        drain_poison_q <= 1'b1;
      end else if (load_half) begin
        drain_valid_q <= 1'b1;
        drain_half_q <= ~drain_half_q;
        drain_toggle_q <= drain_toggle_q ^ drain_half_q;
        drain_count_q <= drain_count_q + 12'd1;
        drain_last_q <= drain_count_q == 12'd4095;
        drain_poison_q <= hold_poison_q;
      end else if (ckpt_ready) begin
        drain_valid_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_ckpt) begin
    if (load_term) begin
      drain_addr_q <= drain_addr_q + 27'd1;
    end else if (load_half) begin
      drain_addr_q <= (drain_count_q == 12'd0) ? base_q : drain_addr_q + 27'd1;
    end
  end

  // PORT DATA
  // The half-load decision is made again for every 32 data bits, from copies
  // of the clk_core flops that it reads. A single decision net reached all 256
  // bits through four buffer levels and missed its one core cycle into
  // clk_ckpt. Each copy takes the original's next state, so every group loads
  // on exactly the edges where load_half is set.
  for (genvar group = 0; group < 8; group++) begin : g_port_group
    logic        full_q;
    logic        seen_q;
    logic        abort_q;
    logic        load;
    logic [31:0] data_q;

    (* keep *)
    always_ff @(posedge clk_core) begin
      full_q <= hold_full_next;
      seen_q <= hold_seen_next;
      abort_q <= ~rst_mem_n;
    end

    assign load = port_free & ~drain_term_q & full_q & (drain_toggle_q == seen_q) & ~abort_q;

    always_ff @(posedge clk_ckpt) begin
      if (load_term) begin
        data_q <= 32'd0;
      end else if (load) begin
        data_q <= drain_half_q ? hold_data_q[256 + 32*group +: 32] : hold_data_q[32*group +: 32];
      end
    end

    assign drain_data[32*group +: 32] = data_q;
  end

  assign ckpt_valid = drain_valid_q & rst_ckpt_n;
  assign ckpt_data = drain_data;
  assign ckpt_addr = drain_addr_q;
  assign ckpt_last = drain_last_q;
  assign ckpt_poison = drain_poison_q;
  // Gated like valid: the flop holds its power-up value while a core reset
  // stops clk_ckpt.
  assign ckpt_phase = drain_phase_q & rst_ckpt_n;

endmodule
