package ssb_tb_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int LANES = 8;
  localparam int PLANES = 32;
  localparam int BEATS = 512;
  localparam int HALO_BEATS = 128;
  localparam int HALO_FIRST_BEAT = 384;
  localparam int TRANSFERS = 4096;
  localparam int TRACKER_ENTRIES = 48;

  // ERROR REPORTING
  int error_count = 0;
  int error_limit = 25;
  string run_name = "";

  function automatic void fail(string message);
    error_count++;
    if (error_count <= error_limit) $display("ERROR %0.3f ns [%s] %s", $realtime, run_name, message);
    if (error_count == error_limit) begin
      $display("BENCH FAIL: stopped after %0d errors", error_count);
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("NOTE  %0.3f ns [%s] %s", $realtime, run_name, message);
  endfunction

  // RANDOM NUMBERS
  // A private xorshift generator keeps every run repeatable whatever seeds the simulator gets.
  longint unsigned random_state = 64'h2545_F491_4F6C_DD1D;

  function automatic void random_seed(int unsigned seed);
    random_state = 64'h2545_F491_4F6C_DD1D ^ ({32'h0, seed} * 64'h9E37_79B9_7F4A_7C15);
    if (random_state == 0) random_state = 1;
  endfunction

  function automatic int unsigned random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[63:32];
  endfunction

  function automatic int random_below(int limit);
    if (limit <= 1) return 0;
    return int'(random32() % limit);
  endfunction

  function automatic int random_range(int low, int high);
    return low + random_below(high - low + 1);
  endfunction

  function automatic bit chance(int percent);
    return random_below(100) < percent;
  endfunction

  // ECC CODE
  // Code position of data bit i: positions 1 to 71 that are not a power of two.
  function automatic int ecc_position(int bit_index);
    /*verilator no_inline_task*/
    int position, count;
    position = 0;
    count = -1;
    while (count < bit_index) begin
      position++;
      if ((position & (position - 1)) != 0) count++;
    end
    return position;
  endfunction

  function automatic logic [7:0] ecc_encode(logic [63:0] data);
    /*verilator no_inline_task*/
    logic [7:0] check;
    int position;
    check = '0;
    position = 0;
    for (int i = 0; i < 64; i++) begin
      position++;
      while ((position & (position - 1)) == 0) position++;
      if (data[i]) check[6:0] = check[6:0] ^ 7'(position);
    end
    check[7] = ^data ^ ^check[6:0];
    return check;
  endfunction

  function automatic logic [31:0] ecc_encode_beat(logic [255:0] data);
    /*verilator no_inline_task*/
    logic [31:0] check;
    for (int word = 0; word < 4; word++) check[8*word +: 8] = ecc_encode(data[64*word +: 64]);
    return check;
  endfunction

  typedef enum int {ECC_CLEAN = 0, ECC_CORRECTED = 1, ECC_UNCORRECTABLE = 2} ecc_outcome_t;

  function automatic ecc_outcome_t ecc_decode(logic [63:0] data, logic [7:0] check, output logic [63:0] corrected);
    /*verilator no_inline_task*/
    int syndrome, position;
    bit parity;
    syndrome = 0;
    position = 0;
    for (int i = 0; i < 64; i++) begin
      position++;
      while ((position & (position - 1)) == 0) position++;
      if (data[i]) syndrome = syndrome ^ position;
    end
    for (int j = 0; j < 7; j++) if (check[j]) syndrome = syndrome ^ (1 << j);
    parity = ^data ^ ^check;
    corrected = data;
    if (syndrome == 0 && !parity) return ECC_CLEAN;
    if (parity && syndrome <= 71) begin
      position = 0;
      for (int i = 0; i < 64; i++) begin
        position++;
        while ((position & (position - 1)) == 0) position++;
        if (position == syndrome) corrected[i] = ~data[i];
      end
      return ECC_CORRECTED;
    end
    return ECC_UNCORRECTABLE;
  endfunction

  function automatic ecc_outcome_t ecc_decode_beat(logic [255:0] data, logic [31:0] check, output logic [255:0] corrected);
    /*verilator no_inline_task*/
    ecc_outcome_t worst, outcome;
    logic [63:0] word;
    worst = ECC_CLEAN;
    for (int i = 0; i < 4; i++) begin
      outcome = ecc_decode(data[64*i +: 64], check[8*i +: 8], word);
      corrected[64*i +: 64] = word;
      if (outcome > worst) worst = outcome;
    end
    return worst;
  endfunction

  // Flip mask of one code position (0 is c[7]) of word `word`: data bits on [255:0], check bits on [287:256].
  function automatic logic [287:0] code_flip(int word, int position);
    /*verilator no_inline_task*/
    logic [287:0] flip;
    flip = '0;
    if (position == 0) begin
      flip[256 + 8*word + 7] = 1'b1;
    end else if ((position & (position - 1)) == 0) begin
      for (int j = 0; j < 7; j++) if (position == (1 << j)) flip[256 + 8*word + j] = 1'b1;
    end else begin
      for (int i = 0; i < 64; i++) if (ecc_position(i) == position) flip[64*word + i] = 1'b1;
    end
    return flip;
  endfunction

  // BLOCK FORMAT
  function automatic logic [31:0] decode_value(logic [7:0] exponent, logic [15:0] field, int width);
    /*verilator no_inline_task*/
    int mantissa, magnitude, lead, biased;
    logic [31:0] value;
    mantissa = int'(field) & ((1 << width) - 1);
    if (mantissa >= (1 << (width - 1))) mantissa = mantissa - (1 << width);
    if (mantissa == 0) return 32'h0;
    magnitude = (mantissa < 0) ? -mantissa : mantissa;
    lead = 0;
    for (int i = 0; i < 17; i++) if (magnitude >= (1 << i)) lead = i;
    biased = int'(exponent) + lead - (width - 1);
    if (biased <= 0) return 32'h0;
    value = '0;
    value[31] = (mantissa < 0);
    value[30:23] = biased[7:0];
    value[22:0] = 23'((magnitude - (1 << lead)) << (23 - lead));
    return value;
  endfunction

  // Eight values of a packed block as one 256-bit line.
  function automatic logic [255:0] decode_block(logic [135:0] bits, int width);
    /*verilator no_inline_task*/
    logic [255:0] line;
    logic [15:0] field;
    for (int i = 0; i < 8; i++) begin
      field = '0;
      for (int t = 0; t < width; t++) field[t] = bits[8 + width*i + t];
      line[32*i +: 32] = decode_value(bits[7:0], field, width);
    end
    return line;
  endfunction

  // FABRIC MEMORY
  // Each lane's pseudo-channel, by 64-byte block address, and faults as flip masks by beat.
  logic [511:0] memory [longint unsigned];
  logic [287:0] faults [longint unsigned];

  function automatic longint unsigned memory_key(int lane, logic [25:0] address);
    return (longint'(lane) << 32) | longint'(address);
  endfunction

  function automatic longint unsigned fault_key(int lane, logic [25:0] address, bit beat);
    return (longint'(lane) << 32) | (longint'(address) << 1) | longint'(beat);
  endfunction

  function automatic logic [255:0] stored_data(int lane, logic [25:0] address, bit beat);
    longint unsigned key;
    key = memory_key(lane, address);
    if (!memory.exists(key)) return '0;
    return memory[key][256*beat +: 256];
  endfunction

  function automatic logic [287:0] stored_fault(int lane, logic [25:0] address, bit beat);
    longint unsigned key;
    key = fault_key(lane, address, beat);
    if (!faults.exists(key)) return '0;
    return faults[key];
  endfunction

  // Beat as the fabric returns it, faults applied: check bits on [287:256].
  function automatic logic [287:0] returned_beat(int lane, logic [25:0] address, bit beat);
    logic [255:0] data;
    data = stored_data(lane, address, beat);
    return {ecc_encode_beat(data), data} ^ stored_fault(lane, address, beat);
  endfunction

  function automatic ecc_outcome_t beat_outcome(int lane, logic [25:0] address, bit beat);

    logic [287:0] received;
    logic [255:0] corrected;
    received = returned_beat(lane, address, beat);
    return ecc_decode_beat(received[255:0], received[287:256], corrected);
  endfunction

  function automatic void add_fault(int lane, logic [25:0] address, bit beat, int word, int position);

    longint unsigned key;
    key = fault_key(lane, address, beat);
    if (!faults.exists(key)) faults[key] = '0;
    faults[key] = faults[key] ^ code_flip(word, position);
  endfunction

  // FABRIC SETTINGS AND BOOKKEEPING
  int latency_min = 48;                       // clk_mem cycles from request to return
  int latency_spread = 12;
  int reorder_group = 0;                      // 0: each beat at its own random latency; N: groups of N requests
  int straggler_delay = 0;                    // extra clk_mem cycles for the late rows of each queue lap
  int straggler_period = 8;                   // one row in this many is late in each lap
  bit stream_starts [int unsigned];           // BASE of every pushed descriptor
  int request_ready_percent [LANES];          // 100 keeps fab_req_ready high
  logic [25:0] expected_requests [LANES][$];  // addresses still to be requested, in order
  int requests_taken [LANES];
  int free_tag_returns [LANES];               // returns to send on tags that are not outstanding
  bit free_tag_low = 1'b0;                    // use tags below TRACKER_ENTRIES (only while the lane is idle)
  bit free_tag_sweep = 1'b0;                  // with free_tag_low, walk every tag and both beats in turn
  int duplicate_returns [LANES];
  int late_duplicates [LANES];                // copies of a first beat after the second, with no request pending
  int waiting_tag_returns [LANES];            // returns on the tag of a request held by fab_req_ready
  bit stale_after_reset [LANES];              // one old return presented as rst_mem_n ends
  longint hold_from_row [LANES];              // rows (2*address + beat) held back, -1 for none
  longint hold_to_row [LANES];
  bit hold_release = 1'b0;
  int hold_delay [LANES];                     // clk_mem cycles after the release
  longint hold_delivered_cycle [LANES];
  int pending_returns [LANES];
  int port_idle_waiting [LANES];              // clk_mem edges with returns due later and none offered
  int sec_expected [LANES];
  int ded_expected [LANES];
  int drop_expected [LANES];
  logic [26:0] ded_address_expected [LANES];
  int endpoint_resets [LANES];                // falls of fab<k>_rst_n
  int ded_tag_target [LANES];                 // a double error goes into the next request on this tag
  int ded_tag_shots [LANES];
  bit poison_refresh = 1'b0;                  // faults were added after descriptors were made
  bit ports_judged = 1'b0;                    // the power-up reset has reached every flop
  int ded_events = 0;
  int latency_worst = 0;
  longint latency_total = 0;
  longint latency_count = 0;

  function automatic void fabric_defaults();
    for (int k = 0; k < LANES; k++) begin
      requests_taken[k] = 0;
      endpoint_resets[k] = 0;
      ded_tag_target[k] = -1;
      ded_tag_shots[k] = 0;
      pending_returns[k] = 0;
      port_idle_waiting[k] = 0;
      request_ready_percent[k] = 100;
      free_tag_returns[k] = 0;
      duplicate_returns[k] = 0;
      late_duplicates[k] = 0;
      waiting_tag_returns[k] = 0;
      stale_after_reset[k] = 0;
      hold_from_row[k] = -1;
      hold_to_row[k] = -1;
      hold_delay[k] = 0;
      hold_delivered_cycle[k] = -1;
    end
    hold_release = 0;
    free_tag_low = 0;
    free_tag_sweep = 0;
  endfunction

  function automatic void clear_lane_counters();
    for (int k = 0; k < LANES; k++) begin
      sec_expected[k] = 0;
      ded_expected[k] = 0;
      drop_expected[k] = 0;
      ded_address_expected[k] = '0;
    end
  endfunction

  // DESCRIPTORS
  logic [25:0] next_base = 26'h0040000;
  int descriptor_count = 0;

  class Descriptor;
    int id;
    string name;
    logic [25:0] base;
    logic [26:0] snapshot;
    bit column;
    bit replay;
    bit checkpoint;
    int width [PLANES];
    int units;                            // S, the sum of W+1
    int request_count;
    int block_offset [BEATS];             // byte offset of each block in its lane stream
    logic [2047:0] beat_data [BEATS];
    logic [7:0] lane_poison [BEATS];
    bit from_file;

    function new(string name_text = "");
      id = descriptor_count;
      descriptor_count++;
      name = (name_text == "") ? $sformatf("d%0d", id) : name_text;
      snapshot = '0;
      from_file = 0;
    endfunction

    function automatic bit beat_poison(int beat);
      return |lane_poison[beat];
    endfunction

    function automatic int widest();
      int result;
      result = 1;
      for (int z = 0; z < PLANES; z++) if (width[z] > result) result = width[z];
      return result;
    endfunction

    // Core cycles from this frame's first beat to the next one's, as the specification bounds them.
    function automatic int cycle_bound();
      int bits;
      bits = 8 * widest() + 8;
      return (bits > 128) ? (BEATS * bits) / 128 : BEATS;
    endfunction

    function automatic logic [127:0] width_table();
      logic [127:0] table_bits;
      for (int z = 0; z < PLANES; z++) table_bits[4*z +: 4] = 4'(width[z] - 1);
      return table_bits;
    endfunction

    function automatic void set_widths(logic [127:0] table_bits);
      for (int z = 0; z < PLANES; z++) width[z] = int'(table_bits[4*z +: 4]) + 1;
      layout();
    endfunction

    function automatic void layout();

      int offset;
      units = 0;
      for (int z = 0; z < PLANES; z++) units += width[z] + 1;
      request_count = (units + 3) / 4;
      offset = 0;
      for (int b = 0; b < BEATS; b++) begin
        block_offset[b] = offset;
        offset += width[b / 16] + 1;
      end
    endfunction

    function automatic void place();
      base = next_base;
      next_base = next_base + 26'(request_count + random_range(1, 9));
    endfunction

    // Random blocks, written into every lane's memory at base.
    function automatic void generate_data();
      logic [7:0] bytes [];
      logic [135:0] bits;
      logic [15:0] field;
      logic [7:0] exponent;
      logic [511:0] block64;
      int padded, w;
      padded = request_count * 64;
      for (int k = 0; k < LANES; k++) begin
        bytes = new[padded];
        foreach (bytes[n]) bytes[n] = '0;
        for (int b = 0; b < BEATS; b++) begin
          w = width[b / 16];
          exponent = pick_exponent();
          bits = '0;
          bits[7:0] = exponent;
          for (int i = 0; i < 8; i++) begin
            field = pick_mantissa(w);
            for (int t = 0; t < w; t++) bits[8 + w*i + t] = field[t];
          end
          for (int j = 0; j <= w; j++) bytes[block_offset[b] + j] = bits[8*j +: 8];
          beat_data[b][256*k +: 256] = decode_block(bits, w);
        end
        for (int i = 0; i < request_count; i++) begin
          for (int j = 0; j < 64; j++) block64[8*j +: 8] = bytes[64*i + j];
          memory[memory_key(k, base + 26'(i))] = block64;
        end
      end
      compute_poison();
    endfunction

    function automatic logic [7:0] pick_exponent();
      int kind;
      kind = random_below(20);
      if (kind < 14) return 8'(random_range(100, 150));
      if (kind < 16) return 8'(random_range(0, 14));
      if (kind < 18) return 8'(random_range(245, 255));
      return 8'(random_below(256));
    endfunction

    function automatic logic [15:0] pick_mantissa(int w);
      int kind;
      logic [15:0] field;
      kind = random_below(20);
      field = 16'(random32());
      if (kind == 0) field = '0;
      else if (kind == 1) field = 16'(1 << (w - 1));
      else if (kind == 2) field = 16'((1 << (w - 1)) - 1);
      else if (kind == 3) field = 16'(1);
      else if (kind == 4) field = '1;
      return field & 16'((1 << w) - 1);
    endfunction

    // Row r of a lane stream is beat r % 2 of request r / 2.
    function automatic int row_of_beat(int beat);
      return block_offset[beat] / 32;
    endfunction

    function automatic void compute_poison();

      int first_row, last_row;
      for (int b = 0; b < BEATS; b++) begin
        first_row = block_offset[b] / 32;
        last_row = (block_offset[b] + width[b / 16]) / 32;
        for (int k = 0; k < LANES; k++) begin
          lane_poison[b][k] = 1'b0;
          for (int r = first_row; r <= last_row; r++)
            if (beat_outcome(k, base + 26'(r / 2), r[0]) == ECC_UNCORRECTABLE) lane_poison[b][k] = 1'b1;
        end
      end
    endfunction

    // Fault in the row that holds the first byte of a beat's block.
    function automatic void fault_at_beat(int lane, int beat, int word, int position, int row_step = 0);
      int row;
      row = row_of_beat(beat) + row_step;
      add_fault(lane, base + 26'(row / 2), row[0], word, position);
    endfunction

    // WIDTH PATTERNS
    function automatic void widths_all(int w);
      for (int z = 0; z < PLANES; z++) width[z] = w;
      layout();
    endfunction

    function automatic void widths_random(int low, int high);
      for (int z = 0; z < PLANES; z++) width[z] = random_range(low, high);
      layout();
    endfunction

    // Mixed widths with at least one plane at W = 16 and one at W = 1
    function automatic void widths_mixed();
      for (int z = 0; z < PLANES; z++) width[z] = random_range(1, 16);
      width[random_below(PLANES)] = 16;
      width[random_below(PLANES)] = 1;
      layout();
    endfunction

    // Plane 31 at W = 16 and S = 1 mod 4, so the last block starts in the odd row of a slot and ends in the
    // first row of the next one.
    function automatic void widths_slot_spill();
      int units_left;
      for (int z = 0; z < PLANES - 1; z++) width[z] = random_range(1, 16);
      width[PLANES - 1] = 16;
      units_left = 0;
      for (int z = 0; z < PLANES; z++) units_left += width[z] + 1;
      units_left = (units_left - 1) % 4;
      if (width[0] > units_left) width[0] -= units_left;
      else width[0] += 4 - units_left;
      layout();
    endfunction

    static function Descriptor create(int pattern, bit column, bit replay, bit checkpoint, int w);
      Descriptor d;
      d = new();
      case (pattern)
        0: d.widths_all(w);
        1: d.widths_mixed();
        2: d.widths_random(1, 15);
        4: d.widths_slot_spill();
        default: d.widths_random(1, 16);
      endcase
      d.column = column;
      d.replay = replay;
      d.checkpoint = checkpoint;
      d.snapshot = 27'(random32()) & 27'h7FF_F000;
      d.place();
      d.generate_data();
      return d;
    endfunction

    function automatic void fault_row(int lane, int row, int word, int position);
      add_fault(lane, base + 26'(row / 2), row[0], word, position);
    endfunction

    function automatic string describe();
      return $sformatf("%s base=%07h col=%0d replay=%0d ckpt=%0d W<=%0d requests=%0d",
                       name, base, column, replay, checkpoint, widest(), request_count);
    endfunction
  endclass

  // Descriptors are made inside the class, so the simulator compiles this code once.
  function automatic Descriptor make_descriptor(int pattern, bit column, bit replay = 0, bit checkpoint = 0,
                                                int w = 16);
    return Descriptor::create(pattern, column, replay, checkpoint, w);
  endfunction

endpackage
