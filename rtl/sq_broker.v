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
  output reg [15:0] cap_read_value,           // a cycle after cap_tenant
  input      [1:0]  grant_read_part,
  input      [4:0]  grant_read_tenant,
  output reg [15:0] grant_read_value,         // a cycle after grant_read_part and _tenant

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

  // CAP WRITE REGISTER
  // A cap write is registered before it reaches any broker state, which keeps the
  // decoder's address and range checks out of the visit pipeline. A cap read in the
  // cycle after the write takes the registered value.
  reg        write_valid;
  reg [4:0]  write_tenant;
  reg [15:0] write_value;

  always @(posedge clk) begin
    if (rst) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= cap_write;
    end
  end

  always @(posedge clk) begin
    write_tenant <= cap_tenant;
    write_value <= cap_value;
  end

  // REPORT REGISTERS
  // Outstanding bytes are whole units of 32 bytes, so bits [4:0] only feed the checks.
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
  wire [11*ENTRIES-1:0] reclaim_all;
  wire [ENTRIES-1:0]    seq_all;
  wire [ENTRIES-1:0]    pending_all;
  wire [ENTRIES-1:0]    wants_all;

  // REGISTER READS
  wire [TENANTS-1:0] cap_hot;
  wire [TENANTS-1:0] write_hot;
  wire [TENANTS-1:0] grant_read_hot;
  wire [10:0]        grant_read_units [0:3];
  wire [15:0]        cap_stored;

  genvar tenant;
  genvar bit_index;
  generate
    for (tenant = 0; tenant < TENANTS; tenant = tenant + 1) begin : g_read_hot
      assign cap_hot[tenant] = cap_tenant == tenant;
      assign write_hot[tenant] = write_valid & (write_tenant == tenant);
      assign grant_read_hot[tenant] = grant_read_tenant == tenant;
    end
    for (bit_index = 0; bit_index < 16; bit_index = bit_index + 1) begin : g_cap_read
      wire [TENANTS-1:0] column;
      for (tenant = 0; tenant < TENANTS; tenant = tenant + 1) begin : g_column
        assign column[tenant] = cap_all[16*tenant + bit_index];
      end
      assign cap_stored[bit_index] = select1(column, cap_hot);
    end
  endgenerate

  // Both reads are registered here, so the decoder's address and the wide selects take
  // a cycle of their own.
  always @(posedge clk) begin
    cap_read_value <= (write_valid & (write_tenant == cap_tenant)) ? write_value : cap_stored;
    grant_read_value <= {grant_read_units[grant_read_part], 5'd0};
  end

  // REPORT CHECK
  // An echoing report lowers its entry's bound to the grant in the next cycle, once the
  // compare with the grant has been registered. A grant in between changes the sequence
  // bit or wins the entry, so the late update never acts on a newer grant.
  wire [TENANTS-1:0] report_hot [0:3];
  wire [43:0]        report_reclaim;
  reg  [3:0]         covered;

  genvar part;
  generate
    for (part = 0; part < 4; part = part + 1) begin : g_report
      wire [11*TENANTS-1:0] granted = granted_all[11*TENANTS*part +: 11*TENANTS];

      for (tenant = 0; tenant < TENANTS; tenant = tenant + 1) begin : g_hot
        assign report_hot[part][tenant] = rpt_valid[part] & (rpt_tenant[5*part +: 5] == tenant);
      end

      wire [10:0] units = rpt_bytes[16*part + 5 +: 11];

      // A reclaim leaves the reported bytes and 64 more. The level saturates, and a
      // saturated level never has the slack for a reclaim.
      assign report_reclaim[11*part +: 11] = (units >= 11'd2045) ? 11'd2047 : units + 11'd2;

      always @(posedge clk) begin
        covered[part] <= units <= select11(granted, report_hot[part]);
      end
      assign grant_read_units[part] = select11(granted, grant_read_hot);
    end
  endgenerate

  // VISIT SELECT
  // A visit is chosen in one cycle, reads its tenant's shares and bounds in the next and
  // commits four cycles after that. A tenant is never in two stages at once, so a commit
  // never acts on state that an earlier commit of the same tenant has changed. A cap write drops the
  // tenant's visits in flight, and the tenant is then revisited first until every share
  // above the new target has been cut.
  reg  [4:0]  rr_tenant;
  reg         urgent;
  reg  [4:0]  urgent_tenant;

  reg         v_valid;
  reg  [4:0]  v_tenant;
  reg  [TENANTS-1:0] v_hot;
  reg         a_valid;
  reg  [4:0]  a_tenant;
  reg         b_valid;
  reg  [4:0]  b_tenant;
  reg  [TENANTS-1:0] b_hot;
  reg         c_valid;
  reg  [4:0]  c_tenant;
  reg         d_valid;
  reg  [4:0]  d_tenant;
  reg  [TENANTS-1:0] d_hot;

  function in_flight;
    input [4:0] tenant_number;
    begin
      in_flight = (v_valid & (v_tenant == tenant_number)) |
                  (a_valid & (a_tenant == tenant_number)) |
                  (b_valid & (b_tenant == tenant_number)) |
                  (c_valid & (c_tenant == tenant_number)) |
                  (d_valid & (d_tenant == tenant_number));
    end
  endfunction

  function killed;
    input [4:0] tenant_number;
    begin
      killed = write_valid & (write_tenant == tenant_number);
    end
  endfunction

  wire        take_urgent = urgent & ~in_flight(urgent_tenant);
  wire [4:0]  select_tenant = take_urgent ? urgent_tenant : rr_tenant;
  wire        urgent_done;

  always @(posedge clk) begin
    if (rst) begin
      rr_tenant <= 5'd0;
      urgent <= 1'b0;
      urgent_tenant <= 5'd0;
    end else begin
      if (write_valid) begin
        urgent <= 1'b1;
        urgent_tenant <= write_tenant;
      end else if (urgent_done) begin
        urgent <= 1'b0;
      end
      if (~take_urgent) begin
        rr_tenant <= (rr_tenant == LAST_TENANT) ? 5'd0 : rr_tenant + 5'd1;
      end
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      v_valid <= 1'b0;
      a_valid <= 1'b0;
      b_valid <= 1'b0;
      c_valid <= 1'b0;
      d_valid <= 1'b0;
    end else begin
      v_valid <= ~in_flight(select_tenant);
      a_valid <= v_valid & ~killed(v_tenant);
      b_valid <= a_valid & ~killed(a_tenant);
      c_valid <= b_valid & ~killed(b_tenant);
      d_valid <= c_valid & ~killed(c_tenant);
    end
  end

  always @(posedge clk) begin
    v_tenant <= select_tenant;
    a_tenant <= v_tenant;
    b_tenant <= a_tenant;
    c_tenant <= b_tenant;
    d_tenant <= c_tenant;
  end

  generate
    for (tenant = 0; tenant < TENANTS; tenant = tenant + 1) begin : g_tenant_hot
      always @(posedge clk) begin
        v_hot[tenant] <= select_tenant == tenant;
        b_hot[tenant] <= a_tenant == tenant;
        d_hot[tenant] <= c_tenant == tenant;
      end
    end
  endgenerate

  // STAGE A: READ
  // Reports only ever lower a bound, so headroom computed from older bounds is safe.
  wire [10:0] visit_cap;

  generate
    for (bit_index = 0; bit_index < 11; bit_index = bit_index + 1) begin : g_visit_cap
      wire [TENANTS-1:0] column;
      for (tenant = 0; tenant < TENANTS; tenant = tenant + 1) begin : g_column
        assign column[tenant] = cap_all[16*tenant + 5 + bit_index];
      end
      assign visit_cap[bit_index] = select1(column, v_hot);
    end
  endgenerate

  reg  [10:0] a_cap;
  reg         a_rebalance;
  reg  [43:0] a_granted;
  reg  [43:0] a_bound;

  always @(posedge clk) begin
    a_cap <= visit_cap;
    a_rebalance <= select1(rebalance_all, v_hot);
  end

  generate
    for (part = 0; part < 4; part = part + 1) begin : g_visit
      localparam BASE = TENANTS * part;

      always @(posedge clk) begin
        a_granted[11*part +: 11] <= select11(granted_all[11*BASE +: 11*TENANTS], v_hot);
        a_bound[11*part +: 11] <= select11(bound_all[11*BASE +: 11*TENANTS], v_hot);
      end
    end
  endgenerate

  // STAGE B: PAIR SUMS AND COMPARES
  reg  [11:0] b_low_bounds;                 // partitions 0 and 1
  reg  [11:0] b_high_bounds;                // partitions 2 and 3
  reg  [10:0] b_cap;
  reg         b_rebalance;
  reg  [43:0] b_granted;
  reg  [43:0] b_bound;
  reg  [3:0]  b_above;
  reg  [3:0]  b_below;
  reg  [3:0]  b_tight;
  reg  [43:0] b_gap;

  wire [10:0] a_target = {2'd0, a_cap[10:2]};

  always @(posedge clk) begin
    b_low_bounds <= {1'b0, a_bound[10:0]} + {1'b0, a_bound[21:11]};
    b_high_bounds <= {1'b0, a_bound[32:22]} + {1'b0, a_bound[43:33]};
    b_cap <= a_cap;
    b_rebalance <= a_rebalance;
    b_granted <= a_granted;
    b_bound <= a_bound;
  end

  generate
    for (part = 0; part < 4; part = part + 1) begin : g_compare
      wire [10:0] granted = a_granted[11*part +: 11];

      always @(posedge clk) begin
        b_above[part] <= granted > a_target;
        b_below[part] <= granted < a_target;
        b_tight[part] <= granted == a_bound[11*part +: 11];
        b_gap[11*part +: 11] <= a_target - granted;
      end
    end
  endgenerate

  // STAGE C: HEADROOM AND REPORTS
  // The bounds of a tenant never add up to more than 2047 units, the largest cap, so the
  // headroom fits 12 bits with bit 11 as its sign. The echo state, hunger and reclaim
  // level are read here, together and later than the bounds, so growth and reclaim act
  // only on partitions that had echoed at this read.
  wire [11:0] headroom = {1'b0, b_cap} - b_low_bounds - b_high_bounds;

  reg  [10:0] c_free;
  reg         c_fits;
  reg         c_free_some;
  reg  [3:0]  c_step;
  reg  [10:0] c_target;
  reg         c_rebalance;
  reg  [43:0] c_granted;
  reg  [43:0] c_bound;
  reg  [3:0]  c_above;
  reg  [3:0]  c_below;
  reg         c_tight;
  reg  [43:0] c_gap;
  reg  [3:0]  c_seq;
  reg  [3:0]  c_echoed;
  reg  [3:0]  c_hungry;
  reg  [43:0] c_reclaim_to;

  always @(posedge clk) begin
    c_free <= headroom[10:0];
    c_fits <= ~headroom[11];
    c_free_some <= ~headroom[11] & (headroom[10:0] != 11'd0);
    c_step <= (headroom[10:3] != 8'd0) ? 4'd8 : {1'b0, headroom[2:0]};
    c_target <= {2'd0, b_cap[10:2]};
    c_rebalance <= b_rebalance;
    c_granted <= b_granted;
    c_bound <= b_bound;
    c_above <= b_above;
    c_below <= b_below;
    c_tight <= &b_tight;
    c_gap <= b_gap;
  end

  generate
    for (part = 0; part < 4; part = part + 1) begin : g_echo_read
      localparam BASE = TENANTS * part;

      always @(posedge clk) begin
        c_seq[part] <= select1(seq_all[BASE +: TENANTS], b_hot);
        c_echoed[part] <= ~select1(pending_all[BASE +: TENANTS], b_hot);
        c_hungry[part] <= select1(wants_all[BASE +: TENANTS], b_hot);
        c_reclaim_to[11*part +: 11] <= select11(reclaim_all[11*BASE +: 11*TENANTS], b_hot);
      end
    end
  endgenerate

  // STAGE D: CANDIDATES
  // Each partition's share after a growth or a reclaim is added up here, so that the
  // commit only chooses. A growth in a rebalance needs every bound equal to its grant, so
  // the new bound is the new share there. A negative headroom allows no growth, so the
  // sums take its low bits unchecked.
  wire [3:0]  has_slack;

  reg  [10:0] d_target;
  reg         d_rebalance;
  reg         d_settled;
  reg  [3:0]  d_seq;
  reg  [3:0]  d_above;
  reg  [3:0]  d_more;
  reg  [3:0]  d_reclaim;
  reg  [43:0] d_share;
  reg  [43:0] d_bound;

  generate
    for (part = 0; part < 4; part = part + 1) begin : g_candidate
      wire [10:0] granted = c_granted[11*part +: 11];
      wire [10:0] bound = c_bound[11*part +: 11];
      wire [10:0] reclaim_to = c_reclaim_to[11*part +: 11];
      wire [10:0] raised = granted + {7'd0, c_step};
      wire [10:0] grown = granted + c_free;
      wire        full_gap = c_gap[11*part +: 11] < c_free;
      wire [10:0] regrown = full_gap ? c_target : grown;
      wire [10:0] more_share = c_rebalance ? regrown : raised;
      wire        reclaim_here = ~c_rebalance & ~c_free_some & ~c_hungry[part];
      wire [11:0] granted_less = {1'b0, granted} - 12'd2;    // negative below 2 units

      assign has_slack[part] = ~granted_less[11] & (reclaim_to <= granted_less[10:0]);

      always @(posedge clk) begin
        d_share[11*part +: 11] <= reclaim_here ? reclaim_to : more_share;
        d_bound[11*part +: 11] <= c_rebalance ? more_share : bound + {7'd0, c_step};
      end
    end
  endgenerate

  always @(posedge clk) begin
    d_target <= c_target;
    d_rebalance <= c_rebalance;
    d_settled <= c_rebalance & c_fits & c_tight & ~(|c_above) & ~(|c_below);
    d_seq <= c_seq;
    d_above <= c_above;
    // After a lowered cap, no share grows until every partition is back within its own.
    d_more <= ({4{c_rebalance & c_tight & c_free_some}} & c_echoed & c_below) |
              ({4{~c_rebalance & c_free_some}} & c_echoed & c_hungry);
    d_reclaim <= {4{~c_rebalance & ~c_free_some & (|c_hungry)}} & c_echoed & ~c_hungry & has_slack;
  end

  // COMMIT
  // The sequence bit is one bit wide, so a partition gets no new grant until it has
  // echoed the last one. A cut takes the echo from the live state, this cycle's report
  // included, so that it waits for no further visit. Growth and reclaim act only on
  // partitions that had echoed at the echo read, whose hunger and reclaim level are fresh.
  reg  [1:0]  turn;

  wire [3:0]  acked;

  generate
    for (part = 0; part < 4; part = part + 1) begin : g_acked
      wire echo_now = |(report_hot[part] & d_hot) & (rpt_seq[part] == d_seq[part]);

      assign acked[part] = ~select1(pending_all[TENANTS*part +: TENANTS], d_hot) | echo_now;
    end
  endgenerate

  wire        commit = d_valid & ~killed(d_tenant);
  wire [3:0]  cut = {4{d_rebalance}} & acked & d_above;

  // ONE GROWTH AND ONE RECLAIM PER VISIT
  wire [3:0]  from_turn = ~((4'd1 << turn) - 4'd1);

  wire [7:0]  more_wide = {d_more, d_more & from_turn};
  wire [7:0]  more_first = more_wide & (~more_wide + 8'd1);
  wire [3:0]  more_pick = more_first[7:4] | more_first[3:0];

  wire [7:0]  reclaim_wide = {d_reclaim, d_reclaim & from_turn};
  wire [7:0]  reclaim_first = reclaim_wide & (~reclaim_wide + 8'd1);
  wire [3:0]  reclaim_pick = reclaim_first[7:4] | reclaim_first[3:0];

  wire [3:0]  grant = cut | more_pick | reclaim_pick;

  assign urgent_done = commit & urgent & (d_tenant == urgent_tenant) & ~(|(d_above & ~acked));

  wire [43:0] new_share;

  always @(posedge clk) begin
    if (rst) begin
      turn <= 2'd0;
      brk_grant_valid <= 4'd0;
    end else begin
      if (commit & ((|d_more) | (|d_reclaim))) begin
        turn <= turn + 2'd1;
      end
      brk_grant_valid <= {4{commit}} & grant;
    end
  end

  generate
    for (part = 0; part < 4; part = part + 1) begin : g_grant
      assign new_share[11*part +: 11] = cut[part] ? d_target : d_share[11*part +: 11];

      always @(posedge clk) begin
        if (commit & grant[part]) begin
          brk_grant_tenant[5*part +: 5] <= d_tenant;
          brk_grant_share[16*part +: 16] <= {new_share[11*part +: 11], 5'd0};
          brk_grant_seq[part] <= ~d_seq[part];
        end
      end
    end
  endgenerate

  // CHECKS
  // Flops start random, so rst can pulse on its own before the reset pipeline has filled.
  // The checks start once rst has been high for eight cycles running, longer than that
  // pipeline, by which time every partition has been reset as well.
  reg [2:0] reset_run;
  reg       reset_seen;

  initial begin
    reset_run = 3'd0;
    reset_seen = 1'b0;
  end

  always @(posedge clk) begin
    reset_run <= rst ? reset_run + 3'd1 : 3'd0;
    if (rst & (reset_run == 3'd7)) begin
      reset_seen <= 1'b1;
    end
  end

  always @(posedge clk) begin
    report_lockstep: assert (~reset_seen | rst | (rpt_valid == 4'd0) |
                             ((rpt_valid == 4'hf) & (rpt_tenant[4:0] == rpt_tenant[9:5]) &
                              (rpt_tenant[4:0] == rpt_tenant[14:10]) & (rpt_tenant[4:0] == rpt_tenant[19:15])));
  end

  generate
    for (part = 0; part < 4; part = part + 1) begin : g_report_check
      always @(posedge clk) begin
        assert (~reset_seen | rst | ~rpt_valid[part] | (rpt_bytes[16*part +: 5] == 5'd0));
      end
    end
  endgenerate

  // TENANT STATE
  generate
    for (tenant = 0; tenant < TENANTS; tenant = tenant + 1) begin : g_tenant
      reg [15:0] cap;
      reg        rebalance;

      always @(posedge clk) begin
        if (rst) begin
          cap <= RESET_CAP;
          rebalance <= 1'b0;
        end else if (write_hot[tenant]) begin
          cap <= write_value;
          rebalance <= 1'b1;
        end else if (commit & d_settled & d_hot[tenant]) begin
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
        assert (~reset_seen | rst | rebalance | ({bound_sum, 5'd0} <= {2'd0, cap}));
        assert (~reset_seen | rst | (bound_sum < 13'd2048));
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
      reg [10:0] reclaim_to;                // reported bytes and 64 more, saturated
      reg        seq;
      reg        pending;
      reg        wants;
      reg        last_echo;                 // echoing report in the last cycle

      wire        granting = commit & grant[PART] & d_hot[TENANT];
      wire        report = report_hot[PART][TENANT];
      wire        echo = rpt_seq[PART] == seq;
      wire [15:0] report_bytes = rpt_bytes[16*PART +: 16];

      always @(posedge clk) begin
        if (rst) begin
          granted <= RESET_SHARE;
          bound <= RESET_SHARE;
          seq <= 1'b0;
          pending <= 1'b0;
          wants <= 1'b0;
        end else if (granting) begin
          granted <= new_share[11*PART +: 11];
          if (more_pick[PART]) begin
            bound <= d_bound[11*PART +: 11];
          end
          seq <= ~seq;
          pending <= 1'b1;
          wants <= 1'b0;
        end else begin
          if (report & echo) begin
            pending <= 1'b0;
            wants <= rpt_hungry[PART];
          end
          if (last_echo & covered[PART]) begin
            bound <= granted;
          end
        end
      end

      always @(posedge clk) begin
        last_echo <= ~granting & report & echo;
      end

      // The reclaim level needs no reset. The partitions report each tenant in the same
      // cycle, so no partition of a tenant is hungry before every entry of that tenant has
      // taken its first report, and a reclaim needs a hungry partition.
      always @(posedge clk) begin
        if (~granting & report & echo) begin
          reclaim_to <= report_reclaim[11*PART +: 11];
        end
      end

      assign granted_all[11*entry +: 11] = granted;
      assign bound_all[11*entry +: 11] = bound;
      assign reclaim_all[11*entry +: 11] = reclaim_to;
      assign seq_all[entry] = seq;
      assign pending_all[entry] = pending;
      assign wants_all[entry] = wants;

      always @(posedge clk) begin
        assert (~reset_seen | rst | ~report | (report_bytes <= {bound, 5'd0}));
        assert (~reset_seen | rst | ~report | echo | pending);
      end
    end
  endgenerate

endmodule
