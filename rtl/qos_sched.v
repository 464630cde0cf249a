// Deficit round-robin pick over the tenant queues, with tag, byte and credit accounting.
module qos_sched #(
  parameter TENANTS = 16
) (
  input                     clk,
  input                     rst,

  // QUEUES
  input  [TENANTS*4-1:0]    queue_count,
  input  [TENANTS*3-1:0]    head_meta,         // {two, kind} of each head
  input  [TENANTS*3-1:0]    next_meta,         // {two, kind} of the entry behind it
  input                     enq_valid,
  input  [4:0]              enq_tenant,
  input  [1:0]              enq_kind,
  input                     enq_two,

  // LIMITS
  input  [TENANTS*8-1:0]    tag_cap,
  input  [TENANTS*12-1:0]   quantum,
  /* verilator lint_off UNUSEDSIGNAL */
  input  [TENANTS*16-1:0]   share_next,        // shares as applied from the next cycle
  /* verilator lint_on UNUSEDSIGNAL */

  // TAGS AND CREDITS
  input                     tag_avail,
  output                    tag_pop,
  input                     crd_ret,
  input                     cfg_cred_ret,
  input                     rel_valid,
  input  [4:0]              rel_tenant,
  input  [1:0]              rel_cost,

  // PICK
  output                    pick_valid,
  output [TENANTS-1:0]      pick_grant,
  output [4:0]              pick_tenant,
  output [1:0]              pick_kind,
  output                    pick_two,

  // STATUS
  output [TENANTS*14-1:0]   outstanding,
  output [TENANTS-1:0]      hold_cap,
  output [TENANTS-1:0]      hold_link,
  output [TENANTS-1:0]      share_held,
  output reg [7:0]          link_credits,
  output reg [1:0]          cfg_credits
);

  localparam KIND_READ = 2'd0;
  localparam KIND_CFG  = 2'd1;

  // PRIORITY HELPERS
  function [TENANTS-1:0] lowest;
    input [TENANTS-1:0] vector;
    integer i;
    begin
      for (i = 0; i < TENANTS; i = i + 1) begin
        lowest[i] = vector[i] & ~|(vector & ~({TENANTS{1'b1}} << i));
      end
    end
  endfunction

  function [TENANTS-1:0] round_robin;
    input [TENANTS-1:0] vector;
    input [TENANTS-1:0] after;
    begin
      if (|(vector & after)) begin
        round_robin = lowest(vector & after);
      end else begin
        round_robin = lowest(vector);
      end
    end
  endfunction

  function [4:0] encode;
    input [TENANTS-1:0] onehot;
    integer i;
    begin
      encode = 5'd0;
      for (i = 0; i < TENANTS; i = i + 1) begin
        if (onehot[i]) begin
          encode = encode | i[4:0];
        end
      end
    end
  endfunction

  function [1:0] cost_of;
    input [2:0] meta;
    begin
      if (meta[1:0] != KIND_READ) begin
        cost_of = 2'd0;
      end else if (meta[2]) begin
        cost_of = 2'd2;
      end else begin
        cost_of = 2'd1;
      end
    end
  endfunction

  // room >= step - 1 for a signed room and a step of 0 to 5; larger steps do not occur
  function share_covers;
    input [11:0] room;
    input [2:0]  step;
    reg          sign;
    begin
      sign = room[11];
      case (step)
        3'd0:    share_covers = ~sign | (&room);
        3'd1:    share_covers = ~sign;
        3'd2:    share_covers = ~sign & |room[10:0];
        3'd3:    share_covers = ~sign & |room[10:1];
        3'd4:    share_covers = ~sign & (|room[10:2] | (room[1] & room[0]));
        3'd5:    share_covers = ~sign & |room[10:2];
        default: share_covers = 1'b0;
      endcase
    end
  endfunction

  // room > taken - released for a signed room: taken - released + 1 is 0, 1 or 2
  function tag_covers;
    input [8:0] room;
    input [1:0] step;
    reg         sign;
    begin
      sign = room[8];
      case (step)
        2'd0:    tag_covers = ~sign;
        2'd1:    tag_covers = ~sign & |room[7:0];
        default: tag_covers = ~sign & |room[7:1];
      endcase
    end
  endfunction

  // The head fits a deficit of this many whole 32-byte units
  function deficit_fits;
    input [7:0] units;
    input [2:0] meta;
    begin
      if (meta[1:0] != KIND_READ) begin
        deficit_fits = 1'b1;
      end else if (meta[2]) begin
        deficit_fits = |units[7:1];
      end else begin
        deficit_fits = |units;
      end
    end
  endfunction

  // PER-TENANT STATE AND ELIGIBILITY
  reg                credit_any;             // link_credits is not zero
  wire               cfg_any = |cfg_credits;
  reg  [TENANTS-1:0] rr_after;               // tenants after the last one picked

  wire [TENANTS-1:0] head_read;
  wire [TENANTS-1:0] head_cfg;
  wire [TENANTS-1:0] head_unsup;
  wire [TENANTS-1:0] head_two;
  wire [TENANTS-1:0] ready_caps;             // fits caps and credits
  wire [TENANTS-1:0] ready_now;              // also fits its deficit

  wire any_now  = |ready_now;
  wire any_caps = |ready_caps;

  // A quantum is at least 64 bytes, so after one refill every read that fits its caps also
  // fits its deficit, and the refilled set is ready_caps itself.
  wire refill = tag_avail & any_caps & ~any_now;

  wire [TENANTS-1:0] grant_now  = round_robin(ready_now, rr_after);
  wire [TENANTS-1:0] grant_caps = round_robin(ready_caps, rr_after);

  // Every pick needs a free tag. tag_avail gates the grant after the arbiter, because it
  // comes from the tag unit and would otherwise start the arbiter's path.
  assign pick_grant = {TENANTS{tag_avail}} & (any_now ? grant_now : grant_caps);
  assign pick_valid = tag_avail & any_caps;
  assign tag_pop    = pick_valid;

  genvar t;
  generate
    for (t = 0; t < TENANTS; t = t + 1) begin : tenant
      reg        valid;
      reg        is_read;
      reg        is_cfg;
      reg        two;
      reg        fits;                       // fits its tag cap and, if a read, its share
      reg        fit_tag;
      reg        fit_share;
      reg        deficit_ok;
      reg [7:0]  tags_held;
      reg [8:0]  charge;                     // outstanding bytes in 32-byte units
      reg [12:0] deficit;

      wire [11:0] round      = quantum[12*t +: 12];
      wire [7:0]  cap        = tag_cap[8*t +: 8];
      wire [10:0] limit      = share_next[16*t+5 +: 11];
      wire [3:0]  count      = queue_count[4*t +: 4];
      wire [2:0]  head       = head_meta[3*t +: 3];
      wire [2:0]  second     = next_meta[3*t +: 3];

      // HEAD IN THIS CYCLE
      assign head_read[t]  = is_read;
      assign head_cfg[t]   = is_cfg;
      assign head_unsup[t] = valid & ~is_read & ~is_cfg;
      assign head_two[t]   = two;

      wire starved = (is_read & ~credit_any) | (is_cfg & ~cfg_any);

      assign ready_caps[t]   = fits & ~starved;
      assign ready_now[t]    = ready_caps[t] & deficit_ok;

      // NEXT HEAD AND COUNTS, AS IF NOT PICKED AND AS IF PICKED
      wire       released    = rel_valid & (rel_tenant == t);
      wire [1:0] freed       = released ? rel_cost : 2'd0;
      wire       pushed      = enq_valid & (enq_tenant == t);
      wire [2:0] pushed_meta = {enq_two, enq_kind};
      wire [1:0] head_cost   = is_read ? (two ? 2'd2 : 2'd1) : 2'd0;

      wire       stay_valid = (count != 4'd0) | pushed;
      wire [2:0] stay_meta  = (count == 4'd0) ? pushed_meta : head;
      wire       stay_read  = stay_valid & (stay_meta[1:0] == KIND_READ);
      wire       take_valid = (count != 4'd1) | pushed;
      wire [2:0] take_meta  = (count == 4'd1) ? pushed_meta : second;
      wire       take_read  = take_valid & (take_meta[1:0] == KIND_READ);

      wire [8:0] charge_stay = charge - {7'd0, freed};
      wire [8:0] charge_take = charge + {7'd0, head_cost} - {7'd0, freed};
      wire [7:0] tags_stay   = tags_held - {7'd0, released};
      wire [7:0] tags_take   = tags_held + 8'd1 - {7'd0, released};

      // The room under the share and the tag cap is formed from the registers alone. The
      // head costs and the release only choose which small step of room is needed.
      wire [11:0] share_room = {1'b0, limit} - {3'd0, charge};
      wire [8:0]  tag_room   = {1'b0, cap} - {1'b0, tags_held};

      wire [2:0] step_stay = {1'b0, cost_of(stay_meta)} + 3'd1 - {1'b0, freed};
      wire [2:0] step_take = {1'b0, head_cost} + {1'b0, cost_of(take_meta)} + 3'd1 - {1'b0, freed};

      wire fit_share_stay = share_covers(share_room, step_stay);
      wire fit_share_take = share_covers(share_room, step_take);
      wire fit_tag_stay   = tag_covers(tag_room, {1'b0, ~released});
      wire fit_tag_take   = tag_covers(tag_room, {~released, released});

      wire fits_stay = stay_valid & fit_tag_stay & (~stay_read | fit_share_stay);
      wire fits_take = take_valid & fit_tag_take & (~take_read | fit_share_take);

      // DEFICIT
      // Both deficits that this cycle can leave are formed early, with the flag of the next
      // head, so that the refill and the grant only select. Only read heads that fit their
      // caps are topped up, and they had less than 64 bytes of deficit, so the deficit stays
      // under quantum + 64 without a clamp and a pick never takes it below zero.
      wire        topped      = refill & fits & is_read;
      wire [12:0] price       = {6'd0, head_cost, 5'd0};
      wire [12:0] topped_up   = deficit + {1'b0, round};
      wire [12:0] paid        = deficit - price;
      wire [12:0] topped_paid = topped_up - price;

      wire [12:0] kept  = topped ? topped_up : deficit;
      wire [12:0] spent = topped ? topped_paid : paid;

      wire kept_fits  = topped ? deficit_fits(topped_up[12:5], stay_meta) : deficit_fits(deficit[12:5], stay_meta);
      wire spent_fits = topped ? deficit_fits(topped_paid[12:5], take_meta) : deficit_fits(paid[12:5], take_meta);

      // An empty queue has no deficit, and its head flags are not used.
      always @(posedge clk) begin
        if (rst) begin
          valid      <= 1'b0;
          is_read    <= 1'b0;
          is_cfg     <= 1'b0;
          two        <= 1'b0;
          fits       <= 1'b0;
          fit_tag    <= 1'b0;
          fit_share  <= 1'b0;
          deficit_ok <= 1'b0;
          tags_held  <= 8'd0;
          charge     <= 9'd0;
          deficit    <= 13'd0;
        end else if (pick_grant[t]) begin
          valid      <= take_valid;
          is_read    <= take_read;
          is_cfg     <= take_valid & (take_meta[1:0] == KIND_CFG);
          two        <= take_meta[2];
          fits       <= fits_take;
          fit_tag    <= fit_tag_take;
          fit_share  <= fit_share_take;
          deficit_ok <= spent_fits;
          tags_held  <= tags_take;
          charge     <= charge_take;
          deficit    <= take_valid ? spent : 13'd0;
        end else begin
          valid      <= stay_valid;
          is_read    <= stay_read;
          is_cfg     <= stay_valid & (stay_meta[1:0] == KIND_CFG);
          two        <= stay_meta[2];
          fits       <= fits_stay;
          fit_tag    <= fit_tag_stay;
          fit_share  <= fit_share_stay;
          deficit_ok <= kept_fits;
          tags_held  <= tags_stay;
          charge     <= charge_stay;
          deficit    <= stay_valid ? kept : 13'd0;
        end
      end

      // STATUS
      assign outstanding[14*t +: 14] = {charge, 5'd0};
      assign hold_cap[t]   = is_read & ~(fit_tag & fit_share);
      assign hold_link[t]  = is_read & fit_tag & fit_share & ~credit_any;
      assign share_held[t] = is_read & ~fit_share;
    end
  endgenerate

  // PICK OUTPUTS
  // Without a tenant that fits now, the pick is a refilled read.
  wire pick_read = tag_avail & (any_now ? |(grant_now & head_read) : any_caps);
  wire pick_cfg  = tag_avail & any_now & |(grant_now & head_cfg);

  assign pick_tenant = encode(pick_grant);
  assign pick_two    = |(pick_grant & head_two);

  assign pick_kind   = {|(pick_grant & head_unsup), pick_cfg};

  // ROUND-ROBIN POINTER
  wire [TENANTS-1:0] after_grant;

  generate
    for (t = 0; t < TENANTS; t = t + 1) begin : follow
      assign after_grant[t] = |(pick_grant & ~({TENANTS{1'b1}} << t));
    end
  endgenerate

  always @(posedge clk) begin
    if (rst) begin
      rr_after <= {TENANTS{1'b0}};
    end else if (pick_valid) begin
      rr_after <= after_grant;
    end
  end

  // LINK CREDITS
  wire [7:0] credits_used = crd_ret ? link_credits : link_credits - 8'd1;
  wire [7:0] credits_kept = (crd_ret && link_credits != 8'hff) ? link_credits + 8'd1 : link_credits;
  wire       any_used     = crd_ret | (link_credits > 8'd1);
  wire       any_kept     = crd_ret | (link_credits != 8'd0);

  always @(posedge clk) begin
    if (rst) begin
      link_credits <= 8'd0;
      credit_any   <= 1'b0;
    end else begin
      link_credits <= pick_read ? credits_used : credits_kept;
      credit_any   <= pick_read ? any_used : any_kept;
    end
  end

  // CONFIGURATION CREDITS
  always @(posedge clk) begin
    if (rst) begin
      cfg_credits <= 2'd2;
    end else begin
      cfg_credits <= cfg_credits + {1'b0, cfg_cred_ret} - {1'b0, pick_cfg};
    end
  end

endmodule
