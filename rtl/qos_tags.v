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
  output [4:0]             ctx_tenant,
  output [1:0]             ctx_kind,
  output                   ctx_two
);

  localparam KIND_READ = 2'd0;
  localparam KIND_FREE = 2'd3;

  genvar i;
  genvar t;
  genvar j;

  // FREE TAG FIFO
  // Every tag is free after reset, so the entries reset to 0..127 and no sweep is needed.
  reg  [895:0] free_list;
  reg  [6:0]   free_read;
  reg  [6:0]   free_write;
  reg  [7:0]   free_total;

  generate
    for (i = 0; i < 128; i = i + 1) begin : free_entry
      always @(posedge clk) begin
        if (rst) begin
          free_list[7*i +: 7] <= i;
        end else if (rel_valid && free_write == i) begin
          free_list[7*i +: 7] <= rel_tag;
        end
      end
    end
  endgenerate

  always @(posedge clk) begin
    if (rst) begin
      free_read  <= 7'd0;
      free_write <= 7'd0;
      free_total <= 8'd128;
    end else begin
      if (tag_pop) begin
        free_read <= free_read + 7'd1;
      end
      if (rel_valid) begin
        free_write <= free_write + 7'd1;
      end
      free_total <= free_total + {7'd0, rel_valid} - {7'd0, tag_pop};
    end
  end

