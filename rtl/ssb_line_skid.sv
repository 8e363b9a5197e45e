// Two-entry skid buffer on the line port.
module ssb_line_skid (
  input  logic         clk_core,
  input  logic         core_reset,
  input  logic         core_port_enable,  // rst_core_n
  input  logic         scan_en,

  output logic         advance_q,         // room for one more line
  input  logic         value_valid,
  input  logic [191:0] value,
  input  logic         value_poison,

  output logic         line_valid,
  input  logic         line_ready,
  output logic [255:0] line_data,
  output logic         line_poison
);

  logic         output_valid_q;
  logic [191:0] output_q;
  logic         output_poison_q;
  logic         spare_valid_q;
  logic [191:0] spare_q;
  logic         spare_poison_q;

  logic accept;
  logic sent;
  logic output_free;
  logic load_output;
  logic load_spare;
  logic spare_valid_next;

  assign accept = value_valid && advance_q;

  assign line_valid = output_valid_q && core_port_enable;
  assign sent = line_valid && line_ready;
  assign output_free = !output_valid_q || sent;
  assign load_output = output_free && (spare_valid_q || accept);
  assign load_spare = accept && !output_free;
  assign spare_valid_next = spare_valid_q ? !output_free : load_spare;

  // The advance flop repeats the inverse of the spare valid flop, because it
  // fans out to every stage of the decoder.
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      output_valid_q <= 1'b0;
      spare_valid_q <= 1'b0;
      advance_q <= 1'b0;
    end else begin
      output_valid_q <= !output_free || spare_valid_q || accept;
      spare_valid_q <= spare_valid_next;
      advance_q <= !spare_valid_next;
    end
  end

  // DATA

  logic output_clk;
  logic spare_clk;

  ssb_clock_gate u_output_gate (
    .clk         (clk_core),
    .enable      (load_output),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  ssb_clock_gate u_spare_gate (
    .clk         (clk_core),
    .enable      (load_spare),
    .test_enable (scan_en),
    .gated_clk   (spare_clk)
  );

  always_ff @(posedge output_clk) begin
    output_q <= spare_valid_q ? spare_q : value;
    output_poison_q <= spare_valid_q ? spare_poison_q : value_poison;
  end

  always_ff @(posedge spare_clk) begin
    spare_q <= value;
    spare_poison_q <= value_poison;
  end

  // The low 8 fraction bits of every value are zero, because a mantissa has
  // at most 15 bits below its leading one.
  for (genvar i = 0; i < 8; i++) begin : gen_line
    assign line_data[32*i +: 32] = {output_q[24*i +: 24], 8'd0};
  end

  assign line_poison = output_poison_q;

endmodule
