class chip_checker;

  // PIN VIEW
  int bytes_out [MODULES][TENANTS];
  int tags_out [MODULES][TENANTS];
  int flit_checks;
  int drain_flits;

  // CHIP-WIDE CAPS
  int cap_value [TENANTS];          // latest accepted write
  int cap_limit [TENANTS];          // the sum of the pin view must stay within it
  int cap_bound [TENANTS];          // per-partition share while a lowered cap drains
  bit draining [TENANTS];
  int cap_lower_value [TENANTS];
  int cap_lower_ticket [TENANTS];   // lowering write waiting for its response, 0 if none
  longint cap_lower_at [TENANTS];   // first flit cycle that the lowered cap binds, 0 until known

  // TAG CAPS
  int tag_limit [MODULES][TENANTS];
  int tag_lower_value [MODULES][TENANTS];
  int tag_lower_ticket [MODULES][TENANTS];
  longint tag_lower_at [MODULES][TENANTS];

  function new();
    flit_checks = 0;
    drain_flits = 0;
    reset();
  endfunction

  function void reset();
    for (int t = 0; t < TENANTS; t++) begin
      cap_value[t] = CAP_RESET;
      cap_limit[t] = CAP_RESET;
      cap_bound[t] = 0;
      draining[t] = 1'b0;
      cap_lower_ticket[t] = 0;
      cap_lower_at[t] = 0;
      for (int m = 0; m < MODULES; m++) begin
        bytes_out[m][t] = 0;
        tags_out[m][t] = 0;
        tag_limit[m][t] = TAG_CAP_RESET;
        tag_lower_ticket[m][t] = 0;
        tag_lower_at[m][t] = 0;
      end
    end
  endfunction

  function int chip_bytes(int tenant);
    int sum = 0;
    for (int m = 0; m < MODULES; m++)
      sum += bytes_out[m][tenant];
    return sum;
  endfunction

  // While a lowered cap drains, a partition picks only within a share of at
  // most cap_bound, and the pin view never exceeds the partition's own count.
  // A flit that takes its module above the bound therefore proves that the
  // drain has ended, and the sum is held to the cap from then on.
  function void flit(int module_index, int tenant, int bytes);
    bytes_out[module_index][tenant] += bytes;
    tags_out[module_index][tenant]++;
    flit_checks++;
    if (draining[tenant]) begin
      if (bytes_out[module_index][tenant] > cap_bound[tenant])
        draining[tenant] = 1'b0;
      else
        drain_flits++;
    end
    if (!draining[tenant] && chip_bytes(tenant) > cap_limit[tenant])
      fail($sformatf("module %0d tenant %0d: flit brings the chip-wide bytes outstanding at the pins to %0d (%0d %0d %0d %0d), above cap %0d%s",
                     module_index, tenant, chip_bytes(tenant), bytes_out[0][tenant], bytes_out[1][tenant],
                     bytes_out[2][tenant], bytes_out[3][tenant], cap_limit[tenant],
                     cap_bound[tenant] > 0 && bytes_out[module_index][tenant] > cap_bound[tenant]
                       ? $sformatf(", with the module above the lowered share %0d", cap_bound[tenant]) : ""));
    if (tags_out[module_index][tenant] > tag_limit[module_index][tenant])
      fail($sformatf("module %0d tenant %0d: %0d tags outstanding at the pins, above tag cap %0d",
                     module_index, tenant, tags_out[module_index][tenant], tag_limit[module_index][tenant]));
  endfunction

  function void release_read(int module_index, int tenant, int bytes);
    bytes_out[module_index][tenant] -= bytes;
    tags_out[module_index][tenant]--;
  endfunction

  // A raised cap may be used from the cycle in which its write is accepted. A
  // lowered one binds flits only from its response plus the stated 32 cycles,
  // the pick-to-flit delay and a small margin.
  function void write_accepted(int ticket, logic [11:0] address, logic [31:0] data);
    int tenant;
    int partition;
    if (address >= 12'h040 && address < 12'h040 + TENANTS) begin
      tenant = int'(address) - 'h040;
      cap_value[tenant] = int'(data);
      if (int'(data) >= cap_limit[tenant]) begin
        cap_limit[tenant] = int'(data);
      end else begin
        cap_lower_value[tenant] = int'(data);
        cap_lower_ticket[tenant] = ticket;
        cap_lower_at[tenant] = 0;
      end
    end
    if (address >= 12'h800 && address < 12'hC00 && int'(address) % 256 >= TAG_CAP && int'(address) % 256 < TAG_CAP + TENANTS) begin
      partition = (int'(address) - 'h800) / 256;
      tenant = int'(address) % 256 - TAG_CAP;
      if (int'(data) >= tag_limit[partition][tenant]) begin
        tag_limit[partition][tenant] = int'(data);
        tag_lower_ticket[partition][tenant] = 0;
      end else begin
        tag_lower_value[partition][tenant] = int'(data);
        tag_lower_ticket[partition][tenant] = ticket;
        tag_lower_at[partition][tenant] = 0;
      end
    end
  endfunction

  function void write_done(int ticket);
    for (int t = 0; t < TENANTS; t++) begin
      if (cap_lower_ticket[t] == ticket && cap_lower_at[t] == 0)
        cap_lower_at[t] = cycle + CAP_BIND_CYCLES + PICK_TO_FLIT + 2;
      for (int m = 0; m < MODULES; m++)
        if (tag_lower_ticket[m][t] == ticket && tag_lower_at[m][t] == 0)
          tag_lower_at[m][t] = cycle + PICK_TO_FLIT + 2;
    end
  endfunction

  function void tick();
    for (int t = 0; t < TENANTS; t++) begin
      if (cap_lower_ticket[t] != 0 && cap_lower_at[t] != 0 && cycle >= cap_lower_at[t]) begin
        cap_limit[t] = cap_value[t];
        cap_bound[t] = lowered_share(cap_lower_value[t]);
        draining[t] = 1'b1;
        cap_lower_ticket[t] = 0;
      end
      if (draining[t] && chip_bytes(t) <= cap_limit[t]) begin
        bit settled = 1'b1;
        for (int m = 0; m < MODULES; m++)
          if (bytes_out[m][t] > cap_bound[t])
            settled = 1'b0;
        if (settled)
          draining[t] = 1'b0;
      end
      for (int m = 0; m < MODULES; m++)
        if (tag_lower_ticket[m][t] != 0 && tag_lower_at[m][t] != 0 && cycle >= tag_lower_at[m][t]) begin
          tag_limit[m][t] = tag_lower_value[m][t];
          tag_lower_ticket[m][t] = 0;
        end
    end
  endfunction

endclass
