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
  input                      map_busy,           // map_source has a request queued or outstanding
  output                     map_write,
  output [5:0]               map_source,
  output [4:0]               map_tenant,
  output [5:0]               next_source,        // map_source of the next cycle

  // LIMITS
  output [TENANTS*8-1:0]     tag_cap,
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

  // SELECT HELPERS
  function [4:0] select_source;
    input [319:0] entries;
    input [7:0]   group;
    input [7:0]   member;
    integer n;
    begin
      select_source = 5'd0;
      for (n = 0; n < 64; n = n + 1) begin
        select_source = select_source | (entries[5*n +: 5] & {5{group[n / 8] & member[n % 8]}});
      end
    end
  endfunction

  function [15:0] select_tenant;
    input [16*TENANTS-1:0] words;
    input [TENANTS-1:0]    onehot;
    integer n;
    begin
      select_tenant = 16'd0;
      for (n = 0; n < TENANTS; n = n + 1) begin
        select_tenant = select_tenant | (words[16*n +: 16] & {16{onehot[n]}});
      end
    end
  endfunction

  // BUS REGISTER
  // Every request pin goes straight into a flop. The bus comes from sq_cfg across the top, and
  // that wire leaves no time for logic in front of the first flop.
  reg        bus_valid;
  reg        bus_write;
  reg [7:0]  bus_addr;
  reg [31:0] bus_wdata;

  always @(posedge clk) begin
    if (rst) begin
      bus_valid <= 1'b0;
    end else begin
      bus_valid <= reg_req_valid;
    end
  end

  always @(posedge clk) begin
    bus_write <= reg_req_write;
    bus_addr  <= reg_req_addr;
    bus_wdata <= reg_req_wdata;
  end

  assign next_source = bus_addr[5:0];

  // REQUEST REGISTER
  // The address is decoded on its way into the register, so that the read mux and the write
  // enables start from one-hot flops. A single address register fanned out to every field
  // was the slowest path of the read.
  reg               req_valid;
  reg               req_write;
  reg [5:0]         req_source;
  reg [31:0]        req_wdata;
  reg [TENANTS-1:0] req_tenant;              // per-tenant index, zero when out of range
  reg [7:0]         req_group;               // source bits [5:3], one-hot
  reg [7:0]         req_member;              // source bits [2:0], one-hot
  reg               in_map;
  reg               in_cap;
  reg               in_quantum;
  reg               in_status;
  reg               in_drops;
  reg               in_params;
  reg               in_share;
  reg               in_outstanding;

  always @(posedge clk) begin
    if (rst) begin
      req_valid <= 1'b0;
    end else begin
      req_valid <= bus_valid;
    end
  end

  integer n;

  always @(posedge clk) begin
    req_write      <= bus_write;
    req_source     <= bus_addr[5:0];
    req_wdata      <= bus_wdata;
    in_map         <= bus_addr[7:6] == 2'b00;
    in_cap         <= bus_addr[7:5] == 3'b010;
    in_quantum     <= bus_addr[7:5] == 3'b011;
    in_status      <= bus_addr == 8'h80;
    in_drops       <= bus_addr == 8'h81;
    in_params      <= bus_addr == 8'h82;
    in_share       <= bus_addr[7:5] == 3'b101;
    in_outstanding <= bus_addr[7:5] == 3'b110;
    for (n = 0; n < TENANTS; n = n + 1) begin
      req_tenant[n] <= bus_addr[4:0] == n[4:0];
    end
    for (n = 0; n < 8; n = n + 1) begin
      req_group[n]  <= bus_addr[5:3] == n[2:0];
      req_member[n] <= bus_addr[2:0] == n[2:0];
    end
  end

  // DECODE
  wire index_ok   = |req_tenant;
  wire per_tenant = in_cap | in_quantum | in_share | in_outstanding;
  wire known      = in_map | (per_tenant & index_ok) | in_status | in_drops | in_params;
  wire writable   = in_map | in_cap | in_quantum;

  // WRITE CHECK
  // A map write is refused while its source has a request queued or outstanding, so that
  // same-ID reads can never be reordered across two tenants.
  wire map_ok     = (req_wdata < TENANTS) & ~map_busy;
  wire cap_ok     = (req_wdata != 32'd0) & (req_wdata <= 32'd128);
  wire quantum_ok = (req_wdata >= 32'd64) & (req_wdata <= 32'd4095);
  wire value_ok   = in_map ? map_ok : (in_cap ? cap_ok : quantum_ok);

  wire error = ~known | (req_write & ~(writable & value_ok));

  // Each kind of write is accepted from its own check, so that the source counts behind
  // map_busy reach only the map and the response.
  wire write_any     = req_valid & req_write;
  wire cap_write     = write_any & in_cap & cap_ok;
  wire quantum_write = write_any & in_quantum & quantum_ok;

  assign map_write  = write_any & in_map & map_ok;
  assign map_source = req_source;
  assign map_tenant = req_wdata[4:0];

  // LIMIT REGISTERS
  // The scheduler reads these registers, so a write binds the pick two cycles after it.
  wire [16*TENANTS-1:0] cap_words;
  wire [16*TENANTS-1:0] quantum_words;
  wire [16*TENANTS-1:0] outstanding_words;

  genvar t;
  generate
    for (t = 0; t < TENANTS; t = t + 1) begin : tenant
      reg [7:0]  cap;
      reg [11:0] round;

      always @(posedge clk) begin
        if (rst) begin
          cap   <= 8'd128;
          round <= 12'd64;
        end else begin
          if (cap_write && req_tenant[t]) begin
            cap <= req_wdata[7:0];
          end
          if (quantum_write && req_tenant[t]) begin
            round <= req_wdata[11:0];
          end
        end
      end

      assign tag_cap[8*t +: 8]   = cap;
      assign quantum[12*t +: 12] = round;

      assign cap_words[16*t +: 16]         = {8'd0, cap};
      assign quantum_words[16*t +: 16]     = {4'd0, round};
      assign outstanding_words[16*t +: 16] = {2'd0, outstanding[14*t +: 14]};
    end
  endgenerate

  // READ DATA
  // The address ranges are disjoint, so the fields are ORed. The write checks stay off this
  // path because a write returns zero anyway.
  wire read_ok = req_valid & ~req_write & known;

  wire [4:0]  map_value         = select_source(map_table, req_group, req_member);
  wire [15:0] cap_value         = select_tenant(cap_words, req_tenant);
  wire [15:0] quantum_value     = select_tenant(quantum_words, req_tenant);
  wire [15:0] share_value       = select_tenant(share, req_tenant);
  wire [15:0] outstanding_value = select_tenant(outstanding_words, req_tenant);

  wire [31:0] read_value = ({32{in_map}} & {27'd0, map_value})
                         | ({32{in_cap}} & {16'd0, cap_value})
                         | ({32{in_quantum}} & {16'd0, quantum_value})
                         | ({32{in_status}} & {14'd0, cfg_credits, link_credits, free_count})
                         | ({32{in_drops}} & {16'd0, drops})
                         | ({32{in_params}} & {16'd0, QDEPTH[7:0], 2'd0, COUNT[5:0]})
                         | ({32{in_share}} & {16'd0, share_value})
                         | ({32{in_outstanding}} & {16'd0, outstanding_value});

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
