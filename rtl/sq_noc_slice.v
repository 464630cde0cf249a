// AR and R register slices between one module's NoC pins and its partition.
module sq_noc_slice (
  input          clk,
  input          rst,
  input          rst_next,              // the lclk reset of the next cycle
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
  // AR ready and R valid are cleared from rst_next, a cycle ahead of rst, so that both pins
  // are low in every cycle in which rst is high.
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
      ar_ready_q <= ~ar_skid_next & ~hold & ~rst_next;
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
  // The partition registers part_r_ready and sends a beat in every cycle in which
  // part_r_valid is high, without a ready of its own cycle, so every such beat is taken here.
  // A beat arrives two cycles after the ready that allowed it. Ready is raised only while the
  // main register and three skid entries have room for the beats that the last two readies
  // allowed and one more, which keeps one beat a cycle flowing while the pins are ready.
  localparam R_BITS = 267;
  localparam R_SKID = 3;

  wire [R_BITS-1:0] r_in = {part_r_id, part_r_data, part_r_resp, part_r_last};

  reg                      r_main_valid;
  reg  [R_BITS-1:0]        r_main;
  wire [R_BITS*R_SKID-1:0] r_skid;
  reg  [1:0]               r_skid_count;
  reg  [1:0]               r_skid_head;
  reg  [1:0]               r_skid_tail;
  reg                      r_ready_q;
  reg                      r_ready_last;     // r_ready_q of the cycle before

  wire r_main_free = ~r_main_valid | pin_r_ready;
  wire r_from_skid = r_main_free & (r_skid_count != 2'd0);
  wire r_main_load = r_main_free & ((r_skid_count != 2'd0) | part_r_valid);
  wire r_skid_push = part_r_valid & ~(r_main_free & (r_skid_count == 2'd0));

  wire       r_main_valid_next = ~r_main_free | r_main_load;
  wire [1:0] r_skid_count_next = r_skid_count + {1'b0, r_skid_push} - {1'b0, r_from_skid};
  wire [2:0] r_booked_next     = {2'd0, r_main_valid_next} + {1'b0, r_skid_count_next}
                               + {2'd0, r_ready_q} + {2'd0, r_ready_last};

  wire [1:0] r_skid_head_next = (r_skid_head == 2'd2) ? 2'd0 : r_skid_head + 2'd1;
  wire [1:0] r_skid_tail_next = (r_skid_tail == 2'd2) ? 2'd0 : r_skid_tail + 2'd1;

  always @(posedge clk) begin
    if (rst) begin
      r_main_valid <= 1'b0;
      r_skid_count <= 2'd0;
      r_skid_head <= 2'd0;
      r_skid_tail <= 2'd0;
      r_ready_q <= 1'b0;
      r_ready_last <= 1'b0;
    end else begin
      r_main_valid <= r_main_valid_next & ~rst_next;
      r_skid_count <= r_skid_count_next;
      if (r_from_skid) begin
        r_skid_head <= r_skid_head_next;
      end
      if (r_skid_push) begin
        r_skid_tail <= r_skid_tail_next;
      end
      r_ready_q <= r_booked_next <= 3'd3;
      r_ready_last <= r_ready_q;
    end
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
      assert (!(r_skid_push && !r_from_skid && r_skid_count == 2'd3));
    end
  end
`endif

  wire r_main_clk;

  qos_icg u_r_main_gate (
    .clk     (clk),
    .en      (r_main_load),
    .scan_en (scan_en),
    .gclk    (r_main_clk)
  );

  wire [R_BITS-1:0] r_skid_head_data = r_skid[R_BITS*r_skid_head +: R_BITS];

  always @(posedge r_main_clk) begin
    r_main <= r_from_skid ? r_skid_head_data : r_in;
  end

  genvar k;
  generate
    for (k = 0; k < R_SKID; k = k + 1) begin : r_skid_entry
      wire              entry_clk;
      reg  [R_BITS-1:0] data;

      qos_icg gate (
        .clk     (clk),
        .en      (r_skid_push & (r_skid_tail == k)),
        .scan_en (scan_en),
        .gclk    (entry_clk)
      );

      always @(posedge entry_clk) begin
        data <= r_in;
      end

      assign r_skid[R_BITS*k +: R_BITS] = data;
    end
  endgenerate

  assign part_r_ready = r_ready_q;
  assign pin_r_valid = r_main_valid;
  assign {pin_r_id, pin_r_data, pin_r_resp, pin_r_last} = r_main;

endmodule
