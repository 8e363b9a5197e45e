module ssb_tb_fabric #(
  parameter int LANE = 0
) (
  input  logic         clk_core,
  input  logic         fab_clk,          // fab<k>_clk: transfers are sampled and driven on its edges
  input  real          delay_ns,
  input  longint       cycle,
  input  logic         at_edge,          // this clk_core edge is a clk_mem edge
  input  logic         aligned,
  input  logic         endpoint_rst_n,   // fab<k>_rst_n from the lane
  input  real          reset_ns,         // fab<k>_rst_n low time, at least 3 clk_mem cycles
  input  logic         req_valid,
  output logic         req_ready,
  input  logic [25:0]  req_addr,
  input  logic [5:0]   req_tag,
  output logic         rsp_valid,
  input  logic         rsp_ready,
  output logic [255:0] rsp_data,
  output logic [31:0]  rsp_ecc,
  output logic [5:0]   rsp_tag,
  output logic         rsp_beat
);
  import ssb_tb_pkg::*;

  typedef enum int {NORMAL, DUPLICATE, STALE, FREE_TAG} kind_t;

  typedef struct {
    int          tag;
    logic [25:0] address;
    bit          beat;
    longint      accepted;
    longint      ready_at;
    longint      due;
    kind_t       kind;
  } return_t;

  return_t pending [$];
  return_t group [$];                    // returns of the requests of a group still filling
  int issued_since_reset;
  longint group_last;
  return_t shown;                        // beat offered on the port
  bit showing;
  bit outstanding [64];
  int beats_left [64];
  int last_tag;
  bit request_waiting;
  logic [25:0] waiting_address;
  logic [5:0] waiting_tag;
  longint release_cycle;
  bit release_seen;
  bit edge_last;
  logic req_valid_last;
  logic rsp_ready_last;
  bit resets_high_last;
  logic next_valid;
  logic [287:0] next_bits;
  logic [5:0] next_tag;
  logic next_beat;
  bit stale_offer;
  bit next_ready;                       // an old return waits to be offered as the reset ends

  // Lane outputs as presented before the edge
  realtime sampled_at = -1.0;
  realtime handled_at = -1.0;
  longint edge_cycle;
  logic seen_rst_n;
  logic seen_req_valid;
  logic [25:0] seen_req_addr;
  logic [5:0] seen_req_tag;
  logic seen_rsp_ready;
  bit reset_deferred;
  bit reset_observed;                   // fab<k>_rst_n seen low since power-up
  bit awake;                            // power-up guard open

  initial begin
    req_ready <= 1'b1;
    rsp_valid <= 1'b0;
    rsp_data <= '0;
    rsp_ecc <= '0;
    rsp_tag <= '0;
    rsp_beat <= 1'b0;
    showing = 1'b0;
    stale_offer = 1'b0;
    next_ready = 1'b1;
    next_valid = 1'b0;
    next_bits = '0;
    next_tag = '0;
    next_beat = 1'b0;
    last_tag = 0;
    issued_since_reset = 0;
    request_waiting = 1'b0;
    release_seen = 1'b0;
    edge_last = 1'b0;
    req_valid_last = 1'b0;
    rsp_ready_last = 1'b0;
    resets_high_last = 1'b0;
    reset_deferred = 1'b0;
    reset_observed = 1'b0;
    awake = 1'b0;
    foreach (outstanding[t]) outstanding[t] = 1'b0;
  end

  function automatic longint row_of(return_t entry);
    return 2 * longint'(entry.address) + longint'(entry.beat);
  endfunction

  function automatic bit held(return_t entry);
    longint row;
    if (entry.kind != NORMAL || hold_from_row[LANE] < 0) return 1'b0;
    row = row_of(entry);
    if (row < hold_from_row[LANE] || row > hold_to_row[LANE]) return 1'b0;
    if (!hold_release) return 1'b1;
    return edge_cycle < release_cycle + 2 * hold_delay[LANE];
  endfunction

  // ENDPOINT RESET
  // While fab<k>_rst_n is low the endpoint drops every outstanding request and offers nothing.
  realtime reset_fall;
  bit endpoint_low;

  function automatic void endpoint_reset();
    if (showing) last_tag = shown.tag;
    else if (pending.size() > 0) last_tag = pending[0].tag;
    pending.delete();
    group.delete();
    issued_since_reset = 0;
    showing = 1'b0;
    request_waiting = 1'b0;
    foreach (outstanding[t]) outstanding[t] = 1'b0;
    next_valid = 1'b0;
    pending_returns[LANE] = 0;
  endfunction

  initial endpoint_low = 1'b0;

  // The offer is withdrawn at once, because a core reset may stop fab<k>_clk before its next edge. A reset
  // that falls with a clk_core edge waits for the transfers of a fab<k>_clk edge in the same time step.
  always @(negedge endpoint_rst_n) begin
    if (sampled_at == $realtime && handled_at != $realtime) reset_deferred = 1'b1;
    else endpoint_reset();
    endpoint_low = 1'b1;
    reset_fall = $realtime;
    endpoint_resets[LANE]++;
    #(delay_ns);
    if (reset_deferred) begin
      reset_deferred = 1'b0;
      endpoint_reset();
    end
    drive();
  end

  always @(posedge endpoint_rst_n) begin
    if (endpoint_low && ports_judged && $realtime - reset_fall < reset_ns - 0.01)
      fail($sformatf("fab%0d_rst_n low for %0.3f ns, less than 3 clk_mem cycles", LANE, $realtime - reset_fall));
    endpoint_low = 1'b0;
    if (stale_after_reset[LANE]) begin
      stale_after_reset[LANE] = 1'b0;
      stale_offer = 1'b1;
    end
  end

  // RETURNS
  function automatic void offer(return_t entry);
    logic [287:0] beat_bits;
    logic [255:0] noise;
    if (entry.kind == NORMAL) begin
      beat_bits = returned_beat(LANE, entry.address, entry.beat);
    end else begin
      for (int i = 0; i < 8; i++) noise[32*i +: 32] = random32();
      beat_bits = {ecc_encode_beat(noise), noise};
    end
    next_valid = 1'b1;
    next_bits = beat_bits;
    next_tag = 6'(entry.tag);
    next_beat = entry.beat;
  endfunction

  task automatic drive();
    rsp_valid <= next_valid;
    rsp_data <= next_bits[255:0];
    rsp_ecc <= next_bits[287:256];
    rsp_tag <= next_tag;
    rsp_beat <= next_beat;
  endtask

  function automatic void delivered(return_t entry);

    int latency;
    bit other_pending;
    if (entry.kind != NORMAL) begin
      drop_expected[LANE]++;
      return;
    end
    latency = int'((edge_cycle - entry.accepted) / 2);
    if (latency > latency_worst) latency_worst = latency;
    latency_total += latency;
    latency_count++;
    if (row_of(entry) == hold_from_row[LANE]) hold_delivered_cycle[LANE] = edge_cycle;
    case (beat_outcome(LANE, entry.address, entry.beat))
      ECC_UNCORRECTABLE: begin
        ded_expected[LANE]++;
        ded_address_expected[LANE] = {entry.address, entry.beat};
        ded_events++;
      end
      ECC_CORRECTED: sec_expected[LANE]++;
      default: ;
    endcase
    beats_left[entry.tag]--;
    if (beats_left[entry.tag] == 0) begin
      outstanding[entry.tag] = 1'b0;

      // The tag is free and no request is due that could take it again.
      if (late_duplicates[LANE] > 0 && expected_requests[LANE].size() == 0 && !seen_req_valid) begin
        late_duplicates[LANE]--;
        pending.push_front('{tag: entry.tag, address: entry.address, beat: 1'b0, accepted: edge_cycle,
                             ready_at: edge_cycle, due: edge_cycle, kind: DUPLICATE});
      end
    end

    // A second copy of this beat while its other beat is still out keeps the tag outstanding.
    other_pending = 1'b0;
    foreach (pending[i]) if (pending[i].kind == NORMAL && pending[i].tag == entry.tag) other_pending = 1'b1;
    if (duplicate_returns[LANE] > 0 && other_pending) begin
      duplicate_returns[LANE]--;
      pending.push_front('{tag: entry.tag, address: entry.address, beat: entry.beat, accepted: edge_cycle,
                           ready_at: edge_cycle, due: edge_cycle, kind: DUPLICATE});
    end
  endfunction

  function automatic int free_tag();

    bit busy [64];
    int start;
    if (!free_tag_low) return TRACKER_ENTRIES + random_below(64 - TRACKER_ENTRIES);
    foreach (busy[t]) busy[t] = outstanding[t];
    foreach (pending[i]) busy[pending[i].tag] = 1'b1;
    start = free_tag_sweep ? free_tag_returns[LANE] % TRACKER_ENTRIES : random_below(TRACKER_ENTRIES);
    for (int i = 0; i < TRACKER_ENTRIES; i++) if (!busy[(start + i) % TRACKER_ENTRIES]) return (start + i) % TRACKER_ENTRIES;
    return TRACKER_ENTRIES;
  endfunction

  // Priority: duplicates, the released halo row, urgent beats, then a random ready beat.
  function automatic int choose();
    int chosen;
    int candidates [$];
    longint best;
    foreach (pending[i]) if (pending[i].kind == DUPLICATE) return i;
    if (reorder_group > 0) begin
      foreach (pending[i]) if (!held(pending[i])) return (pending[i].ready_at <= edge_cycle) ? i : -1;
      return -1;
    end
    if (hold_release) foreach (pending[i]) if (row_of(pending[i]) == hold_from_row[LANE] && !held(pending[i])) return i;
    foreach (pending[i]) if (!held(pending[i]) && pending[i].ready_at <= edge_cycle) candidates.push_back(i);
    if (candidates.size() > 0) begin
      chosen = candidates[0];
      foreach (candidates[c]) if (pending[candidates[c]].due < pending[chosen].due) chosen = candidates[c];
      if (pending[chosen].due <= edge_cycle + 8) return chosen;
      return candidates[random_below(candidates.size())];
    end

    // Serve a beat early rather than leave the port idle, so a full-rate stream is not starved.
    chosen = -1;
    best = edge_cycle + 32;
    foreach (pending[i]) if (!held(pending[i]) && pending[i].ready_at <= best) begin
      chosen = i;
      best = pending[i].ready_at;
    end
    return chosen;
  endfunction

  // REQUESTS
  function automatic void accept(logic [25:0] address, logic [5:0] tag);
    logic [25:0] expected;
    longint due;
    int row, lap, late;
    requests_taken[LANE]++;
    if (tag >= TRACKER_ENTRIES) fail($sformatf("fab%0d request tag %0d is not below %0d", LANE, tag, TRACKER_ENTRIES));
    if (outstanding[tag]) fail($sformatf("fab%0d request reuses outstanding tag %0d", LANE, tag));
    foreach (pending[i]) if (pending[i].tag == tag && pending[i].kind == STALE)
      fail($sformatf("fab%0d tag %0d reissued while an old return is still due (bench sequence)", LANE, tag));
    if (expected_requests[LANE].size() == 0) begin
      fail($sformatf("fab%0d request %07h with no descriptor left to issue", LANE, address));
    end else begin
      expected = expected_requests[LANE].pop_front();
      if (address !== expected) fail($sformatf("fab%0d request address %07h, expected %07h", LANE, address, expected));
    end
    outstanding[tag] = 1'b1;
    beats_left[tag] = 2;
    if (ded_tag_shots[LANE] > 0 && int'(tag) == ded_tag_target[LANE]) begin
      ded_tag_shots[LANE]--;
      add_fault(LANE, address, 1'b0, 1, 6);
      add_fault(LANE, address, 1'b0, 1, 11);
      poison_refresh = 1'b1;
    end
    if (reorder_group > 0) begin
      if (stream_starts.exists(int'(address))) close_group();
      for (int b = 0; b < 2; b++)
        group.push_back('{tag: int'(tag), address: address, beat: b[0], accepted: edge_cycle, ready_at: 0,
                          due: 0, kind: NORMAL});
      group_last = edge_cycle;
      issued_since_reset++;
      if (group.size() >= 2 * reorder_group) close_group();
      return;
    end
    due = edge_cycle + 2 * longint'(latency_min + latency_spread + 4);
    for (int b = 0; b < 2; b++) begin
      // Slots are taken in request order, so request n of a lap fills queue rows 2n and 2n+1. A different
      // set of rows comes back late in each lap, so the reader waits on every row.
      row = (2 * issued_since_reset + b) % 128;
      lap = (2 * issued_since_reset + b) / 128;
      late = (straggler_delay > 0 && row % straggler_period == lap % straggler_period) ? straggler_delay : 0;
      pending.push_back('{tag: int'(tag), address: address, beat: b[0], accepted: edge_cycle,
                          ready_at: edge_cycle + 2 * longint'(latency_min + late + random_below(latency_spread + 1)),
                          due: due + 2 * longint'(late), kind: NORMAL});
    end
    issued_since_reset++;
  endfunction

  // A closed group returns its beats in a random order after the latency, behind the groups before it.
  function automatic void close_group();
    int index;
    while (group.size() > 0) begin
      index = random_below(group.size());
      group[index].ready_at = edge_cycle + 2 * longint'(latency_min);
      pending.push_back(group[index]);
      group.delete(index);
    end
  endfunction

  // PORT SAMPLES
  // The lane's clk_mem registers and the gate of fab<k>_clk share each clk_core edge. A zero-delay simulator
  // may run the fab<k>_clk process after those registers have taken their new values, so the lane outputs
  // and the cycle count are taken once per time step, by whichever of the clk_core and fab<k>_clk processes
  // runs first. The clk_core process always runs before any register of its edge has been updated.
  function automatic void sample_ports();
    if (sampled_at == $realtime) return;
    sampled_at = $realtime;
    edge_cycle = cycle;
    seen_rst_n = endpoint_rst_n;
    seen_req_valid = req_valid;
    seen_req_addr = req_addr;
    seen_req_tag = req_tag;
    seen_rsp_ready = rsp_ready;
  endfunction

  always @(posedge clk_core) sample_ports();

  // PORT CHECKS ON EVERY CLK_CORE EDGE
  // These hold while fab<k>_clk stands in a core reset as well.
  always @(posedge clk_core) begin
    bit resets_high;
    resets_high = endpoint_rst_n === 1'b1;
    if (!resets_high) begin
      if (ports_judged && (req_valid !== 1'b0 || rsp_ready !== 1'b0))
        fail($sformatf("fab%0d offers or accepts a transfer while fab%0d_rst_n is low", LANE, LANE));
    end else if (!resets_high_last && ports_judged) begin
      if (rsp_ready !== 1'b1) fail($sformatf("fab%0d_rsp_ready did not rise with fab%0d_rst_n", LANE, LANE));
      if (req_valid !== 1'b0) fail($sformatf("fab%0d_req_valid rose with fab%0d_rst_n", LANE, LANE));
    end

    // Fabric outputs change only after clk_mem edges.
    if (awake && aligned && !edge_last && resets_high && resets_high_last) begin
      if (req_valid !== req_valid_last) fail($sformatf("fab%0d_req_valid changed between clk_mem edges", LANE));
      if (rsp_ready !== rsp_ready_last) fail($sformatf("fab%0d_rsp_ready changed between clk_mem edges", LANE));
    end
    edge_last = at_edge;
    req_valid_last = req_valid;
    rsp_ready_last = rsp_ready;
    resets_high_last = resets_high;
  end

  // POWER-UP GUARD
  // From a random power-up state the lane drives fab<k>_clk and the port controls with random values until its
  // resets reach them. The endpoint therefore stays in reset until it has seen fab<k>_rst_n low and the clock
  // tracker has found the clk_mem edges. Both are read a tenth of a period after the clk_core edge, once the
  // tracker has settled, so the first edge acted on is the tracker's first marked clk_mem edge.
  always @(posedge clk_core) begin
    #(delay_ns);
    if (endpoint_rst_n === 1'b0) reset_observed = 1'b1;
    if (reset_observed && aligned) awake = 1'b1;
  end

  // FAB_CLK EDGES
  always @(posedge fab_clk) begin
    int index;
    sample_ports();
    handled_at = $realtime;
    if (hold_release && !release_seen) begin
      release_seen = 1'b1;
      release_cycle = edge_cycle;
    end
    if (!hold_release) release_seen = 1'b0;

    if (!awake || seen_rst_n !== 1'b1) begin
      endpoint_reset();
    end else begin
      if (stale_offer) begin
        stale_offer = 1'b0;
        shown = '{tag: last_tag, address: '0, beat: 1'b0, accepted: edge_cycle, ready_at: edge_cycle,
                  due: edge_cycle, kind: STALE};
        showing = 1'b1;
        offer(shown);
      end

      if (rsp_valid && seen_rsp_ready) begin
        if (showing) delivered(shown);
        showing = 1'b0;
        next_valid = 1'b0;
      end

      if (request_waiting) begin
        if (!seen_req_valid) fail($sformatf("fab%0d_req_valid dropped before fab%0d_req_ready", LANE, LANE));
        else if (seen_req_addr !== waiting_address || seen_req_tag !== waiting_tag)
          fail($sformatf("fab%0d request changed while waiting for ready", LANE));
      end
      request_waiting = 1'b0;
      if (seen_req_valid) begin
        if (req_ready) accept(seen_req_addr, seen_req_tag);
        else begin
          request_waiting = 1'b1;
          waiting_address = seen_req_addr;
          waiting_tag = seen_req_tag;
        end
      end

      if (group.size() > 0 && edge_cycle - group_last > 16) close_group();
      if (!showing && waiting_tag_returns[LANE] > 0 && request_waiting) begin
        waiting_tag_returns[LANE]--;
        shown = '{tag: int'(waiting_tag), address: waiting_address, beat: 1'b0, accepted: edge_cycle,
                  ready_at: edge_cycle, due: edge_cycle, kind: FREE_TAG};
        showing = 1'b1;
        offer(shown);
      end
      if (!showing && free_tag_returns[LANE] > 0 && chance(30)) begin
        free_tag_returns[LANE]--;
        shown = '{tag: free_tag(), address: '0,
                  beat: free_tag_sweep ? free_tag_returns[LANE] >= TRACKER_ENTRIES : random_below(2) == 1,
                  accepted: edge_cycle, ready_at: edge_cycle, due: edge_cycle, kind: FREE_TAG};
        showing = 1'b1;
        offer(shown);
      end
      if (!showing) begin
        index = choose();
        if (index >= 0) begin
          shown = pending[index];
          pending.delete(index);
          showing = 1'b1;
          offer(shown);
        end
      end
      if (!showing && pending.size() > 0) port_idle_waiting[LANE]++;
      next_ready = chance(request_ready_percent[LANE]);
    end
    pending_returns[LANE] = pending.size() + group.size() + int'(showing);

    if (reset_deferred) begin
      reset_deferred = 1'b0;
      endpoint_reset();
    end

    // Inputs of the DUT change a tenth of a clk_core period after the edge, free of races in netlists.
    #(delay_ns);
    req_ready <= next_ready;
    drive();
  end

endmodule
