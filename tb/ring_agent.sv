module ring_agent (
  input  logic         rclk,
  input  logic         rrst_n,
  input  logic         toggle,          // every bit flips in every cycle
  input  int           valid_pct,
  output logic         ring_in_valid,
  output logic [511:0] ring_in_data,
  input  logic         ring_out_valid,
  input  logic [511:0] ring_out_data,
  output int           words_checked,
  output int           words_dropped
);

  import surat_qos_tb_pkg::*;

  logic         sent_valid [3];
  logic [511:0] sent_data [3];
  logic [8:0]   reset_history;          // rrst_n of the last nine samples
  logic [511:0] last_out_data;
  bit           last_clean;
  longint       samples;

  initial begin
    for (int i = 0; i < 3; i++) begin
      sent_valid[i] = 1'b0;
      sent_data[i] = '0;
    end
    reset_history = '0;
    last_out_data = '0;
    last_clean = 1'b0;
    samples = 0;
    words_checked = 0;
    words_dropped = 0;
    ring_in_valid = 1'b0;
    for (int i = 0; i < 16; i++)
      ring_in_data[32 * i +: 32] = $urandom;
  end

  // Sample n holds the word that the DUT took at this edge and the output that
  // it showed before it. The output at sample n must be the word of sample n-2.
  // Close to a reset edge the three-flop synchronizer leaves the cycle open, so
  // a word may then be dropped, but never changed.
  always @(posedge rclk) begin
    bit clean;
    bit in_reset;
    samples++;
    reset_history = {reset_history[7:0], rrst_n};
    sent_valid[2] = sent_valid[1];
    sent_data[2] = sent_data[1];
    sent_valid[1] = sent_valid[0];
    sent_data[1] = sent_data[0];
    sent_valid[0] = ring_in_valid;
    sent_data[0] = ring_in_data;
    clean = reset_history == 9'h1ff;
    in_reset = reset_history[6:0] == 7'h00;

    if (in_reset && samples > 8 && ring_out_valid)
      fail("ring_out_valid is high while the rclk domain is in reset");

    if (clean) begin
      if (ring_out_valid != sent_valid[2])
        fail($sformatf("ring_out_valid %0d, expected %0d two rclk cycles after ring_in", ring_out_valid, sent_valid[2]));
      else if (ring_out_valid && ring_out_data != sent_data[2])
        fail($sformatf("ring_out_data %h differs from the ring_in word two rclk cycles earlier %h",
                       ring_out_data[63:0], sent_data[2][63:0]));
      else if (ring_out_valid)
        words_checked++;
      if (!ring_out_valid && last_clean && ring_out_data != last_out_data)
        fail("ring_out_data changed while ring_out_valid was low");
    end else if (!in_reset && samples > 8) begin
      if (ring_out_valid && !(sent_valid[2] && ring_out_data == sent_data[2]))
        fail("ring word changed or invented around an rclk reset");
      if (!ring_out_valid && sent_valid[2])
        words_dropped++;
    end

    last_clean = clean;
    last_out_data = ring_out_data;

    ring_in_valid <= toggle || $urandom_range(99, 0) < valid_pct;
    if (toggle)
      ring_in_data <= ~ring_in_data;
    else
      for (int i = 0; i < 16; i++)
        ring_in_data[32 * i +: 32] <= $urandom;
  end

endmodule
