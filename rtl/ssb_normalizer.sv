// Eight normalizers: block mantissas to FP32 sign, exponent and fraction, in two stages.
module ssb_normalizer (
  input  logic         clk_core,
  input  logic         core_reset,
  input  logic         scan_en,
  input  logic         advance,

  input  logic         block_valid,
  input  logic [135:0] block_data,
  input  logic [3:0]   block_code,       // W-1
  input  logic [15:0]  block_width,      // W-1 decoded
  input  logic         block_poison,

  output logic         value_valid_q,
  output logic [191:0] value_q,          // value i on [24i+23:24i]: sign, exponent, fraction[22:8]
  output logic         value_poison_q
);

  // STAGE A: MANTISSA FIELDS AND MAGNITUDES

  logic [127:0] magnitude;               // value i on [16i+15:16i]
  logic [7:0]  sign;
  logic [8:0]  base;                     // E - (W-1), the exponent of a leading one at bit 0

  for (genvar i = 0; i < 8; i++) begin : gen_field
    logic [255:0] candidate;             // the field sign-extended for W-1 on [16(W-1)+15:16(W-1)]
    logic [15:0]  mantissa;

    for (genvar w = 1; w <= 16; w++) begin : gen_width
      assign candidate[16*(w-1) +: 16] = block_width[w-1] ? 16'($signed(block_data[8 + i*w +: w])) : 16'd0;
    end

    always_comb begin
      mantissa = '0;
      for (int w = 0; w < 16; w++) begin
        mantissa = mantissa | candidate[16*w +: 16];
      end
    end

    assign sign[i] = mantissa[15];
    assign magnitude[16*i +: 16] = sign[i] ? 16'(-mantissa) : mantissa;
  end

  assign base = {1'b0, block_data[7:0]} - {5'd0, block_code};

  logic        valid_a_q;
  logic        poison_a_q;
  logic [127:0] magnitude_q;
  logic [7:0]  sign_q;
  logic [8:0]  base_q;
  logic        stage_a_clk;

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      valid_a_q <= 1'b0;
    end else if (advance) begin
      valid_a_q <= block_valid;
    end
  end

  ssb_clock_gate u_stage_a_gate (
    .clk         (clk_core),
    .enable      (advance && block_valid),
    .test_enable (scan_en),
    .gated_clk   (stage_a_clk)
  );

  always_ff @(posedge stage_a_clk) begin
    magnitude_q <= magnitude;
    sign_q <= sign;
    base_q <= base;
    poison_a_q <= block_poison;
  end

  // STAGE B: LEADING ONE, SHIFT AND EXPONENT

  function automatic logic [3:0] leading_one(input logic [15:0] value);
    leading_one = '0;
    for (int b = 0; b < 16; b++) begin
      if (value[b]) begin
        leading_one = 4'(b);
      end
    end
  endfunction

  logic [191:0] value;

  for (genvar i = 0; i < 8; i++) begin : gen_value
    logic [15:0] magnitude_value;
    logic [3:0]  position;
    logic [14:0] normalized;
    logic [8:0]  exponent;
    logic        flush;

    assign magnitude_value = magnitude_q[16*i +: 16];
    assign position = leading_one(magnitude_value);
    assign normalized = 15'(magnitude_value << (4'd15 - position));
    assign exponent = base_q + {5'd0, position};

    // Zero, and every result below the normal range, becomes +0. The largest
    // exponent is E itself, so -2^(W-1) with E = 255 encodes -infinity.
    assign flush = magnitude_value == '0 || exponent[8] || exponent == '0;

    assign value[24*i +: 24] = flush ? 24'd0 : {sign_q[i], exponent[7:0], normalized};
  end

  logic stage_b_clk;

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      value_valid_q <= 1'b0;
    end else if (advance) begin
      value_valid_q <= valid_a_q;
    end
  end

  ssb_clock_gate u_stage_b_gate (
    .clk         (clk_core),
    .enable      (advance && valid_a_q),
    .test_enable (scan_en),
    .gated_clk   (stage_b_clk)
  );

  always_ff @(posedge stage_b_clk) begin
    value_q <= value;
    value_poison_q <= poison_a_q;
  end

endmodule
