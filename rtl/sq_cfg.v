// Configuration packets of the four partitions, executed by address and answered.
module sq_cfg #(
  parameter TENANTS = 16
) (
  input              clk,
  input              rst,

  // PARTITION PACKETS
  input      [3:0]   cfg_req_valid,
  input      [27:0]  cfg_req_tag,
  input      [3:0]   cfg_req_write,
  input      [47:0]  cfg_req_addr,
  input      [127:0] cfg_req_wdata,
  output reg [3:0]   cfg_rsp_valid,
  output reg [27:0]  cfg_rsp_tag,
  output reg [3:0]   cfg_rsp_err,
  output reg [127:0] cfg_rsp_rdata,

  // PARTITION REGISTER BUSES
  output reg [3:0]   reg_req_valid,
  output reg         reg_req_write,     // one register for the four buses
  output reg [7:0]   reg_req_addr,
  output reg [31:0]  reg_req_wdata,
  input      [3:0]   reg_rsp_valid,
  input      [3:0]   reg_rsp_err,
  input      [127:0] reg_rsp_rdata,

  // BROKER
  output             cap_write,
  output     [4:0]   cap_tenant,
  output     [15:0]  cap_value,
  input      [15:0]  cap_read_value,
  output     [1:0]   grant_read_part,
  output     [4:0]   grant_read_tenant,
  input      [15:0]  grant_read_value,

  // STATISTICS
  output reg         stat_read,
  output reg [1:0]   stat_read_part,
  output reg [4:0]   stat_read_tenant,
  output reg [1:0]   stat_read_counter,
  input              stat_read_done,
  input      [31:0]  stat_read_data
);

  localparam [31:0] DESIGN_ID = 32'h5351_0001;
  localparam [5:0]  TENANT_LIMIT = TENANTS[5:0];

  localparam [1:0] SLOT_EMPTY  = 2'd0;
  localparam [1:0] SLOT_QUEUED = 2'd1;
  localparam [1:0] SLOT_BUSY   = 2'd2;
  localparam [1:0] SLOT_DONE   = 2'd3;

  localparam [1:0] KIND_TOP  = 2'd0;
  localparam [1:0] KIND_STAT = 2'd1;
  localparam [1:0] KIND_REG  = 2'd2;

  localparam [1:0] ANSWER_NONE  = 2'd0;
  localparam [1:0] ANSWER_ID    = 2'd1;
  localparam [1:0] ANSWER_CAP   = 2'd2;
  localparam [1:0] ANSWER_GRANT = 2'd3;

  // SLOT STATE
  // Two slots per partition match its two configuration credits. A slot samples its
  // packet from the partition's pins and keeps it until the response has left, and its
  // data field holds the write data until execution and the read data after it.
  wire [1:0]  slot_state [0:7];
  wire [6:0]  slot_tag [0:7];
  wire [7:0]  slot_write;
  wire [11:0] slot_addr [0:7];
  wire [31:0] slot_data [0:7];
  wire [7:0]  slot_err;
  wire [1:0]  slot_kind [0:7];
  wire [7:0]  slot_next_used;

  reg  [3:0]   older;

  // SERVERS
  reg         top_valid;
  reg [2:0]   top_slot;
  reg         top_write;
  reg [11:0]  top_addr;
  reg [31:0]  top_data;

  reg         stat_busy;
  reg [2:0]   stat_owner;
  reg [3:0]   reg_busy;
  reg [11:0]  reg_owner;

  // HEAD OF EACH PARTITION
  wire [3:0] head_slot;
  wire [3:0] eligible;
  wire [3:0] send;
  wire [3:0] send_slot;

  genvar part;
  generate
    for (part = 0; part < 4; part = part + 1) begin : g_head
      wire [1:0]  old_state = older[part] ? slot_state[2*part + 1] : slot_state[2*part];
      wire [1:0]  young_state = older[part] ? slot_state[2*part] : slot_state[2*part + 1];
      wire        old_queued = old_state == SLOT_QUEUED;
      wire        queued = old_queued | (young_state == SLOT_QUEUED);
      wire [1:0]  kind = head_slot[part] ? slot_kind[2*part + 1] : slot_kind[2*part];
      wire [1:0]  target = head_slot[part] ? slot_addr[2*part + 1][9:8] : slot_addr[2*part][9:8];

      assign head_slot[part] = old_queued ? older[part] : ~older[part];
      assign eligible[part] = queued &
                              ((kind == KIND_TOP) |
                               ((kind == KIND_STAT) & ~stat_busy) |
                               ((kind == KIND_REG) & ~reg_busy[target]));

      assign send[part] = (old_state == SLOT_DONE) | (young_state == SLOT_DONE);
      assign send_slot[part] = (old_state == SLOT_DONE) ? older[part] : ~older[part];
    end
  endgenerate

  // ROUND-ROBIN PICK
  reg  [1:0] turn;

  wire [3:0] from_turn = ~((4'd1 << turn) - 4'd1);
  wire [7:0] eligible_wide = {eligible, eligible & from_turn};
  wire [7:0] eligible_first = eligible_wide & (~eligible_wide + 8'd1);
  wire [3:0] pick_onehot = eligible_first[7:4] | eligible_first[3:0];
  wire       pick = |pick_onehot;
  wire [1:0] pick_part = {pick_onehot[2] | pick_onehot[3], pick_onehot[1] | pick_onehot[3]};
  wire [2:0] pick_index = {pick_part, head_slot[pick_part]};
  wire [7:0] pick_slot;

  reg  [1:0]  pick_kind;
  reg         pick_write;
  reg  [11:0] pick_addr;
  reg  [31:0] pick_data;

  integer slot_index;

  always @(*) begin
    pick_kind = 2'd0;
    pick_write = 1'b0;
    pick_addr = 12'd0;
    pick_data = 32'd0;
    for (slot_index = 0; slot_index < 8; slot_index = slot_index + 1) begin
      if (pick_slot[slot_index]) begin
        pick_kind = pick_kind | slot_kind[slot_index];
        pick_write = pick_write | slot_write[slot_index];
        pick_addr = pick_addr | slot_addr[slot_index];
        pick_data = pick_data | slot_data[slot_index];
      end
    end
  end

  wire [1:0] pick_target = pick_addr[9:8];

  // PARTITION INPUTS
  // Configuration packets and register answers are taken into flops as they arrive, because the
  // path from the farthest partition crosses most of the die.
  reg [3:0]   packet_valid;
  reg [27:0]  packet_tag;
  reg [3:0]   packet_write;
  reg [47:0]  packet_addr;
  reg [127:0] packet_wdata;
  reg [3:0]   rsp_valid;
  reg [3:0]   rsp_err;
  reg [127:0] rsp_rdata;

  always @(posedge clk) begin
    if (rst) begin
      packet_valid <= 4'd0;
      rsp_valid <= 4'd0;
    end else begin
      packet_valid <= cfg_req_valid;
      rsp_valid <= reg_rsp_valid;
    end
    packet_tag <= cfg_req_tag;
    packet_write <= cfg_req_write;
    packet_addr <= cfg_req_addr;
    packet_wdata <= cfg_req_wdata;
    rsp_err <= reg_rsp_err;
    rsp_rdata <= reg_rsp_rdata;
  end

  wire pick_top = pick & (pick_kind == KIND_TOP);
  wire pick_stat = pick & (pick_kind == KIND_STAT);
  wire pick_reg = pick & (pick_kind == KIND_REG);

  always @(posedge clk) begin
    if (rst) begin
      turn <= 2'd0;
      top_valid <= 1'b0;
      stat_read <= 1'b0;
      stat_busy <= 1'b0;
      reg_req_valid <= 4'd0;
      reg_busy <= 4'd0;
    end else begin
      if (pick) begin
        turn <= pick_part + 2'd1;
      end
      top_valid <= pick_top;
      stat_read <= pick_stat;
      if (pick_stat) begin
        stat_busy <= 1'b1;
      end else if (stat_read_done) begin
        stat_busy <= 1'b0;
      end
      reg_req_valid <= {3'd0, pick_reg} << pick_target;
      reg_busy <= (reg_busy & ~rsp_valid) | ({3'd0, pick_reg} << pick_target);
    end
  end

  always @(posedge clk) begin
    if (pick_top) begin
      top_slot <= pick_index;
      top_write <= pick_write;
      top_addr <= pick_addr;
      top_data <= pick_data;
    end
    if (pick_stat) begin
      stat_owner <= pick_index;
      stat_read_part <= pick_addr[8:7];
      stat_read_tenant <= pick_addr[6:2];
      stat_read_counter <= pick_addr[1:0];
    end
    if (pick_reg) begin
      reg_req_write <= pick_write;
      reg_req_addr <= pick_addr[7:0];
      reg_req_wdata <= pick_data;
    end
  end

  // OWNER OF EACH REGISTER BUS
  // Each owner is stored at a constant offset, because a store at a variable offset
  // simulates wrongly in the design as Yosys flattens it.
  integer owner;

  always @(posedge clk) begin
    for (owner = 0; owner < 4; owner = owner + 1) begin
      if (pick_reg && pick_target == owner[1:0]) begin
        reg_owner[3*owner +: 3] <= pick_index;
      end
    end
  end

  // TOP REGISTERS
  wire top_is_id = (top_addr == 12'h000);
  wire top_is_cap = (top_addr[11:5] == 7'h02);
  wire top_is_grant = (top_addr[11:7] == 5'h01);
  wire top_tenant_ok = ({1'b0, top_addr[4:0]} < TENANT_LIMIT);
  wire cap_value_ok = (top_data[31:16] == 16'd0) & (top_data[15:8] != 8'd0);

  wire top_read_ok = ~top_write & (top_is_id | ((top_is_cap | top_is_grant) & top_tenant_ok));
  wire top_write_ok = top_write & top_is_cap & top_tenant_ok & cap_value_ok;

  assign cap_write = top_valid & top_write_ok;
  assign cap_tenant = top_addr[4:0];
  assign cap_value = top_data[15:0];
  assign grant_read_part = top_addr[6:5];
  assign grant_read_tenant = top_addr[4:0];

  // TOP ANSWER
  // The broker registers its reads, so a top register read is answered in the cycle after
  // it executes, with the value of the executing cycle.
  reg        answer_valid;
  reg [2:0]  answer_slot;
  reg        answer_err;
  (* fsm_encoding = "none" *) reg [1:0]  answer_source;  // kept as coded, for the register comparison

  always @(posedge clk) begin
    if (rst) begin
      answer_valid <= 1'b0;
    end else begin
      answer_valid <= top_valid;
    end
  end

  always @(posedge clk) begin
    if (top_valid) begin
      answer_slot <= top_slot;
      answer_err <= ~top_read_ok & ~top_write_ok;
      answer_source <= ~top_read_ok ? ANSWER_NONE :
                       top_is_id ? ANSWER_ID :
                       top_is_cap ? ANSWER_CAP : ANSWER_GRANT;
    end
  end

  wire [31:0] answer_rdata = (answer_source == ANSWER_ID) ? DESIGN_ID :
                             (answer_source == ANSWER_CAP) ? {16'd0, cap_read_value} :
                             (answer_source == ANSWER_GRANT) ? {16'd0, grant_read_value} : 32'd0;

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

  // SLOTS
  genvar entry;
  generate
    for (entry = 0; entry < 8; entry = entry + 1) begin : g_slot
      localparam PART = entry / 2;
      localparam SLOT = entry % 2;

      reg [1:0]  state;
      reg [6:0]  tag;
      reg        write;
      reg [11:0] addr;
      reg [31:0] data;
      reg        err;
      reg [1:0]  kind;

      wire [11:0] in_addr = packet_addr[12*PART +: 12];
      wire        in_write = packet_write[PART];
      wire        other_used = (slot_state[entry ^ 1] != SLOT_EMPTY);
      wire        enqueue = packet_valid[PART] & (SLOT[0] ? other_used : (state == SLOT_EMPTY));
      wire        issue = pick_slot[entry];
      wire        top_done = answer_valid & (answer_slot == entry);
      wire        stat_done = stat_read_done & stat_busy & (stat_owner == entry);
      wire [3:0]  reg_match;
      wire        leave = send[PART] & (send_slot[PART] == SLOT[0]);

      genvar bus;
      for (bus = 0; bus < 4; bus = bus + 1) begin : g_bus
        assign reg_match[bus] = rsp_valid[bus] & reg_busy[bus] & (reg_owner[3*bus +: 3] == entry);
      end

      wire       reg_done = |reg_match;
      wire       done = top_done | stat_done | reg_done;

      // A bus answers one slot at a time, so at most one match is set.
      reg [31:0] bus_rdata;
      reg        bus_err;

      integer bus_index;

      always @(*) begin
        bus_rdata = 32'd0;
        bus_err = 1'b0;
        for (bus_index = 0; bus_index < 4; bus_index = bus_index + 1) begin
          if (reg_match[bus_index]) begin
            bus_rdata = bus_rdata | rsp_rdata[32*bus_index +: 32];
            bus_err = bus_err | rsp_err[bus_index];
          end
        end
      end

      wire       in_stat = (in_addr[11:9] == 3'b010) & ~in_write & ({1'b0, in_addr[6:2]} < TENANT_LIMIT);
      wire [1:0] in_kind = (in_addr[11:10] == 2'b10) ? KIND_REG : in_stat ? KIND_STAT : KIND_TOP;

      wire [1:0] next_state = enqueue ? SLOT_QUEUED :
                              issue ? SLOT_BUSY :
                              done ? SLOT_DONE :
                              leave ? SLOT_EMPTY : state;

      always @(posedge clk) begin
        if (rst) begin
          state <= SLOT_EMPTY;
        end else begin
          state <= next_state;
        end
      end

      always @(posedge clk) begin
        if (enqueue) begin
          tag <= packet_tag[7*PART +: 7];
          write <= in_write;
          addr <= in_addr;
          data <= packet_wdata[32*PART +: 32];
          kind <= in_kind;
        end else if (done) begin
          data <= top_done ? answer_rdata :
                  stat_done ? stat_read_data : bus_rdata;
          err <= top_done ? answer_err :
                 stat_done ? 1'b0 : bus_err;
        end
      end

      assign pick_slot[entry] = pick_onehot[PART] & (head_slot[PART] == SLOT[0]);
      assign slot_state[entry] = state;
      assign slot_tag[entry] = tag;
      assign slot_write[entry] = write;
      assign slot_addr[entry] = addr;
      assign slot_data[entry] = data;
      assign slot_err[entry] = err;
      assign slot_kind[entry] = kind;
      assign slot_next_used[entry] = (next_state != SLOT_EMPTY);

      always @(posedge clk) begin
        assert (~reset_seen | rst | ~(enqueue & (state != SLOT_EMPTY)));
      end
    end
  endgenerate

  // RESPONSES
  // The older slot moves to the other one as soon as it empties, so the two slots
  // execute and answer in arrival order when both are ready.
  generate
    for (part = 0; part < 4; part = part + 1) begin : g_response
      wire old_used = older[part] ? slot_next_used[2*part + 1] : slot_next_used[2*part];

      always @(posedge clk) begin
        if (rst) begin
          older[part] <= 1'b0;
          cfg_rsp_valid[part] <= 1'b0;
        end else begin
          older[part] <= old_used ? older[part] : ~older[part];
          cfg_rsp_valid[part] <= send[part];
        end
      end

      always @(posedge clk) begin
        if (send[part]) begin
          cfg_rsp_tag[7*part +: 7] <= send_slot[part] ? slot_tag[2*part + 1] : slot_tag[2*part];
          cfg_rsp_err[part] <= send_slot[part] ? slot_err[2*part + 1] : slot_err[2*part];
          cfg_rsp_rdata[32*part +: 32] <= send_slot[part] ? slot_data[2*part + 1] : slot_data[2*part];
        end
      end
    end
  endgenerate

endmodule
