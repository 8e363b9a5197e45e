  bit background_done = 1'b0;

  task automatic wait_background();
    while (!background_done) @(posedge pclk);
  endtask

  // FRAME TIMING
  // Core cycles from each frame's first beat to the next one's, against the specification's bound. A
  // replay adds 129 cycles: its 128 halo beats, and the turn of the halo macros from the last write of the
  // frame before it, which falls ahead of the replay's first beat.
  function automatic int frame_timing(bit replays);
    int measured, bound, worst;
    Descriptor frame;
    worst = 0;

    // The first frame starts from an idle memory, before reordering has built a backlog, so it is not counted.
    for (int i = 1; i + 1 < frame_start_cycle.size(); i++) begin
      frame = frame_started[i];
      if (frame.checkpoint || frame_started[i + 1].checkpoint) continue;
      measured = int'(frame_start_cycle[i + 1] - frame_start_cycle[i]);
      bound = frame.cycle_bound() + (frame.replay ? HALO_BEATS : 0) + (frame_started[i + 1].replay ? 1 : 0);
      note($sformatf("frame %s W<=%0d replay=%0d: %0d cycles, bound %0d", frame.name, frame.widest(), frame.replay,
                     measured, bound));
      if (measured > bound)
        fail($sformatf("frame %s took %0d cycles to the next frame, the specification's bound is %0d", frame.name,
                       measured, bound));
      if (frame.replay == replays && measured > worst) worst = measured;
    end
    return worst;
  endfunction

  task automatic push_all(Descriptor list [$], int enable_after = 4);

    foreach (list[i]) begin
      if (i == enable_after) enable();
      if (i < enable_after) push_expect(list[i]);
      else push_when_room(list[i]);
    end
    if (list.size() <= enable_after) enable();
  endtask

  // Rows at and after the one holding the first block of halo plane 24 wait for a release.
  task automatic hold_halo_row(Descriptor d, int spread);
    int row;
    row = d.row_of_beat(HALO_FIRST_BEAT);
    if (d.block_offset[HALO_FIRST_BEAT] % 32 != 0) fail("latency test: plane 24 does not start a row");
    for (int k = 0; k < lane_total; k++) begin
      hold_from_row[k] = 2 * longint'(d.base) + row;
      hold_to_row[k] = 2 * longint'(d.base + 26'(d.request_count)) - 1;
      hold_delay[k] = (spread == 0) ? 0 : k % (spread + 1);
      hold_delivered_cycle[k] = -1;
    end
    hold_release = 1'b0;
  endtask

  task automatic measure_halo_latency(Descriptor d, int spread, output int latency);

    longint first, last;
    watch_beat = HALO_FIRST_BEAT;
    watch_cycle = -1;
    wait_position(HALO_FIRST_BEAT);
    wait_cycles(40);
    if (sten_valid) fail("latency test: the window is not idle before the release");
    hold_release = 1'b1;
    while (watch_cycle < 0 && frames.size() > 0) @(posedge clk_core);
    first = hold_delivered_cycle[0];
    last = first;
    for (int k = 1; k < LANES; k++) begin
      if (hold_delivered_cycle[k] < first) first = hold_delivered_cycle[k];
      if (hold_delivered_cycle[k] > last) last = hold_delivered_cycle[k];
    end
    if (spread == 0 && first != last) fail("latency test: the eight beats did not arrive on one clk_mem edge");
    latency = int'(watch_cycle - 1 - first);
    note($sformatf("%s: halo beat presented %0d clk_core cycles after the first return, %0d clk_mem cycles of spread",
                   d.name, latency, (last - first) / 2));
    if (latency > 20 + 2 * ((last - first) / 2))
      fail($sformatf("halo latency %0d cycles with %0d clk_mem cycles of spread, the specification's limit is %0d",
                     latency, (last - first) / 2, 20 + 2 * ((last - first) / 2)));
    watch_beat = -1;
  endtask

  task automatic release_holds();
    for (int k = 0; k < lane_total; k++) hold_from_row[k] = -1;
    hold_release = 1'b0;
  endtask

  // WORKLOAD
  task automatic test_workload();
    Descriptor list [$];
    int worst;
    reorder_group = 4;
    latency_min = 78;
    list.push_back(make_descriptor(0, 0, 0, 0, 16));
    list.push_back(make_descriptor(0, 0, 0, 0, 16));
    list.push_back(file_descriptor("a"));
    list.push_back(make_descriptor(0, 0, 0, 0, 15));
    list.push_back(make_descriptor(1, 0));
    list.push_back(make_descriptor(2, 0));
    list.push_back(make_descriptor(0, 0, 0, 0, 16));
    list.push_back(make_descriptor(0, 0, 0, 0, 1));
    list.push_back(make_descriptor(0, 0, 0, 0, 16));
    list.push_back(file_descriptor("b"));
    list.push_back(make_descriptor(0, 0, 0, 0, 8));
    list.push_back(make_descriptor(0, 0, 0, 0, 16));
    push_all(list);
    wait_idle();
    worst = frame_timing(1'b0);
    $display("FIGURE subvolume_cycles %0d", worst);
    check_idle();
  endtask

  // HALO LATENCY
  task automatic test_latency();
    Descriptor first, second;
    int latency, spread_latency;
    first = new();
    first.widths_all(7);
    first.place();
    first.generate_data();
    hold_halo_row(first, 0);
    push_expect(first);
    enable();
    measure_halo_latency(first, 0, latency);
    $display("FIGURE halo_latency_cycles %0d", latency);
    wait_idle();
    release_holds();

    second = new();
    second.widths_all(15);
    second.column = 1'b1;
    second.place();
    second.generate_data();
    hold_halo_row(second, 3);
    push_expect(second);
    measure_halo_latency(second, 3, spread_latency);
    wait_idle();
    release_holds();

    push_expect(make_descriptor(2, 0, 1));
    push_expect(make_descriptor(2, 1, 1));
    wait_idle();

    // Memory-bound frames with late rows on every queue row and duplicates while the tracker is full
    straggler_delay = 150;
    straggler_period = 4;
    for (int k = 0; k < lane_total; k++) duplicate_returns[k] = 60;
    push_expect(make_descriptor(0, 0, 0, 0, 16));
    push_expect(make_descriptor(0, 0, 0, 0, 16));
    push_expect(make_descriptor(0, 1, 0, 0, 16));
    check_idle();
  endtask

  // REPLAY AND COLUMN SWITCHING
  task automatic test_replay();
    Descriptor list [$];
    int worst;
    list.push_back(make_descriptor(2, 1, 1));          // column 1 never written
    list.push_back(make_descriptor(1, 0));
    list.push_back(make_descriptor(2, 0));
    list.push_back(make_descriptor(2, 1));
    list.push_back(make_descriptor(2, 0, 1));          // return to column 0
    list.push_back(make_descriptor(2, 1, 1));
    list.push_back(make_descriptor(2, 0, 1));
    list.push_back(make_descriptor(2, 0, 1));          // replay right behind the frame that writes its halo
    list.push_back(make_descriptor(2, 0));
    push_all(list);
    wait_idle();
    worst = frame_timing(1'b1);
    $display("FIGURE replay_cycles %0d", worst);
    check_idle();
  endtask

  // CHECKPOINT
  task automatic test_checkpoint();
    Descriptor snapshot, other, replay;
    snapshot = make_descriptor(2, 0, 0, 1);
    snapshot.fault_at_beat(3, 400, 1, 5);              // double error in a halo-plane row
    snapshot.fault_at_beat(3, 400, 1, 9);
    snapshot.fault_at_beat(6, 100, 0, 17);             // single error
    snapshot.compute_poison();
    other = make_descriptor(2, 1);
    replay = make_descriptor(2, 0, 1);
    ckpt_ready_percent = 92;
    reg_write(REG_IRQ_ENABLE, 32'h12);
    push_expect(snapshot);
    push_expect(other);
    push_expect(replay);
    enable();
    wait_position(200);
    reg_check(REG_STATUS, 32'h13, "STATUS during a checkpointed frame", 32'h1F);
    wait_idle(30000);
    $display("FIGURE checkpoint_cycles %0d", drain_worst);
    if (snapshots_done != 1) fail("checkpoint: the snapshot did not complete");
    check_idle();

    snapshot_cuts();
    check_idle();
  endtask

  // SNAPSHOTS CUT BY A MEMORY-SIDE RESET
  // Checkpointed frames are cut by rst_mem_n while the NoC takes about half the transfers, so the staging
  // store is full. Each snapshot starts on the row where the cut before it left the drain, and cut i comes
  // 9i rows further into its snapshot than cut 0, so the row of each cut within a beat differs from one cut
  // to the next. The NoC's random stalls move it by a row or so, and seven cuts keep the chance that every
  // one of them ends on a beat boundary negligible. Each snapshot has a double error in a few rows of one
  // lane, and at W = 9 to 15 a row holds at most four blocks, so poisoned beats sit between clean ones
  // before the cut.
  localparam int SNAPSHOT_CUTS = 7;
  localparam int POISON_BEATS [4] = '{2, 9, 15, 21};

  task automatic snapshot_cuts();
    Descriptor snapshot;
    int lane, position, poisoned, ready_before;
    ready_before = ckpt_ready_percent;
    ckpt_ready_percent = 50;
    for (int cut = 0; cut < SNAPSHOT_CUTS; cut++) begin
      snapshot = make_descriptor(0, cut[0], 0, 1, 9 + cut);
      lane = (3 * cut + 1) % lane_total;
      foreach (POISON_BEATS[i]) begin
        snapshot.fault_at_beat(lane, POISON_BEATS[i] + cut % 3, i, 3 + 7 * i);
        snapshot.fault_at_beat(lane, POISON_BEATS[i] + cut % 3, i, 4 + 7 * i);
      end
      snapshot.compute_poison();
      position = 200 + 18 * cut;
      poisoned = 0;
      for (int b = 0; b < position / 8; b++) poisoned += snapshot.beat_poison(b);
      if (poisoned == 0 || poisoned == position / 8)
        fail($sformatf("bench: %s has %0d poisoned beats of the %0d sent before the cut", snapshot.name, poisoned,
                       position / 8));
      push_expect(snapshot);
      while (snapshots.size() > 0 && snapshot_position < position) @(posedge clk_core);
      if (snapshots.size() == 0) fail($sformatf("bench: %s ended before transfer %0d", snapshot.name, position));
      reset_offset();
      rst_mem_n = 1'b0;
      #(period_ns * 4);
      rst_mem_n = 1'b1;
      wait_ports_up();
      wait_idle();
      check_irq();
      clear_irq();
    end
    ckpt_ready_percent = ready_before;
  endtask

  // ECC
  task automatic test_ecc();
    Descriptor singles, doubles, other, replay, deep;
    int first_request, row, lap;
    straggler_delay = 120;
    straggler_period = 4;

    // A single error at every code position of every word in every lane, one position per row.
    singles = make_descriptor(0, 0);
    for (int k = 0; k < lane_total; k++)
      for (int position = 0; position < 72; position++)
        for (int w = 0; w < 4; w++) singles.fault_row(k, 3 * position + 1, w, (position + 9 * w + k) % 72);
    singles.fault_at_beat(0, 500, 1, 0);                // c[7]
    singles.fault_at_beat(1, 500, 2, 64);               // c[6]
    singles.fault_at_beat(2, 500, 1, 1);
    singles.fault_at_beat(2, 500, 3, 3);                // two corrected words in one beat count once
    singles.compute_poison();

    doubles = make_descriptor(2, 0);
    doubles.fault_at_beat(2, 50, 0, 3);
    doubles.fault_at_beat(2, 50, 0, 5);
    doubles.fault_at_beat(2, 420, 2, 0);                // c[7] and c[6]
    doubles.fault_at_beat(2, 420, 2, 64);
    doubles.fault_at_beat(5, 260, 1, 0);                // three flips with a syndrome above 71
    doubles.fault_at_beat(5, 260, 1, 8);
    doubles.fault_at_beat(5, 260, 1, 64);
    doubles.fault_at_beat(6, 200, 1, 9);                // a corrected and an uncorrectable word
    doubles.fault_at_beat(6, 200, 3, 10);
    doubles.fault_at_beat(6, 200, 3, 12);

    // One queue row in four is poisoned, a different set in each lap, so every row carries poison once.
    first_request = singles.request_count;
    for (int k = 1; k < lane_total; k += 3)
      for (int r = 0; r < 2 * doubles.request_count; r++) begin
        row = (2 * first_request + r) % 128;
        lap = (2 * first_request + r) / 128;
        if (row % 4 == lap % 4 && r % 2 == k % 2) begin
          doubles.fault_row(k, r, r % 4, 3 + r % 60);
          doubles.fault_row(k, r, r % 4, 4 + r % 60);
        end
      end
    doubles.compute_poison();
    for (int k = 0; k < lane_total; k++) duplicate_returns[k] = 40;

    other = make_descriptor(2, 1);
    replay = make_descriptor(2, 0, 1);
    reg_write(REG_IRQ_ENABLE, 32'h2);
    push_expect(singles);
    enable();
    wait_idle();
    check_lane_counters();
    check_irq();
    if (irq_must[IRQ_ECC_DED]) fail("ecc: single errors raised ECC_DED");
    push_expect(doubles);
    push_expect(other);
    push_expect(replay);
    check_idle();

    // Double errors on the last tags, which are in use only with 44 or more requests outstanding, at two bases
    // whose bits are complements. Each is its lane's latest, so LANE_DED_ADDR shows every address bit of those
    // tracker entries as 0 once and as 1 once.
    latency_min = 130;
    latency_spread = 0;
    straggler_delay = 0;
    for (int k = 0; k < lane_total; k++) duplicate_returns[k] = 0;
    for (int shot = 0; shot < 2; shot++) begin
      deep = new();
      deep.widths_all(16);
      deep.base = shot ? 26'h2AA_AA00 : 26'h155_5500;
      deep.column = shot[0];
      deep.generate_data();
      for (int k = 0; k < lane_total; k++) begin
        ded_tag_target[k] = shot ? 47 - k : 40 + k;
        ded_tag_shots[k] = 1;
      end
      push_expect(deep);
      wait_idle();
      for (int k = 0; k < lane_total; k++)
        if (ded_tag_shots[k] > 0) fail($sformatf("bench: fab%0d never issued tag %0d", k, ded_tag_target[k]));
      check_lane_counters();
    end

    // Every tracker entry has now been used and retired, so a return on any tag, either beat, is dropped
    free_tag_low = 1'b1;
    free_tag_sweep = 1'b1;
    for (int k = 0; k < lane_total; k++) free_tag_returns[k] = 2 * TRACKER_ENTRIES;
    for (int k = 0; k < lane_total; k++) while (free_tag_returns[k] > 0) @(posedge clk_core);
    wait_cycles(20);
    free_tag_low = 1'b0;
    free_tag_sweep = 1'b0;
    check_lane_counters();

    // Half the rows poisoned at random while the stencil port takes one beat in two, so the queue stays full
    // and each row's poison bit is read long after later rows were written.
    latency_min = 48;
    latency_spread = 12;
    sten_ready_percent = 50;
    deep = make_descriptor(0, 0, 0, 0, 16);
    for (int k = 0; k < lane_total; k++)
      for (int r = 0; r < 2 * deep.request_count; r++)
        if (chance(50)) begin
          deep.fault_row(k, r, r % 4, 3 + r % 60);
          deep.fault_row(k, r, r % 4, 4 + r % 60);
        end
    deep.compute_poison();
    push_expect(deep);
    wait_idle();
    sten_ready_percent = 100;
    check_idle();
  endtask

  // CORRECTED-ERROR COUNT PAST ITS LIMIT
  // One W = 16 stream is pushed again and again at the same base, and every beat of it carries one corrected
  // word, so each frame adds 272 to every lane's LANE_SEC. A count that wraps shows as a read below the last.
  localparam int SEC_LIMIT = 65535;
  localparam int SEC_FRAMES_PAST = 16;
  int sec_last_read [LANES];

  task automatic read_sec_counts();
    logic [31:0] data;
    for (int k = 0; k < lane_total; k++) begin
      reg_read(REG_LANE + 12'(16 * k), data);
      if (data < 32'(sec_last_read[k]) || data > 32'(saturated(sec_expected[k])))
        fail($sformatf("LANE_SEC(%0d) reads %0d after %0d, with %0d corrected beats delivered", k, data,
                       sec_last_read[k], sec_expected[k]));
      sec_last_read[k] = int'(data);
    end
  endtask

  task automatic push_stream(Descriptor stream, int count, int read_every);
    for (int i = 0; i < count; i++) begin
      if (shadow_ctrl == 0 && i == 4) enable();
      if (shadow_ctrl == 0) push_expect(stream);
      else push_when_room(stream);
      if (i % read_every == read_every - 1) read_sec_counts();
    end
    if (shadow_ctrl == 0) enable();
  endtask

  task automatic test_sec_saturation();
    Descriptor stream;
    int rows, below;
    logic [31:0] data, first_lane;
    stream = make_descriptor(0, 0, 0, 0, 16);
    rows = 2 * stream.request_count;
    for (int k = 0; k < lane_total; k++)
      for (int r = 0; r < rows; r++) stream.fault_row(k, r, (r + k) % 4, (7 * r + 9 * k) % 72);
    stream.compute_poison();
    for (int k = 0; k < lane_total; k++)
      for (int r = 0; r < rows; r++)
        if (beat_outcome(k, stream.base + 26'(r / 2), r[0]) != ECC_CORRECTED)
          fail($sformatf("bench: fab%0d row %0d of the stream is not a corrected beat", k, r));
    foreach (sec_last_read[k]) sec_last_read[k] = 0;

    // Just short of the limit the count is still exact.
    below = SEC_LIMIT / rows;
    push_stream(stream, below, 16);
    wait_idle();
    check_lane_counters();
    check_irq();

    // Past the limit
    push_stream(stream, SEC_FRAMES_PAST, 2);
    wait_idle();
    for (int k = 0; k < lane_total; k++) begin
      if (sec_expected[k] <= SEC_LIMIT + rows)
        fail($sformatf("bench: fab%0d delivered only %0d corrected beats", k, sec_expected[k]));
      reg_read(REG_LANE + 12'(16 * k), data);
      if (k == 0) first_lane = data;
      if (data !== 32'(SEC_LIMIT))
        fail($sformatf("LANE_SEC(%0d) reads %0d after %0d corrected beats, the counter saturates at %0d", k, data,
                       sec_expected[k], SEC_LIMIT));
    end
    note($sformatf("%0d frames, %0d corrected beats a lane, LANE_SEC(0) reads %0d", frames_retired, sec_expected[0],
                   first_lane));
    check_idle();
  endtask

  // QUEUE FULL OR IDLE AT A LAP BOUNDARY
  // The completion pointer must stop at the first row of the next slot to allocate, where the rows still
  // carry written bits of the lap before. Every line is checked against its own data, so a row read twice or
  // before its new data shows as a wrong or extra line.
  task automatic idle_after_first_lap();
    Descriptor lap;
    lap = new();
    lap.widths_all(7);                                 // exactly 64 requests
    lap.place();
    lap.generate_data();
    if (lap.request_count != 64) fail("bench: the lap descriptor does not take 64 requests");

    // One row per lane is held back until the stencil port has stalled on it, so the completion pointer waits
    // on it with its slot allocated and the rows after it written. Lane k holds row 16*((3k+1)%8)+6, which
    // its beats 4*row to 4*row+3 need, and the rows are released in queue order.
    for (int k = 0; k < lane_total; k++) begin
      hold_from_row[k] = 2 * longint'(lap.base) + 16 * ((3 * k + 1) % 8) + 6;
      hold_to_row[k] = hold_from_row[k];
    end
    hold_release = 1'b0;
    push_expect(lap);
    enable();
    for (int order = 0; order < 8; order++)
      for (int k = 0; k < lane_total; k++)
        if ((3 * k + 1) % 8 == order) begin
          wait_position(4 * (16 * order + 6));
          wait_cycles(40);
          if (sten_valid) fail($sformatf("stencil: a beat left before queue row %0d of lane %0d was written",
                                         16 * order + 6, k));
          hold_from_row[k] = -1;
        end
    wait_idle();
    wait_cycles(1500);
    if (sten_valid) fail("stencil: a beat left a lane that went idle after 64 requests");
  endtask

  task automatic stall_until_queue_full();
    Descriptor full;
    int taken_before [LANES];
    int quiet;
    longint start;
    full = make_descriptor(0, 0, 0, 0, 16);

    // One row in eight of the lap carries a double error, at a different offset in each lane, so poison bits
    // are read long after the rows behind them were written.
    for (int k = 0; k < lane_total; k++)
      for (int row = (k + 2) % 8; row < 128; row += 8) begin
        full.fault_row(k, row, row % 4, 3 + row % 60);
        full.fault_row(k, row, row % 4, 4 + row % 60);
      end
    full.compute_poison();
    for (int k = 0; k < LANES; k++) taken_before[k] = requests_taken[k];
    sten_hold = 1'b1;
    push_expect(full);
    start = cycle;
    quiet = 0;
    while (quiet < 300 && cycle - start < 8000) begin
      @(posedge clk_core);
      quiet++;
      for (int k = 0; k < lane_total; k++) if (pending_returns[k] != 0 || fab_req_valid[k]) quiet = 0;
    end
    for (int k = 0; k < lane_total; k++)
      if (requests_taken[k] - taken_before[k] < 64)
        fail($sformatf("fab%0d took %0d requests with the stencil port stalled, the queue holds 64 slots", k,
                       requests_taken[k] - taken_before[k]));
    wait_cycles(400);
    sten_hold = 1'b0;
    wait_idle();
  endtask

  // BACKPRESSURE ON EVERY PORT
  task automatic test_backpressure();
    Descriptor list [$];
    idle_after_first_lap();
    stall_until_queue_full();
    sten_ready_percent = 60;
    for (int k = 0; k < lane_total; k++) request_ready_percent[k] = 45 + 7 * k;
    latency_min = 4;
    latency_spread = 80;
    straggler_delay = 100;
    apb_idle_percent = 40;
    list.push_back(make_descriptor(1, 0));
    list.push_back(make_descriptor(2, 0));
    list.push_back(make_descriptor(0, 1, 0, 0, 16));
    list.push_back(make_descriptor(2, 0, 1));
    list.push_back(make_descriptor(4, 1, 1));          // last block runs into the next slot
    list.push_back(make_descriptor(2, 1));
    list.push_back(make_descriptor(2, 0, 1));
    push_all(list);
    check_idle();
  endtask

  // PROTOCOL CORNER CASES
  task automatic check_register_map();
    logic [11:0] unmapped [$];
    logic [11:0] rw_offsets [$];
    logic [31:0] rw_masks [$];
    logic [31:0] data;
    reg_check(REG_ID, ID_VALUE, "ID");
    reg_check(REG_ID + 12'h3, ID_VALUE, "ID with paddr[1:0] set");
    reg_check(REG_CTRL, 32'h0, "CTRL after reset");
    reg_check(REG_STATUS, 32'h0, "STATUS after reset");
    reg_check(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS after reset");
    reg_check(REG_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after reset");
    reg_check(REG_DONE_COUNT, 32'h0, "DONE_COUNT after reset");
    reg_check(REG_DESC_BASE, 32'h0, "DESC_BASE after reset");
    reg_check(REG_DESC_CKPT, 32'h0, "DESC_CKPT after reset");
    reg_check(REG_DESC_FLAGS, 32'h0, "DESC_FLAGS after reset");
    for (int i = 0; i < width_registers; i++) reg_check(REG_DESC_WIDTH0 + 12'(4 * i), 32'h0, "DESC_WIDTH after reset");
    check_lane_counters();

    // RW registers keep exactly their fields
    rw_offsets = '{REG_IRQ_ENABLE, REG_DESC_BASE, REG_DESC_CKPT, REG_DESC_FLAGS, REG_DESC_WIDTH0,
                   REG_DESC_WIDTH0 + 12'h4, REG_DESC_WIDTH0 + 12'h8, REG_DESC_WIDTH0 + 12'hC};
    rw_masks = '{32'h3F, 32'h03FF_FFFF, 32'h07FF_FFFF, 32'h7, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF,
                 32'hFFFF_FFFF};
    foreach (rw_offsets[i]) begin
      reg_write(rw_offsets[i], 32'hFFFF_FFFF);
      reg_check(rw_offsets[i], rw_masks[i], "RW register after writing ones");
      reg_write(rw_offsets[i] + 12'h2, 32'h5A5A_A5A5);
      reg_check(rw_offsets[i], 32'h5A5A_A5A5 & rw_masks[i], "RW register after a pattern (paddr[1:0] set)");
      reg_write(rw_offsets[i], 32'h0);
      reg_check(rw_offsets[i], 32'h0, "RW register after writing zero");
    end

    // Read-only registers ignore writes without an error
    reg_write(REG_ID, 32'h0);
    reg_write(REG_STATUS, 32'hFFFF_FFFF);
    reg_write(REG_DONE_COUNT, 32'hFFFF_FFFF);
    reg_write(REG_LANE + 12'h34, 32'hFFFF_FFFF);
    reg_check(REG_ID, ID_VALUE, "ID after a write");
    reg_check(REG_STATUS, 32'h0, "STATUS after a write");
    reg_check(REG_DONE_COUNT, 32'h0, "DONE_COUNT after a write");
    reg_check(REG_LANE + 12'h34, 32'h0, "LANE_DED(3) after a write");

    // Unmapped offsets read 0 with an error and ignore writes
    unmapped = '{12'h018, 12'h01C, 12'h02C, 12'h044, 12'h048, 12'h080, 12'h0FC, 12'h180, 12'h1F0, 12'h400, 12'hFFC};
    foreach (unmapped[i]) begin
      reg_read(unmapped[i], data, 1'b1);
      if (data !== 32'h0) fail($sformatf("unmapped offset %03h reads %08h", unmapped[i], data));
      reg_write(unmapped[i], 32'hFFFF_FFFF, 1'b1);
    end
    reg_check(REG_CTRL, 32'h0, "CTRL after writes to unmapped offsets");
    reg_check(REG_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after writes to unmapped offsets");
    reg_check(REG_DESC_FLAGS, 32'h0, "DESC_FLAGS after writes to unmapped offsets");
  endtask

  task automatic test_protocol();

    Descriptor list [$];
    Descriptor extra, first, second;
    bit refused;
    int taken_at_write [LANES];
    int taken_later [LANES];
    check_register_map();

    // A full table refuses a push and stays as it was
    for (int i = 0; i < width_registers; i++) list.push_back(make_descriptor(2, i % 2));
    foreach (list[i]) push_expect(list[i]);
    reg_check(REG_STATUS, 32'h0C, "STATUS with four descriptors", 32'h1F);
    extra = make_descriptor(2, 0);
    reg_write(REG_IRQ_ENABLE, 32'h20);
    push(extra, refused);
    if (!refused) fail("a push into a full table was taken");
    reg_check(REG_STATUS, 32'h0C, "STATUS after a refused push", 32'h1F);
    check_irq();
    reg_write(REG_IRQ_STATUS, 32'h1F);                 // other bits leave PUSH_REFUSED set
    reg_check(REG_IRQ_STATUS, 32'h20, "IRQ_STATUS after clearing other bits");
    clear_irq();
    reg_write(REG_IRQ_ENABLE, 32'h01);

    // Staged registers change while the pushed copies run, with returns on free tags and duplicates
    for (int k = 0; k < lane_total; k++) begin
      free_tag_returns[k] = 2;
      duplicate_returns[k] = 2;
    end
    enable();
    reg_write(REG_DESC_BASE, 32'h0123_4567);
    reg_write(REG_DESC_FLAGS, 32'h7);
    reg_write(REG_DESC_WIDTH0 + 12'h8, 32'h1234_5678);
    wait_idle();
    check_idle();

    // Returns on free tags below TRACKER_ENTRIES while the lanes are idle
    free_tag_low = 1'b1;
    for (int k = 0; k < lane_total; k++) free_tag_returns[k] = 1;
    wait_cycles(200);
    free_tag_low = 1'b0;
    check_lane_counters();
    clear_irq();

    // CTRL.ENABLE cleared while requests are being issued
    first = make_descriptor(0, 0, 0, 0, 16);
    second = make_descriptor(0, 0, 0, 0, 16);
    reg_write(REG_CTRL, 32'h0);
    for (int k = 0; k < lane_total; k++) taken_at_write[k] = requests_taken[k];
    push_expect(first);
    push_expect(second);
    wait_cycles(100);
    for (int k = 0; k < lane_total; k++)
      if (requests_taken[k] != taken_at_write[k]) fail($sformatf("fab%0d issued requests with CTRL.ENABLE clear", k));
    enable();
    while (requests_taken[0] < taken_at_write[0] + 60) @(posedge clk_core);
    reg_write(REG_CTRL, 32'h0);
    for (int k = 0; k < lane_total; k++) taken_at_write[k] = requests_taken[k];
    wait_cycles(100);
    for (int k = 0; k < lane_total; k++) taken_later[k] = requests_taken[k];
    wait_cycles(300);
    for (int k = 0; k < lane_total; k++) begin
      if (requests_taken[k] != taken_later[k]) fail($sformatf("fab%0d still issues requests with CTRL.ENABLE clear", k));
      if (taken_later[k] - taken_at_write[k] > 8)
        fail($sformatf("fab%0d issued %0d requests after CTRL.ENABLE was cleared", k, taken_later[k] - taken_at_write[k]));
    end
    if (frames.size() != 2) fail("frames finished without their requests");
    enable();
    check_idle();
  endtask

  // RESET SWEEP
  // Each reset alone, in each clk_core cycle of a clk_ckpt period and early, in the middle and late in the
  // cycle, from the traffic of a fresh descriptor. The pulse lasts the minimum of 3 clk_core cycles or up to
  // 3 more, so the release also falls in every cycle. RTL simulation shows no metastability, so only the
  // port-to-effect latency of the plan's Resets section is judged here.
  task automatic pulse_reset(int which, real length_ns);
    release_checks = 1'b1;
    case (which)
      0: rst_core_n = 1'b0;
      1: rst_mem_n = 1'b0;
      default: rst_ckpt_n = 1'b0;
    endcase
    #(length_ns);
    case (which)
      0: rst_core_n = 1'b1;
      1: rst_mem_n = 1'b1;
      default: rst_ckpt_n = 1'b1;
    endcase
    #(period_ns * 0.5);
    release_checks = 1'b0;
  endtask

  task automatic reset_sweep(int which);
    real fractions [3];
    fractions = '{0.05, 0.5, 0.95};
    for (int offset = 0; offset < width_registers; offset++) begin
      for (int f = 0; f < 3; f++) begin
        if (which == 2) begin
          push_expect(make_descriptor(2, offset % 2, 0, 1));
          while (snapshots.size() == 0 || snapshot_position < random_range(20, 150)) @(posedge clk_core);
        end else begin
          push_expect(make_descriptor(2, f % 2));
          wait_cycles(random_range(20, 400));
        end
        align_to_ckpt(offset, fractions[f]);
        pulse_reset(which, period_ns * (3 + (offset + f) % 4));
        wait_cycles(24);
        if (which == 0) recover_from_core_reset();
        else wait_ports_up();
        if (which != 2) wait_idle();
      end
    end
    wait_idle();
  endtask

  // RESET OF THE CORE
  task automatic recover_from_core_reset();
    wait_ports_up();
    wait_fabric_drained();
    enable();
  endtask

  // Core reset alone with many requests outstanding at the fabric: the endpoint must be reset with the lane,
  // so no old return lands on a reissued tag. Software restarts at once, without waiting for the fabric.
  task automatic core_reset_with_requests_out();
    Descriptor first, restart;
    int resets_before [LANES];
    int busy;
    longint start;
    bit refused;

    // Half the rows of every lap come back late, so old beats on the lowest tags are still due when the
    // restart reissues those tags.
    latency_min = 90;
    latency_spread = 10;
    straggler_delay = 200;
    straggler_period = 2;
    first = make_descriptor(0, 0, 0, 0, 16);
    restart = new("reset_value");              // the staged descriptor as a core reset leaves it
    restart.widths_all(1);
    restart.base = '0;
    restart.generate_data();
    push_expect(first);
    enable();
    start = cycle;
    do begin
      @(posedge clk_core);
      busy = 1000;
      for (int k = 0; k < lane_total; k++) if (pending_returns[k] < busy) busy = pending_returns[k];
    end while (busy < 64 && cycle - start < 3000);
    if (busy < 64) fail("bench: fewer than 32 requests outstanding at every fabric port");
    for (int k = 0; k < LANES; k++) resets_before[k] = endpoint_resets[k];
    reset_offset();
    rst_core_n = 1'b0;
    while (!core_held || core_samples[4]) @(posedge clk_core);

    // A push that waits through the core reset is carried out while the memory side is still held, so it is
    // refused.
    background_done = 1'b0;
    fork
      begin
        bit push_refused;
        push(restart, push_refused);
        if (!push_refused) fail("a push waiting through rst_core_n was taken with the memory side in reset");
        background_done = 1'b1;
      end
    join_none
    while (!(apb_psel && apb_penable)) @(posedge pclk);
    repeat (2) @(posedge pclk);
    #(period_ns * 0.3);
    rst_core_n = 1'b1;
    wait_background();
    for (int k = 0; k < lane_total; k++) begin
      if (endpoint_resets[k] == resets_before[k]) fail($sformatf("fab%0d_rst_n did not fall for rst_core_n", k));
      if (pending_returns[k] != 0) fail($sformatf("fab%0d endpoint kept %0d returns through the core reset", k,
                                                  pending_returns[k]));
    end
    enable();
    push(restart, refused);
    if (refused) fail("push after rst_core_n refused");
    check_idle();
    clear_irq();
    latency_min = 48;
    latency_spread = 12;
    straggler_delay = 0;
    straggler_period = 8;
  endtask

  task automatic test_reset_core();

    Descriptor first, second;
    int length;

    // Mid-frame with 200 of 512 beats taken and an APB access waiting through the reset. The end beat is
    // offered while the engine holds sten_ready low, and must wait for it unchanged.
    push_expect(make_descriptor(2, 0));
    push_expect(make_descriptor(1, 0));
    enable();
    wait_position(200);
    sten_hold = 1'b1;
    reset_offset();
    rst_core_n = 1'b0;
    background_done = 1'b0;
    fork
      begin
        reg_check(REG_ID, ID_VALUE, "ID read across rst_core_n");
        background_done = 1'b1;
      end
    join_none
    length = random_range(4, 20);
    #(period_ns * length);
    rst_core_n = 1'b1;
    wait_cycles(30);
    if (!sten_valid || !end_beat_due) fail("stencil: end beat not offered and held while sten_ready is low");
    sten_hold = 1'b0;
    wait_background();
    wait_ports_up();
    wait_fabric_drained();
    check_register_map();
    enable();
    push_expect(make_descriptor(2, 0, 1));
    push_expect(make_descriptor(2, 1));
    check_idle();

    core_reset_with_requests_out();
    reset_sweep(0);

    // All four resets together at their minimum lengths
    for (int offset = 0; offset < width_registers; offset += 3) begin
      push_expect(make_descriptor(2, 1));
      wait_cycles(random_range(20, 700));
      align_to_ckpt(offset);
      rst_core_n = 1'b0;
      rst_mem_n = 1'b0;
      rst_ckpt_n = 1'b0;
      presetn = 1'b0;
      #(period_ns * 3);
      rst_core_n = 1'b1;
      rst_mem_n = 1'b1;
      #(period_ns * 3);
      rst_ckpt_n = 1'b1;
      #(30.0 - period_ns * 6 + 0.2);
      presetn = 1'b1;
      reg_check(REG_ID, ID_VALUE, "ID in the first pclk cycle after presetn");
      recover_from_core_reset();
      push_expect(make_descriptor(2, 1, 1));
      wait_idle();
    end
    check_idle();

    test_mode_in_reset();
  endtask

  // TEST MODE
  // test_mode holds the dividers' gates open, so every divided clock and its forwarded copy follows clk_core
  // even while rst_core_n holds the counter. The block stays in reset meanwhile, because test_mode also makes
  // the resets direct and the port gates would then no longer follow the plan's release latencies.
  task automatic test_mode_in_reset();
    reset_offset();
    rst_core_n = 1'b0;
    rst_mem_n = 1'b0;
    rst_ckpt_n = 1'b0;
    wait_cycles(12);
    reset_offset();
    test_mode = 1'b1;
    wait_cycles(40);
    reset_offset();
    test_mode = 1'b0;
    wait_cycles(12);
    reset_offset();
    rst_core_n = 1'b1;
    rst_mem_n = 1'b1;
    rst_ckpt_n = 1'b1;
    recover_from_core_reset();
    push_expect(make_descriptor(2, 0));
    check_idle();
  endtask

  // MEMORY-SIDE RESET
  // Both columns hold the halo of a completed subvolume.
  task automatic fill_both_halos();
    push_expect(make_descriptor(2, 0));
    push_expect(make_descriptor(2, 1));
    wait_idle();
    if (!halo_valid[0] || !halo_valid[1]) fail("bench: halos not valid after two complete frames");
    check_status_idle();
  endtask

  task automatic mem_reset_at_position(int position, int length);
    wait_position(position);
    reset_offset();
    rst_mem_n = 1'b0;
    #(period_ns * length);
    rst_mem_n = 1'b1;
    wait_ports_up();
    wait_idle();
  endtask

  // A replay of each column after an abort must be poisoned and reported.
  task automatic replay_after_abort(string what);
    logic [31:0] status;
    reg_read(REG_STATUS, status);
    if (status[9:8] !== {halo_valid[1], halo_valid[0]})
      fail($sformatf("%s: STATUS halo valid bits %02b, expected %b%b", what, status[9:8], halo_valid[1], halo_valid[0]));
    check_irq();
    clear_irq();
    if (!halo_valid[0]) push_expect(make_descriptor(2, 0, 1));
    if (!halo_valid[1]) push_expect(make_descriptor(2, 1, 1));
    wait_idle();
    check_irq();
    if (!irq_must[IRQ_REPLAY_INVALID]) fail($sformatf("%s: bench expected an invalid replay", what));
    clear_irq();
  endtask

  task automatic test_reset_mem();
    Descriptor cut, other, retry, prefetched, refused_one, snapshot;
    bit refused;
    enable();

    // An abort before plane 24: the column's older halo must not stay valid
    fill_both_halos();
    cut = make_descriptor(2, 0);
    push_expect(cut);
    mem_reset_at_position(160, 8);
    if (halo_valid[0] || !halo_valid[1]) fail("bench: only column 0 should be invalid after its frame was cut at plane 10");
    replay_after_abort("abort at plane 10");

    // The same with the other column and a retry with replay waiting in the table, and a push refused
    fill_both_halos();
    cut = make_descriptor(2, 0);
    other = make_descriptor(2, 1);
    retry = make_descriptor(2, 0, 1);
    push_expect(cut);
    push_expect(other);
    push_expect(retry);
    wait_position(160);
    for (int k = 0; k < lane_total; k++) stale_after_reset[k] = 1'b1;
    reset_offset();
    rst_mem_n = 1'b0;
    refused_one = make_descriptor(2, 0);
    push(refused_one, refused);
    if (!refused) fail("a push during rst_mem_n was taken");
    wait_cycles(random_range(4, 20));
    #(period_ns * 0.4);
    rst_mem_n = 1'b1;
    wait_ports_up();
    wait_idle();
    if (halo_valid[0] || halo_valid[1]) fail("bench: both columns should be invalid after their descriptors were dropped");
    check_lane_counters();
    replay_after_abort("abort with the table full");

    // A prefetched subvolume dropped before its first beat
    fill_both_halos();
    cut = make_descriptor(0, 1, 0, 0, 16);
    prefetched = make_descriptor(2, 0);
    push_expect(cut);
    push_expect(prefetched);
    while (frames.size() == 2 && frames[0] == cut && expected_requests[0].size() + 2 > prefetched.request_count)
      @(posedge clk_core);
    if (frames.size() != 2 || frame_position == 0) fail("bench: the prefetched subvolume was not caught before its first beat");
    reset_offset();
    rst_mem_n = 1'b0;
    #(period_ns * 3);
    rst_mem_n = 1'b1;
    wait_ports_up();
    wait_idle();
    if (halo_valid[0]) fail("bench: column 0 should be invalid after its prefetched subvolume was dropped");
    replay_after_abort("prefetched subvolume dropped");

    // Within the halo planes: the column's halo becomes invalid
    push_expect(make_descriptor(2, 0));
    mem_reset_at_position(random_range(HALO_FIRST_BEAT + 2, BEATS - 20), 4);
    if (halo_valid[0]) fail("bench: column 0 halo still valid after a cut within planes 24 to 31");
    check_status_idle();
    push_expect(make_descriptor(2, 0, 1));
    check_idle();
    clear_irq();

    // During a checkpointed frame
    snapshot = make_descriptor(2, 1, 0, 1);
    push_expect(snapshot);
    while (snapshot_position < 100) @(posedge clk_core);
    reset_offset();
    rst_mem_n = 1'b0;
    #(period_ns * 10);
    rst_mem_n = 1'b1;
    wait_idle();
    check_irq();
    clear_irq();

    reset_sweep(1);
    check_idle();
  endtask

  // CHECKPOINT-SIDE RESET
  task automatic test_reset_ckpt();
    Descriptor current;
    push_expect(make_descriptor(2, 0, 0, 1));
    push_expect(make_descriptor(2, 0, 0, 1));
    enable();
    while (snapshot_position < random_range(200, 400)) @(posedge clk_core);
    reset_offset();
    rst_ckpt_n = 1'b0;
    #(period_ns * random_range(16, 40));
    rst_ckpt_n = 1'b1;

    reset_sweep(2);
    wait_idle();
    check_irq();
    clear_irq();

    // With no snapshot in progress nothing is dropped, so CKPT_ABORT stays clear. The pulse has the
    // specification's minimum length, so the stage surely sees it.
    reset_offset();
    rst_ckpt_n = 1'b0;
    #(period_ns * 6);
    rst_ckpt_n = 1'b1;
    wait_cycles(60);
    check_idle();
  endtask

  // APB RESET
  task automatic apb_reset_pulse(real length_ns);
    presetn = 1'b0;
    #(length_ns);
    presetn = 1'b1;
  endtask

  task automatic test_reset_apb();

    logic [31:0] data;
    logic [31:0] previous;
    bit error, completed;
    Descriptor d;
    int count_before;
    logic [127:0] table_bits;

    // Mid-traffic: the frames go on and the first access follows at once
    push_expect(make_descriptor(2, 0));
    push_expect(make_descriptor(2, 0));
    enable();
    wait_position(random_range(50, 400));
    #(random_range(0, 9) * 1.0 + 0.3);
    apb_reset_pulse(30.0 + random_range(0, 40));
    reg_check(REG_CTRL, 32'h1, "CTRL in the first access after presetn");
    push_expect(make_descriptor(2, 0, 1));
    wait_idle();

    // In each pclk cycle of a write
    for (int step = 0; step < width_registers + 1; step++) begin
      previous = shadow_irq_enable;
      background_done = 1'b0;
      fork
        begin
          apb_access(1'b1, REG_IRQ_ENABLE, 32'h3F & ~previous, data, error, completed);
          background_done = 1'b1;
        end
      join_none
      @(posedge pclk);
      repeat (step) @(posedge pclk);
      #(2.0 + step);
      apb_reset_pulse(30.3);
      wait_background();
      reg_read(REG_IRQ_ENABLE, data);
      if (data !== previous && data !== (32'h3F & ~previous))
        fail($sformatf("IRQ_ENABLE reads %08h after a write cut by presetn", data));
      shadow_irq_enable = data;
    end

    // In each pclk cycle of a push: it lands once or not at all
    reg_write(REG_CTRL, 32'h0);
    for (int step = 0; step < width_registers + 1; step++) begin
      d = make_descriptor(2, step % 2);
      reg_write(REG_DESC_BASE, 32'(d.base));
      reg_write(REG_DESC_FLAGS, 32'(d.column));
      table_bits = d.width_table();
      for (int i = 0; i < width_registers; i++) reg_write(REG_DESC_WIDTH0 + 12'(4 * i), table_bits[32*i +: 32]);
      reg_read(REG_STATUS, data);
      count_before = int'(data[2:0]);
      background_done = 1'b0;
      fork
        begin
          apb_access(1'b1, REG_DESC_PUSH, 32'h1, data, error, completed);
          background_done = 1'b1;
        end
      join_none
      @(posedge pclk);
      repeat (step) @(posedge pclk);
      #(1.5 + step);
      apb_reset_pulse(30.1);
      wait_background();
      reg_read(REG_STATUS, data);
      if (int'(data[2:0]) == count_before + 1) begin
        for (int k = 0; k < lane_total; k++)
          for (int i = 0; i < d.request_count; i++) expected_requests[k].push_back(d.base + 26'(i));
        frames.push_back(d);
        stream_starts[int'(d.base)] = 1'b1;
      end else if (int'(data[2:0]) != count_before) begin
        fail($sformatf("STATUS counts %0d descriptors after a push cut by presetn, %0d before", data[2:0], count_before));
      end
    end
    enable();
    wait_idle();

    // Minimum length at random points of the traffic
    for (int i = 0; i < width_registers - 1; i++) begin
      push_expect(make_descriptor(2, i % 2));
      wait_cycles(random_range(20, 500));
      #(random_range(0, 9) * 1.0 + 0.1);
      apb_reset_pulse(30.05);
      reg_check(REG_ID, ID_VALUE, "ID in the first access after presetn");
    end
    check_idle();

    apb_across_core_reset();
  endtask

  // APB ACCESS MET BY A CORE RESET
  // rst_core_n falls `offset` clk_core cycles after psel rises, part way through the cycle, and stays low
  // for 6 to 13 cycles. No reset is applied once the access has already completed, which ends a sweep.
  task automatic access_across_core_reset(bit write, int offset, output bit cut, output logic [31:0] data,
                                          output bit error);
    background_done = 1'b0;
    fork
      begin
        logic [31:0] result;
        bit result_error, completed;
        apb_access(write, write ? REG_DESC_PUSH : REG_ID, 32'h1, result, result_error, completed);
        background_done = 1'b1;
      end
    join_none
    @(posedge apb_psel);
    repeat (offset) @(posedge clk_core);
    #(period_ns * 0.3);
    cut = !apb_done;
    if (cut) begin
      rst_core_n = 1'b0;
      #(period_ns * (6 + offset % 8));
      rst_core_n = 1'b1;
    end
    wait_background();
    if (!apb_result_completed)
      fail($sformatf("APB access with rst_core_n %0d cycles after psel never completed", offset));
    data = apb_result_data;
    error = apb_result_error;
    if (cut) wait_ports_up();
  endtask

  // A core reset holds the memory side in reset for several cycles after the core side is back, and the
  // interface leaves open in which cycle a waiting access is carried out, so a push met by the reset has
  // three allowed outcomes. Carried out before the reset, it returns OKAY and the reset then empties the
  // table and IRQ_STATUS. Carried out after it while the memory side is still in reset, it is refused with
  // PUSH_REFUSED. Carried out once the memory side is up, it is taken. A push that returns OKAY with
  // PUSH_REFUSED set, or that leaves two descriptors, was carried out twice.
  task automatic apb_across_core_reset();
    Descriptor staged;
    logic [31:0] data, status, causes;
    int offset, outcomes [3];
    bit cut, error;

    // ID reads
    offset = 0;
    do begin
      access_across_core_reset(1'b0, offset, cut, data, error);
      if (error !== 1'b0 || data !== ID_VALUE)
        fail($sformatf("ID read with rst_core_n %0d cycles after psel: prdata %08h, pslverr %b, expected %08h and 0",
                       offset, data, error, ID_VALUE));
      offset++;
    end while (cut && offset < 100);
    note($sformatf("ID read met by rst_core_n in each of %0d clk_core cycles", offset - 1));

    // DESC_PUSH writes of the staged descriptor as a core reset leaves it
    staged = new("reset_value");
    staged.widths_all(1);
    staged.base = '0;
    staged.generate_data();
    reg_write(REG_CTRL, 32'h0);
    reg_write(REG_DESC_BASE, 32'h0);
    reg_write(REG_DESC_FLAGS, 32'h0);
    for (int i = 0; i < width_registers; i++) reg_write(REG_DESC_WIDTH0 + 12'(4 * i), 32'h0);
    foreach (outcomes[i]) outcomes[i] = 0;
    offset = 0;
    do begin
      access_across_core_reset(1'b1, offset, cut, data, error);
      reg_read(REG_STATUS, status);
      reg_read(REG_IRQ_STATUS, causes);
      if (error) begin
        if (cut) outcomes[1]++;
        if (causes[5:0] !== 6'h20 || status[2:0] !== 3'd0)
          fail($sformatf("DESC_PUSH with rst_core_n %0d cycles after psel: pslverr 1, IRQ_STATUS %02h, %0d in table",
                         offset, causes[5:0], status[2:0]));
      end else begin
        if (cut) outcomes[status[2:0] == 3'd0 ? 0 : 2]++;
        if (causes[5:0] !== 6'h00 || status[2:0] > 3'd1 || (!cut && status[2:0] !== 3'd1))
          fail($sformatf("DESC_PUSH with rst_core_n %0d cycles after psel: pslverr 0, IRQ_STATUS %02h, %0d in table",
                         offset, causes[5:0], status[2:0]));
      end

      // A push that was taken runs, so the next one finds the table empty.
      if (status[2:0] == 3'd1) begin
        for (int k = 0; k < lane_total; k++)
          for (int i = 0; i < staged.request_count; i++) expected_requests[k].push_back(staged.base + 26'(i));
        frames.push_back(staged);
        stream_starts[int'(staged.base)] = 1'b1;
        enable();
        wait_idle();
        reg_write(REG_CTRL, 32'h0);
        clear_irq();
      end
      offset++;
    end while (cut && offset < 100);
    note($sformatf("DESC_PUSH met by rst_core_n in each of %0d clk_core cycles: %0d done before, %0d refused, %0d taken",
                   offset - 1, outcomes[0], outcomes[1], outcomes[2]));
    check_idle();
  endtask

  // COUNTEREXAMPLES OF THE LANE MODELS
  task automatic mem_reset_pulse(real length_ns);
    rst_mem_n = 1'b0;
    #(length_ns);
    rst_mem_n = 1'b1;
  endtask

  task automatic test_counterexamples();
    Descriptor first, second;
    longint start;

    // lane_completion_stops_at_unallocated_slot: 72 requests wrap the queue to slot 8
    first = new();
    first.widths_all(8);
    first.place();
    first.generate_data();
    push_expect(first);
    enable();
    wait_idle();
    wait_cycles(1000);
    second = make_descriptor(2, 0);
    for (int k = 0; k < lane_total; k++) begin
      hold_from_row[k] = 2 * longint'(second.base);
      hold_to_row[k] = 2 * longint'(second.base + 26'(second.request_count)) - 1;
      hold_delay[k] = 0;
    end
    hold_release = 1'b0;
    watch_beat = 0;
    watch_cycle = -1;
    push_expect(second);
    wait_cycles(400);
    if (watch_cycle >= 0 || sten_valid) fail("a stencil beat left before any return of its subvolume arrived");
    hold_release = 1'b1;
    wait_idle();
    release_holds();
    watch_beat = -1;

    // return_on_tag_before_request
    request_ready_percent[0] = 0;
    waiting_tag_returns[0] = 1;
    push_expect(make_descriptor(2, 1));
    start = cycle;
    while (waiting_tag_returns[0] > 0 && cycle - start < 2000) @(posedge clk_core);
    if (waiting_tag_returns[0] > 0) fail("fab0 never held a request for the test");
    wait_cycles(20);
    request_ready_percent[0] = 100;
    wait_idle();
    check_lane_counters();

    // mem_reset_with_return_in_ecc, just after a transfer and one clk_mem edge later
    for (int shift = 0; shift < 2 * (lane_total / 4); shift += 2) begin
      push_expect(make_descriptor(0, 0, 0, 0, 16));
      wait_cycles(250);
      do @(posedge clk_core); while (!(mem_at_edge[0] && fab_rsp_valid[0] && fab_rsp_ready[0]));
      repeat (shift) @(posedge clk_core);
      #(period_ns * 0.2);
      mem_reset_pulse(period_ns * 8);
      wait_ports_up();
      push_expect(make_descriptor(2, 0));
      wait_idle();
    end

    // mem_reset_with_request_waiting, then with the reset soon after a push
    for (int k = 0; k < lane_total; k++) request_ready_percent[k] = 0;
    push_expect(make_descriptor(2, 1));
    start = cycle;
    while (fab_req_valid != 8'hFF && cycle - start < 2000) @(posedge clk_core);
    reset_offset();
    rst_mem_n = 1'b0;
    #(period_ns * 8);
    for (int k = 0; k < lane_total; k++) request_ready_percent[k] = 100;
    rst_mem_n = 1'b1;
    wait_cycles(200);
    if (fab_req_valid != '0) fail("a request left the fabric port after rst_mem_n with no descriptor pushed");
    push_expect(make_descriptor(2, 1));
    wait_idle();
    for (int i = 0; i < lane_total / 2; i++) begin
      push_expect(make_descriptor(2, 0));
      wait_cycles(random_range(0, 60));
      reset_offset();
      mem_reset_pulse(period_ns * 8);
      wait_ports_up();
      push_expect(make_descriptor(2, 0));
      wait_idle();
    end

    // mem_reset_restores_credits and stale_return_after_mem_reset
    push_expect(make_descriptor(0, 1, 0, 0, 16));
    push_expect(make_descriptor(0, 1, 0, 0, 16));
    wait_position(random_range(30, 120));
    for (int k = 0; k < lane_total; k++) stale_after_reset[k] = 1'b1;
    reset_offset();
    mem_reset_pulse(period_ns * 8);
    wait_ports_up();
    push_expect(make_descriptor(0, 1, 0, 0, 16));
    wait_idle();
    check_lane_counters();

    // duplicate_return: one copy between the beats of a request, one after them while no request is due
    for (int k = 0; k < lane_total; k++) begin
      duplicate_returns[k] = 1;
      late_duplicates[k] = 1;
    end
    push_expect(make_descriptor(2, 0));
    wait_idle();
    wait_cycles(200);
    for (int k = 0; k < lane_total; k++)
      if (late_duplicates[k] > 0 || duplicate_returns[k] > 0) fail($sformatf("fab%0d did not send its duplicates", k));
    check_idle();
  endtask
