// AR input buffer, request check, source-to-tenant map and per-source request counts.
module qos_ar_in #(
  parameter TENANTS = 16
) (
  input                   clk,
  input                   rst,

  // NOC AR
  input                   noc_ar_valid,
  output reg              noc_ar_ready,
  input  [7:0]            noc_ar_id,
  input  [47:0]           noc_ar_addr,
  input  [7:0]            noc_ar_len,
  input  [2:0]            noc_ar_size,
  input  [1:0]            noc_ar_burst,
  output                  ar_accept,

  // ENQUEUE
  input  [TENANTS*4-1:0]  queue_count,
  output reg              enq_valid,
  output reg [4:0]        enq_tenant,
  output reg [1:0]        enq_kind,
  output reg              enq_two,
  output reg [63:0]       enq_data,

  // SOURCE COUNTS
  input                   rel_valid,
  input  [5:0]            rel_src,
  output [63:0]           source_busy,

  // MAP
  input                   map_write,
  input  [5:0]            map_source,
  input  [4:0]            map_tenant,
  output [319:0]          map_table
);

  localparam integer QDEPTH = 128 / TENANTS;
  localparam integer IW     = $clog2(TENANTS);

  localparam KIND_READ  = 2'd0;
  localparam KIND_CFG   = 2'd1;
  localparam KIND_UNSUP = 2'd2;

  // AR BUFFER
  reg  [68:0] slot_0;
  reg  [68:0] slot_1;
  reg  [1:0]  fill;
  reg         write_side;
  reg         read_side;

  wire [68:0] incoming = {noc_ar_burst, noc_ar_size, noc_ar_len, noc_ar_addr, noc_ar_id};
  wire        take;

  assign ar_accept = noc_ar_valid & noc_ar_ready;

  always @(posedge clk) begin
    if (ar_accept && !write_side) begin
      slot_0 <= incoming;
    end
    if (ar_accept && write_side) begin
      slot_1 <= incoming;
    end
  end

  wire [1:0] fill_next = fill + {1'b0, ar_accept} - {1'b0, take};

  always @(posedge clk) begin
    if (rst) begin
      fill         <= 2'd0;
      write_side   <= 1'b0;
      read_side    <= 1'b0;
      noc_ar_ready <= 1'b0;
    end else begin
      fill         <= fill_next;
      noc_ar_ready <= fill_next != 2'd2;
      if (ar_accept) begin
        write_side <= ~write_side;
      end
      if (take) begin
        read_side <= ~read_side;
      end
    end
  end

  // REQUEST CHECK
  wire [68:0] front       = read_side ? slot_1 : slot_0;
  wire        front_valid = fill != 2'd0;
  wire [7:0]  id          = front[7:0];
  wire [47:0] addr        = front[55:8];
  wire [7:0]  len         = front[63:56];
  wire [2:0]  size        = front[66:64];
  wire [1:0]  burst       = front[68:67];

  wire is_read = (burst == 2'b01) & (size == 3'd5) & (addr[4:0] == 5'd0)
               & ((len == 8'd0) | ((len == 8'd1) & ~addr[5]));
  wire is_cfg  = (burst == 2'b11) & (len == 8'd0);

  wire [1:0] kind = is_read ? KIND_READ : (is_cfg ? KIND_CFG : KIND_UNSUP);

  wire [63:0] read_entry  = {13'd0, addr[47:5], id};
  wire [63:0] cfg_entry   = {11'd0, addr[44:0], id};
  wire [63:0] unsup_entry = {48'd0, len, id};
  wire [63:0] entry       = is_read ? read_entry : (is_cfg ? cfg_entry : unsup_entry);

  wire [4:0] tenant = map_table[5*id[7:2] +: 5];

  // QUEUE ROOM
  // The stage register's entry is counted against its queue. A pick in this cycle is not,
  // so a queue that is full here takes its next entry one cycle after the pick.
  wire [TENANTS-1:0] room;

  genvar t;
  generate
    for (t = 0; t < TENANTS; t = t + 1) begin : queue_room
      wire [4:0] pending = {1'b0, queue_count[4*t +: 4]} + {4'd0, enq_valid & (enq_tenant == t)};
      assign room[t] = pending < QDEPTH[4:0];
    end
  endgenerate

  assign take = front_valid & room[tenant[IW-1:0]];

  // ENQUEUE STAGE
  always @(posedge clk) begin
    if (rst) begin
      enq_valid <= 1'b0;
    end else begin
      enq_valid <= take;
    end
  end

  always @(posedge clk) begin
    if (take) begin
      enq_tenant <= tenant;
      enq_kind   <= kind;
      enq_two    <= is_read & len[0];
      enq_data   <= entry;
    end
  end

  // SOURCE COUNTS
  // A request counts from its acceptance into the buffer until rel_valid, and the count
  // is raised one cycle after acceptance, so source_busy also covers that cycle.
  reg       counted;
  reg [5:0] counted_source;

  always @(posedge clk) begin
    if (rst) begin
      counted <= 1'b0;
    end else begin
      counted <= ar_accept;
    end
  end

  always @(posedge clk) begin
    counted_source <= noc_ar_id[7:2];
  end

  genvar s;
  generate
    for (s = 0; s < 64; s = s + 1) begin : source
      localparam integer HOME = s % TENANTS;

      reg  [7:0] requests;
      reg  [4:0] mapped;

      wire up   = counted & (counted_source == s);
      wire down = rel_valid & (rel_src == s);

      always @(posedge clk) begin
        if (rst) begin
          requests <= 8'd0;
        end else begin
          requests <= requests + {7'd0, up} - {7'd0, down};
        end
      end

      always @(posedge clk) begin
        if (rst) begin
          mapped <= HOME[4:0];
        end else if (map_write && map_source == s) begin
          mapped <= map_tenant;
        end
      end

      assign source_busy[s]    = (requests != 8'd0) | up;
      assign map_table[5*s +: 5] = mapped;
    end
  endgenerate

endmodule
