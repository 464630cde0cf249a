// Behavioural reference model of surat_qos, cycle-based, with the ports of the top.
module surat_qos_ref #(
  parameter int TENANTS = 12
) (
  // NOC MODULE 0
  input  logic          noc0_ar_valid,
  output logic          noc0_ar_ready,
  input  logic [7:0]    noc0_ar_id,
  input  logic [47:0]   noc0_ar_addr,
  input  logic [7:0]    noc0_ar_len,
  input  logic [2:0]    noc0_ar_size,
  input  logic [1:0]    noc0_ar_burst,
  output logic          noc0_r_valid,
  input  logic          noc0_r_ready,
  output logic [7:0]    noc0_r_id,
  output logic [255:0]  noc0_r_data,
  output logic [1:0]    noc0_r_resp,
  output logic          noc0_r_last,
  // ADAPTER MODULE 0
  output logic          ucie0_tx_valid,
  output logic [255:0]  ucie0_tx_data,
  input  logic          ucie0_rx_valid,
  input  logic [255:0]  ucie0_rx_data,
  input  logic [6:0]    ucie0_rx_tag,
  input  logic          ucie0_rx_beat,
  input  logic          ucie0_rx_err,
  input  logic          ucie0_rx_credit,
  output logic          ucie0_rx_ready,
  // NOC MODULE 1
  input  logic          noc1_ar_valid,
  output logic          noc1_ar_ready,
  input  logic [7:0]    noc1_ar_id,
  input  logic [47:0]   noc1_ar_addr,
  input  logic [7:0]    noc1_ar_len,
  input  logic [2:0]    noc1_ar_size,
  input  logic [1:0]    noc1_ar_burst,
  output logic          noc1_r_valid,
  input  logic          noc1_r_ready,
  output logic [7:0]    noc1_r_id,
  output logic [255:0]  noc1_r_data,
  output logic [1:0]    noc1_r_resp,
  output logic          noc1_r_last,
  // ADAPTER MODULE 1
  output logic          ucie1_tx_valid,
  output logic [255:0]  ucie1_tx_data,
  input  logic          ucie1_rx_valid,
  input  logic [255:0]  ucie1_rx_data,
  input  logic [6:0]    ucie1_rx_tag,
  input  logic          ucie1_rx_beat,
  input  logic          ucie1_rx_err,
  input  logic          ucie1_rx_credit,
  output logic          ucie1_rx_ready,
  // NOC MODULE 2
  input  logic          noc2_ar_valid,
  output logic          noc2_ar_ready,
  input  logic [7:0]    noc2_ar_id,
  input  logic [47:0]   noc2_ar_addr,
  input  logic [7:0]    noc2_ar_len,
  input  logic [2:0]    noc2_ar_size,
  input  logic [1:0]    noc2_ar_burst,
  output logic          noc2_r_valid,
  input  logic          noc2_r_ready,
  output logic [7:0]    noc2_r_id,
  output logic [255:0]  noc2_r_data,
  output logic [1:0]    noc2_r_resp,
  output logic          noc2_r_last,
  // ADAPTER MODULE 2
  output logic          ucie2_tx_valid,
  output logic [255:0]  ucie2_tx_data,
  input  logic          ucie2_rx_valid,
  input  logic [255:0]  ucie2_rx_data,
  input  logic [6:0]    ucie2_rx_tag,
  input  logic          ucie2_rx_beat,
  input  logic          ucie2_rx_err,
  input  logic          ucie2_rx_credit,
  output logic          ucie2_rx_ready,
  // NOC MODULE 3
  input  logic          noc3_ar_valid,
  output logic          noc3_ar_ready,
  input  logic [7:0]    noc3_ar_id,
  input  logic [47:0]   noc3_ar_addr,
  input  logic [7:0]    noc3_ar_len,
  input  logic [2:0]    noc3_ar_size,
  input  logic [1:0]    noc3_ar_burst,
  output logic          noc3_r_valid,
  input  logic          noc3_r_ready,
  output logic [7:0]    noc3_r_id,
  output logic [255:0]  noc3_r_data,
  output logic [1:0]    noc3_r_resp,
  output logic          noc3_r_last,
  // ADAPTER MODULE 3
  output logic          ucie3_tx_valid,
  output logic [255:0]  ucie3_tx_data,
  input  logic          ucie3_rx_valid,
  input  logic [255:0]  ucie3_rx_data,
  input  logic [6:0]    ucie3_rx_tag,
  input  logic          ucie3_rx_beat,
  input  logic          ucie3_rx_err,
  input  logic          ucie3_rx_credit,
  output logic          ucie3_rx_ready,
  // RING
  input  logic          ring_in_valid,
  input  logic [511:0]  ring_in_data,
  output logic          ring_out_valid,
  output logic [511:0]  ring_out_data,
  // CLOCKS AND RESETS
  input  logic          lclk,
  input  logic          lrst_n,
  input  logic          rclk,
  input  logic          rrst_n,
  // TEST
  input  logic          test_mode,
  input  logic          scan_en,
  input  logic [35:0]   scan_in,
  output logic [35:0]   scan_out,
  input  logic          bist_start,
  output logic          bist_done,
  output logic [4:0]    bist_fail
);

  import qos_part_ref_pkg::*;

  localparam logic [31:0] DESIGN_ID = 32'h5351_0001;
  localparam int CAP_RESET = 32768;
  localparam int CAP_MIN = 256;
  localparam int SHARE_MIN = 64;
  localparam longint CAP_DELAY = 32;            // cap write to the first pick that it binds
  localparam longint REBALANCE_PERIOD = 128;
  localparam longint CONFIG_TO_SLOT = 4;        // decoder to the response slot of the partition
  localparam int BIST_CYCLES = 2600;
  localparam longint STATS_CLEAR_CYCLES = 256;
  localparam int SHARE_SLACK = 128;             // spare share at which a held partition takes no more

  // PORT BUNDLES
  part_in_t part_in [4];
  part_out_t part_out [4];

  assign part_in[0] = {noc0_ar_valid, noc0_ar_id, noc0_ar_addr, noc0_ar_len, noc0_ar_size, noc0_ar_burst,
                        noc0_r_ready, ucie0_rx_valid, ucie0_rx_data, ucie0_rx_tag, ucie0_rx_beat, ucie0_rx_err,
                        ucie0_rx_credit};
  assign {noc0_ar_ready, noc0_r_valid, noc0_r_id, noc0_r_data, noc0_r_resp, noc0_r_last, ucie0_tx_valid,
          ucie0_tx_data, ucie0_rx_ready} = part_out[0];

  assign part_in[1] = {noc1_ar_valid, noc1_ar_id, noc1_ar_addr, noc1_ar_len, noc1_ar_size, noc1_ar_burst,
                        noc1_r_ready, ucie1_rx_valid, ucie1_rx_data, ucie1_rx_tag, ucie1_rx_beat, ucie1_rx_err,
                        ucie1_rx_credit};
  assign {noc1_ar_ready, noc1_r_valid, noc1_r_id, noc1_r_data, noc1_r_resp, noc1_r_last, ucie1_tx_valid,
          ucie1_tx_data, ucie1_rx_ready} = part_out[1];

  assign part_in[2] = {noc2_ar_valid, noc2_ar_id, noc2_ar_addr, noc2_ar_len, noc2_ar_size, noc2_ar_burst,
                        noc2_r_ready, ucie2_rx_valid, ucie2_rx_data, ucie2_rx_tag, ucie2_rx_beat, ucie2_rx_err,
                        ucie2_rx_credit};
  assign {noc2_ar_ready, noc2_r_valid, noc2_r_id, noc2_r_data, noc2_r_resp, noc2_r_last, ucie2_tx_valid,
          ucie2_tx_data, ucie2_rx_ready} = part_out[2];

  assign part_in[3] = {noc3_ar_valid, noc3_ar_id, noc3_ar_addr, noc3_ar_len, noc3_ar_size, noc3_ar_burst,
                        noc3_r_ready, ucie3_rx_valid, ucie3_rx_data, ucie3_rx_tag, ucie3_rx_beat, ucie3_rx_err,
                        ucie3_rx_credit};
  assign {noc3_ar_ready, noc3_r_valid, noc3_r_id, noc3_r_data, noc3_r_resp, noc3_r_last, ucie3_tx_valid,
          ucie3_tx_data, ucie3_rx_ready} = part_out[3];

  assign scan_out = '0;
  assign bist_fail = '0;

  // STATE
  qos_part_ref part [4];
  longint now;
  logic [4:0] lrst_pipe;                    // three synchronizer flops, then two pipeline flops
  bit bist_running;
  bit bist_finished;
  int bist_count;
  bit idle;
  int config_last;
  longint stats_clear_until;                // statistics reads wait until the macros are cleared

  // BROKER
  typedef struct {
    int tenant;
    int value;
    longint due;
  } cap_change_t;

  int cap [MAX_TENANTS];
  int cap_in_force [MAX_TENANTS];
  int grant [4][MAX_TENANTS];
  cap_change_t cap_changes [$];

  initial begin
    for (int p = 0; p < 4; p++) begin
      part[p] = new(TENANTS);
      part_out[p] = '0;
    end
    now = 0;
    lrst_pipe = '0;
    bist_running = 0;
    bist_finished = 0;
    bist_count = 0;
    idle = 1;
    bist_done = 0;
    reset_functional();
  end

  // FUNCTIONAL RESET
  function void reset_functional();
    for (int p = 0; p < 4; p++)
      part[p].reset();
    for (int t = 0; t < MAX_TENANTS; t++) begin
      cap[t] = CAP_RESET;
      cap_in_force[t] = CAP_RESET;
      for (int p = 0; p < 4; p++)
        grant[p][t] = SHARE_RESET;
    end
    cap_changes.delete();
    config_last = 3;
    stats_clear_until = now + 1 + STATS_CLEAR_CYCLES;
  endfunction

  // BROKER
  function bit cap_pending(int tenant);
    foreach (cap_changes[i])
      if (cap_changes[i].tenant == tenant)
        return 1;
    return 0;
  endfunction

  // A lowered cap drains while some partition holds more than its share.
  function bit draining(int tenant);
    for (int p = 0; p < 4; p++)
      if (part[p].outstanding[tenant] > part[p].share[tenant])
        return 1;
    return 0;
  endfunction

  function int share_sum(int tenant);
    int sum;
    sum = 0;
    for (int p = 0; p < 4; p++)
      sum += part[p].share[tenant];
    return sum;
  endfunction

  // Partitions held by their share in the last period, and not holding spare
  // share now, take the cap's free room and the share above max(64,
  // outstanding) of all others. Shares only move here and when a cap write
  // applies, where every partition is seen at once, and never while a lowered
  // cap drains.
  function void rebalance();
    for (int t = 0; t < TENANTS; t++) begin
      bit wants [4];
      int takers;
      int pool;
      int each;
      bit first;

      takers = 0;
      for (int p = 0; p < 4; p++) begin
        wants[p] = part[p].share_held[t] && part[p].share[t] - part[p].outstanding[t] < SHARE_SLACK;
        takers += int'(wants[p]);
      end

      if (!cap_pending(t) && !draining(t) && takers > 0) begin
        pool = cap_in_force[t] - share_sum(t);
        for (int p = 0; p < 4; p++) begin
          int keep;
          int give;
          if (wants[p])
            continue;
          keep = part[p].outstanding[t] > SHARE_MIN ? part[p].outstanding[t] : SHARE_MIN;
          give = part[p].share[t] > keep ? (part[p].share[t] - keep) / 32 * 32 : 0;
          part[p].share[t] -= give;
          pool += give;
        end

        each = pool / takers / 32 * 32;
        first = 1;
        for (int p = 0; p < 4; p++) begin
          if (!wants[p])
            continue;
          part[p].share[t] += first ? pool - each * (takers - 1) : each;
          first = 0;
        end

        for (int p = 0; p < 4; p++)
          grant[p][t] = part[p].share[t];
      end

      for (int p = 0; p < 4; p++)
        part[p].share_held[t] = 0;
    end
  endfunction

  // A lowered cap cuts every share above cap / 4 (in 32-byte steps, at least
  // 64) and leaves the rest, so bytes already outstanding drain per partition.
  // A raised cap adds its free room to every share in equal steps, unless a
  // lowered cap is still draining.
  function void apply_cap(int tenant, int value);
    if (value < cap_in_force[tenant]) begin
      int bound;
      bound = value / 4 / 32 * 32;
      if (bound < SHARE_MIN)
        bound = SHARE_MIN;
      for (int p = 0; p < 4; p++)
        if (part[p].share[tenant] > bound)
          part[p].share[tenant] = bound;
      cap_in_force[tenant] = value;
    end else begin
      cap_in_force[tenant] = value;
      if (!draining(tenant)) begin
        int step;
        step = (value - share_sum(tenant)) / 4 / 32 * 32;
        for (int p = 0; p < 4; p++)
          part[p].share[tenant] += step;
      end
    end
    for (int p = 0; p < 4; p++)
      grant[p][tenant] = part[p].share[tenant];
  endfunction

  function void broker_update();
    while (cap_changes.size() > 0 && cap_changes[0].due <= now) begin
      cap_change_t change;
      change = cap_changes.pop_front();
      apply_cap(change.tenant, change.value);
    end

    if (now % REBALANCE_PERIOD == 0)
      rebalance();
  endfunction

  // REGISTER MAP
  function void register_access(logic write, logic [11:0] address, logic [31:0] data,
                                output logic [31:0] value, output logic error);
    int a;
    a = int'(address);
    value = '0;
    error = 0;

    if (a == 'h000) begin
      error = write;
      value = DESIGN_ID;
    end else if (a >= 'h040 && a < 'h060 && a - 'h040 < TENANTS) begin
      int t;
      t = a - 'h040;
      if (!write)
        value = 32'(cap[t]);
      else if (data < CAP_MIN || data > 32'hFFFF)
        error = 1;
      else begin
        cap[t] = int'(data);
        cap_changes.push_back('{tenant: t, value: int'(data), due: now + CAP_DELAY});
      end
    end else if (a >= 'h080 && a < 'h100 && (a - 'h080) % 32 < TENANTS) begin
      error = write;
      value = 32'(grant[(a - 'h080) / 32][(a - 'h080) % 32]);
    end else if (a >= 'h400 && a < 'h600 && (a - 'h400) / 4 % 32 < TENANTS) begin
      error = write;
      value = part[(a - 'h400) / 128].stats[(a - 'h400) / 4 % 32][a % 4];
    end else if (a >= 'h800 && a < 'hC00)
      part[(a - 'h800) / 256].access(write, 8'(a % 256), data, value, error);
    else
      error = 1;

    if (error)
      value = '0;
  endfunction

  function bit statistics_read(config_request_t request);
    int a;
    a = int'(request.address);
    return !request.write && a >= 'h400 && a < 'h600 && (a - 'h400) / 4 % 32 < TENANTS;
  endfunction

  // CONFIGURATION DECODER
  // A statistics read waits at the head of its partition's packets until the
  // macros have been cleared after the reset.
  function void decode_config();
    for (int offset = 1; offset <= 4; offset++) begin
      int p;
      p = (config_last + offset) % 4;
      if (part[p].config_out.size() > 0 && part[p].config_out[0].due <= now
          && !(statistics_read(part[p].config_out[0]) && now < stats_clear_until)) begin
        config_request_t request;
        logic [31:0] value;
        logic error;
        request = part[p].config_out.pop_front();
        register_access(request.write, request.address, request.data, value, error);
        part[p].respond(request.tag, value, error, now + CONFIG_TO_SLOT);
        config_last = p;
        break;
      end
    end
  endfunction

  // ONE FUNCTIONAL CYCLE
  function void step_functional();
    for (int p = 0; p < 4; p++)
      part[p].apply_due(now);
    broker_update();

    for (int p = 0; p < 4; p++) begin
      part[p].step(now, part_in[p]);
      if (part[p].ar_accepted)
        idle = 0;
    end

    decode_config();
  endfunction

  // LCLK DOMAIN
  always @(posedge lclk) begin
    bit held;

    if (!lrst_pipe[4]) begin
      bist_running = 0;
      bist_finished = 0;
      bist_count = 0;
      idle = 1;
    end
    held = !lrst_pipe[4] || bist_running || bist_finished;

    // An AR accepted in the cycle that starts BIST is lost with the rest of the state.
    if (held)
      reset_functional();
    else if (bist_start && idle && !test_mode) begin
      bist_running = 1;
      bist_count = BIST_CYCLES;
      reset_functional();
    end else
      step_functional();

    if (bist_running) begin
      bist_count--;
      if (bist_count == 0) begin
        bist_running = 0;
        bist_finished = 1;
      end
    end

    lrst_pipe = {lrst_pipe[3], test_mode ? lrst_n : lrst_pipe[2], lrst_pipe[1:0], lrst_n};
    held = !lrst_pipe[4] || bist_running || bist_finished;

    for (int p = 0; p < 4; p++)
      part_out[p] <= held ? '0 : part[p].pins;
    bist_done <= bist_finished && lrst_pipe[4];
    now++;
  end

  // RING
  logic [2:0] rrst_sync;
  logic ring_valid_first;
  logic ring_valid_second;
  logic [511:0] ring_data_first;
  logic [511:0] ring_data_second;

  initial begin
    rrst_sync = '0;
    ring_valid_first = 0;
    ring_valid_second = 0;
    ring_data_first = '0;
    ring_data_second = '0;
    ring_out_valid = 0;
    ring_out_data = '0;
  end

  always @(posedge rclk) begin
    logic in_reset;

    in_reset = test_mode ? !rrst_n : !rrst_sync[2];
    if (in_reset) begin
      ring_valid_first = 0;
      ring_valid_second = 0;
    end else begin
      ring_valid_second = ring_valid_first;
      if (ring_valid_first)
        ring_data_second = ring_data_first;
      ring_valid_first = ring_in_valid;
      if (ring_in_valid)
        ring_data_first = ring_in_data;
    end

    rrst_sync = {rrst_sync[1:0], rrst_n};
    in_reset = test_mode ? !rrst_n : !rrst_sync[2];
    ring_out_valid <= ring_valid_second && !in_reset;
    if (ring_valid_second && !in_reset)
      ring_out_data <= ring_data_second;
  end

endmodule
