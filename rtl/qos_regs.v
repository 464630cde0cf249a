// Register bus slave for the partition's local registers.
module qos_regs #(
  parameter TENANTS = 16
) (
  input                      clk,
  input                      rst,

  // REGISTER BUS
  input                      reg_req_valid,
  input                      reg_req_write,
  input  [7:0]               reg_req_addr,
  input  [31:0]              reg_req_wdata,
  output reg                 reg_rsp_valid,
  output reg                 reg_rsp_err,
  output reg [31:0]          reg_rsp_rdata,

  // MAP
  input  [319:0]             map_table,
  input  [63:0]              source_busy,
  output                     map_write,
  output [5:0]               map_source,
  output [4:0]               map_tenant,

  // LIMITS
  output [TENANTS*8-1:0]     tag_cap_next,
  output [TENANTS*12-1:0]    quantum,

  // STATUS
  input  [TENANTS*16-1:0]    share,
  input  [TENANTS*14-1:0]    outstanding,
  input  [7:0]               free_count,
  input  [15:0]              drops,
  input  [7:0]               link_credits,
  input  [1:0]               cfg_credits
);

  localparam integer QDEPTH = 128 / TENANTS;
  localparam integer COUNT  = TENANTS;

  // REQUEST REGISTER
  reg        req_valid;
  reg        req_write;
  reg [7:0]  req_addr;
  reg [31:0] req_wdata;

  always @(posedge clk) begin
    if (rst) begin
      req_valid <= 1'b0;
    end else begin
      req_valid <= reg_req_valid;
    end
  end

  always @(posedge clk) begin
    req_write <= reg_req_write;
    req_addr  <= reg_req_addr;
    req_wdata <= reg_req_wdata;
  end

  // DECODE
  wire [4:0] index    = req_addr[4:0];
  wire       index_ok = {1'b0, index} < COUNT[5:0];
  wire [4:0] slot     = index_ok ? index : 5'd0;

  wire in_map         = req_addr[7:6] == 2'b00;
  wire in_cap         = req_addr[7:5] == 3'b010;
  wire in_quantum     = req_addr[7:5] == 3'b011;
  wire in_status      = req_addr == 8'h80;
  wire in_drops       = req_addr == 8'h81;
  wire in_params      = req_addr == 8'h82;
  wire in_share       = req_addr[7:5] == 3'b101;
  wire in_outstanding = req_addr[7:5] == 3'b110;

  wire per_tenant = in_cap | in_quantum | in_share | in_outstanding;
  wire known      = in_map | (per_tenant & index_ok) | in_status | in_drops | in_params;
  wire writable   = in_map | in_cap | in_quantum;

  // WRITE CHECK
  // A map write is refused while its source has a request queued or outstanding, so that
  // same-ID reads can never be reordered across two tenants.
  wire map_ok     = (req_wdata < TENANTS) & ~source_busy[req_addr[5:0]];
  wire cap_ok     = (req_wdata != 32'd0) & (req_wdata <= 32'd128);
  wire quantum_ok = (req_wdata >= 32'd64) & (req_wdata <= 32'd4095);
  wire value_ok   = in_map ? map_ok : (in_cap ? cap_ok : quantum_ok);

  wire error  = ~known | (req_write & ~(writable & value_ok));
  wire commit = req_valid & req_write & ~error;

  assign map_write  = commit & in_map;
  assign map_source = req_addr[5:0];
  assign map_tenant = req_wdata[4:0];

  // LIMIT REGISTERS
  wire [TENANTS*8-1:0] tag_cap;

  genvar t;
  generate
    for (t = 0; t < TENANTS; t = t + 1) begin : tenant
      reg [7:0]  cap;
      reg [11:0] round;

      wire [7:0]  cap_next   = (commit && in_cap && index == t) ? req_wdata[7:0] : cap;
      wire [11:0] round_next = (commit && in_quantum && index == t) ? req_wdata[11:0] : round;

      always @(posedge clk) begin
        if (rst) begin
          cap   <= 8'd128;
          round <= 12'd64;
        end else begin
          cap   <= cap_next;
          round <= round_next;
        end
      end

      assign tag_cap[8*t +: 8]      = cap;
      assign tag_cap_next[8*t +: 8] = cap_next;
      assign quantum[12*t +: 12]    = round;
    end
  endgenerate

  // READ DATA
  // The address ranges are disjoint, so the fields are ORed. The write checks stay off this
  // path because a write returns zero anyway.
  wire read_ok = req_valid & ~req_write & known;

  wire [31:0] read_value = ({32{in_map}} & {27'd0, map_table[5*req_addr[5:0] +: 5]})
                         | ({32{in_cap}} & {24'd0, tag_cap[8*slot +: 8]})
                         | ({32{in_quantum}} & {20'd0, quantum[12*slot +: 12]})
                         | ({32{in_status}} & {14'd0, cfg_credits, link_credits, free_count})
                         | ({32{in_drops}} & {16'd0, drops})
                         | ({32{in_params}} & {16'd0, QDEPTH[7:0], 2'd0, COUNT[5:0]})
                         | ({32{in_share}} & {16'd0, share[16*slot +: 16]})
                         | ({32{in_outstanding}} & {18'd0, outstanding[14*slot +: 14]});

  // RESPONSE REGISTER
  always @(posedge clk) begin
    if (rst) begin
      reg_rsp_valid <= 1'b0;
      reg_rsp_err   <= 1'b0;
      reg_rsp_rdata <= 32'd0;
    end else begin
      reg_rsp_valid <= req_valid;
      reg_rsp_err   <= req_valid & error;
      reg_rsp_rdata <= read_ok ? read_value : 32'd0;
    end
  end

endmodule
