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

  localparam int JUDGE_AFTER = 8;       // samples before the first reset has acted

  logic         sent_valid [3];
  logic [511:0] sent_data [3];
  logic [5:0]   reset_history;          // rrst_n as sampled at this edge and the five before
  logic [511:0] last_out_data;
  bit           word_seen;
  longint       samples;
  random_stream ring_random;
  int           seed;

  initial begin
    for (int i = 0; i < 3; i++) begin
      sent_valid[i] = 1'b0;
      sent_data[i] = '0;
    end
    reset_history = '0;
    last_out_data = '0;
    word_seen = 1'b0;
    samples = 0;
    words_checked = 0;
    words_dropped = 0;
    ring_in_valid = 1'b0;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    ring_random = new(64'(seed) ^ 64'h5249_4e47_0000_0000);
    for (int i = 0; i < 16; i++)
      ring_in_data[32 * i +: 32] = ring_random.next();
  end

  // Sample n holds the word that the DUT takes at this edge and the output that
  // it showed before it, so the output at sample n must be the word of sample
  // n-2. A word must pass when rrst_n was sampled high at the three edges
  // before its own, since the synchronizer has then released the reset, and
  // at its own edge and the two until its output, since no reset can have
  // reached it yet. Any other word may be dropped, never changed. The output
  // must be low when rrst_n was sampled low at both the third and the fourth
  // edge before it.
  always @(posedge rclk) begin
    bit must_pass;
    bit in_reset;
    samples++;
    reset_history = {reset_history[4:0], rrst_n};
    sent_valid[2] = sent_valid[1];
    sent_data[2] = sent_data[1];
    sent_valid[1] = sent_valid[0];
    sent_data[1] = sent_data[0];
    sent_valid[0] = ring_in_valid;
    sent_data[0] = ring_in_data;
    must_pass = reset_history == 6'h3f;
    in_reset = reset_history[4:3] == 2'b00;

    if (samples > JUDGE_AFTER) begin
      if (in_reset && ring_out_valid)
        fail("ring_out_valid is high while the rclk domain is in reset");
      if (ring_out_valid && !sent_valid[2])
        fail("ring_out_valid is high, but no word was taken two rclk cycles earlier");
      else if (ring_out_valid && ring_out_data != sent_data[2])
        fail($sformatf("ring_out_data %h differs from the ring_in word two rclk cycles earlier %h",
                       ring_out_data[63:0], sent_data[2][63:0]));
      else if (ring_out_valid)
        words_checked++;
      if (must_pass && sent_valid[2] && !ring_out_valid)
        fail("a ring word taken with rrst_n high for three rclk cycles before it was dropped");
      else if (sent_valid[2] && !ring_out_valid)
        words_dropped++;
      if (!ring_out_valid && word_seen && ring_out_data != last_out_data)
        fail("ring_out_data changed while ring_out_valid was low");
      if (ring_out_valid)
        word_seen = 1'b1;
    end

    last_out_data = ring_out_data;

    ring_in_valid <= toggle || ring_random.range(99, 0) < valid_pct;
    if (toggle)
      ring_in_data <= ~ring_in_data;
    else
      for (int i = 0; i < 16; i++)
        ring_in_data[32 * i +: 32] <= ring_random.next();
  end

endmodule