`ifndef SYNTHESIS
  always @(posedge clk) begin
    if (!rst) begin
      assert (!(tag_pop && free_total == 8'd0));
      assert (!(rel_valid && !tag_pop && free_total == 8'd128));
    end
  end
`endif

  assign tag_avail  = free_total != 8'd0;
  assign tag_next   = free_list[7*free_read +: 7];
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
  assign ctx_two    = ctx_rf_rdata[16];
  assign ctx_kind   = ctx_rf_rdata[18:17];
  assign ctx_tenant = ctx_rf_rdata[23:19];

  // PER-TAG STATE
  reg [255:0] kind_of_tag;
  reg [127:0] two_of_tag;
  reg [895:0] link;

  always @(posedge clk) begin
    if (rst) begin
      kind_of_tag <= {128{KIND_FREE}};
    end else begin
      if (rel_valid) begin
        kind_of_tag[2*rel_tag +: 2] <= KIND_FREE;
      end
      if (iss_valid) begin
        kind_of_tag[2*iss_tag +: 2] <= iss_kind;
      end
    end
  end

  always @(posedge clk) begin
    if (iss_valid) begin
      two_of_tag[iss_tag] <= iss_two;
    end
  end

  generate
    for (i = 0; i < 128; i = i + 1) begin : tag_state
      assign tag_read[i] = kind_of_tag[2*i +: 2] == KIND_READ;
    end
  endgenerate

  assign tag_two = two_of_tag;

  // ORDER LISTS
  reg  [TENANTS-1:0]   list_valid;
  reg  [7*TENANTS-1:0] list_head;
  reg  [2*TENANTS-1:0] list_head_kind;
  reg  [TENANTS-1:0]   list_head_two;
  reg  [2*TENANTS-1:0] list_head_arrived;
  reg  [7*TENANTS-1:0] list_tail;
  reg  [7*TENANTS-1:0] list_second;
  reg  [2*TENANTS-1:0] list_second_kind;
  reg  [TENANTS-1:0]   list_second_two;
  reg  [2*TENANTS-1:0] list_second_arrived;
  reg  [TENANTS-1:0]   pending;            // advanced last cycle, second entry not yet read

  assign head_valid   = list_valid;
  assign head_tag     = list_head;
  assign head_kind    = list_head_kind;
  assign head_two     = list_head_two;
  assign head_arrived = list_head_arrived;

  always @(posedge clk) begin
    if (rst) begin
      pending <= {TENANTS{1'b0}};
    end else begin
      pending <= head_advance;
    end
  end

  // Link lookup for the tenant that advanced last cycle. Its new head came from the second
  // entry, so the entry after it is read here and serves either as its second entry or, if
  // the tenant advances again at once, as its next head.
  wire [6:0] pending_head;

  generate
    for (j = 0; j < 7; j = j + 1) begin : pending_head_bit
      wire [TENANTS-1:0] column;
      for (t = 0; t < TENANTS; t = t + 1) begin : tenant
        assign column[t] = pending[t] & list_head[7*t + j];
      end
      assign pending_head[j] = |column;
    end
  endgenerate

  wire [6:0] lookup_tag     = link[7*pending_head +: 7];
  wire [1:0] lookup_kind    = kind_of_tag[2*lookup_tag +: 2];
  wire       lookup_two     = two_of_tag[lookup_tag];
  wire       lookup_hit     = rx_accept & (rx_tag == lookup_tag);
  wire [1:0] lookup_arrived = present[2*lookup_tag +: 2] | {lookup_hit & rx_beat, lookup_hit & ~rx_beat};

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
      assign append_list[t] = iss_valid & (iss_tenant == t) & list_valid[t];
    end
  endgenerate

  wire append_linked = |append_list;

  always @(posedge clk) begin
    if (append_linked) begin
      link[7*append_tail +: 7] <= iss_tag;
    end
  end

  generate
    for (t = 0; t < TENANTS; t = t + 1) begin : list
      wire [6:0] head       = list_head[7*t +: 7];
      wire [6:0] tail       = list_tail[7*t +: 7];
      wire [6:0] second     = list_second[7*t +: 7];
      wire       valid      = list_valid[t];
      wire       append     = iss_valid & (iss_tenant == t);
      wire       advance    = head_advance[t];
      wire       several    = valid & (head != tail);
      wire       head_hit   = rx_accept & (rx_tag == head);
      wire       second_hit = rx_accept & (rx_tag == second);
      wire [1:0] hit_beat   = {rx_beat, ~rx_beat};

      // Candidate for the next head
      wire [6:0] next_tag     = pending[t] ? lookup_tag : second;
      wire [1:0] next_kind    = pending[t] ? lookup_kind : list_second_kind[2*t +: 2];
      wire       next_two     = pending[t] ? lookup_two : list_second_two[t];
      wire [1:0] next_arrived = pending[t] ? lookup_arrived : (list_second_arrived[2*t +: 2] | ({2{second_hit}} & hit_beat));

      always @(posedge clk) begin
        if (rst) begin
          list_valid[t] <= 1'b0;
        end else if (advance) begin
          list_valid[t] <= several | append;
        end else if (append) begin
          list_valid[t] <= 1'b1;
        end
      end

      always @(posedge clk) begin
        if (advance && several) begin
          list_head[7*t +: 7]         <= next_tag;
          list_head_kind[2*t +: 2]    <= next_kind;
          list_head_two[t]            <= next_two;
          list_head_arrived[2*t +: 2] <= next_arrived;
        end else if ((advance || !valid) && append) begin
          list_head[7*t +: 7]         <= iss_tag;
          list_head_kind[2*t +: 2]    <= iss_kind;
          list_head_two[t]            <= iss_two;
          list_head_arrived[2*t +: 2] <= 2'b00;
        end else if (head_hit) begin
          list_head_arrived[2*t +: 2] <= list_head_arrived[2*t +: 2] | hit_beat;
        end
      end

      always @(posedge clk) begin
        if (pending[t] && several) begin
          list_second[7*t +: 7]         <= lookup_tag;
          list_second_kind[2*t +: 2]    <= lookup_kind;
          list_second_two[t]            <= lookup_two;
          list_second_arrived[2*t +: 2] <= lookup_arrived;
        end else if (valid && !several && append) begin
          list_second[7*t +: 7]         <= iss_tag;
          list_second_kind[2*t +: 2]    <= iss_kind;
          list_second_two[t]            <= iss_two;
          list_second_arrived[2*t +: 2] <= 2'b00;
        end else if (second_hit) begin
          list_second_arrived[2*t +: 2] <= list_second_arrived[2*t +: 2] | hit_beat;
        end
      end

      always @(posedge clk) begin
        if (append) begin
          list_tail[7*t +: 7] <= iss_tag;
        end
      end
    end
  endgenerate

endmodule
