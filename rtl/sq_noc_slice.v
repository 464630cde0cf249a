// AR and R register slices between one module's NoC pins and its partition.
module sq_noc_slice (
  input          clk,
  input          rst,
  input          scan_en,
  input          hold,                  // keep AR ready low from the next cycle on
  output reg     ar_taken,              // an AR was accepted at the pins in the last cycle

  // AR PINS
  input          pin_ar_valid,
  output         pin_ar_ready,
  input  [7:0]   pin_ar_id,
  input  [47:0]  pin_ar_addr,
  input  [7:0]   pin_ar_len,
  input  [2:0]   pin_ar_size,
  input  [1:0]   pin_ar_burst,

  // AR PARTITION
  output         part_ar_valid,
  input          part_ar_ready,
  output [7:0]   part_ar_id,
  output [47:0]  part_ar_addr,
  output [7:0]   part_ar_len,
  output [2:0]   part_ar_size,
  output [1:0]   part_ar_burst,

  // R PARTITION
  input          part_r_valid,
  output         part_r_ready,
  input  [7:0]   part_r_id,
  input  [255:0] part_r_data,
  input  [1:0]   part_r_resp,
  input          part_r_last,

  // R PINS
  output         pin_r_valid,
  input          pin_r_ready,
  output [7:0]   pin_r_id,
  output [255:0] pin_r_data,
  output [1:0]   pin_r_resp,
  output         pin_r_last
);

  // AR SLICE
  // Each slice is a two-entry skid buffer with ready from a flop. The second entry
  // catches the transfer that arrives in the cycle in which the output stalls.
  localparam AR_BITS = 69;

  wire [AR_BITS-1:0] ar_in = {pin_ar_id, pin_ar_addr, pin_ar_len, pin_ar_size, pin_ar_burst};

  reg               ar_main_valid;
  reg [AR_BITS-1:0] ar_main;
  reg               ar_skid_valid;
  reg [AR_BITS-1:0] ar_skid;
  reg               ar_ready_q;

  wire ar_in_take = pin_ar_valid & ar_ready_q;
  wire ar_main_free = ~ar_main_valid | part_ar_ready;
  wire ar_skid_next = ar_skid_valid ? ~ar_main_free : (ar_in_take & ~ar_main_free);

  always @(posedge clk) begin
    if (rst) begin
      ar_main_valid <= 1'b0;
      ar_skid_valid <= 1'b0;
      ar_ready_q <= 1'b0;
      ar_taken <= 1'b0;
    end else begin
      if (ar_main_free) begin
        ar_main_valid <= ar_skid_valid | ar_in_take;
      end
      ar_skid_valid <= ar_skid_next;
      ar_ready_q <= ~ar_skid_next & ~hold;
      ar_taken <= ar_in_take;
    end
  end

  wire ar_main_clk;
  wire ar_skid_clk;

  qos_icg u_ar_main_gate (
    .clk     (clk),
    .en      (ar_main_free & (ar_skid_valid | ar_in_take)),
    .scan_en (scan_en),
    .gclk    (ar_main_clk)
  );

  qos_icg u_ar_skid_gate (
    .clk     (clk),
    .en      (ar_in_take & ~ar_main_free),
    .scan_en (scan_en),
    .gclk    (ar_skid_clk)
  );

  always @(posedge ar_main_clk) begin
    ar_main <= ar_skid_valid ? ar_skid : ar_in;
  end

  always @(posedge ar_skid_clk) begin
    ar_skid <= ar_in;
  end

  assign pin_ar_ready = ar_ready_q;
  assign part_ar_valid = ar_main_valid;
  assign {part_ar_id, part_ar_addr, part_ar_len, part_ar_size, part_ar_burst} = ar_main;

  // R SLICE
  localparam R_BITS = 267;

  wire [R_BITS-1:0] r_in = {part_r_id, part_r_data, part_r_resp, part_r_last};

  reg              r_main_valid;
  reg [R_BITS-1:0] r_main;
  reg              r_skid_valid;
  reg [R_BITS-1:0] r_skid;
  reg              r_ready_q;

  wire r_in_take = part_r_valid & r_ready_q;
  wire r_main_free = ~r_main_valid | pin_r_ready;
  wire r_skid_next = r_skid_valid ? ~r_main_free : (r_in_take & ~r_main_free);

  always @(posedge clk) begin
    if (rst) begin
      r_main_valid <= 1'b0;
      r_skid_valid <= 1'b0;
      r_ready_q <= 1'b0;
    end else begin
      if (r_main_free) begin
        r_main_valid <= r_skid_valid | r_in_take;
      end
      r_skid_valid <= r_skid_next;
      r_ready_q <= ~r_skid_next;
    end
  end

  wire r_main_clk;
  wire r_skid_clk;

  qos_icg u_r_main_gate (
    .clk     (clk),
    .en      (r_main_free & (r_skid_valid | r_in_take)),
    .scan_en (scan_en),
    .gclk    (r_main_clk)
  );

  qos_icg u_r_skid_gate (
    .clk     (clk),
    .en      (r_in_take & ~r_main_free),
    .scan_en (scan_en),
    .gclk    (r_skid_clk)
  );

  always @(posedge r_main_clk) begin
    r_main <= r_skid_valid ? r_skid : r_in;
  end

  always @(posedge r_skid_clk) begin
    r_skid <= r_in;
  end

  assign part_r_ready = r_ready_q;
  assign pin_r_valid = r_main_valid;
  assign {pin_r_id, pin_r_data, pin_r_resp, pin_r_last} = r_main;

endmodule
