// Broker that splits each tenant's chip-wide byte cap into one share per partition.
module sq_broker #(
  parameter TENANTS = 16
) (
  input             clk,
  input             rst,

  // CAP AND GRANT REGISTERS
  input             cap_write,
  input      [4:0]  cap_tenant,
  input      [15:0] cap_value,
  output     [15:0] cap_read_value,
  input      [1:0]  grant_read_part,
  input      [4:0]  grant_read_tenant,
  output     [15:0] grant_read_value,

  // PARTITION LINKS
  output reg [3:0]  brk_grant_valid,
  output reg [19:0] brk_grant_tenant,
  output reg [63:0] brk_grant_share,
  output reg [3:0]  brk_grant_seq,
  input      [3:0]  brk_rpt_valid,
  input      [19:0] brk_rpt_tenant,
  input      [63:0] brk_rpt_bytes,
  input      [3:0]  brk_rpt_seq,
  input      [3:0]  brk_rpt_hungry
);

  localparam ENTRIES = 4 * TENANTS;
  localparam [4:0] LAST_TENANT = TENANTS[4:0] - 5'd1;

  // Shares, bounds and outstanding bytes are kept in units of 32 bytes. Every read
  // charges 32 or 64 bytes, so rounding a share down to 32 bytes changes no pick.
  localparam [15:0] RESET_CAP   = 16'd32768;
  localparam [10:0] RESET_SHARE = 11'd256;          // 8192 bytes

  // ONE-HOT READS
  function [10:0] select11;
    input [11*TENANTS-1:0] values;
    input [TENANTS-1:0]    hot;
    integer t;
    begin
      select11 = 11'd0;
      for (t = 0; t < TENANTS; t = t + 1) begin
        select11 = select11 | (values[11*t +: 11] & {11{hot[t]}});
      end
    end
  endfunction

  function select1;
    input [TENANTS-1:0] values;
    input [TENANTS-1:0] hot;
    begin
      select1 = |(values & hot);
    end
  endfunction

  // REPORT REGISTERS
  reg [3:0]  rpt_valid;
  reg [19:0] rpt_tenant;
  reg [63:0] rpt_bytes;
  reg [3:0]  rpt_seq;
  reg [3:0]  rpt_hungry;

  always @(posedge clk) begin
    if (rst) begin
      rpt_valid <= 4'd0;
    end else begin
      rpt_valid <= brk_rpt_valid;
    end
  end

  always @(posedge clk) begin
    rpt_tenant <= brk_rpt_tenant;
    rpt_bytes <= brk_rpt_bytes;
    rpt_seq <= brk_rpt_seq;
    rpt_hungry <= brk_rpt_hungry;
  end

  // STATE VECTORS
  // Entry p * TENANTS + t belongs to partition p and tenant t. Its bound covers the
  // partition's outstanding bytes under every grant that it may have applied.
  wire [16*TENANTS-1:0] cap_all;
  wire [TENANTS-1:0]    rebalance_all;
  wire [11*ENTRIES-1:0] granted_all;
  wire [11*ENTRIES-1:0] bound_all;
  wire [11*ENTRIES-1:0] reported_all;
  wire [ENTRIES-1:0]    seq_all;
  wire [ENTRIES-1:0]    pending_all;
  wire [ENTRIES-1:0]    wants_all;

  // REGISTER READS
  wire [TENANTS-1:0] cap_hot;
  wire [TENANTS-1:0] grant_read_hot;
  wire [10:0]        grant_read_units [0:3];

  genvar tenant;
  genvar bit_index;
  generate
    for (tenant = 0; tenant < TENANTS; tenant = tenant + 1) begin : g_read_hot
      assign cap_hot[tenant] = cap_tenant == tenant;
      assign grant_read_hot[tenant] = grant_read_tenant == tenant;
    end
    for (bit_index = 0; bit_index < 16; bit_index = bit_index + 1) begin : g_cap_read
      wire [TENANTS-1:0] column;
      for (tenant = 0; tenant < TENANTS; tenant = tenant + 1) begin : g_column
        assign column[tenant] = cap_all[16*tenant + bit_index];
      end
      assign cap_read_value[bit_index] = select1(column, cap_hot);
    end
  endgenerate

  assign grant_read_value = {grant_read_units[grant_read_part], 5'd0};

  // REPORT CHECK
  wire [TENANTS-1:0] report_hot [0:3];
  wire [3:0]         covered;

  genvar part;
  generate
    for (part = 0; part < 4; part = part + 1) begin : g_report
      wire [11*TENANTS-1:0] granted = granted_all[11*TENANTS*part +: 11*TENANTS];

      for (tenant = 0; tenant < TENANTS; tenant = tenant + 1) begin : g_hot
        assign report_hot[part][tenant] = rpt_valid[part] & (rpt_tenant[5*part +: 5] == tenant);
      end

      assign covered[part] = rpt_bytes[16*part +: 16] <= {select11(granted, report_hot[part]), 5'd0};
      assign grant_read_units[part] = select11(granted, grant_read_hot);
    end
  endgenerate

  // VISIT SELECT
  // A tenant is never in two stages at once, so a visit never acts on its own old
  // state. A cap write drops the tenant's visit in flight, and the tenant is then
  // revisited first until every share above the new target has been cut.
  reg  [4:0]  rr_tenant;
  reg         urgent;
  reg  [4:0]  urgent_tenant;

  reg         a_valid;
  reg  [4:0]  a_tenant;
  reg         b_valid;
  reg  [4:0]  b_tenant;

  wire        urgent_busy = (a_valid & (a_tenant == urgent_tenant)) |
                            (b_valid & (b_tenant == urgent_tenant));
  wire        take_urgent = urgent & ~urgent_busy;
  wire [4:0]  visit_tenant = take_urgent ? urgent_tenant : rr_tenant;
  wire [TENANTS-1:0] visit_hot;
  wire        visit_busy = (a_valid & (a_tenant == visit_tenant)) |
                           (b_valid & (b_tenant == visit_tenant));
  wire        visit = ~visit_busy & ~(cap_write & (cap_tenant == visit_tenant));
  wire        urgent_done;

  always @(posedge clk) begin
    if (rst) begin
      rr_tenant <= 5'd0;
      urgent <= 1'b0;
      urgent_tenant <= 5'd0;
    end else begin
      if (cap_write) begin
        urgent <= 1'b1;
        urgent_tenant <= cap_tenant;
      end else if (urgent_done) begin
        urgent <= 1'b0;
      end
      if (~take_urgent) begin
        rr_tenant <= (rr_tenant == LAST_TENANT) ? 5'd0 : rr_tenant + 5'd1;
      end
    end
  end

  // STAGE A
  // Reports only ever lower a bound, so headroom computed from older bounds is safe.
  wire [10:0] visit_cap;

  generate
    for (tenant = 0; tenant < TENANTS; tenant = tenant + 1) begin : g_visit_hot
      assign visit_hot[tenant] = visit_tenant == tenant;
    end
    for (bit_index = 0; bit_index < 11; bit_index = bit_index + 1) begin : g_visit_cap
      wire [TENANTS-1:0] column;
      for (tenant = 0; tenant < TENANTS; tenant = tenant + 1) begin : g_column
        assign column[tenant] = cap_all[16*tenant + 5 + bit_index];
      end
      assign visit_cap[bit_index] = select1(column, visit_hot);
    end
  endgenerate

  reg  [10:0] a_cap;
  reg         a_rebalance;
  reg  [43:0] a_granted;
  reg  [43:0] a_bound;
  reg  [43:0] a_reported;
  reg  [3:0]  a_seq;
  reg  [3:0]  a_pending;
  reg  [3:0]  a_wants;

  always @(posedge clk) begin
    a_tenant <= visit_tenant;
    a_cap <= visit_cap;
    a_rebalance <= select1(rebalance_all, visit_hot);
  end

  generate
    for (part = 0; part < 4; part = part + 1) begin : g_visit
      localparam BASE = TENANTS * part;

      always @(posedge clk) begin
        a_granted[11*part +: 11] <= select11(granted_all[11*BASE +: 11*TENANTS], visit_hot);
        a_bound[11*part +: 11] <= select11(bound_all[11*BASE +: 11*TENANTS], visit_hot);
        a_reported[11*part +: 11] <= select11(reported_all[11*BASE +: 11*TENANTS], visit_hot);
        a_seq[part] <= select1(seq_all[BASE +: TENANTS], visit_hot);
        a_pending[part] <= select1(pending_all[BASE +: TENANTS], visit_hot);
        a_wants[part] <= select1(wants_all[BASE +: TENANTS], visit_hot);
      end
    end
  endgenerate

  // STAGE B
  reg  [10:0] b_free;
  reg         b_fits;
  reg  [10:0] b_target;
  reg         b_rebalance;
  reg  [43:0] b_granted;
  reg  [43:0] b_bound;
  reg  [3:0]  b_seq;
  reg  [3:0]  b_pending;
  reg  [3:0]  b_wants;
  reg  [3:0]  b_above;
  reg  [3:0]  b_below;
  reg  [3:0]  b_tight;
  reg  [43:0] b_gap;
  reg  [3:0]  b_slack;
  reg  [43:0] b_reclaim;

  // The bounds of a tenant never add up to more than 2047 units, so bit 13 is the sign
  // and bits 12 and 11 are zero whenever the headroom is positive.
  /* verilator lint_off UNUSEDSIGNAL */
  wire [13:0] a_free = {3'd0, a_cap} - {3'd0, a_bound[10:0]} - {3'd0, a_bound[21:11]} -
                       {3'd0, a_bound[32:22]} - {3'd0, a_bound[43:33]};
  /* verilator lint_on UNUSEDSIGNAL */
  wire [10:0] a_target = {2'd0, a_cap[10:2]};

  always @(posedge clk) begin
    b_tenant <= a_tenant;
    b_free <= a_free[13] ? 11'd0 : a_free[10:0];
    b_fits <= ~a_free[13];
    b_target <= a_target;
    b_rebalance <= a_rebalance;
    b_granted <= a_granted;
    b_bound <= a_bound;
    b_seq <= a_seq;
    b_pending <= a_pending;
    b_wants <= a_wants;
  end

  generate
    for (part = 0; part < 4; part = part + 1) begin : g_terms
      wire [10:0] granted = a_granted[11*part +: 11];
      wire [10:0] reported = a_reported[11*part +: 11];

      always @(posedge clk) begin
        b_above[part] <= granted > a_target;
        b_below[part] <= granted < a_target;
        b_tight[part] <= granted == a_bound[11*part +: 11];
        b_gap[11*part +: 11] <= a_target - granted;
        b_slack[part] <= {1'b0, granted} >= {1'b0, reported} + 12'd4;
        b_reclaim[11*part +: 11] <= reported + 11'd2;
      end
    end
  endgenerate

  always @(posedge clk) begin
    if (rst) begin
      a_valid <= 1'b0;
      b_valid <= 1'b0;
    end else begin
      a_valid <= visit;
      b_valid <= a_valid & ~(cap_write & (cap_tenant == a_tenant));
    end
  end

  // DECISION
  // The sequence bit is one bit wide, so a partition gets no new grant until it has
  // echoed the last one. A cut takes the echo from the live state, this cycle's report
  // included, so that it waits for no further visit. Growth and reclaim act only on
  // partitions that had echoed at the read, whose hunger and outstanding bytes are fresh.
  reg  [1:0]  turn;

  wire [TENANTS-1:0] b_hot;
  wire [3:0]  acked;
  wire [3:0]  settled_part = ~b_pending;

  generate
    for (tenant = 0; tenant < TENANTS; tenant = tenant + 1) begin : g_commit_hot
      assign b_hot[tenant] = b_tenant == tenant;
    end
    for (part = 0; part < 4; part = part + 1) begin : g_acked
      wire echo_now = |(report_hot[part] & b_hot) & (rpt_seq[part] == b_seq[part]);

      assign acked[part] = ~select1(pending_all[TENANTS*part +: TENANTS], b_hot) | echo_now;
    end
  endgenerate

  wire        commit = b_valid & ~(cap_write & (cap_tenant == b_tenant));
  wire [10:0] step = (b_free[10:3] != 8'd0) ? 11'd8 : b_free;
  wire        hungry = |b_wants;
  wire        tight = &b_tight;

  // After a lowered cap, no share grows until every partition is back within its own.
  wire [3:0]  cut = {4{b_rebalance}} & acked & b_above;
  wire [3:0]  grow = {4{b_rebalance & tight & (b_free != 11'd0)}} & settled_part & b_below;
  wire [3:0]  raise = {4{~b_rebalance & (step != 11'd0)}} & settled_part & b_wants;
  wire [3:0]  reclaim = {4{~b_rebalance & (step == 11'd0) & hungry}} & settled_part & ~b_wants & b_slack;
  wire [3:0]  more = grow | raise;

  // ONE GROWTH AND ONE RECLAIM PER VISIT
  wire [3:0]  from_turn = ~((4'd1 << turn) - 4'd1);

  wire [7:0]  more_wide = {more, more & from_turn};
  wire [7:0]  more_first = more_wide & (~more_wide + 8'd1);
  wire [3:0]  more_pick = more_first[7:4] | more_first[3:0];

  wire [7:0]  reclaim_wide = {reclaim, reclaim & from_turn};
  wire [7:0]  reclaim_first = reclaim_wide & (~reclaim_wide + 8'd1);
  wire [3:0]  reclaim_pick = reclaim_first[7:4] | reclaim_first[3:0];

  wire [3:0]  grant = cut | more_pick | reclaim_pick;
  wire        settled = b_rebalance & b_fits & tight & ~(|b_above) & ~(|b_below);

  assign urgent_done = commit & urgent & (b_tenant == urgent_tenant) & ~(|(b_above & ~acked));

  wire [43:0] new_share;
  wire [43:0] new_bound;

  always @(posedge clk) begin
    if (rst) begin
      turn <= 2'd0;
      brk_grant_valid <= 4'd0;
    end else begin
      if (commit & ((|more) | (|reclaim))) begin
        turn <= turn + 2'd1;
      end
      brk_grant_valid <= {4{commit}} & grant;
    end
  end

  generate
    for (part = 0; part < 4; part = part + 1) begin : g_grant
      wire [10:0] gap = b_gap[11*part +: 11];
      wire [10:0] amount = ~b_rebalance ? step : (gap < b_free) ? gap : b_free;

      assign new_bound[11*part +: 11] = b_bound[11*part +: 11] + amount;
      assign new_share[11*part +: 11] = cut[part] ? b_target :
                                        reclaim_pick[part] ? b_reclaim[11*part +: 11] :
                                        b_granted[11*part +: 11] + amount;

      always @(posedge clk) begin
        if (commit & grant[part]) begin
          brk_grant_tenant[5*part +: 5] <= b_tenant;
          brk_grant_share[16*part +: 16] <= {new_share[11*part +: 11], 5'd0};
          brk_grant_seq[part] <= ~b_seq[part];
        end
      end
    end
  endgenerate

  // TENANT STATE
  generate
    for (tenant = 0; tenant < TENANTS; tenant = tenant + 1) begin : g_tenant
      reg [15:0] cap;
      reg        rebalance;

      wire written = cap_write & cap_hot[tenant];

      always @(posedge clk) begin
        if (rst) begin
          cap <= RESET_CAP;
          rebalance <= 1'b0;
        end else if (written) begin
          cap <= cap_value;
          rebalance <= 1'b1;
        end else if (commit & settled & (b_tenant == tenant)) begin
          rebalance <= 1'b0;
        end
      end

      assign cap_all[16*tenant +: 16] = cap;
      assign rebalance_all[tenant] = rebalance;

      wire [12:0] bound_sum = {2'd0, bound_all[11*tenant +: 11]} +
                              {2'd0, bound_all[11*(TENANTS + tenant) +: 11]} +
                              {2'd0, bound_all[11*(2*TENANTS + tenant) +: 11]} +
                              {2'd0, bound_all[11*(3*TENANTS + tenant) +: 11]};

      always @(posedge clk) begin
        cap_covers_bounds: assert (rst | rebalance | ({bound_sum, 5'd0} <= {2'd0, cap}));
      end
    end
  endgenerate

  // ENTRY STATE
  // A grant wins over a report of the same entry in the same cycle. That report can
  // only echo the previous grant, and the next report with the new bit decides.
  genvar entry;
  generate
    for (entry = 0; entry < ENTRIES; entry = entry + 1) begin : g_entry
      localparam PART = entry / TENANTS;
      localparam TENANT = entry % TENANTS;

      reg [10:0] granted;
      reg [10:0] bound;
      reg [10:0] reported;
      reg        seq;
      reg        pending;
      reg        wants;

      wire        granting = commit & grant[PART] & (b_tenant == TENANT[4:0]);
      wire        report = report_hot[PART][TENANT];
      wire        echo = rpt_seq[PART] == seq;
      wire [15:0] report_bytes = rpt_bytes[16*PART +: 16];

      always @(posedge clk) begin
        if (rst) begin
          granted <= RESET_SHARE;
          bound <= RESET_SHARE;
          reported <= 11'd0;
          seq <= 1'b0;
          pending <= 1'b0;
          wants <= 1'b0;
        end else if (granting) begin
          granted <= new_share[11*PART +: 11];
          if (more_pick[PART]) begin
            bound <= new_bound[11*PART +: 11];
          end
          seq <= ~seq;
          pending <= 1'b1;
          wants <= 1'b0;
        end else if (report & echo) begin
          pending <= 1'b0;
          wants <= rpt_hungry[PART];
          reported <= report_bytes[15:5];
          if (covered[PART]) begin
            bound <= granted;
          end
        end
      end

      assign granted_all[11*entry +: 11] = granted;
      assign bound_all[11*entry +: 11] = bound;
      assign reported_all[11*entry +: 11] = reported;
      assign seq_all[entry] = seq;
      assign pending_all[entry] = pending;
      assign wants_all[entry] = wants;

      always @(posedge clk) begin
        report_within_bound: assert (rst | ~report | (report_bytes <= {bound, 5'd0}));
        report_seq_sent: assert (rst | ~report | echo | pending);
      end
    end
  endgenerate

endmodule
