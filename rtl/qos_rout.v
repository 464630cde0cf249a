// R stage: head selection, bypass, configuration responses and the R output register.
module qos_rout #(
  parameter TENANTS = 16
) (
  input                    clk,
  input                    rst,
  input                    scan_en,

  // NOC R
  output                   noc_r_valid,
  input                    noc_r_ready,
  output [7:0]             noc_r_id,
  output [255:0]           noc_r_data,
  output [1:0]             noc_r_resp,
  output                   noc_r_last,

  // CONFIGURATION RESPONSE
  input                    cfg_rsp_valid,
  input  [6:0]             cfg_rsp_tag,
  input                    cfg_rsp_err,
  input  [31:0]            cfg_rsp_rdata,
  output reg               cfg_cred_ret,

  // RELEASE AND STATISTICS
  output reg               rel_valid,
  output reg [4:0]         rel_tenant,
  output reg [1:0]         rel_cost,
  output reg [5:0]         rel_src,
  output reg [6:0]         rel_tag,
  output reg               beat_valid,
  output reg [4:0]         beat_tenant,

  // RX REGISTER
  input                    rx_valid,
  input  [6:0]             rx_tag,
  input                    rx_beat,

  // ORDER-LIST HEADS
  input  [TENANTS-1:0]     head_valid,
  input  [7*TENANTS-1:0]   head_tag,
  input  [2*TENANTS-1:0]   head_kind,
  input  [TENANTS-1:0]     head_two,
  input  [2*TENANTS-1:0]   head_arrived,
  output [TENANTS-1:0]     head_advance,

  // CONTEXT READ
  output                   ctx_ren,
  output [6:0]             ctx_raddr,
  input  [7:0]             ctx_id,
  input  [7:0]             ctx_len,
  input  [4:0]             ctx_tenant,
  input  [1:0]             ctx_kind,
  input                    ctx_two,

  // BUFFER
  input  [1:0]             hold_valid,
  input  [13:0]            hold_tag,
  input  [1:0]             hold_beat,
  input                    hold_block,
  input  [1:0]             hold_block_bank,
  output [3:0]             take_bank,
  output                   take_bypass,
  output [1:0]             take_hold,
  output                   take_cfg,
  output                   take_blank,
  output [6:0]             take_tag,
  output                   take_beat,
  output [31:0]            take_cfg_data,
  input  [255:0]           beat_data,
  input                    beat_err
);

  localparam KIND_READ   = 2'd0;
  localparam KIND_CONFIG = 2'd1;
  localparam KIND_UNSUP  = 2'd2;
  localparam OUT_DEPTH   = 3;

  genvar t;
  genvar j;

  // CONFIGURATION RESPONSE SLOTS
  reg  [1:0]  slot_valid;
  reg  [6:0]  slot_tag_0;
  reg  [6:0]  slot_tag_1;
  reg         slot_err_0;
  reg         slot_err_1;
  reg  [31:0] slot_data_0;
  reg  [31:0] slot_data_1;
  wire [1:0]  slot_take;

  wire       slot_fill = ~slot_valid[0];
  wire [1:0] slot_load = {cfg_rsp_valid & ~slot_fill, cfg_rsp_valid & slot_fill};

  always @(posedge clk) begin
    if (rst) begin
      slot_valid <= 2'b00;
    end else begin
      slot_valid <= (slot_valid & ~slot_take) | slot_load;
    end
  end

  always @(posedge clk) begin
    if (slot_load[0]) begin
      slot_tag_0  <= cfg_rsp_tag;
      slot_err_0  <= cfg_rsp_err;
      slot_data_0 <= cfg_rsp_rdata;
    end
    if (slot_load[1]) begin
      slot_tag_1  <= cfg_rsp_tag;
      slot_err_1  <= cfg_rsp_err;
      slot_data_1 <= cfg_rsp_rdata;
    end
  end

