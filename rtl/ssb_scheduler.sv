// Prefetch scheduler: descriptor table, request counts and request issue to the lanes.
module ssb_scheduler (
  input  logic          clk,
  input  logic          rst_core_n,
  input  logic          rst_mem_n,
  input  logic          scan_en,
  input  logic          enable,

  // DESCRIPTOR PUSH
  input  logic          push_valid,
  output logic          push_ready,
  input  logic [25:0]   push_base,
  input  logic [26:0]   push_ckpt_addr,
  input  logic [2:0]    push_flags,  // {checkpoint, replay, column}
  input  logic [127:0]  push_widths,
  output logic [2:0]    table_count,
  output logic          mem_abort_event,

  // WINDOW
  output logic          frame_valid,
  output logic          frame_column,
  output logic          frame_replay,
  output logic          frame_checkpoint,
  output logic [26:0]   frame_ckpt_addr,
  input  logic          frame_start,
  input  logic          frame_retire,
  input  logic          frame_abort,

  // HALO STORE
  output logic [1:0]    halo_clear,  // columns whose halo an abort leaves stale

  // LANES
  output logic [7:0]    sreq_valid,
  input  logic [7:0]    sreq_ready,
  output logic [207:0]  sreq_addr,
  output logic [7:0]    width_valid,
  input  logic [7:0]    width_ready,
  output logic [1023:0] width_data
);

  logic reset_q;
  logic abort_q;  // memory-side reset as seen in the core

  always_ff @(posedge clk) begin
    reset_q <= ~rst_core_n;
    abort_q <= ~rst_mem_n;
  end

  // TABLE POINTERS
  // Head is the oldest entry not retired, start the next frame for the window,
  // sum the next entry to count and tail the next free entry, each with a lap bit.
  logic [2:0] head_q;
  logic [2:0] start_q;
  logic [2:0] sum_q;
  logic [2:0] tail_q;
  logic [2:0] summed;
  logic       push;
  logic       sum_done;

  assign table_count = tail_q - head_q;
  assign summed = sum_q - head_q;
  assign push_ready = ~reset_q & ~abort_q & (table_count != 3'd4);
  assign push = push_valid & push_ready;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      head_q <= 3'd0;
      start_q <= 3'd0;
      sum_q <= 3'd0;
      tail_q <= 3'd0;
    end else begin
      head_q <= head_q + {2'd0, frame_retire} + {2'd0, frame_abort};
      start_q <= start_q + {2'd0, frame_start};
      if (abort_q) begin
        sum_q <= start_q;
        tail_q <= start_q;
      end else begin
        sum_q <= sum_q + {2'd0, sum_done};
        tail_q <= tail_q + {2'd0, push};
      end
    end
  end

  // A memory-side reset drops every descriptor that the window has not started,
  // and the window drops the open frame.
  assign mem_abort_event = (abort_q & (tail_q != start_q)) | frame_abort;

  // DESCRIPTOR TABLE
  logic [103:0] base;
  logic [107:0] ckpt_addr;
  logic [11:0]  flags;
  logic [511:0] widths;
  logic [7:0]   count_q [4];  // requests, ceil(S/4)

  for (genvar entry = 0; entry < 4; entry++) begin : g_entry
    logic         entry_load;
    logic         entry_clk;
    logic [25:0]  base_q;
    logic [26:0]  ckpt_addr_q;
    logic [2:0]   flags_q;
    logic [127:0] widths_q;

    assign entry_load = push & (tail_q[1:0] == entry);

    ssb_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_load),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      base_q <= push_base;
      ckpt_addr_q <= push_ckpt_addr;
      flags_q <= push_flags;
      widths_q <= push_widths;
    end

    assign base[26*entry +: 26] = base_q;
    assign ckpt_addr[27*entry +: 27] = ckpt_addr_q;
    assign flags[3*entry +: 3] = flags_q;
    assign widths[128*entry +: 128] = widths_q;
  end

  assign frame_valid = (start_q != tail_q) & ~abort_q & ~reset_q;
  assign frame_column = flags[3*start_q[1:0]];
  assign frame_replay = flags[3*start_q[1:0] + 1];
  assign frame_checkpoint = flags[3*start_q[1:0] + 2];
  assign frame_ckpt_addr = ckpt_addr[27*start_q[1:0] +: 27];

  // HALO CLEAR
  // The column of every descriptor that an abort drops or cuts short loses its
  // halo, because a later replay of that column would otherwise send the planes
  // of an older subvolume as clean data. Waiting entries are dropped in the first
  // cycle of abort_q, and the open frame, entry start_q - 1, when the window
  // closes it. No frame starts before both, so no replay can see the old bit.
  logic [2:0] waiting;
  logic [1:0] open_entry;
  logic [3:0] entry_waiting;
  logic [3:0] entry_column;

  assign waiting = tail_q - start_q;
  assign open_entry = start_q[1:0] - 2'd1;

  for (genvar entry = 0; entry < 4; entry++) begin : g_waiting
    logic [1:0] age;

    assign age = 2'(entry) - start_q[1:0];
    assign entry_waiting[entry] = {1'b0, age} < waiting;
    assign entry_column[entry] = flags[3*entry];
  end

  assign halo_clear[0] = (abort_q & |(entry_waiting & ~entry_column)) | (frame_abort & ~entry_column[open_entry]);
  assign halo_clear[1] = (abort_q & |(entry_waiting & entry_column)) | (frame_abort & entry_column[open_entry]);

  // REQUEST COUNT
  // S is summed one plane per cycle. The sum starts at 3, so that S/4 rounded
  // up is the top bits of the result.
  logic [9:0] sum_acc_q;
  logic [4:0] sum_plane_q;
  logic [3:0] plane_width;
  logic [9:0] sum_next;
  logic       sum_busy;

  assign sum_busy = (sum_q != tail_q) & ~abort_q;
  assign plane_width = widths[128*sum_q[1:0] + 4*sum_plane_q +: 4];
  assign sum_next = sum_acc_q + {6'd0, plane_width} + 10'd2;
  assign sum_done = sum_busy & (sum_plane_q == 5'd31);

  always_ff @(posedge clk) begin
    if (reset_q || abort_q) begin
      sum_acc_q <= 10'd3;
      sum_plane_q <= 5'd0;
    end else if (sum_done) begin
      sum_acc_q <= 10'd3;
      sum_plane_q <= 5'd0;
    end else if (sum_busy) begin
      sum_acc_q <= sum_next;
      sum_plane_q <= sum_plane_q + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (sum_done) begin
      count_q[sum_q[1:0]] <= sum_next[9:2];
    end
  end

  // TABLE READ PORT
  // Lanes load their width table, first address and request count through one
  // registered read port, one lane per cycle. A lane asks once per descriptor,
  // so the wait is a few cycles at most.
  logic [7:0]   load_request;
  logic [7:0]   load_grant;
  logic [7:0]   load_grant_q;
  logic [15:0]  lane_entry;
  logic [1:0]   load_entry;
  logic [1:0]   load_entry_q;
  logic [127:0] load_widths;
  logic [25:0]  load_base;
  logic [7:0]   load_count;

  assign load_grant = load_request & (~load_request + 8'd1);

  always_comb begin
    load_entry = 2'd0;
    for (int lane = 0; lane < 8; lane++) begin
      if (load_grant[lane]) begin
        load_entry = load_entry | lane_entry[2*lane +: 2];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset_q || abort_q) begin
      load_grant_q <= 8'd0;
    end else begin
      load_grant_q <= load_grant;
    end
  end

  always_ff @(posedge clk) begin
    load_entry_q <= load_entry;
  end

  assign load_widths = widths[128*load_entry_q +: 128];
  assign load_base = base[26*load_entry_q +: 26];
  assign load_count = count_q[load_entry_q];

  // LANE ISSUE
  // Each lane walks the table on its own: the width table of an entry, then
  // its requests. A lane stays within the two oldest entries, which is as many
  // width tables as it holds.
  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    logic [2:0]   pointer_q;
    logic         requesting_q;
    logic [7:0]   remaining_q;
    logic         width_valid_q;
    logic         sreq_valid_q;
    logic [25:0]  sreq_addr_q;
    logic [127:0] width_data_q;
    logic         width_clk;
    logic [2:0]   offset;
    logic         eligible;
    logic         loaded;
    logic         width_taken;
    logic         request_taken;
    logic [7:0]   remaining_after;

    assign offset = pointer_q - head_q;
    assign eligible = (offset < 3'd2) & (offset < summed) & enable & ~abort_q & ~reset_q;
    assign load_request[lane] = ~requesting_q & ~width_valid_q & ~load_grant_q[lane] & eligible;
    assign lane_entry[2*lane +: 2] = pointer_q[1:0];
    assign loaded = load_grant_q[lane];
    assign width_taken = width_valid_q & width_ready[lane];
    assign request_taken = sreq_valid_q & sreq_ready[lane];
    assign remaining_after = remaining_q - {7'd0, request_taken};

    always_ff @(posedge clk) begin
      if (reset_q) begin
        pointer_q <= 3'd0;
        requesting_q <= 1'b0;
        remaining_q <= 8'd0;
        width_valid_q <= 1'b0;
        sreq_valid_q <= 1'b0;
      end else if (abort_q) begin
        pointer_q <= start_q;
        requesting_q <= 1'b0;
        remaining_q <= 8'd0;
        width_valid_q <= 1'b0;
        sreq_valid_q <= 1'b0;
      end else if (!requesting_q) begin
        if (loaded) begin
          width_valid_q <= 1'b1;
          remaining_q <= load_count;
        end else if (width_taken) begin
          width_valid_q <= 1'b0;
          requesting_q <= 1'b1;
        end
      end else begin
        remaining_q <= remaining_after;
        sreq_valid_q <= (sreq_valid_q & ~request_taken) | ((remaining_after != 8'd0) & enable);
        if (remaining_after == 8'd0) begin
          requesting_q <= 1'b0;
          pointer_q <= pointer_q + 3'd1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (loaded) begin
        sreq_addr_q <= load_base;
      end else if (request_taken) begin
        sreq_addr_q <= sreq_addr_q + 26'd1;
      end
    end

    ssb_clock_gate u_width_gate (
      .clk         (clk),
      .enable      (loaded),
      .test_enable (scan_en),
      .gated_clk   (width_clk)
    );

    always_ff @(posedge width_clk) begin
      width_data_q <= load_widths;
    end

    assign sreq_valid[lane] = sreq_valid_q;
    assign sreq_addr[26*lane +: 26] = sreq_addr_q;
    assign width_valid[lane] = width_valid_q;
    assign width_data[128*lane +: 128] = width_data_q;
  end

endmodule
