// Simulation model of the ICGx1_ASAP7_75t_R clock gate, not for synthesis.
module ICGx1_ASAP7_75t_R (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  // Latch open while the clock is low
  reg enable_held;

  /* verilator lint_off LATCH */
  always @(*) begin
    if (!CLK) begin
      enable_held = ENA | SE;
    end
  end
  /* verilator lint_on LATCH */

  assign GCLK = CLK & enable_held;

endmodule
