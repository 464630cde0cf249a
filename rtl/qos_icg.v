// Clock gate for wide registers, test enable from scan_en.
module qos_icg (
  input  clk,
  input  en,
  input  scan_en,
  output gclk
);

  ICGx1_ASAP7_75t_R gate (
    .CLK  (clk),
    .ENA  (en),
    .SE   (scan_en),
    .GCLK (gclk)
  );

endmodule
