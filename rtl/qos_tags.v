// Free tags, tag context and the per-tenant order lists.
module qos_tags #(
  parameter TENANTS = 16
) (
  input                    clk,
  input                    rst,

  // BIST
  input                    test_sel,
  input                    test_ce,
  input                    test_we,
  input  [7:0]             test_addr,
  input                    test_bit,
  output [63:0]            ctx_rf_rdata,

  // FREE TAGS
  output                   tag_avail,
  output [6:0]             tag_next,
  input                    tag_pop,
  output [7:0]             free_count,

  // PICKED REQUESTS
  input                    iss_valid,
  input  [6:0]             iss_tag,
  input  [4:0]             iss_tenant,
  input  [1:0]             iss_kind,
  input                    iss_two,
  input  [7:0]             iss_len,
  input  [7:0]             iss_id,

  // RELEASE
  input                    rel_valid,
  input  [6:0]             rel_tag,

  // ARRIVALS
  input                    rx_accept,
  input  [6:0]             rx_tag,
  input                    rx_beat,
  input  [255:0]           present,

  // TAG STATE FOR THE DROP CHECK
  output [127:0]           tag_read,
  output [127:0]           tag_two,

  // ORDER-LIST HEADS
  output [TENANTS-1:0]     head_valid,
  output [7*TENANTS-1:0]   head_tag,
  output [2*TENANTS-1:0]   head_kind,
  output [TENANTS-1:0]     head_two,
  output [2*TENANTS-1:0]   head_arrived,
  input  [TENANTS-1:0]     head_advance,

  // CONTEXT READ
  input                    ctx_ren,
  input  [6:0]             ctx_raddr,
  output [7:0]             ctx_id,
  output [7:0]             ctx_len,
  output [4:0]             ctx_tenant
);

  localparam KIND_READ = 2'd0;

  genvar i;
  genvar t;
  genvar j;

  // FREE TAGS
  // The free map holds every free tag, the offered one included. A popped tag leaves the map
  // one cycle later and is masked from the pick until then, so that tag_pop, which the
  // scheduler settles late in its cycle, reaches only the offer register.
  reg  [127:0] free_map;
  reg  [6:0]   offer_tag;
  reg          offer_valid;
  reg  [6:0]   popped_tag;
  reg          popped_valid;
  reg  [7:0]   free_total;

  wire [127:0] offer_bit;
  wire [127:0] popped_bit;
  wire [127:0] release_bit;

  generate
    for (i = 0; i < 128; i = i + 1) begin : free_decode
      assign offer_bit[i]   = offer_valid & (offer_tag == i);
      assign popped_bit[i]  = popped_valid & (popped_tag == i);
      assign release_bit[i] = rel_valid & (rel_tag == i);
    end
  endgenerate

  wire [127:0] candidate = free_map & ~offer_bit & ~popped_bit;

  // Lowest candidate, in groups of 16
  wire [7:0]  group_any;
  wire [31:0] group_index;

  generate
    for (i = 0; i < 8; i = i + 1) begin : pick_group
      wire [15:0] bits = candidate[16*i +: 16];
      reg  [3:0]  lowest;
      integer     k;

      always @(*) begin
        lowest = 4'd0;
        for (k = 15; k >= 0; k = k - 1) begin
          if (bits[k]) begin
            lowest = k[3:0];
          end
        end
      end

      assign group_any[i]          = |bits;
      assign group_index[4*i +: 4] = lowest;
    end
  endgenerate

  reg [2:0] pick_group_number;
  integer   g;

  always @(*) begin
    pick_group_number = 3'd0;
    for (g = 7; g >= 0; g = g - 1) begin
      if (group_any[g]) begin
        pick_group_number = g[2:0];
      end
    end
  end

  wire       pick_found = |group_any;
  wire [6:0] pick_tag   = {pick_group_number, group_index[4*pick_group_number +: 4]};
  wire       offer_load = ~offer_valid | tag_pop;

  always @(posedge clk) begin
    if (rst) begin
      free_map     <= {128{1'b1}};
      offer_valid  <= 1'b1;
      offer_tag    <= 7'd0;
      popped_valid <= 1'b0;
      free_total   <= 8'd128;
    end else begin
      free_map     <= (free_map & ~popped_bit) | release_bit;
      popped_valid <= tag_pop;
      free_total   <= free_total + {7'd0, rel_valid} - {7'd0, tag_pop};
      if (offer_load) begin
        offer_valid <= pick_found | rel_valid;
        offer_tag   <= pick_found ? pick_tag : rel_tag;
      end
    end
  end

  always @(posedge clk) begin
    popped_tag <= offer_tag;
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
      assert (!(tag_pop && !offer_valid));
      assert (!(rel_valid && free_map[rel_tag]));
    end
  end
`endif

  assign tag_avail  = offer_valid;
  assign tag_next   = offer_tag;
  assign free_count = free_total;

  // TAG CONTEXT
  qos_rf_128x64 context_rf (
    .clk       (clk),
    .wen       (iss_valid),
    .waddr     (iss_tag),
    .wdata     ({40'd0, iss_tenant, iss_kind, iss_two, iss_len, iss_id}),
    .ren       (ctx_ren),
    .raddr     (ctx_raddr),
    .rdata     (ctx_rf_rdata),
    .test_sel  (test_sel),
    .test_ce   (test_ce),
    .test_we   (test_we),
    .test_addr (test_addr),
    .test_bit  (test_bit)
  );

  assign ctx_id     = ctx_rf_rdata[7:0];
  assign ctx_len    = ctx_rf_rdata[15:8];
  assign ctx_tenant = ctx_rf_rdata[23:19];

  // PER-TAG STATE
  // A kind is written when its tag is issued, and the free map tells a free tag apart.
  reg [255:0] kind_of_tag;
  reg [127:0] two_of_tag;
  reg [895:0] link;

  // Stores at a variable offset are written per element: Yosys turns the indexed form into a
  // shift whose netlist simulates wrongly in Verilator.
  integer tag_index;

  always @(posedge clk) begin
    for (tag_index = 0; tag_index < 128; tag_index = tag_index + 1) begin
      if (iss_valid && iss_tag == tag_index[6:0]) begin
        kind_of_tag[2*tag_index +: 2] <= iss_kind;
        two_of_tag[tag_index]         <= iss_two;
      end
    end
  end

  generate
    for (i = 0; i < 128; i = i + 1) begin : tag_state
      assign tag_read[i] = ~free_map[i] & (kind_of_tag[2*i +: 2] == KIND_READ);
    end
  endgenerate

  assign tag_two = two_of_tag;

  // ARRIVALS
  wire [1:0] arrival_bit = {rx_beat, ~rx_beat};

  // ORDER LISTS
  // Each list keeps its first three entries in flops: head and second with their kind, length
  // and arrived beats, the third as a tag alone. When a head has been taken, the second moves
  // up, the third becomes the second with its state read by tag, and the link of the third
  // gives the new third. Both reads index by the same flopped tag, so neither waits on the
  // other.
  reg  [TENANTS-1:0]   list_head_valid;
  reg  [7*TENANTS-1:0] list_head;
  reg  [2*TENANTS-1:0] list_head_kind;
  reg  [TENANTS-1:0]   list_head_two;
  reg  [2*TENANTS-1:0] list_head_arrived;
  reg  [TENANTS-1:0]   list_second_valid;
  reg  [7*TENANTS-1:0] list_second;
  reg  [2*TENANTS-1:0] list_second_kind;
  reg  [TENANTS-1:0]   list_second_two;
  reg  [2*TENANTS-1:0] list_second_arrived;
  reg  [TENANTS-1:0]   list_third_valid;
  reg  [7*TENANTS-1:0] list_third;
  reg  [7*TENANTS-1:0] list_tail;

  // A head taken for the last time stays in its flops for one more cycle, and the second
  // entry stands in for it, so that the late pick of qos_rout only loads these flops. The
  // copy that drives the head view alone resets to ones, because synthesis merges flops that
  // are alike. Both entries are empty in reset and in the first cycle after it, so the view
  // shows an empty list either way. Without a reset, its unknown start value reaches
  // noc_r_valid in a four-state netlist simulation, since the view multiplexer and the pick
  // feed it back to itself.
  reg [TENANTS-1:0] taken;
  reg [TENANTS-1:0] taken_view;

  always @(posedge clk) begin
    if (rst) begin
      taken <= {TENANTS{1'b0}};
    end else begin
      taken <= head_advance;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      taken_view <= {TENANTS{1'b1}};
    end else begin
      taken_view <= head_advance;
    end
  end

  // Lookup for the tenant whose head was taken
  wire [6:0] lookup_index;

  generate
    for (j = 0; j < 7; j = j + 1) begin : lookup_index_bit
      wire [TENANTS-1:0] column;
      for (t = 0; t < TENANTS; t = t + 1) begin : tenant
        assign column[t] = taken[t] & list_third[7*t + j];
      end
      assign lookup_index[j] = |column;
    end
  endgenerate

  wire [127:0] lookup_line;

  generate
    for (i = 0; i < 128; i = i + 1) begin : lookup_decode
      assign lookup_line[i] = lookup_index == i;
    end
  endgenerate

  wire [6:0] lookup_next;
  wire [1:0] lookup_kind;
  wire       lookup_two;
  wire [1:0] lookup_arrived;
  wire [1:0] lookup_present;

  generate
    for (j = 0; j < 7; j = j + 1) begin : lookup_link_bit
      wire [127:0] column;
      for (i = 0; i < 128; i = i + 1) begin : entry
        assign column[i] = lookup_line[i] & link[7*i + j];
      end
      assign lookup_next[j] = |column;
    end
    for (j = 0; j < 2; j = j + 1) begin : lookup_state_bit
      wire [127:0] kind_column;
      wire [127:0] arrived_column;
      for (i = 0; i < 128; i = i + 1) begin : entry
        assign kind_column[i]    = lookup_line[i] & kind_of_tag[2*i + j];
        assign arrived_column[i] = lookup_line[i] & present[2*i + j];
      end
      assign lookup_kind[j]    = |kind_column;
      assign lookup_present[j] = |arrived_column;
    end
  endgenerate

  wire lookup_hit = rx_accept & (rx_tag == lookup_index);

  assign lookup_two     = |(lookup_line & two_of_tag);
  assign lookup_arrived = lookup_present | ({2{lookup_hit}} & arrival_bit);

  // Link write for an append
  wire [6:0] append_tail;

  generate
    for (j = 0; j < 7; j = j + 1) begin : append_tail_bit
      wire [TENANTS-1:0] column;
      for (t = 0; t < TENANTS; t = t + 1) begin : tenant
        assign column[t] = (iss_tenant == t) & list_tail[7*t + j];
      end
      assign append_tail[j] = |column;
    end
  endgenerate

  wire [TENANTS-1:0] append_list;

  generate
    for (t = 0; t < TENANTS; t = t + 1) begin : append_decode
      assign append_list[t] = iss_valid & (iss_tenant == t) & list_head_valid[t];
    end
  endgenerate

  wire append_linked = |append_list;

  integer link_index;

  always @(posedge clk) begin
    for (link_index = 0; link_index < 128; link_index = link_index + 1) begin
      if (append_linked && append_tail == link_index[6:0]) begin
        link[7*link_index +: 7] <= iss_tag;
      end
    end
  end

  generate
    for (t = 0; t < TENANTS; t = t + 1) begin : list
      wire [6:0] head         = list_head[7*t +: 7];
      wire [6:0] second       = list_second[7*t +: 7];
      wire [6:0] third        = list_third[7*t +: 7];
      wire [6:0] tail         = list_tail[7*t +: 7];
      wire       advance      = taken[t];
      wire       append       = iss_valid & (iss_tenant == t);
      wire       head_hit     = rx_accept & (rx_tag == head);
      wire       second_hit   = rx_accept & (rx_tag == second);
      wire [1:0] head_now     = list_head_arrived[2*t +: 2] | ({2{head_hit}} & arrival_bit);
      wire [1:0] second_now   = list_second_arrived[2*t +: 2] | ({2{second_hit}} & arrival_bit);
      wire       more         = list_third_valid[t] & (third != tail);

      // Occupancy once the taken head has left
      wire head_kept   = advance ? list_second_valid[t] : list_head_valid[t];
      wire second_kept = advance ? list_third_valid[t] : list_second_valid[t];
      wire third_kept  = advance ? more : list_third_valid[t];

      wire to_head   = append & ~head_kept;
      wire to_second = append & head_kept & ~second_kept;
      wire to_third  = append & head_kept & second_kept & ~third_kept;

      // Heads as qos_rout sees them
      wire view = taken_view[t];

      assign head_valid[t]           = view ? list_second_valid[t] : list_head_valid[t];
      assign head_tag[7*t +: 7]      = view ? second : head;
      assign head_kind[2*t +: 2]     = view ? list_second_kind[2*t +: 2] : list_head_kind[2*t +: 2];
      assign head_two[t]             = view ? list_second_two[t] : list_head_two[t];
      assign head_arrived[2*t +: 2]  = view ? list_second_arrived[2*t +: 2] : list_head_arrived[2*t +: 2];

      always @(posedge clk) begin
        if (rst) begin
          list_head_valid[t]   <= 1'b0;
          list_second_valid[t] <= 1'b0;
          list_third_valid[t]  <= 1'b0;
        end else begin
          list_head_valid[t]   <= head_kept | append;
          list_second_valid[t] <= second_kept | (append & head_kept);
          list_third_valid[t]  <= third_kept | (append & head_kept & second_kept);
        end
      end

      always @(posedge clk) begin
        if (to_head) begin
          list_head[7*t +: 7]         <= iss_tag;
          list_head_kind[2*t +: 2]    <= iss_kind;
          list_head_two[t]            <= iss_two;
          list_head_arrived[2*t +: 2] <= 2'b00;
        end else if (advance) begin
          list_head[7*t +: 7]         <= second;
          list_head_kind[2*t +: 2]    <= list_second_kind[2*t +: 2];
          list_head_two[t]            <= list_second_two[t];
          list_head_arrived[2*t +: 2] <= second_now;
        end else begin
          list_head_arrived[2*t +: 2] <= head_now;
        end
      end

      always @(posedge clk) begin
        if (to_second) begin
          list_second[7*t +: 7]         <= iss_tag;
          list_second_kind[2*t +: 2]    <= iss_kind;
          list_second_two[t]            <= iss_two;
          list_second_arrived[2*t +: 2] <= 2'b00;
        end else if (advance) begin
          list_second[7*t +: 7]         <= third;
          list_second_kind[2*t +: 2]    <= lookup_kind;
          list_second_two[t]            <= lookup_two;
          list_second_arrived[2*t +: 2] <= lookup_arrived;
        end else begin
          list_second_arrived[2*t +: 2] <= second_now;
        end
      end

      always @(posedge clk) begin
        if (to_third) begin
          list_third[7*t +: 7] <= iss_tag;
        end else if (advance) begin
          list_third[7*t +: 7] <= lookup_next;
        end
      end

      always @(posedge clk) begin
        if (append) begin
          list_tail[7*t +: 7] <= iss_tag;
        end
      end
    end
  endgenerate

`ifndef SYNTHESIS
  always @(posedge clk) begin
    if (reset_seen && !rst) begin
      assert ((taken & (taken - 1'b1)) == {TENANTS{1'b0}});
    end
  end
`endif

endmodule
