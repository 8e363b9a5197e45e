// Prefetch queue storage: four 128x64 register files side by side, written on clk_mem and read on clk_core.
module ssb_queue_ram (
  input  logic         wclk,
  input  logic         wen,
  input  logic [6:0]   waddr,
  input  logic [255:0] wdata,
  input  logic         rclk,
  input  logic         ren,
  input  logic [6:0]   raddr,
  output logic [255:0] rdata
);

  // Rows are written whole, so every write mask bit is tied high.
  fakeregfile_128x64 u_macro_0 (
    .wclk      (wclk),
    .waddr_in  (waddr),
    .wen_in    (wen),
    .wdata_in  (wdata[63:0]),
    .wmask_in  ({64{1'b1}}),
    .rclk      (rclk),
    .raddr_in  (raddr),
    .ren_in    (ren),
    .rdata_out (rdata[63:0])
  );

  fakeregfile_128x64 u_macro_1 (
    .wclk      (wclk),
    .waddr_in  (waddr),
    .wen_in    (wen),
    .wdata_in  (wdata[127:64]),
    .wmask_in  ({64{1'b1}}),
    .rclk      (rclk),
    .raddr_in  (raddr),
    .ren_in    (ren),
    .rdata_out (rdata[127:64])
  );

  fakeregfile_128x64 u_macro_2 (
    .wclk      (wclk),
    .waddr_in  (waddr),
    .wen_in    (wen),
    .wdata_in  (wdata[191:128]),
    .wmask_in  ({64{1'b1}}),
    .rclk      (rclk),
    .raddr_in  (raddr),
    .ren_in    (ren),
    .rdata_out (rdata[191:128])
  );

  fakeregfile_128x64 u_macro_3 (
    .wclk      (wclk),
    .waddr_in  (waddr),
    .wen_in    (wen),
    .wdata_in  (wdata[255:192]),
    .wmask_in  ({64{1'b1}}),
    .rclk      (rclk),
    .raddr_in  (raddr),
    .ren_in    (ren),
    .rdata_out (rdata[255:192])
  );

endmodule
