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
  /* verilator lint_off UNUSEDSIGNAL */
  input  [1:0]    take_hold,                    // unused, see the notes on the return side
  input           take_cfg,                     // unused, see the notes on the return side
  input           take_blank,                   // unused, see the notes on the return side
  /* verilator lint_on UNUSEDSIGNAL */
  input  [6:0]    take_tag,
  input           take_beat,
  input  [31:0]   take_cfg_data,                // configuration word of the beat in the R stage

  input           rel_valid,
  input  [6:0]    rel_tag,

  // BUFFER STATE
  output reg [255:0] present,
  output reg [1:0]   hold_valid,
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

  reg  [6:0]   hold_tag_0;
  reg  [6:0]   hold_tag_1;
  reg          hold_beat_0;
  reg          hold_beat_1;
  reg  [255:0] hold_data_0;
  reg  [255:0] hold_data_1;
  reg          hold_old;                 // index of the older entry

  wire [1:0] hold_bank_0  = {hold_tag_0[1] ^ hold_beat_0, hold_tag_0[0]};
  wire [1:0] hold_bank_1  = {hold_tag_1[1] ^ hold_beat_1, hold_tag_1[0]};
  wire [5:0] hold_entry_0 = {hold_tag_0[6:2], hold_beat_0};
  wire [5:0] hold_entry_1 = {hold_tag_1[6:2], hold_beat_1};

  assign hold_tag        = {hold_tag_1, hold_tag_0};
  assign hold_beat       = {hold_beat_1, hold_beat_0};
  assign hold_block      = hold_valid[0] & hold_valid[1];
  assign hold_block_bank = hold_old ? hold_bank_1 : hold_bank_0;

  // HOLDING BUFFER RETIREMENT
  // qos_rout reads no bank that holds an entry, so an entry always retires into its bank,
  // unless the older entry has the same bank and goes first.
  wire same_bank = hold_bank_0 == hold_bank_1;

  wire [1:0] retire;

  assign retire[0] = hold_valid[0] & ~(hold_valid[1] & same_bank & hold_old);
  assign retire[1] = hold_valid[1] & ~(hold_valid[0] & same_bank & ~hold_old);

  wire [3:0] held;
  wire [3:0] retire_0_into;
  wire [3:0] retire_1_into;

  genvar b;
  generate
    for (b = 0; b < 4; b = b + 1) begin : retire_decode
      assign held[b]          = (hold_valid[0] & (hold_bank_0 == b)) | (hold_valid[1] & (hold_bank_1 == b));
      assign retire_0_into[b] = retire[0] & (hold_bank_0 == b);
      assign retire_1_into[b] = retire[1] & (hold_bank_1 == b);
    end
  endgenerate

  // READS
  // A bypass beat was written into its bank last cycle and is read back now, or, if its bank
  // was busy, it is served from the holding buffer.
  reg        pass_held;                  // the RX beat of last cycle went to the holding buffer
  reg        pass_slot;                  // and to this entry

  wire [1:0] take_bank_number = {take_tag[1] ^ take_beat, take_tag[0]};
  wire [3:0] read_bank        = take_bank | ({4{take_bypass & ~pass_held}} & (4'b0001 << take_bank_number));
  wire       read_hold        = take_bypass & pass_held;

  // RX WRITE
  // An accepted beat is written whenever its bank is free and held otherwise.
  wire rx_to_hold = rx_accept & (held[rx_bank] | read_bank[rx_bank]);

  // BANKS
  generate
    for (b = 0; b < 4; b = b + 1) begin : bank
      wire         read        = read_bank[b];
      wire         write_rx    = rx_accept & (rx_bank == b) & ~held[b];
      wire [5:0]   hold_addr   = retire_1_into[b] ? hold_entry_1 : hold_entry_0;
      wire [5:0]   write_addr  = held[b] ? hold_addr : rx_entry;
      wire [255:0] write_data  = ({256{retire_0_into[b]}} & hold_data_0)
                               | ({256{retire_1_into[b]}} & hold_data_1)
                               | ({256{~held[b]}} & rx_data);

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
  // At most one entry remains after retirement, so a new entry always finds a slot. Every
  // accepted beat is copied into the free slot, and the slot becomes valid only when the beat
  // is held, which keeps the late bank and bypass decisions off the clock gates.
  wire [1:0] hold_remain = hold_valid & ~retire;
  wire       hold_slot   = hold_remain[0];
  wire [1:0] hold_copy   = {rx_accept & hold_slot, rx_accept & ~hold_slot};
  wire [1:0] hold_load   = {rx_to_hold & hold_slot, rx_to_hold & ~hold_slot};

  always @(posedge clk) begin
    if (rst) begin
      hold_valid <= 2'b00;
      hold_old   <= 1'b0;
    end else begin
      hold_valid <= hold_remain | hold_load;
      hold_old   <= hold_remain[1];
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      pass_held <= 1'b0;
    end else begin
      pass_held <= rx_to_hold;
    end
  end

  always @(posedge clk) begin
    pass_slot <= hold_slot;
  end

  always @(posedge clk) begin
    if (hold_copy[0]) begin
      hold_tag_0  <= rx_tag;
      hold_beat_0 <= rx_beat;
    end
    if (hold_copy[1]) begin
      hold_tag_1  <= rx_tag;
      hold_beat_1 <= rx_beat;
    end
  end

  wire hold_clk_0;
  wire hold_clk_1;

  qos_icg hold_gate_0 (
    .clk     (clk),
    .en      (hold_copy[0]),
    .scan_en (scan_en),
    .gclk    (hold_clk_0)
  );

  qos_icg hold_gate_1 (
    .clk     (clk),
    .en      (hold_copy[1]),
    .scan_en (scan_en),
    .gclk    (hold_clk_1)
  );

  always @(posedge hold_clk_0) begin
    hold_data_0 <= rx_data;
  end

  always @(posedge hold_clk_1) begin
    hold_data_1 <= rx_data;
  end

`ifndef SYNTHESIS
  always @(posedge clk) begin
    if (!rst) begin
      assert ((read_bank & held) == 4'd0);
      assert (!(hold_remain[0] && hold_remain[1]));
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

  always @(posedge clk) begin
    if (rx_accept) begin
      beat_error[{rx_tag, rx_beat}] <= rx_err;
    end
  end

  // STAGE DATA
  // A beat served from the holding buffer reaches R through this register, bank beats
  // straight from the macro outputs.
  wire stage_clk;
  reg  [255:0] stage_data;
  reg  [3:0]   bank_sel;
  reg          stage_sel;
  reg  [6:0]   stage_tag;
  reg          stage_beat;

  qos_icg stage_gate (
    .clk     (clk),
    .en      (read_hold),
    .scan_en (scan_en),
    .gclk    (stage_clk)
  );

  always @(posedge stage_clk) begin
    stage_data <= pass_slot ? hold_data_1 : hold_data_0;
  end

  always @(posedge clk) begin
    if (rst) begin
      bank_sel  <= 4'd0;
      stage_sel <= 1'b0;
    end else begin
      bank_sel  <= read_bank;
      stage_sel <= read_hold;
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
