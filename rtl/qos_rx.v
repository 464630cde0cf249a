// Adapter RX register, drop check and link credit return.
module qos_rx (
  input          clk,
  input          rst,
  input          scan_en,
  input          rx_open,

  // ADAPTER RX
  input          ucie_rx_valid,
  input  [255:0] ucie_rx_data,
  input  [6:0]   ucie_rx_tag,
  input          ucie_rx_beat,
  input          ucie_rx_err,
  input          ucie_rx_credit,

  // TAG AND BUFFER STATE
  input  [127:0] tag_read,              // tag outstanding as a read
  input  [127:0] tag_two,               // tag holds a 64-byte read
  input  [255:0] present,               // beat {tag, beat} has arrived

  // RX REGISTER
  output             rx_valid,
  output reg [6:0]   rx_tag,
  output reg         rx_beat,
  output reg         rx_err,
  output reg [255:0] rx_data,
  output             rx_accept,

  output             crd_ret,
  output reg [15:0]  drops
);

  // RX REGISTER
  // No pin meets a reset or an enable. rx_open is applied behind the flops from a copy one
  // cycle late, and each reader of rx_tag, rx_beat, rx_err and rx_data qualifies it with
  // rx_valid or rx_accept in the same cycle.
  reg       rx_live;                    // rx_open of the beat in the register
  reg       valid_in;
  reg       credit_in;
  reg [6:0] check_tag;                  // own copy of the tag for the drop check
  wire      rx_data_clk;

  qos_icg rx_data_gate (
    .clk     (clk),
    .en      (ucie_rx_valid),
    .scan_en (scan_en),
    .gclk    (rx_data_clk)
  );

  // check_tag sits on the gated clock so that synthesis cannot merge it into rx_tag, whose
  // load in the other units the drop check must not wait for.
  always @(posedge rx_data_clk) begin
    rx_data   <= ucie_rx_data;
    check_tag <= ucie_rx_tag;
  end

  always @(posedge clk) begin
    rx_live   <= rx_open;
    valid_in  <= ucie_rx_valid;
    credit_in <= ucie_rx_credit;
    rx_tag    <= ucie_rx_tag;
    rx_beat   <= ucie_rx_beat;
    rx_err    <= ucie_rx_err;
  end

  assign rx_valid = valid_in & rx_live;

  // DROP CHECK
  // The lookups run in two steps: the high tag bits pick one of eight entries for each value
  // of the low bits, and the low bits then pick one of those sixteen. The low decoder runs
  // beside the first step, so only the high decoder is in the path.
  wire [7:0]  tag_high = 8'b0000_0001 << check_tag[6:4];
  wire [15:0] tag_low  = 16'b0000_0000_0000_0001 << check_tag[3:0];

  wire [15:0] read_of_low;
  wire [15:0] two_of_low;
  wire [15:0] arrived_0_of_low;
  wire [15:0] arrived_1_of_low;

  genvar i;
  genvar j;
  generate
    for (i = 0; i < 16; i = i + 1) begin : low_column
      wire [7:0] read_entry;
      wire [7:0] two_entry;
      wire [7:0] arrived_0_entry;
      wire [7:0] arrived_1_entry;

      for (j = 0; j < 8; j = j + 1) begin : high_row
        assign read_entry[j]      = tag_read[16*j + i];
        assign two_entry[j]       = tag_two[16*j + i];
        assign arrived_0_entry[j] = present[2*(16*j + i)];
        assign arrived_1_entry[j] = present[2*(16*j + i) + 1];
      end

      assign read_of_low[i]      = |(tag_high & read_entry);
      assign two_of_low[i]       = |(tag_high & two_entry);
      assign arrived_0_of_low[i] = |(tag_high & arrived_0_entry);
      assign arrived_1_of_low[i] = |(tag_high & arrived_1_entry);
    end
  endgenerate

  wire rx_outstanding = |(tag_low & read_of_low);
  wire rx_two         = |(tag_low & two_of_low);
  wire rx_arrived_0   = |(tag_low & arrived_0_of_low);
  wire rx_arrived_1   = |(tag_low & arrived_1_of_low);
  wire rx_beat_legal  = ~rx_beat | rx_two;
  wire rx_duplicate   = rx_beat ? rx_arrived_1 : rx_arrived_0;

  assign rx_accept = rx_valid & rx_outstanding & rx_beat_legal & ~rx_duplicate;

  // The count follows one cycle behind the drop.
  reg rx_dropped;

  always @(posedge clk) begin
    if (rst) begin
      rx_dropped <= 1'b0;
    end else begin
      rx_dropped <= rx_valid & ~rx_accept;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      drops <= 16'd0;
    end else if (rx_dropped && drops != 16'hffff) begin
      drops <= drops + 16'd1;
    end
  end

  // LINK CREDITS
  assign crd_ret = credit_in & rx_live;

endmodule
