// Return buffer bank: one fakeram7_64x256 with its BIST multiplexer.
module qos_ram_64x256 (
  input          clk,
  input          ce,
  input          we,
  input  [5:0]   addr,
  input  [255:0] wdata,
  output [255:0] rdata,
  input          test_sel,
  input          test_ce,
  input          test_we,
  /* verilator lint_off UNUSEDSIGNAL */
  input  [7:0]   test_addr,             // bits [7:6] unused
  /* verilator lint_on UNUSEDSIGNAL */
  input          test_bit
);

  // BIST MULTIPLEXER
  wire         macro_ce    = test_sel ? test_ce : ce;
  wire         macro_we    = test_sel ? test_we : we;
  wire [5:0]   macro_addr  = test_sel ? test_addr[5:0] : addr;
  wire [255:0] macro_wdata = test_sel ? {256{test_bit}} : wdata;

  fakeram7_64x256 macro (
    .clk     (clk),
    .ce_in   (macro_ce),
    .we_in   (macro_we),
    .addr_in (macro_addr),
    .wd_in   (macro_wdata),
    .rd_out  (rdata)
  );

endmodule
