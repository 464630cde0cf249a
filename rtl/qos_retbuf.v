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

  // BEAT TAKEN INTO THE R STAGE
  input  [3:0]    take_bank,
  input           take_bypass,
  input  [1:0]    take_hold,
  input           take_cfg,
  input           take_blank,
  input  [6:0]    take_tag,
  input           take_beat,
  input  [31:0]   take_cfg_data,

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
  wire [1:0] rx_bank   = {rx_tag[1] ^ rx_beat, rx_tag[0]};
  wire [5:0] rx_entry  = {rx_tag[6:2], rx_beat};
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

  // R STAGE READS
  wire [3:0] read_bank = take_bank;

  // HOLDING BUFFER RETIREMENT
  // The older entry goes first. The younger one never retires into the older one's bank,
  // even when the older one is served to R, so that the bank write data select stays early.
  wire       old_valid    = hold_old ? hold_valid[1] : hold_valid[0];
  wire       young_valid  = hold_old ? hold_valid[0] : hold_valid[1];
  wire [1:0] old_bank     = hold_old ? hold_bank_1 : hold_bank_0;
  wire [1:0] young_bank   = hold_old ? hold_bank_0 : hold_bank_1;
  wire       old_served   = hold_old ? take_hold[1] : take_hold[0];
  wire       young_served = hold_old ? take_hold[0] : take_hold[1];

  wire retire_old   = old_valid & ~old_served & ~read_bank[old_bank];
  wire retire_young = young_valid & ~young_served & ~read_bank[young_bank] & ~(old_valid & (young_bank == old_bank));

  wire [1:0] retire = hold_old ? {retire_old, retire_young} : {retire_young, retire_old};

  wire [3:0] hold_for_bank;
  wire [3:0] hold_pick_1;
  wire [3:0] retire_into;

  genvar b;
  generate
    for (b = 0; b < 4; b = b + 1) begin : retire_decode
      assign hold_for_bank[b] = (old_valid & (old_bank == b)) | (young_valid & (young_bank == b));
      assign hold_pick_1[b]   = (old_valid & (old_bank == b)) ? hold_old : ~hold_old;
      assign retire_into[b]   = (retire[0] & (hold_bank_0 == b)) | (retire[1] & (hold_bank_1 == b));
    end
  endgenerate

  // RX WRITE
  // A bank with a held entry takes no RX write, even when the entry cannot retire in this
  // cycle, because its address and data select already point at the entry.
  wire rx_write   = rx_accept & ~take_bypass;
  wire rx_blocked = read_bank[rx_bank] | hold_for_bank[rx_bank];
  wire rx_to_bank = rx_write & ~rx_blocked;
  wire rx_to_hold = rx_write & rx_blocked;

  // BANKS
  generate
    for (b = 0; b < 4; b = b + 1) begin : bank
      wire         write_rx    = rx_to_bank & (rx_bank == b);
      wire         write_hold  = retire_into[b];
      wire [5:0]   hold_addr   = hold_pick_1[b] ? hold_entry_1 : hold_entry_0;
      wire [5:0]   write_addr  = hold_for_bank[b] ? hold_addr : rx_entry;
      wire [255:0] hold_word   = hold_pick_1[b] ? hold_data_1 : hold_data_0;
      wire [255:0] write_data  = hold_for_bank[b] ? hold_word : rx_data;

      qos_ram_64x256 ram (
        .clk       (clk),
        .ce        (read_bank[b] | write_rx | write_hold),
        .we        (~read_bank[b]),
        .addr      (read_bank[b] ? take_entry : write_addr),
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
  wire [1:0] hold_remain = hold_valid & ~retire & ~take_hold;
  wire       hold_slot   = hold_remain[0];
  wire [1:0] hold_load   = {rx_to_hold & hold_slot, rx_to_hold & ~hold_slot};

  always @(posedge clk) begin
    if (rst) begin
      hold_valid <= 2'b00;
      hold_old   <= 1'b0;
    end else begin
      hold_valid <= hold_remain | hold_load;
      if (!hold_remain[hold_old]) begin
        hold_old <= hold_remain[~hold_old] ? ~hold_old : hold_slot;
      end
    end
  end

  always @(posedge clk) begin
    if (hold_load[0]) begin
      hold_tag_0  <= rx_tag;
      hold_beat_0 <= rx_beat;
    end
    if (hold_load[1]) begin
      hold_tag_1  <= rx_tag;
      hold_beat_1 <= rx_beat;
    end
  end

  wire hold_clk_0;
  wire hold_clk_1;

  qos_icg hold_gate_0 (
    .clk     (clk),
    .en      (hold_load[0]),
    .scan_en (scan_en),
    .gclk    (hold_clk_0)
  );

  qos_icg hold_gate_1 (
    .clk     (clk),
    .en      (hold_load[1]),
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
  // Two entries always suffice: a full buffer bars R from the older entry's bank, so at
  // least one entry leaves in every cycle in which a new one may arrive.
  always @(posedge clk) begin
    if (!rst) begin
      assert (!(rx_to_hold && hold_remain[0] && hold_remain[1]));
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
  // Bypass, held, configuration and blank beats reach R through this register, and bank
  // beats straight from the macro outputs.
  wire stage_load = take_bypass | take_hold[0] | take_hold[1] | take_cfg | take_blank;
  wire stage_clk;
  reg  [255:0] stage_data;
  reg  [3:0]   bank_sel;
  reg          stage_sel;
  reg  [6:0]   stage_tag;
  reg          stage_beat;

  qos_icg stage_gate (
    .clk     (clk),
    .en      (stage_load),
    .scan_en (scan_en),
    .gclk    (stage_clk)
  );

  always @(posedge stage_clk) begin
    stage_data <= ({256{take_bypass}} & rx_data)
                | ({256{take_hold[0]}} & hold_data_0)
                | ({256{take_hold[1]}} & hold_data_1)
                | {224'd0, {32{take_cfg}} & take_cfg_data};
  end

  always @(posedge clk) begin
    if (rst) begin
      bank_sel  <= 4'd0;
      stage_sel <= 1'b0;
    end else begin
      bank_sel  <= read_bank;
      stage_sel <= stage_load;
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
                   | ({256{stage_sel}} & stage_data);

  assign beat_err = beat_error[{stage_tag, stage_beat}];

endmodule
