// Byte shares applied from the broker's grants, and the report stream back to it.
module qos_share #(
  parameter TENANTS = 16
) (
  input                      clk,
  input                      rst,

  // BROKER
  input                      brk_grant_valid,
  input  [4:0]               brk_grant_tenant,
  input  [15:0]              brk_grant_share,
  input                      brk_grant_seq,
  output reg                 brk_rpt_valid,
  output reg [4:0]           brk_rpt_tenant,
  output reg [15:0]          brk_rpt_bytes,
  output reg                 brk_rpt_seq,
  output reg                 brk_rpt_hungry,

  // SCHEDULER
  input  [TENANTS*14-1:0]    outstanding,
  input  [TENANTS-1:0]       share_held,
  output [TENANTS*16-1:0]    share,
  output [TENANTS*16-1:0]    share_next
);

  localparam integer LAST = TENANTS - 1;
  localparam integer IW   = $clog2(TENANTS);

  // GRANT INPUT REGISTER
  // The grant pins go straight into flops, because the grant crosses the top from the broker.
  reg        input_valid;
  reg [4:0]  input_tenant;
  reg [15:0] input_share;
  reg        input_seq;

  always @(posedge clk) begin
    if (rst) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= brk_grant_valid;
    end
  end

  always @(posedge clk) begin
    input_tenant <= brk_grant_tenant;
    input_share  <= brk_grant_share;
    input_seq    <= brk_grant_seq;
  end

  // GRANT REGISTER
  reg [15:0] grant_share;
  reg        grant_seq;

  always @(posedge clk) begin
    grant_share <= input_share;
    grant_seq   <= input_seq;
  end

  // APPLIED SHARES
  reg  [4:0]         report_tenant;
  wire [TENANTS-1:0] seq;
  wire [TENANTS-1:0] hungry;

  genvar t;
  generate
    for (t = 0; t < TENANTS; t = t + 1) begin : tenant
      reg [15:0] applied;
      reg        applied_seq;
      reg        held;                       // held by its share since the last report
      reg        granted;                    // the grant register holds a grant for t

      wire reported = report_tenant == t;

      assign share_next[16*t +: 16] = granted ? grant_share : applied;

      // The tenant is decoded in front of the grant register, because the granted share goes
      // straight into the scheduler's share test.
      always @(posedge clk) begin
        if (rst) begin
          granted <= 1'b0;
        end else begin
          granted <= input_valid & (input_tenant == t);
        end
      end

      always @(posedge clk) begin
        if (rst) begin
          applied     <= 16'd8192;
          applied_seq <= 1'b0;
          held        <= 1'b0;
        end else begin
          applied <= share_next[16*t +: 16];
          if (granted) begin
            applied_seq <= grant_seq;
          end
          held <= ~reported & (held | share_held[t]);
        end
      end

      assign share[16*t +: 16] = applied;
      assign seq[t]            = applied_seq;
      assign hungry[t]         = held | share_held[t];
    end
  endgenerate

  // REPORTS
  // The report pairs the applied sequence bit with the outstanding bytes of the same cycle.
  // Every pick from that cycle on was made against the applied share.
  always @(posedge clk) begin
    if (rst) begin
      report_tenant  <= 5'd0;
      brk_rpt_valid  <= 1'b0;
      brk_rpt_tenant <= 5'd0;
      brk_rpt_bytes  <= 16'd0;
      brk_rpt_seq    <= 1'b0;
      brk_rpt_hungry <= 1'b0;
    end else begin
      report_tenant  <= (report_tenant == LAST[4:0]) ? 5'd0 : report_tenant + 5'd1;
      brk_rpt_valid  <= 1'b1;
      brk_rpt_tenant <= report_tenant;
      brk_rpt_bytes  <= {2'd0, outstanding[14*report_tenant +: 14]};
      brk_rpt_seq    <= seq[report_tenant[IW-1:0]];
      brk_rpt_hungry <= hungry[report_tenant[IW-1:0]];
    end
  end

endmodule
