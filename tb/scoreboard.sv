typedef struct {
  int ticket;
  kind_e kind;
  logic [7:0] id;
  logic [47:0] addr;
  int tenant;
  int beats;
  int next_beat;
  bit long_read;
  bit [1:0] error_mask;
  logic [1:0] resp;
  logic [31:0] mask;
  logic [31:0] value;
  longint minimum;
  longint maximum;
  longint accepted;
  bit flitted;
  int tag;
  bit [1:0] arrived;
  bit [1:0] timed;          // held to the return latency
  longint arrival0;
  longint arrival1;
} entry_t;

class scoreboard;

  int index;
  chip_checker chip;
  scoreboard peers [MODULES];

  int source_map [SOURCES];
  entry_t entries [int];
  int order [TENANT_CODES][$];      // tickets in response order
  int awaiting [TENANT_CODES][$];   // reads without a flit yet
  int tag_ticket [TAGS];

  // COUNTS
  int unsigned flit_count [TENANTS];
  int unsigned beat_count [TENANTS];
  int accepted_count;
  int beats_checked;
  int configs_checked;

  // RETURN LATENCY
  bit check_latency;
  int latency_checks;
  int latency_worst;
  int untimed_beats;            // arrived, not yet on R, and not held to the latency
  int other_pending;            // configuration and unsupported requests not yet answered
  longint r_stall_at;           // last cycle with noc_r_ready low

  // PICK ORDER
  bit drr_on;
  int drr_quantum [TENANTS];
  int drr_deficit [TENANTS];
  int drr_last;
  int drr_checks;
  int drr_wrong;
  bit drr_share_on;
  int drr_share [TENANTS];
  int drr_outstanding [TENANTS];
  bit drr_more;                 // some head fits its share after the last pick
  string drr_first_wrong;
  longint drr_last_flit;
  int unsigned drr_bytes [TENANTS];
  int flit_log [$];             // tenants of the flits while log_flits is set
  bit log_flits;
  int last_flit_tenant;

  // SHARE RELEASE
  bit watch_on;
  int watch_tenant;
  int watch_share;
  int watch_tag_cap;            // 0 to watch the share, else the tag cap to watch
  int watch_flits;
  int watch_done_reads;
  longint watch_flitted;
  longint watch_released;
  longint watch_done_at [$];    // cycle of the last R beat of each read, with its bytes below
  int watch_done_bytes [$];
  int watch_checks;
  int watch_early;              // flits that came before the bound required them
  int watch_late;
  string watch_first_late;

  // BEAT MET BY A PROBE
  int probe_ticket;
  longint probe_latency;

  // UNSUPPORTED REQUESTS
  int unsupported_beats;
  int unsupported_expected;

  // STATISTICS AFTER A RESET
  longint stats_wait_until;     // a statistics read accepted before this must not be answered earlier
  int stats_waits;

  // RESULTS FOR THE TESTS
  bit done [int];
  logic [31:0] result [int];
  logic [1:0] result_resp [int];

  function new(int module_index, chip_checker chip_view);
    index = module_index;
    chip = chip_view;
    accepted_count = 0;
    beats_checked = 0;
    configs_checked = 0;
    check_latency = 1'b0;
    latency_checks = 0;
    latency_worst = 0;
    stats_waits = 0;
    stats_wait_until = 0;
    unsupported_beats = 0;
    unsupported_expected = 0;
    probe_ticket = 0;
    probe_latency = -1;
    watch_checks = 0;
    watch_early = 0;
    reset();
  endfunction

  function void reset();
    for (int s = 0; s < SOURCES; s++)
      source_map[s] = s % TENANTS;
    entries.delete();
    for (int t = 0; t < TENANT_CODES; t++) begin
      order[t].delete();
      awaiting[t].delete();
    end
    for (int g = 0; g < TAGS; g++)
      tag_ticket[g] = 0;
    untimed_beats = 0;
    other_pending = 0;
    drr_on = 1'b0;
    watch_on = 1'b0;
    log_flits = 1'b0;
    flit_log.delete();
    r_stall_at = 0;
    for (int t = 0; t < TENANTS; t++) begin
      flit_count[t] = 0;
      beat_count[t] = 0;
    end
  endfunction

  function bit idle();
    return entries.num() == 0;
  endfunction

  function int tenant_of(logic [7:0] id);
    return source_map[id[7:2]];
  endfunction

  function int pending_of_source(int source);
    int count = 0;
    foreach (entries[ticket])
      if (entries[ticket].id[7:2] == 6'(source))
        count++;
    return count;
  endfunction

  // Reading a missing key would create it, so every lookup is guarded by an
  // if of its own rather than by a && that the compiler may evaluate in full.
  function bit read_waiting();
    for (int t = 0; t < TENANTS; t++)
      if (awaiting[t].size() > 0) begin
        int ticket = awaiting[t][0];
        if (entries.exists(ticket))
          if (entries[ticket].accepted + ACCEPT_TO_FLIT <= cycle)
            return 1'b1;
      end
    return 1'b0;
  endfunction

  // AR ACCEPTED
  function void accept(request_t request);
    entry_t entry;
    entry.ticket = request.ticket;
    entry.kind = classify(request.addr, request.len, request.size, request.burst);
    entry.id = request.id;
    entry.addr = request.addr;
    entry.tenant = tenant_of(request.id);
    entry.beats = int'(request.len) + 1;
    entry.next_beat = 0;
    entry.long_read = request.len == 8'd1;
    entry.error_mask = 2'b00;
    entry.resp = request.resp;
    entry.mask = request.mask;
    entry.value = request.value;
    entry.minimum = request.minimum;
    entry.maximum = request.maximum;
    entry.accepted = cycle;
    entry.flitted = 1'b0;
    entry.tag = -1;
    entry.arrived = 2'b00;
    entry.timed = 2'b00;
    entry.arrival0 = 0;
    entry.arrival1 = 0;
    if (entry.kind == READ)
      entry.error_mask = error_beats(request.addr, entry.long_read);
    if (entry.kind == CONFIG) begin
      entry.beats = 1;
      if (request.addr[44] && request.resp == OKAY)
        chip.write_accepted(request.ticket, request.addr[43:32], request.addr[31:0]);
    end
    entries[entry.ticket] = entry;
    if (entry.kind != READ)
      other_pending++;
    if (entry.kind == UNSUPPORTED)
      unsupported_expected += entry.beats;
    order[entry.tenant].push_back(entry.ticket);
    if (entry.kind == READ)
      awaiting[entry.tenant].push_back(entry.ticket);
    accepted_count++;
  endfunction

  // FLIT AT UCIE_TX
  // A tenant's reads leave in the order in which they were accepted, so every
  // flit must match the oldest read of its tenant that has no flit yet.
  function void flit(logic [255:0] data);
    int tag = int'(data[10:4]);
    int tenant = int'(data[20:16]);
    int ticket;
    if (awaiting[tenant].size() == 0) begin
      fail($sformatf("module %0d: flit tag %0d for tenant %0d address %h, which has no read waiting",
                     index, tag, tenant, data[79:32]));
      return;
    end
    if (drr_on)
      drr_check(tenant, data[11] ? 64 : 32);
    if (watch_on && tenant == watch_tenant) begin
      watch_flitted += data[11] ? 64 : 32;
      watch_flits++;
    end
    if (log_flits)
      flit_log.push_back(tenant);
    last_flit_tenant = tenant;
    ticket = awaiting[tenant].pop_front();
    if (entries[ticket].addr != data[79:32] || entries[ticket].long_read != data[11])
      fail($sformatf("module %0d tenant %0d: flit tag %0d address %h length %0d, expected address %h length %0d (ticket %0d)",
                     index, tenant, tag, data[79:32], data[11], entries[ticket].addr, entries[ticket].long_read, ticket));
    entries[ticket].flitted = 1'b1;
    entries[ticket].tag = tag;
    tag_ticket[tag] = ticket;
    flit_count[tenant]++;
  endfunction

  // DEFICIT ROUND-ROBIN
  // Every tenant is kept backlogged with reads, so each pick follows from the
  // interface's rules alone: round-robin from the tenant after the last one
  // picked among those whose head fits its share and deficit, and when none
  // fits the deficit, one quantum for every tenant whose head fits its share,
  // capped at the quantum plus 64 bytes. With shares on, every read is held
  // by the die, so the bytes outstanding are the bytes picked, and a cycle
  // without a flit while some head fits its share breaks work conservation.
  // A head counts as seen by the scheduler from ACCEPT_TO_FLIT + 4 cycles
  // before its flit, and a head accepted later than that leaves the order
  // open, so the check stops there.
  function void drr_check(int tenant, int bytes);
    int head_bytes [TENANTS];
    bit fits [TENANTS];
    bit can_pick [TENANTS];
    bit any_pick = 1'b0;
    int expected = -1;
    if (drr_share_on && drr_more && cycle > drr_last_flit + 1)
      drr_wrong_pick($sformatf("module %0d: no flit in cycles %0d to %0d although a head fitted its share", index,
                               drr_last_flit + 1, cycle - 1));
    for (int t = 0; t < TENANTS; t++) begin
      head_bytes[t] = 0;
      fits[t] = 1'b0;
      can_pick[t] = 1'b0;
      if (awaiting[t].size() == 0) begin
        drr_deficit[t] = 0;
        continue;
      end
      if (entries[awaiting[t][0]].accepted > cycle - ACCEPT_TO_FLIT - 4) begin
        fail($sformatf("module %0d: order check lost the backlog of tenant %0d at its %0d-th pick", index, t, drr_checks));
        drr_on = 1'b0;
        return;
      end
      head_bytes[t] = entries[awaiting[t][0]].long_read ? 64 : 32;
      fits[t] = !drr_share_on || drr_outstanding[t] + head_bytes[t] <= drr_share[t];
      can_pick[t] = fits[t] && head_bytes[t] <= drr_deficit[t];
      any_pick |= can_pick[t];
    end
    if (!any_pick)
      for (int t = 0; t < TENANTS; t++)
        if (fits[t]) begin
          drr_deficit[t] += drr_quantum[t];
          if (drr_deficit[t] > drr_quantum[t] + 64)
            drr_deficit[t] = drr_quantum[t] + 64;
          can_pick[t] = head_bytes[t] <= drr_deficit[t];
        end
    for (int offset = 1; offset <= TENANTS; offset++)
      if (can_pick[(drr_last + offset) % TENANTS]) begin
        expected = (drr_last + offset) % TENANTS;
        break;
      end

    // After a wrong pick the check follows the design, so that the service
    // shares are still measured over the whole window.
    if (expected != tenant)
      drr_wrong_pick($sformatf("module %0d: pick %0d went to tenant %0d, but deficit round-robin after tenant %0d gives tenant %0d (deficits %p, heads %p%s)",
                               index, drr_checks, tenant, drr_last, expected, drr_deficit, head_bytes,
                               drr_share_on ? $sformatf(", outstanding %p, shares %p", drr_outstanding, drr_share) : ""));
    drr_deficit[tenant] -= bytes;
    drr_outstanding[tenant] += bytes;
    drr_last = tenant;
    drr_bytes[tenant] += bytes;
    drr_checks++;
    drr_last_flit = cycle;

    // whether some head still fits its share after this pick
    drr_more = 1'b0;
    for (int t = 0; t < TENANTS; t++) begin
      int next = t == tenant ? 1 : 0;
      if (awaiting[t].size() > next)
        if (drr_outstanding[t] + (entries[awaiting[t][next]].long_read ? 64 : 32) <= drr_share[t])
          drr_more = 1'b1;
    end
  endfunction

  // With shares on, the test first makes sure that no share moved, so the
  // first wrong pick is kept for it.
  function void drr_wrong_pick(string message);
    if (drr_share_on) begin
      if (drr_wrong == 0)
        drr_first_wrong = message;
    end else if (drr_wrong < 3) begin
      fail(message);
    end
    drr_wrong++;
  endfunction

  function void drr_start(int last, bit shares_on);
    drr_on = 1'b1;
    drr_share_on = shares_on;
    drr_more = 1'b0;
    drr_last = last;
    drr_last_flit = cycle;
    drr_checks = 0;
    drr_wrong = 0;
    for (int t = 0; t < TENANTS; t++) begin
      drr_deficit[t] = 0;
      drr_bytes[t] = 0;
      drr_outstanding[t] = 0;
    end
  endfunction

  // The watched tenant is alone on the module, its returns come in order with
  // R always ready, and its share is at least watch_share (or its tag cap is
  // watch_tag_cap). The charge and the tag of a read are released when its
  // last beat leaves the return buffer, and a read that waits only for a free
  // tag has its flit within TAG_REUSE_LIMIT cycles of that last beat at
  // ucie_rx. A read that waits only for the charge or for its tenant's tag
  // cap must have its flit just as soon, so a flit is due in cycle n when
  // the flits before n, less the reads whose last beat arrived by
  // n - TAG_REUSE_LIMIT, leave room for a visible head. Called before the
  // flits of cycle n are taken.
  function void watch_cycle(bit flit_now, logic [255:0] flit_data);
    int head_bytes;
    longint bound;
    bit due;
    while (watch_done_at.size() > 0 && watch_done_at[0] <= cycle - TAG_REUSE_LIMIT) begin
      void'(watch_done_at.pop_front());
      watch_released += watch_done_bytes.pop_front();
      watch_done_reads++;
    end
    if (awaiting[watch_tenant].size() == 0)
      return;
    if (entries[awaiting[watch_tenant][0]].accepted > cycle - ACCEPT_TO_FLIT)
      return;
    head_bytes = entries[awaiting[watch_tenant][0]].long_read ? 64 : 32;
    bound = watch_tag_cap > 0 ? watch_flits - watch_done_reads : watch_flitted - watch_released;
    due = watch_tag_cap > 0 ? bound < watch_tag_cap : bound + head_bytes <= watch_share;
    if (!due) begin
      if (flit_now)
        watch_early++;
      return;
    end
    watch_checks++;
    if (!flit_now || int'(flit_data[20:16]) != watch_tenant) begin
      if (watch_late == 0)
        watch_first_late = watch_tag_cap > 0
          ? $sformatf("module %0d tenant %0d: no flit in cycle %0d with at most %0d reads outstanding under tag cap %0d",
                      index, watch_tenant, cycle, bound, watch_tag_cap)
          : $sformatf("module %0d tenant %0d: no flit in cycle %0d with at most %0d bytes outstanding and a head of %0d bytes under share %0d",
                      index, watch_tenant, cycle, bound, head_bytes, watch_share);
      watch_late++;
    end
  endfunction

  function void watch_start(int tenant, int share, int tag_cap);
    watch_on = 1'b1;
    watch_tenant = tenant;
    watch_share = share;
    watch_tag_cap = tag_cap;
    watch_flits = 0;
    watch_done_reads = 0;
    watch_flitted = 0;
    watch_released = 0;
    watch_done_at.delete();
    watch_done_bytes.delete();
    watch_late = 0;
  endfunction

  // BEAT AT UCIE_RX
  // A beat is held to the return latency when every earlier beat of its tenant
  // reached the pins in an earlier cycle and nothing else of this module can
  // compete with it for R: no configuration or unsupported request waits, and
  // every beat still between the pins was itself held to the latency. Beats of
  // other tenants in neighbouring cycles are allowed.
  function void rx_beat(int tag, int beat);
    int ticket = tag_ticket[tag];
    int tenant;
    bit ahead_ready = 1'b1;
    if (ticket == 0 || !entries.exists(ticket))
      return;
    tenant = entries[ticket].tenant;
    foreach (order[tenant][i]) begin
      int other = order[tenant][i];
      if (other == ticket)
        break;
      if (entries[other].kind != READ) begin
        ahead_ready = 1'b0;
        break;
      end
      for (int b = entries[other].next_beat; b < entries[other].beats; b++)
        if (!entries[other].arrived[b])
          ahead_ready = 1'b0;
    end
    if (beat == 1 && !entries[ticket].arrived[0])
      ahead_ready = 1'b0;
    if (untimed_beats > 0 || other_pending > 0)
      ahead_ready = 1'b0;
    entries[ticket].arrived[beat] = 1'b1;
    entries[ticket].timed[beat] = ahead_ready;
    if (watch_on && tenant == watch_tenant && entries[ticket].arrived[0] && (entries[ticket].arrived[1] || !entries[ticket].long_read)) begin
      watch_done_at.push_back(cycle);
      watch_done_bytes.push_back(entries[ticket].long_read ? 64 : 32);
    end
    if (!ahead_ready)
      untimed_beats++;
    if (beat == 0)
      entries[ticket].arrival0 = cycle;
    else
      entries[ticket].arrival1 = cycle;
  endfunction

  // BEAT AT NOC_R
  function void r_beat(logic [7:0] id, logic [255:0] data, logic [1:0] resp, bit last);
    int tenant = tenant_of(id);
    int ticket;
    int beat;
    entry_t entry;
    logic [255:0] expected;
    logic [1:0] expected_resp;
    string where;
    if (order[tenant].size() == 0) begin
      fail($sformatf("module %0d: R beat with RID %h (tenant %0d) while no request of that tenant is outstanding",
                     index, id, tenant));
      return;
    end
    ticket = order[tenant][0];
    entry = entries[ticket];
    beat = entry.next_beat;
    where = $sformatf("module %0d tenant %0d ticket %0d RID %h beat %0d", index, tenant, ticket, entry.id, beat);
    if (id != entry.id) begin
      fail($sformatf("%s: R beat carries RID %h, out of tenant order", where, id));
      return;
    end
    if (last != (beat == entry.beats - 1))
      fail($sformatf("%s: RLAST %0d, expected %0d", where, last, beat == entry.beats - 1));
    beats_checked++;

    case (entry.kind)
      READ: begin
        if (!entry.arrived[beat])
          fail($sformatf("%s: R beat before the remote die returned it (tag %0d)", where, entry.tag));
        expected = beat_data(index, entry.addr, beat);
        expected_resp = entry.error_mask[beat] ? SLVERR : OKAY;
        if (resp != expected_resp)
          fail($sformatf("%s: RRESP %b, expected %b", where, resp, expected_resp));
        if (data != expected)
          fail($sformatf("%s: RDATA %h, expected %h (address %h tag %0d)", where, data, expected, entry.addr, entry.tag));
        beat_count[tenant]++;
        if (ticket == probe_ticket && beat == 0)
          probe_latency = cycle - entry.arrival0;
        if (!entry.timed[beat])
          untimed_beats--;
        if (check_latency && entry.timed[beat] && r_stall_at < (beat == 0 ? entry.arrival0 : entry.arrival1)) begin
          longint latency = cycle - (beat == 0 ? entry.arrival0 : entry.arrival1);
          latency_checks++;
          if (latency > latency_worst)
            latency_worst = int'(latency);
          if (latency > RETURN_LATENCY_LIMIT)
            fail($sformatf("%s: return latency %0d cycles from ucie_rx to noc_r, limit %0d (tag %0d)",
                           where, latency, RETURN_LATENCY_LIMIT, entry.tag));
        end
      end
      CONFIG: begin
        configs_checked++;
        if (statistic_read(entry.addr[43:32], entry.addr[44]) && entry.accepted < stats_wait_until) begin
          stats_waits++;
          if (cycle < stats_wait_until)
            fail($sformatf("%s: statistics read answered %0d cycles before the macros can have been cleared after the lclk reset",
                           where, stats_wait_until - cycle));
        end
        if (resp != entry.resp)
          fail($sformatf("%s: configuration %s of register %h: RRESP %b, expected %b",
                         where, entry.addr[44] ? "write" : "read", entry.addr[43:32], resp, entry.resp));
        if (data[255:32] != '0)
          fail($sformatf("%s: configuration response has r_data[255:32] = %h", where, data[255:32]));
        if ((resp != OKAY || entry.addr[44]) && data[31:0] != 32'd0)
          fail($sformatf("%s: configuration %s of register %h returns data %h, expected zero",
                         where, entry.addr[44] ? "write" : "read", entry.addr[43:32], data[31:0]));
        if (resp == OKAY && !entry.addr[44]) begin
          if ((data[31:0] & entry.mask) != entry.value)
            fail($sformatf("%s: register %h reads %h, expected %h under mask %h",
                           where, entry.addr[43:32], data[31:0], entry.value, entry.mask));
          if (entry.maximum >= entry.minimum && (longint'(data[31:0]) < entry.minimum || longint'(data[31:0]) > entry.maximum))
            fail($sformatf("%s: register %h reads %0d, expected %0d to %0d",
                           where, entry.addr[43:32], data[31:0], entry.minimum, entry.maximum));
          statistic_bound(entry.addr[43:32], data[31:0], where);
        end
        if (entry.addr[44] && resp == OKAY)
          write_done(entry.addr[43:32], entry.addr[31:0], ticket);
        done[ticket] = 1'b1;
        result[ticket] = data[31:0];
        result_resp[ticket] = resp;
      end
      default: begin
        unsupported_beats++;
        if (resp != SLVERR)
          fail($sformatf("%s: unsupported request answered with RRESP %b", where, resp));
        if (data != '0)
          fail($sformatf("%s: unsupported request answered with nonzero data", where));
      end
    endcase

    entries[ticket].next_beat++;
    if (entries[ticket].next_beat == entry.beats) begin
      void'(order[tenant].pop_front());
      if (entry.kind != READ)
        other_pending--;
      if (entry.kind == READ && !entry.flitted)
        fail($sformatf("%s: read answered without a flit", where));
      entries.delete(ticket);
      done[ticket] = 1'b1;
    end
  endfunction

  // A statistic can never run ahead of what the pins have shown by the time of
  // its response. Beats of another module may still sit in that module's R slice.
  function void statistic_bound(logic [11:0] address, logic [31:0] data, string where);
    int partition;
    int tenant;
    int counter;
    longint bound;
    if (address < 12'h400 || address >= 12'h600)
      return;
    partition = (int'(address) - 'h400) / 128;
    tenant = ((int'(address) - 'h400) / 4) % 32;
    counter = int'(address) % 4;
    if (tenant >= TENANTS || counter > 1)
      return;
    if (counter == 0)
      bound = peers[partition].flit_count[tenant];
    else
      bound = peers[partition].beat_count[tenant] + (partition == index ? 0 : 4);
    if (longint'(data) > bound)
      fail($sformatf("%s: stat[%0d][%0d][%0d] reads %0d, but only %0d events have been seen at the pins",
                     where, partition, tenant, counter, data, bound));
  endfunction

  function void write_done(logic [11:0] address, logic [31:0] data, int ticket);
    int partition;
    chip.write_done(ticket);
    if (address >= 12'h800 && address < 12'hC00 && int'(address) % 256 < 'h40) begin
      partition = (int'(address) - 'h800) / 256;
      peers[partition].source_map[int'(address) % 64] = int'(data[4:0]);
    end
  endfunction

  function void report_pending();
    int shown = 0;
    foreach (entries[ticket]) begin
      if (shown < 8)
        $display("  module %0d ticket %0d: %s RID %h tenant %0d address %h, %0d of %0d beats delivered, flit %0d tag %0d, arrived %b",
                 index, ticket, entries[ticket].kind.name(), entries[ticket].id, entries[ticket].tenant,
                 entries[ticket].addr, entries[ticket].next_beat, entries[ticket].beats,
                 entries[ticket].flitted, entries[ticket].tag, entries[ticket].arrived);
      shown++;
    end
    if (shown > 8)
      $display("  module %0d: %0d more", index, shown - 8);
  endfunction

endclass
