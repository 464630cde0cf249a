// One-read one-write regfile: one fakeregfile_128x64 with its BIST multiplexer.
module qos_rf_128x64 (
  input         clk,
  input         wen,
  input  [6:0]  waddr,
  input  [63:0] wdata,
  input         ren,
  input  [6:0]  raddr,
  output [63:0] rdata,
  input         test_sel,
  input         test_ce,
  input         test_we,
  /* verilator lint_off UNUSEDSIGNAL */
  input  [7:0]  test_addr,              // bit 7 unused
  /* verilator lint_on UNUSEDSIGNAL */
  input         test_bit
);

  // BIST MULTIPLEXER
  wire        macro_wen   = test_sel ? (test_ce & test_we) : wen;
  wire        macro_ren   = test_sel ? (test_ce & ~test_we) : ren;
  wire [6:0]  macro_waddr = test_sel ? test_addr[6:0] : waddr;
  wire [6:0]  macro_raddr = test_sel ? test_addr[6:0] : raddr;
  wire [63:0] macro_wdata = test_sel ? {64{test_bit}} : wdata;

  fakeregfile_128x64 macro (
    .wclk      (clk),
    .rclk      (clk),
    .wen_in    (macro_wen),
    .ren_in    (macro_ren),
    .waddr_in  (macro_waddr),
    .raddr_in  (macro_raddr),
    .wdata_in  (macro_wdata),
    .wmask_in  ({64{1'b1}}),
    .rdata_out (rdata)
  );

endmodule
