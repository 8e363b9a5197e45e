// Error and drop counters of the return path.
module ssb_status (
  input  logic        clk_mem,
  input  logic        mem_reset,

  input  logic        beat_drop,
  input  logic        write_valid,
  input  logic        corrected,
  input  logic        uncorrectable,
  input  logic [26:0] write_addr,

  output logic [15:0] stat_sec_count,
  output logic [15:0] stat_ded_count,
  output logic [15:0] stat_drop_count,
  output logic [26:0] stat_ded_addr,
  output logic        stat_ded_pulse
);

  logic ded;
  logic sec;

  assign ded = write_valid && uncorrectable;
  assign sec = write_valid && corrected && !uncorrectable;

  always_ff @(posedge clk_mem) begin
    if (mem_reset) begin
      stat_sec_count <= '0;
      stat_ded_count <= '0;
      stat_drop_count <= '0;
      stat_ded_addr <= '0;
      stat_ded_pulse <= 1'b0;
    end else begin
      if (sec && stat_sec_count != '1) begin
        stat_sec_count <= stat_sec_count + 16'd1;
      end
      if (ded && stat_ded_count != '1) begin
        stat_ded_count <= stat_ded_count + 16'd1;
      end
      if (beat_drop && stat_drop_count != '1) begin
        stat_drop_count <= stat_drop_count + 16'd1;
      end
      if (ded) begin
        stat_ded_addr <= write_addr;
      end
      stat_ded_pulse <= ded;
    end
  end

endmodule
