// Statistics store: one fakeram7_256x32 with its BIST multiplexer.
module qos_ram_256x32 (
  input         clk,
  input         ce,
  input         we,
  input  [7:0]  addr,
  input  [31:0] wdata,
  output [31:0] rdata,
  input         test_sel,
  input         test_ce,
  input         test_we,
  input  [7:0]  test_addr,
  input         test_bit
);

  // BIST MULTIPLEXER
  wire        macro_ce    = test_sel ? test_ce : ce;
  wire        macro_we    = test_sel ? test_we : we;
  wire [7:0]  macro_addr  = test_sel ? test_addr : addr;
  wire [31:0] macro_wdata = test_sel ? {32{test_bit}} : wdata;

  fakeram7_256x32 macro (
    .clk     (clk),
    .ce_in   (macro_ce),
    .we_in   (macro_we),
    .addr_in (macro_addr),
    .wd_in   (macro_wdata),
    .rd_out  (rdata)
  );

endmodule
