// SEC-DED check and correction of return beats, four (72,64) words per beat.
module ssb_ecc_check (
  input  logic         clk_mem,
  input  logic         scan_en,

  input  logic         beat_load,
  input  logic [255:0] fab_rsp_data,
  input  logic [31:0]  fab_rsp_ecc,
  input  logic         beat_hit,        // the stage 0 beat goes on to the queue

  output logic [255:0] write_data,
  output logic         corrected,       // some word had a single error
  output logic         uncorrectable    // some word had an uncorrectable error
);

  // CODE POSITIONS

  // Position of data bit k on [7k+6:7k], and the data bits of check bit j on
  // [64j+63:64j]. Flat vectors keep the constant functions portable.
  typedef logic [447:0] position_table_t;
  typedef logic [447:0] mask_table_t;

  // Data bit k sits at the k-th code position that is not a power of two.
  function automatic position_table_t data_positions();
    position_table_t positions;
    int found;
    positions = '0;
    found = 0;
    for (int position = 3; position < 72; position++) begin
      if ((position & (position - 1)) != 0) begin
        positions[7*found +: 7] = 7'(position);
        found++;
      end
    end
    return positions;
  endfunction

  function automatic mask_table_t check_masks();
    position_table_t positions;
    mask_table_t masks;
    positions = data_positions();
    for (int j = 0; j < 7; j++) begin
      for (int k = 0; k < 64; k++) begin
        masks[64*j + k] = positions[7*k + j];
      end
    end
    return masks;
  endfunction

  localparam position_table_t POSITION = data_positions();
  localparam mask_table_t CHECK_MASK = check_masks();

  // STAGE 0: BEAT REGISTER

  logic         beat_clk;
  logic [255:0] data_q;
  logic [31:0]  ecc_q;

  ssb_clock_gate u_beat_gate (
    .clk         (clk_mem),
    .enable      (beat_load),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    data_q <= fab_rsp_data;
    ecc_q <= fab_rsp_ecc;
  end

  // STAGE 1: SYNDROMES

  logic [27:0] syndrome;                 // word w on [7w+6:7w]
  logic [3:0]  parity;

  for (genvar w = 0; w < 4; w++) begin : gen_syndrome
    for (genvar j = 0; j < 7; j++) begin : gen_check
      assign syndrome[7*w+j] = ecc_q[8*w+j] ^ (^(data_q[64*w +: 64] & CHECK_MASK[64*j +: 64]));
    end

    assign parity[w] = ^{data_q[64*w +: 64], ecc_q[8*w +: 8]};
  end

  logic         syndrome_clk;
  logic [255:0] checked_q;
  logic [27:0]  syndrome_q;
  logic [3:0]   parity_q;

  ssb_clock_gate u_syndrome_gate (
    .clk         (clk_mem),
    .enable      (beat_hit),
    .test_enable (scan_en),
    .gated_clk   (syndrome_clk)
  );

  always_ff @(posedge syndrome_clk) begin
    checked_q <= data_q;
    syndrome_q <= syndrome;
    parity_q <= parity;
  end

  // STAGE 2: CORRECTION INTO THE QUEUE WRITE PORT

  logic [3:0] single;
  logic [3:0] double;

  for (genvar w = 0; w < 4; w++) begin : gen_correct
    logic [6:0] word_syndrome;

    assign word_syndrome = syndrome_q[7*w +: 7];
    assign single[w] = parity_q[w] && word_syndrome <= 7'd71;
    assign double[w] = parity_q[w] ? word_syndrome > 7'd71 : word_syndrome != '0;

    for (genvar k = 0; k < 64; k++) begin : gen_bit
      assign write_data[64*w+k] = checked_q[64*w+k] ^ (parity_q[w] && word_syndrome == POSITION[7*k +: 7]);
    end
  end

  assign corrected = single != '0;
  assign uncorrectable = double != '0;

endmodule
