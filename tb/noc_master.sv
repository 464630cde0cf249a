class noc_master;

  int index;
  request_t queue [$];          // head is on the AR pins until it is taken

  // GENERATOR
  bit generate_on;
  int depth;
  int offer_pct;
  int sources [$];
  bit sources_in_turn;
  int source_next;
  int long_pct;
  int config_pct;
  int unsupported_pct;
  int unsupported_length_max;   // 0 keeps the lengths of the eight kinds
  int error_pct;
  int slow_pct;
  int limit;                    // requests to generate, 0 for no limit
  int generated;

  // R READY
  int ready_pct;

  function new(int module_index);
    index = module_index;
    generate_on = 1'b0;
    depth = 2;
    offer_pct = 100;
    for (int s = 0; s < SOURCES; s++)
      sources.push_back(s);
    sources_in_turn = 1'b0;
    source_next = 0;
    long_pct = 0;
    config_pct = 0;
    unsupported_pct = 0;
    unsupported_length_max = 0;
    error_pct = 0;
    slow_pct = 0;
    limit = 0;
    generated = 0;
    ready_pct = 100;
    reset();
  endfunction

  function void reset();
    queue.delete();
  endfunction

  function void push(request_t request);
    queue.push_back(request);
  endfunction

  function void take();
    void'(queue.pop_front());
  endfunction

  function int next_source();
    int source;
    if (sources_in_turn) begin
      source = sources[source_next % sources.size()];
      source_next++;
    end else begin
      source = sources[lclk_random.range(sources.size() - 1, 0)];
    end
    return source;
  endfunction

  function request_t random_request();
    int source = next_source();
    int roll = lclk_random.range(99, 0);
    bit long_read = lclk_random.range(99, 0) < long_pct;
    logic [3:0] mark = 4'(lclk_random.range(12, 0));
    logic [3:0] detail = 4'(lclk_random.next());
    request_t request;
    if (roll < config_pct)
      return poll_request(source);
    if (roll < config_pct + unsupported_pct) begin
      int variant = random_unsupported_variant();
      request = unsupported_request(source, lclk_random.next(), variant);
      if (unsupported_length_max > 0)
        request.len = 8'(lclk_random.range(unsupported_length_max, variant == 1 ? 2 : 1));
      return request;
    end
    roll = lclk_random.range(99, 0);
    if (roll < error_pct) begin
      mark = MARK_ERROR;
      detail[2] = 1'b1;
    end else if (roll < error_pct + slow_pct) begin
      mark = MARK_SLOW;
      detail = 4'(lclk_random.range(2, 0));
    end
    request = read_request(source, lclk_random.next(), line_address(long_read, mark, detail), long_read);
    return request;
  endfunction

  // ARLEN 255 is left to the directed error run, since its 256 beats hold the
  // tenant for long.
  function int random_unsupported_variant();
    int variant = lclk_random.range(6, 0);
    return variant >= 2 ? variant + 1 : variant;
  endfunction

  // Statistics and status polls. The values move with the traffic, so only the
  // response code is checked here.
  function request_t poll_request(int source);
    int partition = lclk_random.range(MODULES - 1, 0);
    if (lclk_random.range(3, 0) == 0)
      return config_request(source, lclk_random.next(), local_address(partition, STATUS), 1'b0, 32'd0);
    return config_request(source, lclk_random.next(), stat_address(partition, lclk_random.range(TENANTS - 1, 0), lclk_random.range(3, 0)),
                          1'b0, 32'd0);
  endfunction

  function void fill();
    if (!generate_on || queue.size() >= depth)
      return;
    if (limit != 0 && generated >= limit)
      return;
    if (lclk_random.range(99, 0) >= offer_pct)
      return;
    queue.push_back(random_request());
    generated++;
  endfunction

  function bit ready_now();
    return lclk_random.range(99, 0) < ready_pct;
  endfunction

endclass
