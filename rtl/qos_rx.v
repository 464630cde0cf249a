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
  // Every pin loads its flop in every cycle, and rx_open is applied behind the flops from a
  // copy one cycle late, so that no pin meets the reset or the enable. Each reader of rx_tag,
  // rx_beat, rx_err and rx_data qualifies it with rx_valid or rx_accept in the same cycle.
  reg rx_live;                          // rx_open of the beat in the register
  reg valid_in;
  reg credit_in;
  wire rx_data_clk;

  qos_icg rx_data_gate (
    .clk     (clk),
    .en      (ucie_rx_valid),
    .scan_en (scan_en),
    .gclk    (rx_data_clk)
  );

  always @(posedge rx_data_clk) begin
    rx_data <= ucie_rx_data;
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

  // The drop check takes the tag as two one-hot groups from its own flops, so that the
  // lookups wait neither for a decoder nor for the load on rx_tag in the other units. The
  // decoder is the only logic left between ucie_rx_tag and a flop.
  reg [7:0]  tag_high;
  reg [15:0] tag_low;

  always @(posedge clk) begin
    tag_high <= 8'b0000_0001 << ucie_rx_tag[6:4];
    tag_low  <= 16'b0000_0000_0000_0001 << ucie_rx_tag[3:0];
  end

  // DROP CHECK
  wire [127:0] tag_line;

  genvar i;
  generate
    for (i = 0; i < 128; i = i + 1) begin : tag_decode
      assign tag_line[i] = tag_high[i / 16] & tag_low[i % 16];
    end
  endgenerate

  wire [127:0] present_0;
  wire [127:0] present_1;

  generate
    for (i = 0; i < 128; i = i + 1) begin : present_split
      assign present_0[i] = present[2*i];
      assign present_1[i] = present[2*i + 1];
    end
  endgenerate

  wire rx_outstanding = |(tag_line & tag_read);
  wire rx_two         = |(tag_line & tag_two);
  wire rx_arrived_0   = |(tag_line & present_0);
  wire rx_arrived_1   = |(tag_line & present_1);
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
