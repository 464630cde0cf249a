// AR input register and buffer, request check, source-to-tenant map and per-source request counts.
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
  input                   ar_stop,            // hold noc_ar_ready low in the next cycle
  output                  ar_accept,          // the input register holds a transfer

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

  // MAP
  input                   map_write,
  input  [5:0]            map_source,
  input  [4:0]            map_tenant,
  input  [5:0]            next_source,        // map_source of the next cycle
  output                  map_busy,           // map_source has a request queued or outstanding
  output [319:0]          map_table
);

  localparam integer QDEPTH = 128 / TENANTS;
  localparam integer IW     = $clog2(TENANTS);

  localparam KIND_READ  = 2'd0;
  localparam KIND_CFG   = 2'd1;
  localparam KIND_UNSUP = 2'd2;

  // INPUT REGISTER
  // The pins load these flops in every cycle, with no enable, and the ready shown with them
  // tells whether they hold a transfer.
  reg         in_valid;
  reg  [68:0] in_request;
  reg         in_ready;

  always @(posedge clk) begin
    in_valid   <= noc_ar_valid;
    in_request <= {noc_ar_burst, noc_ar_size, noc_ar_len, noc_ar_addr, noc_ar_id};
  end

  always @(posedge clk) begin
    if (rst) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= noc_ar_ready;
    end
  end

  assign ar_accept = in_valid & in_ready;

  // AR BUFFER
  // A request in the input register goes on at once when the slots are empty and its queue has
  // room, and is written into a slot otherwise. Ready for the next cycle is formed before the
  // transfer of this cycle is known, so it counts one transfer in each cycle of ready.
  reg  [68:0] slot_0;
  reg  [68:0] slot_1;
  reg  [1:0]  fill;
  reg         write_side;
  reg         read_side;

  wire empty = fill == 2'd0;
  wire take;
  wire store     = ar_accept & ~(empty & take);
  wire slot_take = take & ~empty;

  always @(posedge clk) begin
    if (store && !write_side) begin
      slot_0 <= in_request;
    end
    if (store && write_side) begin
      slot_1 <= in_request;
    end
  end

  wire [1:0] fill_next = fill + {1'b0, store} - {1'b0, slot_take};

  always @(posedge clk) begin
    if (rst) begin
      fill         <= 2'd0;
      write_side   <= 1'b0;
      read_side    <= 1'b0;
      noc_ar_ready <= 1'b0;
    end else begin
      fill         <= fill_next;
      noc_ar_ready <= ~ar_stop & ((fill_next == 2'd0) | ((fill_next == 2'd1) & ~noc_ar_ready));
      if (store) begin
        write_side <= ~write_side;
      end
      if (slot_take) begin
        read_side <= ~read_side;
      end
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
      assert (!(store && !slot_take && fill == 2'd2));
    end
  end
`endif

  // REQUEST CHECK
  wire [68:0] front       = empty ? in_request : (read_side ? slot_1 : slot_0);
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

  // The input register and both slots look up their tenant, and the front only selects, so
  // that the buffer's front mux is not in series with the map lookup on the way to take.
  wire [4:0] tenant_in = map_table[5*in_request[7:2] +: 5];
  wire [4:0] tenant_0  = map_table[5*slot_0[7:2] +: 5];
  wire [4:0] tenant_1  = map_table[5*slot_1[7:2] +: 5];
  wire [4:0] tenant    = empty ? tenant_in : (read_side ? tenant_1 : tenant_0);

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

  wire room_in = room[tenant_in[IW-1:0]];
  wire room_0  = room[tenant_0[IW-1:0]];
  wire room_1  = room[tenant_1[IW-1:0]];

  assign take = empty ? (ar_accept & room_in) : (read_side ? room_1 : room_0);

  // ENQUEUE STAGE
  always @(posedge clk) begin
    if (rst) begin
      enq_valid <= 1'b0;
    end else begin
      enq_valid <= take;
    end
  end

  // Loaded in every cycle, so that the late take is not an enable on this path. Every user
  // qualifies these with enq_valid.
  always @(posedge clk) begin
    enq_tenant <= tenant;
    enq_kind   <= kind;
    enq_two    <= is_read & len[0];
    enq_data   <= entry;
  end

  // SOURCE COUNTS
  // A request counts from the cycle after it reaches the input register until rel_valid, which
  // comes a cycle after the tag release.
  wire [63:0] held_next;

  genvar s;
  generate
    for (s = 0; s < 64; s = s + 1) begin : source
      localparam integer HOME = s % TENANTS;

      reg  [7:0] requests;
      reg  [4:0] mapped;

      wire up   = ar_accept & (in_request[7:2] == s);
      wire down = rel_valid & (rel_src == s);

      wire [7:0] requests_next = requests + {7'd0, up} - {7'd0, down};

      always @(posedge clk) begin
        if (rst) begin
          requests <= 8'd0;
        end else begin
          requests <= requests_next;
        end
      end

      always @(posedge clk) begin
        if (rst) begin
          mapped <= HOME[4:0];
        end else if (map_write && map_source == s) begin
          mapped <= map_tenant;
        end
      end

      assign held_next[s]        = requests_next != 8'd0;
      assign map_table[5*s +: 5] = mapped;
    end
  endgenerate

  // MAP WRITE CHECK
  // The counts are looked up a cycle early for the source in the register bus's input register,
  // so that the map write starts from a flop. The request in the input register is not counted
  // yet and is compared in the write's own cycle, because it may take the old tenant at once.
  reg held_source;

  always @(posedge clk) begin
    if (rst) begin
      held_source <= 1'b0;
    end else begin
      held_source <= held_next[next_source];
    end
  end

  assign map_busy = held_source | (ar_accept & (in_request[7:2] == map_source));

endmodule
