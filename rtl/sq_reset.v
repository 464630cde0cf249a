// Reset synchronizers of both clock domains and the lclk reset pipeline to the partitions.
module sq_reset (
  input  lclk,
  input  rclk,
  input  lrst_n,
  input  rrst_n,
  input  test_mode,
  output part_rst_n,                    // lrst_n port of every partition
  output lclk_rst,                      // the top's own lclk logic
  output rclk_rst                       // the ring stages
);

  // LCLK
  wire lclk_sync_n;

  qos_sync u_lclk_sync (
    .clk (lclk),
    .d   (lrst_n),
    .q   (lclk_sync_n)
  );

  // The bypass sits after the synchronizer so that scan drives the reset directly.
  wire lclk_sel_n = test_mode ? lrst_n : lclk_sync_n;

  reg lclk_pipe1_n;
  reg lclk_pipe2_n;
  reg lclk_rst_q;

  // Each partition loads its lrst_n port into a flop of its own before use. The top's
  // logic takes the same extra flop, so both leave reset in the same cycle.
  always @(posedge lclk) begin
    lclk_pipe1_n <= lclk_sel_n;
    lclk_pipe2_n <= lclk_pipe1_n;
    lclk_rst_q <= ~lclk_pipe2_n;
  end

  assign part_rst_n = lclk_pipe2_n;
  assign lclk_rst = lclk_rst_q;

  // RCLK
  wire rclk_sync_n;

  qos_sync u_rclk_sync (
    .clk (rclk),
    .d   (rrst_n),
    .q   (rclk_sync_n)
  );

  wire rclk_sel_n = test_mode ? rrst_n : rclk_sync_n;

  assign rclk_rst = ~rclk_sel_n;

endmodule
