// One flop stage of the 512-bit broadcast ring on rclk.
module sq_ring (
  input              clk,
  input              rst,
  input              scan_en,
  input              in_valid,
  input      [511:0] in_data,
  output reg         out_valid,
  output reg [511:0] out_data
);

  // DATA CLOCK GATE
  wire data_clk;

  qos_icg u_icg (
    .clk     (clk),
    .en      (in_valid & ~rst),
    .scan_en (scan_en),
    .gclk    (data_clk)
  );

  // STAGE
  always @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

  always @(posedge data_clk) begin
    out_data <= in_data;
  end

endmodule