`ifndef SYNTHESIS
  // Two configuration credits keep a free slot for every response.
  always @(posedge clk) begin
    if (!rst) begin
      assert (!(cfg_rsp_valid && slot_valid == 2'b11));
    end
  end
`endif

  always @(posedge clk) begin
    if (rst) begin
      cfg_cred_ret <= 1'b0;
    end else begin
      cfg_cred_ret <= |slot_take;
    end
  end

  // OUTPUT SPACE
  // A beat taken in cycle n reaches the output queue at the end of cycle n+1, so the take
  // is allowed only while the queue and the R stage together leave room for it.
  reg                stage_valid;
  reg  [TENANTS-1:0] stage_grant;
  reg                out_valid;
  reg  [1:0]         skid_count;

  wire [2:0] out_used  = {2'd0, out_valid} + {1'd0, skid_count} + {2'd0, stage_valid};
  wire       out_space = out_used < OUT_DEPTH;

  // PER-TENANT ELIGIBILITY
  // ARLEN of an unsupported request is kept only in the tag context. Its first grant reads
  // the context and sends nothing, and its beats follow once the count is loaded.
  reg  [TENANTS-1:0]   next_beat;       // beat of the head read to deliver next
  reg  [TENANTS-1:0]   unsup_known;     // beat count of the head unsupported request loaded
  reg  [TENANTS-1:0]   unsup_probe;     // context read for that count in flight
  reg  [8*TENANTS-1:0] unsup_left;      // beats still to send after the next one

  wire [TENANTS-1:0] request;
  wire [TENANTS-1:0] grant;
  wire [TENANTS-1:0] is_last;
  wire [TENANTS-1:0] is_probe;
  wire [TENANTS-1:0] use_bypass;
  wire [TENANTS-1:0] use_hold_0;
  wire [TENANTS-1:0] use_hold_1;
  wire [TENANTS-1:0] use_slot_0;
  wire [TENANTS-1:0] use_slot_1;
  wire [TENANTS-1:0] use_blank;
  wire [4*TENANTS-1:0] use_bank;

  generate
    for (t = 0; t < TENANTS; t = t + 1) begin : tenant
      wire [6:0] tag      = head_tag[7*t +: 7];
      wire [1:0] kind     = head_kind[2*t +: 2];
      wire       two      = head_two[t];
      wire       beat     = next_beat[t];
      wire [1:0] arrived  = head_arrived[2*t +: 2];
      wire [7:0] left     = unsup_left[8*t +: 8];
      wire       is_read  = head_valid[t] & (kind == KIND_READ);
      wire       is_cfg   = head_valid[t] & (kind == KIND_CONFIG);
      wire       is_unsup = head_valid[t] & (kind == KIND_UNSUP);
      wire [1:0] bank     = {tag[1] ^ beat, tag[0]};

      // Read beats
      wire stored  = arrived[beat];
      wire in_hold_0 = hold_valid[0] & (hold_tag[6:0] == tag) & (hold_beat[0] == beat);
      wire in_hold_1 = hold_valid[1] & (hold_tag[13:7] == tag) & (hold_beat[1] == beat);
      wire in_bank   = stored & ~in_hold_0 & ~in_hold_1;
      wire barred    = hold_block & (bank == hold_block_bank) & in_bank;
      wire bypass    = rx_valid & (rx_tag == tag) & (rx_beat == beat) & ~stored;
      wire read_ok   = is_read & (bypass | (stored & ~barred));

      // Configuration responses
      wire slot_0 = slot_valid[0] & (slot_tag_0 == tag);
      wire slot_1 = slot_valid[1] & (slot_tag_1 == tag);
      wire cfg_ok = is_cfg & (slot_0 | slot_1);

      // Unsupported requests
      wire unsup_ok = is_unsup & ~unsup_probe[t];

      assign request[t]        = out_space & (read_ok | cfg_ok | unsup_ok);
      assign is_probe[t]       = is_unsup & ~unsup_known[t];
      assign is_last[t]        = (is_read & (beat | ~two)) | is_cfg | (is_unsup & unsup_known[t] & (left == 8'd0));
      assign use_bypass[t]     = is_read & bypass;
      assign use_hold_0[t]     = is_read & in_hold_0;
      assign use_hold_1[t]     = is_read & in_hold_1;
      assign use_slot_0[t]     = is_cfg & slot_0;
      assign use_slot_1[t]     = is_cfg & slot_1;
      assign use_blank[t]      = is_unsup & unsup_known[t];
      assign use_bank[4*t +: 4] = {4{is_read & in_bank}} & (4'b0001 << bank);

      always @(posedge clk) begin
        if (rst) begin
          next_beat[t] <= 1'b0;
        end else if (grant[t]) begin
          next_beat[t] <= is_read & ~is_last[t];
        end
      end

      always @(posedge clk) begin
        if (rst) begin
          unsup_known[t] <= 1'b0;
          unsup_probe[t] <= 1'b0;
        end else if (grant[t] && is_last[t]) begin
          unsup_known[t] <= 1'b0;
        end else if (grant[t] && is_probe[t]) begin
          unsup_probe[t] <= 1'b1;
        end else if (unsup_probe[t] && stage_grant[t]) begin
          unsup_known[t] <= 1'b1;
          unsup_probe[t] <= 1'b0;
        end
      end

      always @(posedge clk) begin
        if (unsup_probe[t] && stage_grant[t]) begin
          unsup_left[8*t +: 8] <= ctx_len;
        end else if (grant[t] && unsup_known[t]) begin
          unsup_left[8*t +: 8] <= left - 8'd1;
        end
      end
    end
  endgenerate

  // ROUND-ROBIN PICK
  // Tenants after the last winner come first, the lowest number first within each group.
  // A win by the highest tenant leaves no one after it, so its bit is not kept.
  reg  [TENANTS-2:0] last_grant;
  wire [TENANTS-1:0] after_last;
  wire [TENANTS-1:0] request_after;
  wire [TENANTS-1:0] first_after;
  wire [TENANTS-1:0] first_any;

  assign after_last[0]    = 1'b0;
  assign first_after[0]   = request_after[0];
  assign first_any[0]     = request[0];
  assign request_after    = request & after_last;

  generate
    for (t = 1; t < TENANTS; t = t + 1) begin : rank
      assign after_last[t]  = |last_grant[t-1:0];
      assign first_after[t] = request_after[t] & ~|request_after[t-1:0];
      assign first_any[t]   = request[t] & ~|request[t-1:0];
    end
  endgenerate

  assign grant = |request_after ? first_after : first_any;

  always @(posedge clk) begin
    if (rst) begin
      last_grant <= {(TENANTS-1){1'b0}};
    end else if (|request) begin
      last_grant <= grant[TENANTS-2:0];
    end
  end

  assign head_advance = grant & is_last;

  // TAKE INTO THE R STAGE
  wire [6:0] pick_tag;
  wire       pick_beat;

  generate
    for (j = 0; j < 7; j = j + 1) begin : pick_tag_bit
      wire [TENANTS-1:0] column;
      for (t = 0; t < TENANTS; t = t + 1) begin : tenant
        assign column[t] = grant[t] & head_tag[7*t + j];
      end
      assign pick_tag[j] = |column;
    end
    for (j = 0; j < 4; j = j + 1) begin : take_bank_bit
      wire [TENANTS-1:0] column;
      for (t = 0; t < TENANTS; t = t + 1) begin : tenant
        assign column[t] = grant[t] & use_bank[4*t + j];
      end
      assign take_bank[j] = |column;
    end
  endgenerate

  assign pick_beat     = |(grant & next_beat);
  assign slot_take     = {|(grant & use_slot_1), |(grant & use_slot_0)};
  assign take_bypass   = |(grant & use_bypass);
  assign take_hold     = {|(grant & use_hold_1), |(grant & use_hold_0)};
  assign take_cfg      = |slot_take;
  assign take_blank    = |(grant & use_blank);
  assign take_tag      = pick_tag;
  assign take_beat     = pick_beat;
  assign take_cfg_data = slot_take[1] ? slot_data_1 : slot_data_0;
  assign ctx_ren       = |request;
  assign ctx_raddr     = pick_tag;

  wire pick_probe = |(grant & is_probe);
  wire pick_last  = |(grant & is_last);
  wire pick_read  = |take_bank | take_bypass | |take_hold;
  wire pick_err   = (slot_take[0] & slot_err_0) | (slot_take[1] & slot_err_1) | take_blank;

  // R STAGE
  reg                stage_last;
  reg                stage_read;
  reg                stage_err;
  reg  [6:0]         stage_tag;

  always @(posedge clk) begin
    if (rst) begin
      stage_valid <= 1'b0;
      stage_grant <= {TENANTS{1'b0}};
    end else begin
      stage_valid <= |request & ~pick_probe;
      stage_grant <= grant;
    end
  end

  always @(posedge clk) begin
    stage_last <= pick_last;
    stage_read <= pick_read;
    stage_err  <= pick_err;
    stage_tag  <= pick_tag;
  end

  wire stage_resp_err = stage_read ? beat_err : stage_err;

  // RELEASE
  always @(posedge clk) begin
    if (rst) begin
      rel_valid <= 1'b0;
    end else begin
      rel_valid <= stage_valid & stage_last;
    end
  end

  always @(posedge clk) begin
    rel_tag    <= stage_tag;
    rel_tenant <= ctx_tenant;
    rel_cost   <= (ctx_kind == KIND_READ) ? {ctx_two, ~ctx_two} : 2'd0;
    rel_src    <= ctx_id[7:2];
  end

  // OUTPUT QUEUE
  // The R register drives the ports. Two skid entries catch the beats already in the
  // R stage when the NoC stops taking them.
  reg  [255:0] out_data;
  reg  [7:0]   out_id;
  reg          out_err;
  reg          out_last;
  reg          out_read;
  reg  [4:0]   out_tenant;
  reg  [255:0] skid_head_data;
  reg  [7:0]   skid_head_id;
  reg          skid_head_err;
  reg          skid_head_last;
  reg          skid_head_read;
  reg  [4:0]   skid_head_tenant;
  reg  [255:0] skid_tail_data;
  reg  [7:0]   skid_tail_id;
  reg          skid_tail_err;
  reg          skid_tail_last;
  reg          skid_tail_read;
  reg  [4:0]   skid_tail_tenant;

  wire out_pop    = out_valid & noc_r_ready;
  wire out_free   = ~out_valid | out_pop;
  wire from_skid  = out_free & (skid_count != 2'd0);
  wire out_load   = out_free & ((skid_count != 2'd0) | stage_valid);

  // Skid occupancy after the R register has taken its head
  wire [1:0] skid_kept = skid_count - {1'b0, from_skid};
  wire       stage_to_skid = stage_valid & ~(out_free & (skid_count == 2'd0));
  wire       head_load = (from_skid & (skid_count == 2'd2)) | (stage_to_skid & (skid_kept == 2'd0));
  wire       head_from_tail = from_skid & (skid_count == 2'd2);
  wire       tail_load = stage_to_skid & (skid_kept == 2'd1);

  always @(posedge clk) begin
    if (rst) begin
      out_valid  <= 1'b0;
      skid_count <= 2'd0;
    end else begin
      out_valid  <= ~out_free | out_load;
      skid_count <= skid_kept + {1'b0, stage_to_skid};
    end
  end

`ifndef SYNTHESIS
  always @(posedge clk) begin
    if (!rst) begin
      assert (!(stage_to_skid && skid_kept == 2'd2));
    end
  end
`endif

  wire out_clk;
  wire head_clk;
  wire tail_clk;

  qos_icg out_gate (
    .clk     (clk),
    .en      (out_load),
    .scan_en (scan_en),
    .gclk    (out_clk)
  );

  qos_icg head_gate (
    .clk     (clk),
    .en      (head_load),
    .scan_en (scan_en),
    .gclk    (head_clk)
  );

  qos_icg tail_gate (
    .clk     (clk),
    .en      (tail_load),
    .scan_en (scan_en),
    .gclk    (tail_clk)
  );

  always @(posedge out_clk) begin
    out_data <= from_skid ? skid_head_data : beat_data;
  end

  always @(posedge head_clk) begin
    skid_head_data <= head_from_tail ? skid_tail_data : beat_data;
  end

  always @(posedge tail_clk) begin
    skid_tail_data <= beat_data;
  end

  always @(posedge clk) begin
    if (out_load) begin
      out_id     <= from_skid ? skid_head_id : ctx_id;
      out_err    <= from_skid ? skid_head_err : stage_resp_err;
      out_last   <= from_skid ? skid_head_last : stage_last;
      out_read   <= from_skid ? skid_head_read : stage_read;
      out_tenant <= from_skid ? skid_head_tenant : ctx_tenant;
    end
    if (head_load) begin
      skid_head_id     <= head_from_tail ? skid_tail_id : ctx_id;
      skid_head_err    <= head_from_tail ? skid_tail_err : stage_resp_err;
      skid_head_last   <= head_from_tail ? skid_tail_last : stage_last;
      skid_head_read   <= head_from_tail ? skid_tail_read : stage_read;
      skid_head_tenant <= head_from_tail ? skid_tail_tenant : ctx_tenant;
    end
    if (tail_load) begin
      skid_tail_id     <= ctx_id;
      skid_tail_err    <= stage_resp_err;
      skid_tail_last   <= stage_last;
      skid_tail_read   <= stage_read;
      skid_tail_tenant <= ctx_tenant;
    end
  end

  assign noc_r_valid = out_valid;
  assign noc_r_id    = out_id;
  assign noc_r_data  = out_data;
  assign noc_r_resp  = {out_err, 1'b0};
  assign noc_r_last  = out_last;

  // STATISTICS
  always @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= out_pop & out_read;
    end
  end

  always @(posedge clk) begin
    beat_tenant <= out_tenant;
  end

endmodule
