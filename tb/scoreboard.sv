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
    ticket = awaiting[tenant].pop_front();
    if (entries[ticket].addr != data[79:32] || entries[ticket].long_read != data[11])
      fail($sformatf("module %0d tenant %0d: flit tag %0d address %h length %0d, expected address %h length %0d (ticket %0d)",
                     index, tenant, tag, data[79:32], data[11], entries[ticket].addr, entries[ticket].long_read, ticket));
    entries[ticket].flitted = 1'b1;
    entries[ticket].tag = tag;
    tag_ticket[tag] = ticket;
    flit_count[tenant]++;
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
