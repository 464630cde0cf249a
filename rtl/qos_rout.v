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
  output reg               rel_src_valid,     // one cycle after rel_valid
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

  // BUFFER
  input  [1:0]             hold_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  [13:0]            hold_tag,                   // bank bits only
  input  [1:0]             hold_beat,
  input                    hold_block,                 // unused, see the notes on the return side
  input  [1:0]             hold_block_bank,            // unused, see the notes on the return side
  /* verilator lint_on UNUSEDSIGNAL */
  output [3:0]             take_bank,
  output                   take_bypass,
  output [1:0]             take_hold,
  output                   hold_pick,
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
  localparam SKID_DEPTH  = 3;

  genvar t;
  genvar j;
  genvar k;

  // PIPELINE
  // A beat is picked in cycle n. In cycle n+1 it is read from its bank or from the holding
  // buffer, and its context is read, and in cycle n+2 it is in the R stage. The take register
  // between the pick and the reads keeps the round-robin pick off the macro pins.
  reg                take_valid;      // a beat or a probe was picked last cycle
  reg                take_probe;      // that pick was a probe
  reg                take_beat_out;   // that pick sends a beat
  reg  [3:0]         take_read;       // bank read of a stored beat
  reg                take_pass;       // the RX beat of last cycle
  reg                take_held;       // beat copied from the holding buffer at its pick
  reg  [6:0]         take_tag_q;
  reg                take_beat_q;
  reg                take_last;
  reg                take_is_read;
  reg                take_two;
  reg                take_err;
  reg  [1:0]         take_slot;
  reg  [TENANTS-1:0] take_grant;

  // CONFIGURATION RESPONSE REGISTER
  // The response pins go straight into flops, and the slots load from these, because the
  // response crosses the top from sq_cfg.
  reg         rsp_valid;
  reg  [6:0]  rsp_tag;
  reg         rsp_err;
  reg  [31:0] rsp_rdata;

  always @(posedge clk) begin
    if (rst) begin
      rsp_valid <= 1'b0;
    end else begin
      rsp_valid <= cfg_rsp_valid;
    end
  end

  always @(posedge clk) begin
    rsp_tag   <= cfg_rsp_tag;
    rsp_err   <= cfg_rsp_err;
    rsp_rdata <= cfg_rsp_rdata;
  end

  // CONFIGURATION RESPONSE SLOTS
  // A slot is freed one cycle after its pick, and its word is read in the R stage, one cycle
  // before the slot can be loaded again.
  reg  [1:0]  slot_valid;
  reg  [6:0]  slot_tag_0;
  reg  [6:0]  slot_tag_1;
  reg         slot_err_0;
  reg         slot_err_1;
  reg  [31:0] slot_data_0;
  reg  [31:0] slot_data_1;
  wire [1:0]  slot_take;

  wire       slot_fill = ~slot_valid[0];
  wire [1:0] slot_load = {rsp_valid & ~slot_fill, rsp_valid & slot_fill};

  always @(posedge clk) begin
    if (rst) begin
      slot_valid <= 2'b00;
    end else begin
      slot_valid <= (slot_valid & ~take_slot) | slot_load;
    end
  end

  always @(posedge clk) begin
    if (slot_load[0]) begin
      slot_tag_0  <= rsp_tag;
      slot_err_0  <= rsp_err;
      slot_data_0 <= rsp_rdata;
    end
    if (slot_load[1]) begin
      slot_tag_1  <= rsp_tag;
      slot_err_1  <= rsp_err;
      slot_data_1 <= rsp_rdata;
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
  // Two configuration credits keep a free slot for every response.
  always @(posedge clk) begin
    if (reset_seen && !rst) begin
      assert (!(rsp_valid && slot_valid == 2'b11));
    end
  end
`endif

  always @(posedge clk) begin
    if (rst) begin
      cfg_cred_ret <= 1'b0;
    end else begin
      cfg_cred_ret <= |take_slot;
    end
  end

  // OUTPUT SPACE
  // A beat picked in cycle n reaches the output queue at the end of cycle n+2, so the pick
  // is allowed only while the queue, the R stage and the take register leave room for it.
  // The beats in the queue and the R stage are counted one cycle ahead into two flags.
  reg                stage_valid;
  reg                stage_probe;
  reg  [TENANTS-1:0] stage_grant;
  reg                out_valid;
  reg  [1:0]         skid_count;
  reg                room_two;        // queue and R stage hold at most two beats
  reg                room_three;      // they hold at most three

  wire out_space = take_beat_out ? room_two : room_three;

  // BANKS NOT TO READ
  // A bank read in cycle n+1 must not find the entry of the write-holding buffer in its bank,
  // so that the entry retires in that cycle. A bank is barred when it holds the entry now, or
  // when the RX beat goes to the bank that is being read now and will become the entry. A
  // held beat is therefore read from its bank once it has retired, except the RX beat itself,
  // which qos_retbuf serves from the buffer.
  wire [1:0] hold_bank_0 = {hold_tag[1] ^ hold_beat[0], hold_tag[0]};
  wire [1:0] hold_bank_1 = {hold_tag[8] ^ hold_beat[1], hold_tag[7]};
  wire [1:0] rx_bank     = {rx_tag[1] ^ rx_beat, rx_tag[0]};
  wire [1:0] take_bank_q = {take_tag_q[1] ^ take_beat_q, take_tag_q[0]};
  wire [3:0] read_now    = take_read | ({4{take_pass}} & (4'b0001 << take_bank_q));

  wire [3:0] barred = ({4{hold_valid[0]}} & (4'b0001 << hold_bank_0))
                    | ({4{hold_valid[1]}} & (4'b0001 << hold_bank_1))
                    | ({4{rx_valid}} & read_now & (4'b0001 << rx_bank));

  // PER-TENANT ELIGIBILITY
  // Requests come in two sets. Early requests depend only on flops: a stored beat, a
  // configuration response in its slot, or an unsupported request. A bypass request is the
  // beat in the RX register, and at most one tenant can have it.
  // ARLEN of an unsupported request is kept only in the tag context. Its first grant reads
  // the context and sends nothing, and its beats follow once the count is loaded.
  reg  [TENANTS-1:0]   next_beat;       // beat of the head read to deliver next
  reg  [TENANTS-1:0]   unsup_known;     // beat count of the head unsupported request loaded
  reg  [TENANTS-1:0]   unsup_probe;     // context read for that count in flight
  reg  [8*TENANTS-1:0] unsup_left;      // beats still to send after the next one

  wire [TENANTS-1:0]   early;
  wire [TENANTS-1:0]   bypass;
  wire [TENANTS-1:0]   grant;
  wire                 bypass_wins;
  wire [TENANTS-1:0]   is_last;
  wire [TENANTS-1:0]   is_probe;
  wire [TENANTS-1:0]   use_slot_0;
  wire [TENANTS-1:0]   use_slot_1;
  wire [TENANTS-1:0]   use_blank;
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
      wire stored    = arrived[beat];
      wire from_bank = is_read & stored & ~barred[bank];
      wire matched   = is_read & ~stored & rx_valid & (rx_tag == tag) & (rx_beat == beat);

      // Configuration responses
      wire slot_0 = slot_valid[0] & ~take_slot[0] & (slot_tag_0 == tag);
      wire slot_1 = slot_valid[1] & ~take_slot[1] & (slot_tag_1 == tag);
      wire cfg_ok = is_cfg & (slot_0 | slot_1);

      // Unsupported requests
      wire unsup_ok = is_unsup & ~unsup_probe[t];

      assign early[t]           = out_space & (from_bank | cfg_ok | unsup_ok);
      assign bypass[t]          = out_space & matched;
      assign is_probe[t]        = is_unsup & ~unsup_known[t];
      assign is_last[t]         = (is_read & (beat | ~two)) | is_cfg | (is_unsup & unsup_known[t] & (left == 8'd0));
      assign use_slot_0[t]      = is_cfg & slot_0;
      assign use_slot_1[t]      = is_cfg & slot_1;
      assign use_blank[t]       = is_unsup & unsup_known[t];
      assign use_bank[4*t +: 4] = {4{is_read}} & (4'b0001 << bank);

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
        end else if (unsup_probe[t] && stage_probe && stage_grant[t]) begin
          unsup_known[t] <= 1'b1;
          unsup_probe[t] <= 1'b0;
        end
      end

      always @(posedge clk) begin
        if (unsup_probe[t] && stage_probe && stage_grant[t]) begin
          unsup_left[8*t +: 8] <= ctx_len;
        end else if (grant[t] && unsup_known[t]) begin
          unsup_left[8*t +: 8] <= left - 8'd1;
        end
      end
    end
  endgenerate

`ifndef SYNTHESIS
  always @(posedge clk) begin
    if (reset_seen && !rst) begin
      assert ((bypass & (bypass - 1'b1)) == {TENANTS{1'b0}});
      assert ((early & bypass) == {TENANTS{1'b0}});
    end
  end
`endif

  // LATE BEAT
  // An RX beat that was its tenant's next beat and lost the pick to a request that reads no
  // bank (a probe, a configuration response or an SLVERR beat) is picked in the next cycle
  // ahead of every other request, so such a request delays it by one cycle at most. A beat
  // that lost to a bank read gets no such place, because its bank may still be barred.
  reg  [TENANTS-1:0] late;

  wire [TENANTS-1:0] late_go   = late & {TENANTS{out_space}};
  wire               late_wins = |late_go;

  // A late beat that went to the holding buffer is copied into the stage register at this
  // pick. The entry retires in this cycle and the next RX beat may take its place, so the
  // take register could not read it from either.
  wire late_hold = late_wins & hold_valid[0];

  // ROUND-ROBIN PICK
  // Tenants after the last winner come first, the lowest number first within each group.
  // A win by the highest tenant leaves no one after it, so its bit is not kept. The early
  // winner is found from flops alone, and the bypass request wins only when no early request
  // is ranked before it.
  reg  [TENANTS-2:0] last_grant;
  wire [TENANTS-1:0] after_last;
  wire [TENANTS-1:0] early_after;
  wire [TENANTS-1:0] before_after;      // an early request after the last winner is below t
  wire [TENANTS-1:0] before_any;        // an early request is below t
  wire [TENANTS-1:0] ranked_before;     // an early request comes before t

  assign after_last[0]   = 1'b0;
  assign before_after[0] = 1'b0;
  assign before_any[0]   = 1'b0;
  assign early_after     = early & after_last;

  generate
    for (t = 1; t < TENANTS; t = t + 1) begin : rank
      assign after_last[t]   = |last_grant[t-1:0];
      assign before_after[t] = |early_after[t-1:0];
      assign before_any[t]   = |early[t-1:0];
    end
  endgenerate

  wire any_after   = |early_after;
  wire any_request = |early | |bypass | late_wins;

  assign ranked_before = (after_last & before_after) | (~after_last & ({TENANTS{any_after}} | before_any));

  wire [TENANTS-1:0] early_rank  = any_after ? (early_after & ~before_after) : (early & ~before_any);
  wire [TENANTS-1:0] early_grant = late_wins ? late_go : early_rank;

  assign bypass_wins  = ~late_wins & |(bypass & ~ranked_before);
  assign grant        = bypass_wins ? bypass : early_grant;
  assign head_advance = grant & is_last;

  always @(posedge clk) begin
    if (rst) begin
      last_grant <= {(TENANTS-1){1'b0}};
    end else if (any_request) begin
      last_grant <= grant[TENANTS-2:0];
    end
  end

  // TAKE REGISTER
  wire [6:0] early_tag;
  wire [3:0] early_bank;

  generate
    for (j = 0; j < 7; j = j + 1) begin : early_tag_bit
      wire [TENANTS-1:0] column;
      for (t = 0; t < TENANTS; t = t + 1) begin : tenant
        assign column[t] = early_grant[t] & head_tag[7*t + j];
      end
      assign early_tag[j] = |column;
    end
    for (j = 0; j < 4; j = j + 1) begin : early_bank_bit
      wire [TENANTS-1:0] column;
      for (t = 0; t < TENANTS; t = t + 1) begin : tenant
        assign column[t] = early_grant[t] & use_bank[4*t + j];
      end
      assign early_bank[j] = |column;
    end
  endgenerate

  wire early_beat = |(early_grant & next_beat);

  always @(posedge clk) begin
    if (rst) begin
      late <= {TENANTS{1'b0}};
    end else begin
      late <= bypass & {TENANTS{~bypass_wins & ~late_wins & ~(|early_bank)}};
    end
  end

`ifndef SYNTHESIS
  always @(posedge clk) begin
    if (reset_seen && !rst) begin
      assert ((late & (late - 1'b1)) == {TENANTS{1'b0}});
    end
  end
`endif

  // The bypass winner is always a read, so everything else follows the early winner.
  assign slot_take = {2{~bypass_wins}} & {|(early_grant & use_slot_1), |(early_grant & use_slot_0)};

  wire early_two   = |(early_grant & head_two);
  wire bypass_two  = |(bypass & head_two);
  wire early_last  = |(early_grant & is_last);
  wire bypass_last = |(bypass & is_last);
  wire pick_probe  = ~bypass_wins & |(early_grant & is_probe);
  wire pick_blank  = ~bypass_wins & |(early_grant & use_blank);
  wire pick_err    = (slot_take[0] & slot_err_0) | (slot_take[1] & slot_err_1) | pick_blank;

  always @(posedge clk) begin
    if (rst) begin
      take_valid    <= 1'b0;
      take_probe    <= 1'b0;
      take_beat_out <= 1'b0;
      take_read     <= 4'd0;
      take_pass     <= 1'b0;
      take_held     <= 1'b0;
      take_slot     <= 2'b00;
      take_grant    <= {TENANTS{1'b0}};
    end else begin
      take_valid    <= any_request;
      take_probe    <= pick_probe;
      take_beat_out <= any_request & ~pick_probe;
      take_read     <= {4{~bypass_wins & ~late_hold}} & early_bank;
      take_pass     <= bypass_wins;
      take_held     <= late_hold;
      take_slot     <= slot_take;
      take_grant    <= grant;
    end
  end

  always @(posedge clk) begin
    take_tag_q   <= bypass_wins ? rx_tag : early_tag;
    take_beat_q  <= bypass_wins ? rx_beat : early_beat;
    take_last    <= bypass_wins ? bypass_last : early_last;
    take_is_read <= bypass_wins | (|early_bank);
    take_two     <= bypass_wins ? bypass_two : early_two;
    take_err     <= pick_err;
  end

  assign take_bank   = take_read;
  assign take_bypass = take_pass;
  assign take_tag    = take_tag_q;
  assign take_beat   = take_beat_q;
  assign take_cfg    = |take_slot;
  assign take_blank  = take_beat_out & ~take_is_read & ~(|take_slot);
  assign take_hold   = {1'b0, take_held};
  assign hold_pick   = late_hold;
  assign ctx_ren     = take_valid;
  assign ctx_raddr   = take_tag_q;

  // R STAGE
  reg                stage_last;
  reg                stage_read;
  reg                stage_err;
  reg  [1:0]         stage_slot;

  always @(posedge clk) begin
    if (rst) begin
      stage_valid <= 1'b0;
      stage_probe <= 1'b0;
      stage_grant <= {TENANTS{1'b0}};
      stage_slot  <= 2'b00;
    end else begin
      stage_valid <= take_beat_out;
      stage_probe <= take_probe;
      stage_grant <= take_grant;
      stage_slot  <= take_slot;
    end
  end

  always @(posedge clk) begin
    stage_last <= take_last;
    stage_read <= take_is_read;
    stage_err  <= take_err;
  end

  assign take_cfg_data = ({32{stage_slot[0]}} & slot_data_0) | ({32{stage_slot[1]}} & slot_data_1);

  wire stage_resp_err = stage_read ? beat_err : stage_err;

  // RELEASE
  // The tag is released in the cycle after its last beat was read from the bank or the
  // holding buffer, so tenant and cost come from the take register. Only a read costs bytes.
  // The freed tag can be popped in the next cycle and its context written a cycle later,
  // after the R stage has used the old context. rel_src waits a cycle for the context read,
  // so the source count still drops when it did before the release moved.
  reg [4:0] take_tenant;
  integer   n;

  always @(*) begin
    take_tenant = 5'd0;
    for (n = 0; n < TENANTS; n = n + 1) begin
      if (take_grant[n]) begin
        take_tenant = take_tenant | n[4:0];
      end
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      rel_valid     <= 1'b0;
      rel_src_valid <= 1'b0;
    end else begin
      rel_valid     <= take_beat_out & take_last;
      rel_src_valid <= rel_valid;
    end
  end

  always @(posedge clk) begin
    rel_tag    <= take_tag_q;
    rel_tenant <= take_tenant;
    rel_cost   <= take_is_read ? {take_two, ~take_two} : 2'd0;
    rel_src    <= ctx_id[7:2];
  end

  // OUTPUT QUEUE
  // The R register drives the ports. Three skid entries catch the beats already in the
  // take register and the R stage when the NoC stops taking them.
  reg  [255:0]              out_data;
  reg  [7:0]                out_id;
  reg                       out_err;
  reg                       out_last;
  reg                       out_read;
  reg  [4:0]                out_tenant;
  wire [256*SKID_DEPTH-1:0] skid_data;
  reg  [8*SKID_DEPTH-1:0]   skid_id;
  reg  [SKID_DEPTH-1:0]     skid_err;
  reg  [SKID_DEPTH-1:0]     skid_last;
  reg  [SKID_DEPTH-1:0]     skid_read;
  reg  [5*SKID_DEPTH-1:0]   skid_tenant;
  reg  [1:0]                skid_head;
  reg  [1:0]                skid_tail;

  wire out_pop    = out_valid & noc_r_ready;
  wire out_free   = ~out_valid | out_pop;
  wire from_skid  = out_free & (skid_count != 2'd0);
  wire out_load   = out_free & ((skid_count != 2'd0) | stage_valid);
  wire skid_push  = stage_valid & ~(out_free & (skid_count == 2'd0));

  wire [1:0] skid_head_next = (skid_head == 2'd2) ? 2'd0 : skid_head + 2'd1;
  wire [1:0] skid_tail_next = (skid_tail == 2'd2) ? 2'd0 : skid_tail + 2'd1;

  wire       out_valid_next  = ~out_free | out_load;
  wire [1:0] skid_count_next = skid_count + {1'b0, skid_push} - {1'b0, from_skid};
  wire [2:0] queued_next     = {2'd0, out_valid_next} + {1'd0, skid_count_next} + {2'd0, take_beat_out};

  always @(posedge clk) begin
    if (rst) begin
      room_two   <= 1'b1;
      room_three <= 1'b1;
    end else begin
      room_two   <= queued_next <= 3'd2;
      room_three <= queued_next <= 3'd3;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      out_valid  <= 1'b0;
      skid_count <= 2'd0;
      skid_head  <= 2'd0;
      skid_tail  <= 2'd0;
    end else begin
      out_valid  <= out_valid_next;
      skid_count <= skid_count_next;
      if (from_skid) begin
        skid_head <= skid_head_next;
      end
      if (skid_push) begin
        skid_tail <= skid_tail_next;
      end
    end
  end

`ifndef SYNTHESIS
  always @(posedge clk) begin
    if (reset_seen && !rst) begin
      assert (!(skid_push && !from_skid && skid_count == 2'd3));
    end
  end
`endif

  wire out_clk;

  qos_icg out_gate (
    .clk     (clk),
    .en      (out_load),
    .scan_en (scan_en),
    .gclk    (out_clk)
  );

  wire [255:0] skid_head_data   = skid_data[256*skid_head +: 256];
  wire [7:0]   skid_head_id     = skid_id[8*skid_head +: 8];
  wire [4:0]   skid_head_tenant = skid_tenant[5*skid_head +: 5];

  always @(posedge out_clk) begin
    out_data <= from_skid ? skid_head_data : beat_data;
  end

  always @(posedge clk) begin
    if (out_load) begin
      out_id     <= from_skid ? skid_head_id : ctx_id;
      out_err    <= from_skid ? skid_err[skid_head] : stage_resp_err;
      out_last   <= from_skid ? skid_last[skid_head] : stage_last;
      out_read   <= from_skid ? skid_read[skid_head] : stage_read;
      out_tenant <= from_skid ? skid_head_tenant : ctx_tenant;
    end
  end

  generate
    for (k = 0; k < SKID_DEPTH; k = k + 1) begin : skid_entry
      wire         load = skid_push & (skid_tail == k);
      wire         entry_clk;
      reg  [255:0] data;

      qos_icg gate (
        .clk     (clk),
        .en      (load),
        .scan_en (scan_en),
        .gclk    (entry_clk)
      );

      always @(posedge entry_clk) begin
        data <= beat_data;
      end

      assign skid_data[256*k +: 256] = data;

      always @(posedge clk) begin
        if (load) begin
          skid_id[8*k +: 8]     <= ctx_id;
          skid_err[k]           <= stage_resp_err;
          skid_last[k]          <= stage_last;
          skid_read[k]          <= stage_read;
          skid_tenant[5*k +: 5] <= ctx_tenant;
        end
      end
    end
  endgenerate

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
