// Return buffer: four banks, present bits and the write-holding buffer.
module qos_retbuf (
  input           clk,
  input           rst,
  input           scan_en,

  // BIST
  input           test_sel,
  input           test_ce,
  input           test_we,
  input  [7:0]    test_addr,
  input           test_bit,
  output [1023:0] bank_rdata,

  // ACCEPTED RX BEAT
  input           rx_accept,
  input  [6:0]    rx_tag,
  input           rx_beat,
  input           rx_err,
  input  [255:0]  rx_data,

  // BEAT PICKED LAST CYCLE
  input  [3:0]    take_bank,                    // bank read of a stored beat
  input           take_bypass,                  // the RX beat of last cycle
  input           hold_pick,                    // the entry is picked now, see STAGE DATA
  /* verilator lint_off UNUSEDSIGNAL */
  input  [1:0]    take_hold,                    // bit 0: the beat copied at hold_pick
  input           take_cfg,                     // unused, see the notes on the return side
  input           take_blank,                   // unused, see the notes on the return side
  /* verilator lint_on UNUSEDSIGNAL */
  input  [6:0]    take_tag,
  input           take_beat,
  input  [31:0]   take_cfg_data,                // configuration word of the beat in the R stage

  input           rel_valid,
  input  [6:0]    rel_tag,

  // BUFFER STATE
  // The holding buffer has one entry. The ports keep room for a second one, which stays empty.
  output reg [255:0] present,
  output [1:0]       hold_valid,
  output [13:0]      hold_tag,
  output [1:0]       hold_beat,
  output             hold_block,
  output [1:0]       hold_block_bank,

  // R STAGE DATA
  output [255:0]  beat_data,
  output          beat_err
);

  // ADDRESS MAPPING
  wire [1:0] rx_bank    = {rx_tag[1] ^ rx_beat, rx_tag[0]};
  wire [5:0] rx_entry   = {rx_tag[6:2], rx_beat};
  wire [5:0] take_entry = {take_tag[6:2], take_beat};

  reg          hold_full;
  reg  [6:0]   held_tag;
  reg          held_beat;
  reg  [255:0] hold_data;

  wire [1:0] hold_bank  = {held_tag[1] ^ held_beat, held_tag[0]};
  wire [5:0] hold_entry = {held_tag[6:2], held_beat};

  assign hold_valid      = {1'b0, hold_full};
  assign hold_tag        = {7'd0, held_tag};
  assign hold_beat       = {1'b0, held_beat};
  assign hold_block      = 1'b0;
  assign hold_block_bank = hold_bank;

  // HOLDING BUFFER
  // qos_rout reads no bank that holds the entry, nor the bank that the RX beat will enter as
  // the entry, so the entry always retires into its bank in the cycle after it was loaded and
  // one entry is enough.
  wire [3:0] held = {4{hold_full}} & (4'b0001 << hold_bank);

  // READS
  // A bypass beat was written into its bank last cycle and is read back now, or, if its bank
  // was busy, it is the entry of the holding buffer and is served from there.
  wire [1:0] take_bank_number = {take_tag[1] ^ take_beat, take_tag[0]};
  wire [3:0] read_bank        = take_bank | ({4{take_bypass & ~hold_full}} & (4'b0001 << take_bank_number));
  wire       read_hold        = take_bypass & hold_full;

  // RX WRITE
  // An accepted beat is written whenever its bank is free and held otherwise.
  wire rx_to_hold = rx_accept & (held[rx_bank] | read_bank[rx_bank]);

  // BANKS
  genvar b;
  generate
    for (b = 0; b < 4; b = b + 1) begin : bank
      wire         read        = read_bank[b];
      wire         write_rx    = rx_accept & (rx_bank == b) & ~held[b];
      wire [5:0]   write_addr  = held[b] ? hold_entry : rx_entry;
      wire [255:0] write_data  = held[b] ? hold_data : rx_data;

      qos_ram_64x256 ram (
        .clk       (clk),
        .ce        (read | held[b] | write_rx),
        .we        (~read),
        .addr      (read ? take_entry : write_addr),
        .wdata     (write_data),
        .rdata     (bank_rdata[b*256 +: 256]),
        .test_sel  (test_sel),
        .test_ce   (test_ce),
        .test_we   (test_we),
        .test_addr (test_addr),
        .test_bit  (test_bit)
      );
    end
  endgenerate

  // HOLDING BUFFER UPDATE
  always @(posedge clk) begin
    if (rst) begin
      hold_full <= 1'b0;
    end else begin
      hold_full <= rx_to_hold;
    end
  end

  always @(posedge clk) begin
    if (rx_to_hold) begin
      held_tag  <= rx_tag;
      held_beat <= rx_beat;
    end
  end

  wire hold_clk;

  qos_icg hold_gate (
    .clk     (clk),
    .en      (rx_to_hold),
    .scan_en (scan_en),
    .gclk    (hold_clk)
  );

  always @(posedge hold_clk) begin
    hold_data <= rx_data;
  end

  // CHECKS
  // Flops start at any value in a netlist simulation, so the checks wait for a first reset.
  // Synthesis drops reset_seen, which only the checks read.
  reg reset_seen;

  initial begin
    reset_seen = 1'b0;
  end

  always @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

`ifndef SYNTHESIS
  always @(posedge clk) begin
    if (reset_seen && !rst) begin
      assert ((read_bank & held) == 4'd0);
      assert (!(hold_pick && (!hold_full || read_hold)));
    end
  end
`endif

  // PRESENT AND ERROR BITS
  reg [255:0] beat_error;

  always @(posedge clk) begin
    if (rst) begin
      present <= 256'd0;
    end else begin
      if (rel_valid) begin
        present[{rel_tag, 1'b0}] <= 1'b0;
        present[{rel_tag, 1'b1}] <= 1'b0;
      end
      if (rx_accept) begin
        present[{rx_tag, rx_beat}] <= 1'b1;
      end
    end
  end

  // The error bit is written one cycle after its beat, still a cycle before the R stage of
  // that beat can read it.
  reg       error_write;
  reg [7:0] error_index;
  reg       error_value;

  always @(posedge clk) begin
    if (rst) begin
      error_write <= 1'b0;
    end else begin
      error_write <= rx_accept;
    end
  end

  always @(posedge clk) begin
    error_index <= {rx_tag, rx_beat};
    error_value <= rx_err;
  end

  always @(posedge clk) begin
    if (error_write) begin
      beat_error[error_index] <= error_value;
    end
  end

  // STAGE DATA
  // A beat served from the holding buffer reaches R through this register, bank beats
  // straight from the macro outputs. An entry that qos_rout picks as a late beat is copied
  // in its pick cycle and kept for two cycles. No bypass read can load the register in
  // between, since the bypass lost the pick before a late beat and loses it to one.
  wire stage_clk;
  reg  [255:0] stage_data;
  reg  [3:0]   bank_sel;
  reg          stage_sel;
  reg  [6:0]   stage_tag;
  reg          stage_beat;

  qos_icg stage_gate (
    .clk     (clk),
    .en      (read_hold | hold_pick),
    .scan_en (scan_en),
    .gclk    (stage_clk)
  );

  always @(posedge stage_clk) begin
    stage_data <= hold_data;
  end

  always @(posedge clk) begin
    if (rst) begin
      bank_sel  <= 4'd0;
      stage_sel <= 1'b0;
    end else begin
      bank_sel  <= read_bank;
      stage_sel <= read_hold | take_hold[0];
    end
  end

  always @(posedge clk) begin
    stage_tag  <= take_tag;
    stage_beat <= take_beat;
  end

  // R STAGE OUTPUT
  assign beat_data = ({256{bank_sel[0]}} & bank_rdata[255:0])
                   | ({256{bank_sel[1]}} & bank_rdata[511:256])
                   | ({256{bank_sel[2]}} & bank_rdata[767:512])
                   | ({256{bank_sel[3]}} & bank_rdata[1023:768])
                   | ({256{stage_sel}} & stage_data)
                   | {224'd0, take_cfg_data};

  assign beat_err = beat_error[{stage_tag, stage_beat}];

endmodule
