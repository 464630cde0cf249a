// Simulation model of the fakeram7_256x32 macro, not for synthesis.
module fakeram7_256x32 (
  input           clk,
  input           ce_in,
  input           we_in,
  input  [7:0]    addr_in,
  input  [31:0]   wd_in,
  output reg [31:0] rd_out
);

  reg [31:0] memory [0:255];

  // A write cycle also loads rd_out, with the word as it was before the write.
  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= memory[addr_in];
    end
  end

  always @(posedge clk) begin
    if (ce_in && we_in) begin
      memory[addr_in] <= wd_in;
    end
  end

endmodule
