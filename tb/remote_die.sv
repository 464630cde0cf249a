typedef enum int {RETURN_FIXED, RETURN_RANDOM, RETURN_HOLD} return_mode_e;

typedef struct {
  int tag;
  int beat;
  longint due;
  bit inject;             // a beat that the partition must drop
  logic [255:0] data;     // used by injected beats only
} return_t;

class remote_die;

  int index;
  scoreboard board;
  chip_checker chip;

  // SETTINGS
  int initial_credits;
  int credit_delay;
  int credit_wait;              // cycles after ucie_rx_ready rises before the first grant
  bit credit_hold;              // returned credits wait until the test lets them go
  int credit_period;            // cycles between grants
  return_mode_e mode;
  int latency;
  int latency_min;
  int latency_max;
  bit check_tag_reuse;

  // LINK CREDITS
  int credits_to_grant;
  longint credit_due [$];
  longint ready_since;
  int granted;
  int flits;

  // TAGS AT THE DIE
  bit tag_busy [TAGS];
  logic [47:0] tag_addr [TAGS];
  bit tag_long [TAGS];
  int tag_tenant [TAGS];
  bit [1:0] tag_sent [TAGS];
  longint last_beat_at [TAGS];  // cycle of the last beat of the tag's latest read
  int busy_count;
  int held [$];                 // tags in flit order that wait for the test

  // RETURNS
  return_t scheduled [$];
  return_t script [$];
  int beats_sent;
  int drops_sent;

  // TAG REUSE
  bit reuse_armed;
  int reuse_tag;
  longint reuse_deadline;
  int reuse_checks;
  int reuse_worst;

  // PINS FOR THE NEXT CYCLE
  bit out_valid;
  bit out_credit;
  return_t out_beat;
  bit out_err;

  function new(int module_index, scoreboard scoreboard_handle, chip_checker chip_view);
    index = module_index;
    board = scoreboard_handle;
    chip = chip_view;
    initial_credits = 64;
    credit_delay = 8;
    credit_wait = 0;
    mode = RETURN_FIXED;
    latency = 40;
    latency_min = 4;
    latency_max = 60;
    check_tag_reuse = 1'b0;
    beats_sent = 0;
    drops_sent = 0;
    reuse_checks = 0;
    reuse_worst = 0;
    for (int g = 0; g < TAGS; g++) begin
      tag_addr[g] = '0;
      tag_long[g] = 1'b0;
      tag_tenant[g] = 0;
      last_beat_at[g] = 0;
    end
    out_beat = '{tag: 0, beat: 0, due: 0, inject: 1'b0, data: '0};
    reset();
  endfunction

  function void reset();
    credits_to_grant = initial_credits;
    credit_hold = 1'b0;
    credit_period = 1;
    credit_due.delete();
    ready_since = -1;
    granted = 0;
    flits = 0;
    for (int g = 0; g < TAGS; g++) begin
      tag_busy[g] = 1'b0;
      tag_sent[g] = 2'b00;
    end
    busy_count = 0;
    held.delete();
    scheduled.delete();
    script.delete();
    reuse_armed = 1'b0;
    out_valid = 1'b0;
    out_credit = 1'b0;
    out_err = 1'b0;
  endfunction

  function bit idle();
    return busy_count == 0 && script.size() == 0 && scheduled.size() == 0;
  endfunction

  // CYCLE N AT THE PINS
  // The flit is taken before this cycle's credit is counted, since a credit can
  // never pay for a flit in the cycle in which it arrives.
  function void observe(bit rx_ready, bit tx_valid, logic [255:0] tx_data);
    if (reuse_armed && cycle > reuse_deadline && !(tx_valid && int'(tx_data[10:4]) == reuse_tag)) begin
      fail($sformatf("module %0d: tag %0d not reused within %0d cycles of its last beat at ucie_rx, with a read waiting only for a tag",
                     index, reuse_tag, TAG_REUSE_LIMIT));
      reuse_armed = 1'b0;
    end
    if (tx_valid)
      take_flit(tx_data);
    if (out_credit && rx_ready)
      granted++;
    if (out_valid && rx_ready) begin
      if (out_beat.inject)
        drops_sent++;
      else
        beat_arrived(out_beat.tag, out_beat.beat);
    end
    if (rx_ready && ready_since < 0)
      ready_since = cycle;
  endfunction

  function void take_flit(logic [255:0] data);
    int tag = int'(data[10:4]);
    int tenant = int'(data[20:16]);
    bit long_read = data[11];
    longint due;
    if (data[3:0] != 4'h1 || data[15:12] != 4'h0 || data[31:21] != '0 || data[255:80] != '0)
      fail($sformatf("module %0d: malformed flit %h", index, data[79:0]));
    if (flits >= granted)
      fail($sformatf("module %0d: flit tag %0d sent without a link credit (%0d flits, %0d credits granted)",
                     index, tag, flits + 1, granted));
    flits++;
    if (tenant >= TENANTS) begin
      fail($sformatf("module %0d: flit tag %0d names tenant %0d", index, tag, tenant));
      return;
    end
    if (tag_busy[tag]) begin
      fail($sformatf("module %0d: flit reuses tag %0d while its read %h is still outstanding at the die",
                     index, tag, tag_addr[tag]));
      return;
    end
    if (reuse_armed) begin
      if (tag != reuse_tag)
        fail($sformatf("module %0d: flit with tag %0d while tag %0d was the only free one", index, tag, reuse_tag));
      if (cycle > reuse_deadline)
        fail($sformatf("module %0d: tag %0d reused %0d cycles after its last beat at ucie_rx, limit %0d",
                       index, tag, cycle - (reuse_deadline - TAG_REUSE_LIMIT), TAG_REUSE_LIMIT));
      reuse_checks++;
      if (int'(cycle - (reuse_deadline - TAG_REUSE_LIMIT)) > reuse_worst)
        reuse_worst = int'(cycle - (reuse_deadline - TAG_REUSE_LIMIT));
      reuse_armed = 1'b0;
    end
    board.flit(data);
    chip.flit(index, tenant, long_read ? 64 : 32);
    tag_busy[tag] = 1'b1;
    tag_addr[tag] = data[79:32];
    tag_long[tag] = long_read;
    tag_tenant[tag] = tenant;
    tag_sent[tag] = 2'b00;
    busy_count++;
    credit_due.push_back(cycle + credit_delay);

    if (held_read(data[79:32]))
      held.push_back(tag);
    else case (mode)
      RETURN_FIXED: begin
        due = cycle + latency + slow_cycles(data[79:32]);
        scheduled.push_back('{tag: tag, beat: 0, due: due, inject: 1'b0, data: '0});
        if (long_read)
          scheduled.push_back('{tag: tag, beat: 1, due: due, inject: 1'b0, data: '0});
      end
      RETURN_RANDOM: begin
        due = cycle + lclk_random.range(latency_max, latency_min) + slow_cycles(data[79:32]);
        scheduled.push_back('{tag: tag, beat: 0, due: due, inject: 1'b0, data: '0});
        if (long_read) begin
          due = cycle + lclk_random.range(latency_max, latency_min) + slow_cycles(data[79:32]);
          scheduled.push_back('{tag: tag, beat: 1, due: due, inject: 1'b0, data: '0});
        end
      end
      default:
        held.push_back(tag);
    endcase
  endfunction

  function void beat_arrived(int tag, int beat);
    if (!tag_busy[tag] || tag_sent[tag][beat]) begin
      fail($sformatf("module %0d: bench error, beat %0d of tag %0d sent twice", index, beat, tag));
      return;
    end
    board.rx_beat(tag, beat);
    tag_sent[tag][beat] = 1'b1;
    beats_sent++;
    if (tag_sent[tag][0] && (tag_sent[tag][1] || !tag_long[tag])) begin
      last_beat_at[tag] = cycle;
      if (check_tag_reuse && busy_count == TAGS && board.read_waiting() && granted - flits >= 2) begin
        reuse_armed = 1'b1;
        reuse_tag = tag;
        reuse_deadline = cycle + TAG_REUSE_LIMIT;
      end
      tag_busy[tag] = 1'b0;
      busy_count--;
      chip.release_read(index, tag_tenant[tag], tag_long[tag] ? 64 : 32);
    end
  endfunction

  // PINS FOR CYCLE N+1
  function void drive(bit rx_ready);
    int ready [$];
    int pick;
    logic [1:0] errors;
    out_valid = 1'b0;
    out_credit = 1'b0;
    out_err = 1'b0;
    while (credit_due.size() > 0 && credit_due[0] <= cycle) begin
      credits_to_grant++;
      void'(credit_due.pop_front());
    end
    if (rx_ready && ready_since >= 0 && cycle >= ready_since + credit_wait && credits_to_grant > 0 && !credit_hold
        && cycle % credit_period == 0) begin
      out_credit = 1'b1;
      credits_to_grant--;
    end
    if (!rx_ready)
      return;
    if (script.size() > 0) begin
      out_beat = script.pop_front();
      out_valid = 1'b1;
    end else if (scheduled.size() > 0) begin
      if (mode == RETURN_FIXED) begin
        if (scheduled[0].due <= cycle) begin
          out_beat = scheduled.pop_front();
          out_valid = 1'b1;
        end
      end else begin
        foreach (scheduled[i])
          if (scheduled[i].due <= cycle)
            ready.push_back(i);
        if (ready.size() > 0) begin
          pick = ready[lclk_random.range(ready.size() - 1, 0)];
          out_beat = scheduled[pick];
          scheduled.delete(pick);
          out_valid = 1'b1;
        end
      end
    end
    if (out_valid && !out_beat.inject) begin
      errors = error_beats(tag_addr[out_beat.tag], tag_long[out_beat.tag]);
      out_beat.data = beat_data(index, tag_addr[out_beat.tag], out_beat.beat);
      out_err = errors[out_beat.beat];
    end
  endfunction

  // SCRIPTED RETURNS
  function void release_tag(int tag);
    release_beat(tag, 0);
    if (tag_long[tag])
      release_beat(tag, 1);
    forget_held(tag);
  endfunction

  // beat 1 of a 64-byte read one cycle before beat 0
  function void release_reversed(int tag);
    release_beat(tag, 1);
    release_beat(tag, 0);
    forget_held(tag);
  endfunction

  function void release_beat(int tag, int beat);
    script.push_back('{tag: tag, beat: beat, due: 0, inject: 1'b0, data: '0});
  endfunction

  function void forget_held(int tag);
    foreach (held[i])
      if (held[i] == tag) begin
        held.delete(i);
        break;
      end
  endfunction

  function void inject(int tag, int beat, logic [255:0] data);
    script.push_back('{tag: tag, beat: beat, due: 0, inject: 1'b1, data: data});
  endfunction

  // held reads back to the schedule
  function void release_all();
    foreach (held[i]) begin
      int tag = held[i];
      scheduled.push_back('{tag: tag, beat: 0, due: cycle + lclk_random.range(20, 1), inject: 1'b0, data: '0});
      if (tag_long[tag])
        scheduled.push_back('{tag: tag, beat: 1, due: cycle + lclk_random.range(20, 1), inject: 1'b0, data: '0});
    end
    held.delete();
  endfunction

endclass
