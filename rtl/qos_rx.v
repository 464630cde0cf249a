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
  output reg         rx_valid,
  output reg [6:0]   rx_tag,
  output reg         rx_beat,
  output reg         rx_err,
  output reg [255:0] rx_data,
  output             rx_accept,

  output reg         crd_ret,
  output reg [15:0]  drops
);

  // RX REGISTER
  wire rx_load = rx_open & ucie_rx_valid;
  wire rx_data_clk;

  qos_icg rx_data_gate (
    .clk     (clk),
    .en      (rx_load),
    .scan_en (scan_en),
    .gclk    (rx_data_clk)
  );

  always @(posedge rx_data_clk) begin
    rx_data <= ucie_rx_data;
  end

  always @(posedge clk) begin
    if (rst) begin
      rx_valid <= 1'b0;
    end else begin
      rx_valid <= rx_load;
    end
  end

  always @(posedge clk) begin
    if (rx_load) begin
      rx_tag  <= ucie_rx_tag;
      rx_beat <= ucie_rx_beat;
      rx_err  <= ucie_rx_err;
    end
  end

  // DROP CHECK
  wire rx_outstanding = tag_read[rx_tag];
  wire rx_beat_legal  = ~rx_beat | tag_two[rx_tag];
  wire rx_duplicate   = present[{rx_tag, rx_beat}];

  assign rx_accept = rx_valid & rx_outstanding & rx_beat_legal & ~rx_duplicate;

  wire rx_drop = rx_valid & ~rx_accept;

  always @(posedge clk) begin
    if (rst) begin
      drops <= 16'd0;
    end else if (rx_drop && drops != 16'hffff) begin
      drops <= drops + 16'd1;
    end
  end

  // LINK CREDITS
  always @(posedge clk) begin
    if (rst) begin
      crd_ret <= 1'b0;
    end else begin
      crd_ret <= rx_open & ucie_rx_credit;
    end
  end

endmodule
