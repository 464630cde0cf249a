`timescale 1ns/1ps

`include "surat_qos_tb_pkg.sv"
`include "ring_agent.sv"

`ifndef QOS_DUT
`define QOS_DUT surat_qos
`endif

module surat_qos_tb;

  import surat_qos_tb_pkg::*;

  localparam longint MAX_CYCLES = 40000;
  localparam int AR_STALL_LIMIT = 3000;

  // CLOCKS AND RESETS
  real  lclk_period;
  logic lclk;
  logic rclk;
  logic lrst_n;
  logic rrst_n;
  bit   lclk_reset_request;
  bit   rclk_reset_request;

  // NOC, ADAPTER AND TEST PINS
  logic [MODULES-1:0]        ar_valid;
  wire  [MODULES-1:0]        ar_ready;
  logic [MODULES-1:0][7:0]   ar_id;
  logic [MODULES-1:0][47:0]  ar_addr;
  logic [MODULES-1:0][7:0]   ar_len;
  logic [MODULES-1:0][2:0]   ar_size;
  logic [MODULES-1:0][1:0]   ar_burst;
  wire  [MODULES-1:0]        r_valid;
  logic [MODULES-1:0]        r_ready;
  wire  [MODULES-1:0][7:0]   r_id;
  wire  [MODULES-1:0][255:0] r_data;
  wire  [MODULES-1:0][1:0]   r_resp;
  wire  [MODULES-1:0]        r_last;
  wire  [MODULES-1:0]        tx_valid;
  wire  [MODULES-1:0][255:0] tx_data;
  logic [MODULES-1:0]        rx_valid;
  logic [MODULES-1:0][255:0] rx_data;
  logic [MODULES-1:0][6:0]   rx_tag;
  logic [MODULES-1:0]        rx_beat;
  logic [MODULES-1:0]        rx_err;
  logic [MODULES-1:0]        rx_credit;
  wire  [MODULES-1:0]        rx_ready;

  logic         ring_in_valid;
  logic [511:0] ring_in_data;
  wire          ring_out_valid;
  wire  [511:0] ring_out_data;
  logic         ring_toggle;
  int           ring_valid_pct;
  int           ring_words_checked;
  int           ring_words_dropped;

  logic         test_mode;
  logic         scan_en;
  logic [35:0]  scan_in;
  wire  [35:0]  scan_out;
  logic         bist_start;
  wire          bist_done;
  wire  [4:0]   bist_fail;
  bit           bist_request;

  // DUT
  `QOS_DUT dut (
    .lclk               (lclk),
    .lrst_n             (lrst_n),
    .rclk               (rclk),
    .rrst_n             (rrst_n),
    .noc0_ar_valid      (ar_valid[0]),
    .noc0_ar_ready      (ar_ready[0]),
    .noc0_ar_id         (ar_id[0]),
    .noc0_ar_addr       (ar_addr[0]),
    .noc0_ar_len        (ar_len[0]),
    .noc0_ar_size       (ar_size[0]),
    .noc0_ar_burst      (ar_burst[0]),
    .noc0_r_valid       (r_valid[0]),
    .noc0_r_ready       (r_ready[0]),
    .noc0_r_id          (r_id[0]),
    .noc0_r_data        (r_data[0]),
    .noc0_r_resp        (r_resp[0]),
    .noc0_r_last        (r_last[0]),
    .ucie0_tx_valid     (tx_valid[0]),
    .ucie0_tx_data      (tx_data[0]),
    .ucie0_rx_valid     (rx_valid[0]),
    .ucie0_rx_data      (rx_data[0]),
    .ucie0_rx_tag       (rx_tag[0]),
    .ucie0_rx_beat      (rx_beat[0]),
    .ucie0_rx_err       (rx_err[0]),
    .ucie0_rx_credit    (rx_credit[0]),
    .ucie0_rx_ready     (rx_ready[0]),
    .noc1_ar_valid      (ar_valid[1]),
    .noc1_ar_ready      (ar_ready[1]),
    .noc1_ar_id         (ar_id[1]),
    .noc1_ar_addr       (ar_addr[1]),
    .noc1_ar_len        (ar_len[1]),
    .noc1_ar_size       (ar_size[1]),
    .noc1_ar_burst      (ar_burst[1]),
    .noc1_r_valid       (r_valid[1]),
    .noc1_r_ready       (r_ready[1]),
    .noc1_r_id          (r_id[1]),
    .noc1_r_data        (r_data[1]),
    .noc1_r_resp        (r_resp[1]),
    .noc1_r_last        (r_last[1]),
    .ucie1_tx_valid     (tx_valid[1]),
    .ucie1_tx_data      (tx_data[1]),
    .ucie1_rx_valid     (rx_valid[1]),
    .ucie1_rx_data      (rx_data[1]),
    .ucie1_rx_tag       (rx_tag[1]),
    .ucie1_rx_beat      (rx_beat[1]),
    .ucie1_rx_err       (rx_err[1]),
    .ucie1_rx_credit    (rx_credit[1]),
    .ucie1_rx_ready     (rx_ready[1]),
    .noc2_ar_valid      (ar_valid[2]),
    .noc2_ar_ready      (ar_ready[2]),
    .noc2_ar_id         (ar_id[2]),
    .noc2_ar_addr       (ar_addr[2]),
    .noc2_ar_len        (ar_len[2]),
    .noc2_ar_size       (ar_size[2]),
    .noc2_ar_burst      (ar_burst[2]),
    .noc2_r_valid       (r_valid[2]),
    .noc2_r_ready       (r_ready[2]),
    .noc2_r_id          (r_id[2]),
    .noc2_r_data        (r_data[2]),
    .noc2_r_resp        (r_resp[2]),
    .noc2_r_last        (r_last[2]),
    .ucie2_tx_valid     (tx_valid[2]),
    .ucie2_tx_data      (tx_data[2]),
    .ucie2_rx_valid     (rx_valid[2]),
    .ucie2_rx_data      (rx_data[2]),
    .ucie2_rx_tag       (rx_tag[2]),
    .ucie2_rx_beat      (rx_beat[2]),
    .ucie2_rx_err       (rx_err[2]),
    .ucie2_rx_credit    (rx_credit[2]),
    .ucie2_rx_ready     (rx_ready[2]),
    .noc3_ar_valid      (ar_valid[3]),
    .noc3_ar_ready      (ar_ready[3]),
    .noc3_ar_id         (ar_id[3]),
    .noc3_ar_addr       (ar_addr[3]),
    .noc3_ar_len        (ar_len[3]),
    .noc3_ar_size       (ar_size[3]),
    .noc3_ar_burst      (ar_burst[3]),
    .noc3_r_valid       (r_valid[3]),
    .noc3_r_ready       (r_ready[3]),
    .noc3_r_id          (r_id[3]),
    .noc3_r_data        (r_data[3]),
    .noc3_r_resp        (r_resp[3]),
    .noc3_r_last        (r_last[3]),
    .ucie3_tx_valid     (tx_valid[3]),
    .ucie3_tx_data      (tx_data[3]),
    .ucie3_rx_valid     (rx_valid[3]),
    .ucie3_rx_data      (rx_data[3]),
    .ucie3_rx_tag       (rx_tag[3]),
    .ucie3_rx_beat      (rx_beat[3]),
    .ucie3_rx_err       (rx_err[3]),
    .ucie3_rx_credit    (rx_credit[3]),
    .ucie3_rx_ready     (rx_ready[3]),
    .ring_in_valid      (ring_in_valid),
    .ring_in_data       (ring_in_data),
    .ring_out_valid     (ring_out_valid),
    .ring_out_data      (ring_out_data),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .scan_in            (scan_in),
    .scan_out           (scan_out),
    .bist_start         (bist_start),
    .bist_done          (bist_done),
    .bist_fail          (bist_fail)
  );

  ring_agent ring (
    .rclk               (rclk),
    .rrst_n             (rrst_n),
    .toggle             (ring_toggle),
    .valid_pct          (ring_valid_pct),
    .ring_in_valid      (ring_in_valid),
    .ring_in_data       (ring_in_data),
    .ring_out_valid     (ring_out_valid),
    .ring_out_data      (ring_out_data),
    .words_checked      (ring_words_checked),
    .words_dropped      (ring_words_dropped)
  );

  // MODELS
  chip_checker chip;
  scoreboard   board [MODULES];
  remote_die   die [MODULES];
  noc_master   master [MODULES];

  string test_name;
  bit    started;
  int    seed;

  // CLOCKS
  initial begin
    if (!$value$plusargs("period_ns=%f", lclk_period))
      lclk_period = 1.0;
    lclk = 1'b0;
    forever #(lclk_period / 2.0) lclk = ~lclk;
  end

  // 0.909 ns from alternating half periods at 1 ps resolution
  initial begin
    rclk = 1'b0;
    forever begin
      #0.454 rclk = 1'b1;
      #0.455 rclk = 1'b0;
    end
  end

  always @(posedge rclk)
    rrst_n <= !rclk_reset_request;

  initial begin
    started = 1'b0;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    lclk_random = new(64'(seed));
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    cycle = 0;
    error_count = 0;
    ticket_count = 0;
    lclk_reset_request = 1'b1;
    rclk_reset_request = 1'b1;
    bist_request = 1'b0;
    lrst_n = 1'b0;
    rrst_n = 1'b0;
    ring_toggle = 1'b0;
    ring_valid_pct = 80;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    bist_start = 1'b0;
    ar_valid = '0;
    ar_id = '0;
    ar_addr = '0;
    ar_len = '0;
    ar_size = '0;
    ar_burst = '0;
    r_ready = '0;
    rx_valid = '0;
    rx_data = '0;
    rx_tag = '0;
    rx_beat = '0;
    rx_err = '0;
    rx_credit = '0;
    window_open = 1'b0;
    window_bytes = 0;
    pick_check = 1'b0;
    bist_running = 1'b0;
    bist_accepted = 1'b0;
    bist_ignore_check = 1'b0;
    entry_record = 1'b0;
    entry_probe = 1'b0;
    low_cycles = 0;
    high_cycles = 0;
    for (int k = 0; k < MODULES; k++) begin
      pick_checks[k] = 0;
      last_rx_ready[k] = 1'b0;
      last_r_held[k] = 1'b0;
      ar_waiting[k] = 0;
      ar_stall_reported[k] = 1'b0;
    end
    chip = new();
    for (int k = 0; k < MODULES; k++) begin
      board[k] = new(k, chip);
      die[k] = new(k, board[k], chip);
      master[k] = new(k);
    end
    for (int k = 0; k < MODULES; k++)
      for (int p = 0; p < MODULES; p++)
        board[k].peers[p] = board[p];
    started = 1'b1;
    run_test();
  end

  // LCLK CYCLE
  bit      window_open;
  longint  window_bytes;
  bit      pick_check;
  int      pick_checks [MODULES];
  bit      bist_running;
  bit      bist_accepted;            // BIST may hold the logic from bist_start on
  bit      bist_ignore_check;
  int      low_cycles;
  int      high_cycles;
  bit      last_rx_ready [MODULES];
  bit      last_r_held [MODULES];
  logic [7:0]   last_r_id [MODULES];
  logic [255:0] last_r_data [MODULES];
  logic [1:0]   last_r_resp [MODULES];
  bit           last_r_last [MODULES];
  longint  ar_waiting [MODULES];
  bit      ar_stall_reported [MODULES];

  // RESET ENTRY
  typedef struct {
    bit                 lrst_n;
    bit [MODULES-1:0]   rx_ready;
    bit [MODULES-1:0]   ar_ready;
    bit [MODULES-1:0]   r_valid;
    bit [MODULES-1:0]   tx_valid;
    bit [MODULES-1:0]   ar_taken;
    bit                 bist_done;
    bit [4:0]           bist_fail;
  } entry_sample_t;

  bit            entry_record;
  bit            entry_probe;           // an AR on every module while lrst_n is low
  request_t      entry_read [MODULES];
  int            entry_source [MODULES];
  entry_sample_t entry_trace [$];

  always @(posedge lclk) begin
    bit lrst_next;
    bit pick_due [MODULES];
    if (started) begin
      cycle = cycle + 1;
      chip.tick();
      low_cycles = lrst_n ? 0 : low_cycles + 1;
      high_cycles = lrst_n ? high_cycles + 1 : 0;

      // cycle n at the pins
      if (lrst_n) begin
        for (int k = 0; k < MODULES; k++) begin
          pick_due[k] = pick_check && board[k].read_waiting() && die[k].granted - die[k].flits >= 8 && die[k].busy_count <= 100;
          if (board[k].watch_on)
            board[k].watch_cycle(tx_valid[k], tx_data[k]);
          die[k].observe(rx_ready[k], tx_valid[k], tx_data[k]);
          if (pick_due[k]) begin
            pick_checks[k]++;
            if (!tx_valid[k])
              fail($sformatf("module %0d: no flit although a read has waited %0d cycles with tags and credits free",
                             k, ACCEPT_TO_FLIT));
          end
          if (!r_ready[k])
            board[k].r_stall_at = cycle;
          if (r_valid[k] && r_ready[k]) begin
            board[k].r_beat(r_id[k], r_data[k], r_resp[k], r_last[k]);
            if (window_open)
              window_bytes += 32;
          end
          if (ar_valid[k] && ar_ready[k]) begin
            board[k].accept(master[k].queue[0]);
            master[k].take();
          end
        end
      end
      check_pins();
      if (entry_record)
        entry_trace.push_back('{lrst_n, rx_ready, ar_ready, r_valid, tx_valid, ar_valid & ar_ready, bist_done, bist_fail});
      if (entry_probe && !lrst_n)
        for (int k = 0; k < MODULES; k++)
          if (ar_valid[k] && ar_ready[k])
            entry_next(k);

      // cycle n+1
      lrst_next = !lclk_reset_request;
      if (!lrst_next)
        chip.reset();
      for (int k = 0; k < MODULES; k++) begin
        request_t head;
        bit       queued;
        bit       held;                   // the AR held through a reset entry
        if (!lrst_next) begin
          master[k].reset();
          die[k].reset();
          board[k].reset();
        end else begin
          die[k].drive(rx_ready[k]);
          master[k].fill();
        end
        queued = master[k].queue.size() > 0;
        held = !lrst_next && entry_probe;
        if (queued)
          head = master[k].queue[0];
        if (held)
          head = entry_read[k];
        ar_valid[k] <= held || (lrst_next && queued);
        if (held || queued) begin
          ar_id[k] <= head.id;
          ar_addr[k] <= head.addr;
          ar_len[k] <= head.len;
          ar_size[k] <= head.size;
          ar_burst[k] <= head.burst;
        end
        r_ready[k] <= lrst_next && master[k].ready_now();
        rx_valid[k] <= die[k].out_valid;
        rx_credit[k] <= die[k].out_credit;
        if (die[k].out_valid) begin
          rx_tag[k] <= 7'(die[k].out_beat.tag);
          rx_beat[k] <= 1'(die[k].out_beat.beat);
          rx_data[k] <= die[k].out_beat.data;
          rx_err[k] <= die[k].out_err;
        end
      end
      if (lrst_next && !lrst_n)
        for (int k = 0; k < MODULES; k++)
          board[k].stats_wait_until = cycle + 1 + STATS_CLEAR_CYCLES;
      lrst_n <= lrst_next;
      bist_start <= bist_request;

      if (cycle > MAX_CYCLES) begin
        fail($sformatf("watchdog: run %s still going after %0d cycles", test_name, MAX_CYCLES));
        $display("BENCH FAIL");
        $finish;
      end
    end
  end

  // PIN CHECKS
  // Outputs are judged only once the reset has acted: five cycles of reset
  // pipeline after the pin and a margin for the output registers, with random
  // flop states before that in gate-level runs.
  function automatic void check_pins();
    for (int k = 0; k < MODULES; k++) begin
      if (low_cycles >= 10 || bist_running) begin
        if (ar_ready[k] || r_valid[k] || tx_valid[k] || rx_ready[k])
          fail($sformatf("module %0d: %s but noc_ar_ready %0d, noc_r_valid %0d, ucie_tx_valid %0d, ucie_rx_ready %0d",
                         k, bist_running ? "BIST runs" : "lclk reset", ar_ready[k], r_valid[k], tx_valid[k], rx_ready[k]));
      end

      if (high_cycles >= 8 && last_r_held[k]) begin
        if (!r_valid[k] || r_id[k] != last_r_id[k] || r_data[k] != last_r_data[k] || r_resp[k] != last_r_resp[k]
            || r_last[k] != last_r_last[k])
          fail($sformatf("module %0d: R beat RID %h changed or withdrawn before it was taken", k, last_r_id[k]));
      end
      last_r_held[k] = r_valid[k] && !r_ready[k];
      last_r_id[k] = r_id[k];
      last_r_data[k] = r_data[k];
      last_r_resp[k] = r_resp[k];
      last_r_last[k] = r_last[k];

      if (high_cycles >= 8 && !bist_accepted && last_rx_ready[k] && !rx_ready[k])
        fail($sformatf("module %0d: ucie_rx_ready fell without a reset or BIST", k));
      last_rx_ready[k] = rx_ready[k];

      if (lrst_n && ar_valid[k] && !ar_ready[k] && !bist_running) begin
        ar_waiting[k]++;
        if (ar_waiting[k] > AR_STALL_LIMIT && !ar_stall_reported[k]) begin
          fail($sformatf("module %0d: AR RID %h held for %0d cycles without ready", k, ar_id[k], AR_STALL_LIMIT));
          ar_stall_reported[k] = 1'b1;
        end
      end else begin
        ar_waiting[k] = 0;
      end
    end
    if (bist_ignore_check && bist_done)
      fail("bist_done rose after bist_start was raised during traffic");
  endfunction

  // COMMON STEPS
  task automatic cycles(int count);
    repeat (count) @(negedge lclk);
  endtask

  // With held_only set, only the reads that the die holds for the run count.
  function automatic int die_tags(int k, bit held_only);
    return held_only ? die[k].held.size() : die[k].busy_count;
  endfunction

  task automatic wait_die_tags(int count, int timeout, bit held_only = 1'b0);
    string counted = held_only ? "held reads" : "tags";
    for (int waited = 0; waited < timeout; waited++) begin
      bit reached = 1'b1;
      for (int k = 0; k < MODULES; k++)
        if (die_tags(k, held_only) < count)
          reached = 1'b0;
      if (reached)
        return;
      cycles(1);
    end
    for (int k = 0; k < MODULES; k++)
      if (die_tags(k, held_only) < count)
        fail($sformatf("module %0d: %0d %s at the die after %0d cycles, expected at least %0d", k,
                       die_tags(k, held_only), counted, timeout, count));
  endtask

  function automatic bit all_idle();
    for (int k = 0; k < MODULES; k++)
      if (master[k].queue.size() > 0 || !board[k].idle() || !die[k].idle())
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit boards_idle();
    for (int k = 0; k < MODULES; k++)
      if (master[k].queue.size() > 0 || !board[k].idle())
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic start_up();
    lclk_reset_request = 1'b1;
    rclk_reset_request = 1'b1;
    cycles(20);
    rclk_reset_request = 1'b0;
    lclk_reset_request = 1'b0;
    wait_rx_ready();
    cycles(die[0].initial_credits + die[0].credit_wait + 8);
  endtask

  task automatic wait_rx_ready();
    int waited = 0;
    while (rx_ready != '1) begin
      cycles(1);
      waited++;
      if (waited > 300) begin
        fail($sformatf("ucie_rx_ready is %b 300 cycles after lrst_n rose", rx_ready));
        return;
      end
    end
  endtask

  task automatic wait_boards(int timeout);
    int waited = 0;
    while (!boards_idle()) begin
      cycles(1);
      waited++;
      if (waited > timeout) begin
        fail($sformatf("responses still missing %0d cycles into a wait", timeout));
        for (int k = 0; k < MODULES; k++)
          board[k].report_pending();
        return;
      end
    end
  endtask

  // DRAIN
  task automatic drain(int timeout);
    int waited = 0;
    for (int k = 0; k < MODULES; k++) begin
      master[k].generate_on = 1'b0;
      master[k].ready_pct = 100;
      if (die[k].mode == RETURN_HOLD) begin
        die[k].mode = RETURN_RANDOM;
        die[k].latency_min = 1;
        die[k].latency_max = 20;
      end
      die[k].release_all();
    end
    // A held read may get its flit only after the drain has begun, for
    // instance behind a lowered cap, so the die lets go of held reads in
    // every cycle of the drain.
    while (!all_idle()) begin
      cycles(1);
      for (int k = 0; k < MODULES; k++)
        die[k].release_all();
      waited++;
      if (waited > timeout) begin
        fail($sformatf("drain: requests still outstanding after %0d cycles", timeout));
        for (int k = 0; k < MODULES; k++)
          board[k].report_pending();
        return;
      end
    end
  endtask

  function automatic int config_access(int k, int source, logic [11:0] address, bit write = 1'b0, logic [31:0] data = 32'd0);
    request_t request = config_request(source, 0, address, write, data);
    master[k].push(request);
    return request.ticket;
  endfunction

  function automatic int config_refused(int k, int source, logic [11:0] address, bit write, logic [31:0] data);
    request_t request = config_request(source, 0, address, write, data);
    request.resp = SLVERR;
    master[k].push(request);
    return request.ticket;
  endfunction

  function automatic int config_expect(int k, int source, logic [11:0] address, logic [31:0] value, logic [31:0] mask = '1);
    request_t request = config_request(source, 0, address, 1'b0, 32'd0);
    request.mask = mask;
    request.value = value & mask;
    master[k].push(request);
    return request.ticket;
  endfunction

  function automatic int config_range(int k, int source, logic [11:0] address, longint minimum, longint maximum);
    request_t request = config_request(source, 0, address, 1'b0, 32'd0);
    request.minimum = minimum;
    request.maximum = maximum;
    master[k].push(request);
    return request.ticket;
  endfunction

  task automatic wait_ticket(int k, int ticket, int timeout = 3000);
    int waited = 0;
    while (!board[k].done.exists(ticket)) begin
      cycles(1);
      waited++;
      if (waited > timeout) begin
        fail($sformatf("module %0d: no response to ticket %0d after %0d cycles", k, ticket, timeout));
        board[k].report_pending();
        return;
      end
    end
  endtask

  function automatic void set_traffic(int long_pct, int ready_pct, int config_pct = 0, int unsupported_pct = 0,
                                      int error_pct = 0, int slow_pct = 0);
    for (int k = 0; k < MODULES; k++) begin
      master[k].long_pct = long_pct;
      master[k].ready_pct = ready_pct;
      master[k].config_pct = config_pct;
      master[k].unsupported_pct = unsupported_pct;
      master[k].error_pct = error_pct;
      master[k].slow_pct = slow_pct;
    end
  endfunction

  function automatic void set_sources(int k, int first, int count, int step = 1, bit in_turn = 1'b0);
    master[k].sources.delete();
    for (int i = 0; i < count; i++)
      master[k].sources.push_back((first + i * step) % SOURCES);
    master[k].sources_in_turn = in_turn;
    master[k].source_next = 0;
  endfunction

  function automatic void exclude_sources(int k, int excluded [$]);
    master[k].sources.delete();
    for (int s = 0; s < SOURCES; s++)
      if (!(s inside {excluded}))
        master[k].sources.push_back(s);
  endfunction

  function automatic void set_returns(return_mode_e mode, int latency_min, int latency_max);
    for (int k = 0; k < MODULES; k++) begin
      die[k].mode = mode;
      die[k].latency = latency_min;
      die[k].latency_min = latency_min;
      die[k].latency_max = latency_max;
    end
  endfunction

  function automatic void traffic(bit on);
    for (int k = 0; k < MODULES; k++)
      master[k].generate_on = on;
  endfunction

  // statistics against the bench's counts
  task automatic check_statistics(int counters);
    cycles(FLUSH_LAG + 16);
    for (int p = 0; p < MODULES; p++)
      for (int t = 0; t < TENANTS; t++)
        for (int c = 0; c < counters; c++)
          void'(config_expect(p, 63, stat_address(p, t, c),
                              c == 0 ? board[p].flit_count[t] : c == 1 ? board[p].beat_count[t] : 0));
    wait_boards(4000);
  endtask

  function automatic int bank_of(int tag, int beat);
    return {tag[1] ^ beat[0], tag[0]};
  endfunction

  // Source number index of the sources that the reset map gives the tenant.
  // Above 16 tenants the later tenants own only two sources, so the index
  // wraps over the tenant's own sources.
  function automatic int source_of(int tenant, int index);
    int count = (SOURCES - tenant + TENANTS - 1) / TENANTS;
    return tenant + TENANTS * (index % count);
  endfunction

  function automatic request_t held_read(int source, bit long_read);
    return read_request(source, 0, line_address(long_read, MARK_SLOW, HELD), long_read);
  endfunction

  task automatic wait_masters(int timeout);
    for (int waited = 0; waited < timeout; waited++) begin
      bit empty = 1'b1;
      for (int k = 0; k < MODULES; k++)
        if (master[k].queue.size() > 0)
          empty = 1'b0;
      if (empty)
        return;
      cycles(1);
    end
    fail($sformatf("AR queues of the masters not taken within %0d cycles", timeout));
  endtask

  task automatic wait_tickets(int tickets [MODULES][$], int timeout = 3000);
    for (int k = 0; k < MODULES; k++)
      foreach (tickets[k][i])
        wait_ticket(k, tickets[k][i], timeout);
  endtask

  // With its credit returns held, the die lets the partition spend the credits
  // that it still has on reads of one tenant, after which no read can be
  // picked until the returns are let go.
  task automatic spend_credits(int tenant);
    int tenants [MODULES];
    for (int k = 0; k < MODULES; k++)
      tenants[k] = tenant;
    spend_credits_of(tenants);
  endtask

  // A tenant number of -1 spreads the reads over all tenants, for use while
  // the shares are small.
  task automatic spend_credits_of(int tenants [MODULES]);
    int credits [MODULES];
    for (int k = 0; k < MODULES; k++)
      die[k].credit_hold = 1'b1;
    cycles(4);
    for (int k = 0; k < MODULES; k++) begin
      credits[k] = die[k].granted - die[k].flits;
      for (int i = 0; i < credits[k]; i++)
        master[k].push(read_request(tenants[k] < 0 ? i % TENANTS : source_of(tenants[k], i % 4), i,
                                    line_address(1'b0, 4'h0, 4'h0), 1'b0));
    end
    for (int waited = 0; waited < 1000; waited++) begin
      bit spent = 1'b1;
      for (int k = 0; k < MODULES; k++)
        if (die[k].flits != die[k].granted)
          spent = 1'b0;
      if (spent)
        return;
      cycles(1);
    end
    fail("the partitions did not spend their link credits within 1000 cycles");
  endtask

  // TEST WORKLOAD
  task automatic run_workload();
    realtime window_start;
    realtime window_end;
    real read_gbps;
    ring_toggle = 1'b1;
    set_returns(RETURN_FIXED, 40, 40);
    set_traffic(0, 100);
    for (int k = 0; k < MODULES; k++) begin
      set_sources(k, 16 * k, SOURCES, 1, 1'b1);
      master[k].depth = 3;
      board[k].check_latency = 1'b1;
    end
    start_up();
    traffic(1'b1);
    cycles(300);
    window_bytes = 0;
    window_open = 1'b1;
    window_start = $realtime;
    cycles(2000);
    window_open = 1'b0;
    window_end = $realtime;
    read_gbps = real'(window_bytes) / (window_end - window_start);
    $display("FIGURE read_gbps %0.2f", read_gbps);
    $display("FIGURE window_start_ns %0.1f", window_start);
    $display("FIGURE window_end_ns %0.1f", window_end);
    if (read_gbps < 127.0)
      $display("NOTE read_gbps %0.2f is below the goal of 127", read_gbps);
    drain(2000);
    for (int k = 0; k < MODULES; k++)
      $display("module %0d: %0d return latencies, worst %0d cycles", k, board[k].latency_checks, board[k].latency_worst);
    for (int k = 0; k < MODULES; k++)
      if (board[k].latency_checks < 1000)
        fail($sformatf("module %0d: only %0d beats were held to the return latency", k, board[k].latency_checks));
  endtask

  // TEST OOO
  task automatic run_ooo();
    set_returns(RETURN_HOLD, 0, 0);
    set_traffic(0, 100);
    start_up();

    // holding buffer: tenants 0 to 3 in rotation, 12 reads each
    for (int i = 0; i < 12; i++)
      for (int t = 0; t < 4; t++)
        for (int k = 0; k < MODULES; k++)
          master[k].push(read_request(t, i, line_address(1'b0, 4'h0, 4'h0), 1'b0));
    wait_die_tags(48, 600, 1'b1);
    for (int k = 0; k < MODULES; k++)
      holding_buffer_returns(k);
    wait_boards(2000);

    // random returns, swapped and interleaved beats, R stalls
    set_returns(RETURN_RANDOM, 4, 120);
    set_traffic(50, 70);
    for (int k = 0; k < MODULES; k++)
      master[k].depth = 3;
    traffic(1'b1);
    cycles(2200);
    drain(3000);
  endtask

  // Tenant 0's first read is held while its later reads are stored, then it is
  // returned and followed at once by other tenants' returns into the bank that
  // tenant 0 drains from.
  function automatic void holding_buffer_returns(int k);
    int tags [4][$];
    int rest [$];
    int drain_bank;
    int same_bank = 0;
    for (int t = 0; t < 4; t++)
      foreach (board[k].order[t][i])
        tags[t].push_back(board[k].entries[board[k].order[t][i]].tag);
    if (tags[0].size() < 12 || tags[1].size() < 12) begin
      fail($sformatf("module %0d: holding-buffer case found %0d and %0d reads of tenants 0 and 1", k, tags[0].size(), tags[1].size()));
      die[k].release_all();
      return;
    end
    drain_bank = bank_of(tags[0][1], 0);
    for (int i = 1; i < tags[0].size(); i++)
      if (bank_of(tags[0][i], 0) == drain_bank)
        same_bank++;
    for (int i = 1; i < tags[0].size(); i++)
      die[k].release_tag(tags[0][i]);
    for (int i = 1; i < tags[1].size(); i++)
      die[k].release_tag(tags[1][i]);
    die[k].release_tag(tags[0][0]);
    for (int t = 2; t < 4; t++)
      foreach (tags[t][i])
        if (bank_of(tags[t][i], 0) == drain_bank)
          die[k].release_tag(tags[t][i]);
        else
          rest.push_back(tags[t][i]);
    rest.push_back(tags[1][0]);
    for (int i = rest.size() - 1; i > 0; i--) begin
      int j = lclk_random.range(i, 0);
      int swap = rest[i];
      rest[i] = rest[j];
      rest[j] = swap;
    end
    foreach (rest[i])
      die[k].release_tag(rest[i]);
    $display("module %0d: tenant 0 has %0d of its 11 stored beats in bank %0d", k, same_bank, drain_bank);
  endfunction

  // TEST ORDER
  task automatic run_order();
    int quantum_tenants [2] = '{2, 9};
    int tickets [$];
    set_returns(RETURN_RANDOM, 4, 80);
    set_traffic(50, 80, 5, 5);
    for (int k = 0; k < MODULES; k++) begin
      master[k].sources = '{0, 16, 32, 1, 17, 5};
      master[k].depth = 3;
    end
    start_up();
    traffic(1'b1);
    cycles(1500);
    drain(3000);

    // Two tenants at the smallest quantum must still send one read per cycle,
    // first with 32-byte reads and then with 64-byte reads, where every pick
    // needs the refill of its own cycle.
    for (int k = 0; k < MODULES; k++)
      foreach (quantum_tenants[i])
        tickets.push_back(config_access(k, 63, local_address(k, QUANTUM + quantum_tenants[i]), 1'b1, QUANTUM_MIN));
    wait_boards(1000);
    set_returns(RETURN_FIXED, 30, 30);
    for (int k = 0; k < MODULES; k++) begin
      master[k].sources = '{quantum_tenants[0], quantum_tenants[1]};
      master[k].sources_in_turn = 1'b1;
    end
    one_read_per_cycle(0, 400, 300);
    one_read_per_cycle(100, 120, 100);

    pick_order(0);
    pick_order(TENANTS / 2);
    held_release(0);
    held_release(1);
  endtask

  // PICK ORDER WITH UNEQUAL QUANTA
  // Every partition starts with empty queues and no link credit, so every
  // deficit is zero and the last pick is known. Each tenant then gets two
  // reads less than its queue holds, and a feeder keeps every queue one or
  // two short of full, so that every pick can be predicted by the scoreboard.
  // Quanta rise geometrically from 64 to 1000 bytes over the tenants. A tenant
  // with a large quantum is picked many times in a row, and its new reads
  // become visible to the scheduler only some 12 cycles after the feeder
  // sends them. The die therefore grants a credit every credit_period
  // cycles, chosen so that the reads already queued last 16 cycles: 2 at 12
  // tenants and 6 at 24, where a queue holds only five reads. The run makes
  // a second pass with the quanta rotated by half the tenants, so that each
  // tenant of each module is predicted at a small and at a large quantum.
  task automatic pick_order(int rotation);
    int quanta [TENANTS];
    int tickets [MODULES][$];
    int level = QUEUE_ENTRIES - 1;
    int credit_period = (16 + QUEUE_ENTRIES - 3) / (QUEUE_ENTRIES - 2);
    for (int t = 0; t < TENANTS; t++)
      quanta[t] = int'(64.0 * (1000.0 / 64.0) ** (real'(t) / real'(TENANTS - 1)));
    set_returns(RETURN_FIXED, 40, 40);
    set_traffic(25, 100);
    for (int k = 0; k < MODULES; k++)
      for (int t = 0; t < TENANTS; t++) begin
        board[k].drr_quantum[t] = quanta[(t + 3 * k + rotation) % TENANTS];
        tickets[k].push_back(config_access(k, 63, local_address(k, QUANTUM + t), 1'b1, board[k].drr_quantum[t]));
      end
    wait_tickets(tickets);
    wait_boards(1000);
    spend_credits(TENANTS - 1);

    for (int i = 0; i < level - 1; i++)
      for (int t = 0; t < TENANTS; t++)
        for (int k = 0; k < MODULES; k++)
          master[k].push(read_request(source_of(t, i % 5), i, line_address(1'b0, 4'h0, 4'h0), 1'b0));
    wait_masters(200);
    cycles(12);
    for (int k = 0; k < MODULES; k++) begin
      board[k].drr_start(TENANTS - 1, 1'b0);
      die[k].credit_period = credit_period;
      die[k].credit_hold = 1'b0;
    end
    repeat (1200 * credit_period) begin
      for (int k = 0; k < MODULES; k++)
        feed_lowest(k, level);
      cycles(1);
    end
    for (int k = 0; k < MODULES; k++) begin
      board[k].drr_on = 1'b0;
      $display("module %0d: %0d picks checked against deficit round-robin, %0d wrong, bytes per tenant %p",
               k, board[k].drr_checks, board[k].drr_wrong, board[k].drr_bytes);
      if (board[k].drr_wrong > 0)
        fail($sformatf("module %0d: %0d of %0d picks out of deficit round-robin order", k, board[k].drr_wrong, board[k].drr_checks));
      if (board[k].drr_checks < 1100)
        fail($sformatf("module %0d: only %0d picks were checked against deficit round-robin", k, board[k].drr_checks));
      drr_shares(k);
      die[k].credit_period = 1;
    end
    drain(2000);
    for (int k = 0; k < MODULES; k++)
      for (int t = 0; t < TENANTS; t++)
        void'(config_access(k, 63, local_address(k, QUANTUM + t), 1'b1, QUANTUM_RESET));
    wait_boards(1000);
  endtask

  // One read for the tenant with the fewest reads waiting, if below the level.
  // Two requests stay on the master's queue, since AR takes one per cycle only
  // while the next is already there.
  function automatic void feed_lowest(int k, int level);
    int waiting [TENANTS];
    int lowest = -1;
    int start = int'(lclk_random.range(TENANTS - 1, 0));
    bit long_read;
    if (master[k].queue.size() >= 2)
      return;
    for (int t = 0; t < TENANTS; t++)
      waiting[t] = board[k].awaiting[t].size();
    foreach (master[k].queue[i])
      waiting[board[k].tenant_of(master[k].queue[i].id)]++;
    for (int i = 0; i < TENANTS; i++) begin
      int t = (start + i) % TENANTS;
      if (waiting[t] < level && (lowest < 0 || waiting[t] < waiting[lowest]))
        lowest = t;
    end
    if (lowest < 0)
      return;
    long_read = lclk_random.range(99, 0) < master[k].long_pct;
    master[k].push(read_request(source_of(lowest, int'(lclk_random.range(4, 0))), int'(lclk_random.range(3, 0)),
                                line_address(long_read, 4'h0, 4'h0), long_read));
  endfunction

  // Over the checked picks every tenant was backlogged and started with no
  // deficit, so with R refills its bytes lie between R * quantum - quantum - 64
  // and R * quantum. Some R must fit every tenant.
  function automatic void drr_shares(int k);
    longint rounds_min = 0;
    longint rounds_max = 64'h7fff_ffff;
    for (int t = 0; t < TENANTS; t++) begin
      longint bytes = board[k].drr_bytes[t];
      longint quantum = board[k].drr_quantum[t];
      longint low = (bytes + quantum - 1) / quantum;
      longint high = (bytes + quantum + 64) / quantum;
      if (low > rounds_min)
        rounds_min = low;
      if (high < rounds_max)
        rounds_max = high;
    end
    if (rounds_min > rounds_max)
      fail($sformatf("module %0d: bytes per tenant %p fit no common number of rounds for quanta %p (%0d to %0d)",
                     k, board[k].drr_bytes, board[k].drr_quantum, rounds_min, rounds_max));
    else
      $display("module %0d: service shares fit %0d to %0d rounds", k, rounds_min, rounds_max);
  endfunction

  // HELD TENANT RELEASED
  // Every tenant but one (the runner) is held by a tag cap of 1 while the
  // runner's refills go by, with at most 32 bytes of deficit left from the
  // pick of its held read and its quantum then raised to 2048. Once the link
  // credits come back, such a tenant can send at most one read before the
  // next refill and one more before the round-robin reaches the runner.
  task automatic held_release(int pass);
    int runner [MODULES];
    int tickets [MODULES][$];
    int first [MODULES];
    set_returns(RETURN_FIXED, 30, 30);
    set_traffic(0, 100);
    for (int k = 0; k < MODULES; k++) begin
      runner[k] = (k + 6 * pass) % TENANTS;
      for (int t = 0; t < TENANTS; t++)
        if (t != runner[k])
          tickets[k].push_back(config_access(k, source_of(runner[k], 1), local_address(k, TAG_CAP + t), 1'b1, 1));
    end
    wait_tickets(tickets);

    for (int t = 0; t < TENANTS; t++)
      for (int k = 0; k < MODULES; k++)
        if (t != runner[k]) begin
          master[k].push(held_read(source_of(t, 0), 1'b0));
          for (int i = 0; i < 5; i++)
            master[k].push(read_request(source_of(t, 0), i, line_address(1'b0, 4'h0, 4'h0), 1'b0));
        end
    wait_masters(400);
    cycles(20);
    for (int k = 0; k < MODULES; k++) begin
      if (die[k].held.size() != TENANTS - 1)
        fail($sformatf("module %0d: %0d held reads with a tag cap of 1 on %0d tenants", k, die[k].held.size(), TENANTS - 1));
      tickets[k].delete();
      for (int t = 0; t < TENANTS; t++)
        if (t != runner[k])
          tickets[k].push_back(config_access(k, source_of(runner[k], 1), local_address(k, QUANTUM + t), 1'b1, 2048));
    end
    wait_tickets(tickets);

    // refills of the runner alone
    for (int i = 0; i < 40; i++)
      for (int k = 0; k < MODULES; k++)
        master[k].push(read_request(source_of(runner[k], 2), i, line_address(1'b0, 4'h0, 4'h0), 1'b0));
    wait_masters(400);
    cycles(20);
    for (int k = 0; k < MODULES; k++)
      if (board[k].awaiting[runner[k]].size() > 0)
        fail($sformatf("module %0d: the runner tenant %0d still has reads waiting", k, runner[k]));
    spend_credits_of(runner);

    // tag caps back to 128 and the held reads returned, with no credit free
    for (int k = 0; k < MODULES; k++) begin
      tickets[k].delete();
      for (int t = 0; t < TENANTS; t++)
        if (t != runner[k])
          tickets[k].push_back(config_access(k, source_of(runner[k], 1), local_address(k, TAG_CAP + t), 1'b1, TAG_CAP_RESET));
    end
    wait_tickets(tickets);
    for (int k = 0; k < MODULES; k++)
      while (die[k].held.size() > 0)
        die[k].release_tag(die[k].held[0]);
    for (int waited = 0; waited < 300; waited++) begin
      bit returned = 1'b1;
      for (int k = 0; k < MODULES; k++)
        if (die[k].busy_count > 0)
          returned = 1'b0;
      if (returned)
        break;
      cycles(1);
    end
    cycles(10);

    // the runner's reads come with no deficit
    for (int i = 0; i < 4; i++)
      for (int k = 0; k < MODULES; k++)
        master[k].push(read_request(source_of(runner[k], 2), i, line_address(1'b0, 4'h0, 4'h0), 1'b0));
    wait_masters(100);
    cycles(12);
    for (int k = 0; k < MODULES; k++) begin
      board[k].flit_log.delete();
      board[k].log_flits = 1'b1;
      die[k].credit_hold = 1'b0;
    end
    for (int waited = 0; waited < 300; waited++) begin
      bit served = 1'b1;
      for (int k = 0; k < MODULES; k++)
        if (!(runner[k] inside {board[k].flit_log}))
          served = 1'b0;
      if (served)
        break;
      cycles(1);
    end
    for (int k = 0; k < MODULES; k++) begin
      int ahead [TENANTS];
      board[k].log_flits = 1'b0;
      for (int t = 0; t < TENANTS; t++)
        ahead[t] = 0;
      first[k] = -1;
      foreach (board[k].flit_log[i]) begin
        if (board[k].flit_log[i] == runner[k]) begin
          first[k] = i;
          break;
        end
        ahead[board[k].flit_log[i]]++;
      end
      if (first[k] < 0)
        fail($sformatf("module %0d: runner tenant %0d got no flit after the held tenants were released", k, runner[k]));
      for (int t = 0; t < TENANTS; t++)
        if (ahead[t] > 2)
          fail($sformatf("module %0d: tenant %0d sent %0d reads before runner tenant %0d after being held through its refills, at most 2",
                         k, t, ahead[t], runner[k]));
      $display("module %0d: runner tenant %0d served after %0d flits of the released tenants", k, runner[k], first[k]);
    end
    drain(2000);
    for (int k = 0; k < MODULES; k++)
      for (int t = 0; t < TENANTS; t++)
        if (t != runner[k])
          void'(config_access(k, 63, local_address(k, QUANTUM + t), 1'b1, QUANTUM_RESET));
    wait_boards(1000);
  endtask

  task automatic one_read_per_cycle(int long_pct, int window, int minimum);
    int checks_before [MODULES];
    set_traffic(long_pct, 100);
    for (int k = 0; k < MODULES; k++)
      checks_before[k] = pick_checks[k];
    traffic(1'b1);
    cycles(40);
    pick_check = 1'b1;
    cycles(window);
    pick_check = 1'b0;
    drain(2000);
    for (int k = 0; k < MODULES; k++) begin
      $display("module %0d: one read per cycle held in %0d cycles with %0d%% 64-byte reads",
               k, pick_checks[k] - checks_before[k], long_pct);
      if (pick_checks[k] - checks_before[k] < minimum)
        fail($sformatf("module %0d: only %0d cycles qualified for the one-read-per-cycle check", k, pick_checks[k] - checks_before[k]));
    end
  endtask

  // TEST CONFIG
  task automatic run_config();
    set_returns(RETURN_RANDOM, 4, 60);
    start_up();
    register_checks();
    wait_boards(3000);
    write_data_bits();
    // A packet that reads its own partition's status sees its own tag and
    // configuration credit in use.
    for (int p = 0; p < MODULES; p++) begin
      int q = (p + 1) % MODULES;
      cycles(20);
      void'(config_expect(p, 63, local_address(q, STATUS), {14'd0, 2'd2, 8'(die[q].granted - die[q].flits), 8'd128},
                          32'h0003_ffff));
      wait_boards(500);
      void'(config_expect(p, 63, local_address(p, STATUS), {14'd0, 2'd1, 8'(die[p].granted - die[p].flits), 8'd127},
                          32'h0003_ffff));
      wait_boards(500);
    end

    // polls of statistics and status on every module, mixed with reads
    set_traffic(40, 85, 30);
    for (int k = 0; k < MODULES; k++)
      exclude_sources(k, '{7});
    traffic(1'b1);
    cycles(300);
    for (int k = 0; k < MODULES; k++)
      for (int i = 0; i < 12; i++)
        master[k].push(master[k].poll_request(60 + i % 4));
    cycles(100);

    // configuration packets queued behind a slow read of their own tenant
    for (int k = 0; k < MODULES; k++) begin
      master[k].push(read_request(7, 1, line_address(1'b1, MARK_SLOW, 4'd4), 1'b1));
      for (int i = 0; i < 4; i++)
        void'(config_expect(k, 7, 12'h000, DESIGN_ID));
    end
    cycles(1200);
    drain(3000);
    check_statistics(2);
    held_statistics();
  endtask

  // WRITE DATA BITS
  // Every data bit of a write passes through each module: a bit above a
  // field makes the write refused, and the bits of a field are read back
  // with both values.
  task automatic write_data_bits();
    logic [15:0] cap_patterns [4] = '{16'hffff, 16'haaaa, 16'h5555, 16'h0100};
    logic [11:0] quantum_patterns [4] = '{12'hfff, 12'haaa, 12'h555, 12'h040};
    for (int k = 0; k < MODULES; k++) begin
      int t = (5 * k + 1) % TENANTS;
      for (int b = 16; b < 32; b++)
        void'(config_access(k, 63, cap_address(t), 1'b1, 32'h100 | (32'd1 << b)));
      for (int b = 12; b < 32; b++)
        void'(config_access(k, 63, local_address(k, QUANTUM + t), 1'b1, QUANTUM_MIN | (32'd1 << b)));
      for (int b = 7; b < 32; b++)
        void'(config_access(k, 63, local_address(k, TAG_CAP + t), 1'b1, 32'd1 | (32'd1 << b)));
      for (int i = 0; i < 4; i++) begin
        void'(config_access(k, 63, cap_address(t), 1'b1, 32'(cap_patterns[i])));
        void'(config_expect(k, 63, cap_address(t), 32'(cap_patterns[i])));
        void'(config_access(k, 63, local_address(k, QUANTUM + t), 1'b1, 32'(quantum_patterns[i])));
        void'(config_expect(k, 63, local_address(k, QUANTUM + t), 32'(quantum_patterns[i])));
      end
      void'(config_access(k, 63, cap_address(t), 1'b1, CAP_RESET));
      void'(config_access(k, 63, local_address(k, QUANTUM + t), 1'b1, QUANTUM_RESET));
      void'(config_expect(k, 63, local_address(k, TAG_CAP + t), TAG_CAP_RESET));
    end
    wait_boards(4000);
  endtask

  // HELD CYCLES IN THE STATISTICS
  // Counters 2 and 3 are read before and after two directed cases, each after
  // a quiet flush lag, so the differences are exact counts. The held span is
  // known from the pins to within the pipeline between them and the scheduler:
  // a head is seen at most ACCEPT_TO_FLIT cycles after its AR, a returned
  // credit or tag is usable a few cycles after the pins, and bounds of 8
  // cycles below and 4 or 8 above cover both.
  task automatic held_statistics();
    longint opening [MODULES][TENANTS][2];
    longint closing [MODULES][TENANTS][2];
    longint low [MODULES][TENANTS][2];
    longint high [MODULES][TENANTS][2];
    int tickets [MODULES][TENANTS];
    int held_tag [MODULES][TENANTS];
    longint accepted [MODULES][TENANTS];
    longint resumed;
    int writes [MODULES][$];
    set_returns(RETURN_FIXED, 20, 20);
    set_traffic(0, 100);
    read_held_counters(opening);

    // counter 3: one read of every tenant waits for a link credit
    spend_credits(0);
    for (int t = 0; t < TENANTS; t++)
      for (int k = 0; k < MODULES; k++) begin
        request_t request = read_request(source_of(t, 1), 1, line_address(1'b0, 4'h0, 4'h0), 1'b0);
        tickets[k][t] = request.ticket;
        master[k].push(request);
      end
    wait_masters(100);
    cycles(200);
    for (int k = 0; k < MODULES; k++)
      for (int t = 0; t < TENANTS; t++)
        accepted[k][t] = board[k].entries.exists(tickets[k][t]) ? board[k].entries[tickets[k][t]].accepted : cycle;
    resumed = cycle + 1;
    for (int k = 0; k < MODULES; k++) begin
      die[k].credit_hold = 1'b0;
      for (int t = 0; t < TENANTS; t++) begin
        low[k][t][1] = resumed - accepted[k][t] - 8;
        high[k][t][1] = resumed - accepted[k][t] + 4;
        low[k][t][0] = 0;
        high[k][t][0] = 0;
      end
    end
    wait_boards(500);

    // counter 2: even tenants held by a tag cap of 1, odd ones by a share of
    // 64 bytes filled by a 64-byte read
    for (int t = 0; t < TENANTS; t++)
      for (int k = 0; k < MODULES; k++)
        if (t % 2 == 0)
          writes[k].push_back(config_access(k, 63, local_address(k, TAG_CAP + t), 1'b1, 1));
        else if (k == t % MODULES)
          writes[k].push_back(config_access(k, 63, cap_address(t), 1'b1, 256));
    wait_tickets(writes);
    cycles(CAP_BIND_CYCLES + 4);
    for (int t = 0; t < TENANTS; t++)
      for (int k = 0; k < MODULES; k++) begin
        request_t request = read_request(source_of(t, 1), 2, line_address(1'b0, 4'h0, 4'h0), 1'b0);
        master[k].push(held_read(source_of(t, 1), t % 2 == 1));
        tickets[k][t] = request.ticket;
        master[k].push(request);
      end
    wait_masters(200);
    cycles(20);
    for (int k = 0; k < MODULES; k++) begin
      if (die[k].held.size() != TENANTS)
        fail($sformatf("module %0d: %0d reads held at the die, expected one per tenant", k, die[k].held.size()));
      for (int t = 0; t < TENANTS; t++) begin
        held_tag[k][t] = -1;
        accepted[k][t] = board[k].entries.exists(tickets[k][t]) ? board[k].entries[tickets[k][t]].accepted : cycle;
      end
      foreach (die[k].held[i])
        held_tag[k][die[k].tag_tenant[die[k].held[i]]] = die[k].held[i];
    end
    cycles(200);
    for (int k = 0; k < MODULES; k++)
      while (die[k].held.size() > 0)
        die[k].release_tag(die[k].held[0]);

    // The tag can carry the tenant's next read soon after, so the last beat
    // of the held read is taken as soon as it has arrived.
    for (int waited = 0; waited < 100; waited++) begin
      bit open_reads = 1'b0;
      for (int k = 0; k < MODULES; k++)
        for (int t = 0; t < TENANTS; t++)
          if (held_tag[k][t] >= 0) begin
            if (die[k].tag_busy[held_tag[k][t]]) begin
              open_reads = 1'b1;
            end else begin
              low[k][t][0] = die[k].last_beat_at[held_tag[k][t]] - accepted[k][t] - 8;
              high[k][t][0] = die[k].last_beat_at[held_tag[k][t]] - accepted[k][t] + 8;
              held_tag[k][t] = -1;
            end
          end
      if (!open_reads)
        break;
      cycles(1);
    end
    wait_boards(500);

    for (int k = 0; k < MODULES; k++)
      writes[k].delete();
    for (int t = 0; t < TENANTS; t++)
      for (int k = 0; k < MODULES; k++)
        if (t % 2 == 0)
          writes[k].push_back(config_access(k, 63, local_address(k, TAG_CAP + t), 1'b1, TAG_CAP_RESET));
        else if (k == t % MODULES)
          writes[k].push_back(config_access(k, 63, cap_address(t), 1'b1, CAP_RESET));
    wait_tickets(writes);
    read_held_counters(closing);
    for (int k = 0; k < MODULES; k++)
      for (int t = 0; t < TENANTS; t++)
        for (int c = 0; c < 2; c++)
          if (closing[k][t][c] - opening[k][t][c] < low[k][t][c] || closing[k][t][c] - opening[k][t][c] > high[k][t][c])
            fail($sformatf("stat[%0d][%0d][%0d] grew by %0d in the held cases, expected %0d to %0d",
                           k, t, c + 2, closing[k][t][c] - opening[k][t][c], low[k][t][c], high[k][t][c]));
    $display("statistics 2 and 3 of partition 0 tenant 1 grew by %0d and %0d (expected %0d to %0d and %0d to %0d)",
             closing[0][1][0] - opening[0][1][0], closing[0][1][1] - opening[0][1][1], low[0][1][0], high[0][1][0],
             low[0][1][1], high[0][1][1]);
  endtask

  task automatic read_held_counters(output longint value [MODULES][TENANTS][2]);
    int tickets [MODULES][TENANTS][2];
    cycles(FLUSH_LAG + 16);
    for (int k = 0; k < MODULES; k++)
      for (int t = 0; t < TENANTS; t++)
        for (int c = 0; c < 2; c++)
          tickets[k][t][c] = config_access(k, 63, stat_address(k, t, c + 2));
    wait_boards(3000);
    for (int k = 0; k < MODULES; k++)
      for (int t = 0; t < TENANTS; t++)
        for (int c = 0; c < 2; c++)
          value[k][t][c] = board[k].result.exists(tickets[k][t][c]) ? longint'(board[k].result[tickets[k][t][c]]) : -1;
  endtask

  task automatic register_checks();
    logic [11:0] unlisted [$] = '{12'h001, 12'h03f, 12'h050, 12'h05f, 12'h060, 12'h07f, 12'h090, 12'h0bf, 12'h100,
                                  12'h3ff, 12'h440, 12'h5fc, 12'h600, 12'h7ff, 12'h850, 12'h870, 12'h883, 12'h89f,
                                  12'h8b0, 12'h8e0, 12'h8ff, 12'hc00, 12'hfff};
    void'(config_expect(0, 63, 12'h000, DESIGN_ID));
    void'(config_access(0, 63, 12'h000, 1'b1, 32'h1234));
    void'(config_expect(0, 63, cap_address(3), CAP_RESET));
    void'(config_access(0, 63, cap_address(3), 1'b1, 4096));
    void'(config_expect(0, 63, cap_address(3), 4096));
    void'(config_access(0, 63, cap_address(3), 1'b1, 255));
    void'(config_access(0, 63, cap_address(3), 1'b1, 32'h1_0000));
    void'(config_access(0, 63, cap_address(3), 1'b1, 32'h1_0100));
    void'(config_expect(0, 63, cap_address(3), 4096));
    void'(config_access(0, 63, cap_address(3), 1'b1, 0));
    void'(config_access(0, 63, cap_address(3), 1'b1, 256));
    void'(config_expect(0, 63, cap_address(3), 256));
    void'(config_access(0, 63, cap_address(3), 1'b1, CAP_RESET));
    void'(config_expect(0, 63, cap_address(3), CAP_RESET));
    for (int p = 0; p < MODULES; p++) begin
      void'(config_range(1, 63, grant_address(p, 3), 64, CAP_RESET));
      void'(config_access(1, 63, grant_address(p, 3), 1'b1, 512));
    end
    void'(config_expect(2, 63, stat_address(1, 4, 2), 0));
    void'(config_access(2, 63, stat_address(1, 4, 2), 1'b1, 5));
    foreach (unlisted[i]) begin
      void'(config_access(3, 63, unlisted[i], 1'b0, 0));
      void'(config_access(3, 63, unlisted[i], 1'b1, 32'h100));
    end
    wait_boards(3000);

    for (int p = 0; p < MODULES; p++) begin
      for (int s = 0; s < SOURCES; s += 17)
        void'(config_expect(p, 62, local_address(p, MAP + s), s % TENANTS));
      void'(config_expect(p, 62, local_address(p, MAP + 63), 63 % TENANTS));
      void'(config_access(p, 62, local_address(p, MAP + 9), 1'b1, TENANTS));
      void'(config_access(p, 62, local_address(p, MAP + 9), 1'b1, 32));
      void'(config_expect(p, 62, local_address(p, MAP + 9), 9));
      void'(config_expect(p, 62, local_address(p, TAG_CAP + 5), TAG_CAP_RESET));
      void'(config_access(p, 62, local_address(p, TAG_CAP + 5), 1'b1, 0));
      void'(config_access(p, 62, local_address(p, TAG_CAP + 5), 1'b1, 129));
      void'(config_access(p, 62, local_address(p, TAG_CAP + 5), 1'b1, 1));
      void'(config_expect(p, 62, local_address(p, TAG_CAP + 5), 1));
      void'(config_access(p, 62, local_address(p, TAG_CAP + 5), 1'b1, 128));
      void'(config_access(p, 62, local_address(p, TAG_CAP + 5), 1'b1, 32'h100));
      void'(config_access(p, 62, local_address(p, TAG_CAP + 5), 1'b1, 32'h101));
      void'(config_expect(p, 62, local_address(p, TAG_CAP + 5), 128));
      void'(config_expect(p, 62, local_address(p, QUANTUM + 5), QUANTUM_RESET));
      void'(config_access(p, 62, local_address(p, QUANTUM + 5), 1'b1, 100));
      void'(config_access(p, 62, local_address(p, QUANTUM + 5), 1'b1, 32));
      void'(config_access(p, 62, local_address(p, QUANTUM + 5), 1'b1, 63));
      void'(config_access(p, 62, local_address(p, QUANTUM + 5), 1'b1, 32'h1000));
      void'(config_access(p, 62, local_address(p, QUANTUM + 5), 1'b1, 32'h1040));
      void'(config_expect(p, 62, local_address(p, QUANTUM + 5), 100));
      void'(config_access(p, 62, local_address(p, QUANTUM + 5), 1'b1, 64));
      void'(config_expect(p, 62, local_address(p, QUANTUM + 5), 64));
      void'(config_access(p, 62, local_address(p, QUANTUM + 5), 1'b1, 4095));
      void'(config_expect(p, 62, local_address(p, QUANTUM + 5), 4095));
      void'(config_access(p, 62, local_address(p, QUANTUM + 5), 1'b1, QUANTUM_RESET));
      void'(config_expect(p, 62, local_address(p, QUANTUM + 5), QUANTUM_RESET));
      void'(config_access(p, 62, local_address(p, STATUS), 1'b1, 1));
      void'(config_access(p, 62, local_address(p, DROPS), 1'b1, 1));
      void'(config_access(p, 62, local_address(p, PARAMS), 1'b1, 1));
      void'(config_access(p, 62, local_address(p, SHARE + 5), 1'b1, 1));
      void'(config_access(p, 62, local_address(p, OUTSTANDING + 5), 1'b1, 1));
      void'(config_expect(p, 62, local_address(p, DROPS), 0));
      void'(config_expect(p, 62, local_address(p, PARAMS), {16'd0, 8'(QUEUE_ENTRIES), 2'd0, 6'(TENANTS)}, 32'h0000_ff3f));
      void'(config_range(p, 62, local_address(p, SHARE + 5), 64, CAP_RESET));
      void'(config_expect(p, 62, local_address(p, OUTSTANDING + 5), 0));
    end
  endtask

  // TEST CAPS
  task automatic run_caps();
    int ticket;
    int mixed_sources [$] = '{0, 1, 2, 3, 16, 17, 18, 19};
    int tenant0_sources [$] = '{0, 16, 32, 48};
    set_returns(RETURN_RANDOM, 60, 140);
    set_traffic(50, 90);
    for (int k = 0; k < MODULES; k++)
      master[k].depth = 3;
    master[0].sources = mixed_sources;
    for (int k = 1; k < MODULES; k++)
      set_sources(k, 4, 8);
    start_up();
    traffic(1'b1);
    cycles(200);

    void'(config_access(0, 63, cap_address(1), 1'b1, 512));
    void'(config_access(0, 63, cap_address(2), 1'b1, 256));
    void'(config_access(0, 63, cap_address(4), 1'b1, 2048));
    void'(config_access(1, 63, local_address(1, TAG_CAP + 4), 1'b1, 3));
    void'(config_access(2, 63, local_address(2, QUANTUM + 5), 1'b1, 200));
    void'(config_access(0, 63, local_address(0, QUANTUM + 0), 1'b1, 96));
    cycles(400);

    // Tenant 0 alone on module 0 is held by its share while the other
    // partitions hold their shares unused, so once the lowered cap has
    // drained the broker must move share to partition 0.
    master[0].sources = tenant0_sources;
    ticket = config_access(0, 63, cap_address(0), 1'b1, 1024);
    share_moves(ticket, 0, 1024);
    void'(config_range(0, 63, grant_address(0, 0), 64, 1024));
    master[0].sources = mixed_sources;
    cycles(100);

    // Module 3 holds tenant 4 in held reads while its cap drops to 256, so
    // modules 1 and 2 pick within their lowered shares while it drains.
    void'(config_access(0, 63, cap_address(0), 1'b1, 8192));
    for (int i = 0; i < 6; i++)
      master[3].push(read_request(4, i, line_address(1'b1, MARK_SLOW, HELD), 1'b1));
    cycles(100);
    void'(config_access(0, 63, cap_address(4), 1'b1, 256));
    cycles(500);
    die[3].release_all();
    cycles(100);

    master[0].sources = tenant0_sources;
    ticket = config_access(0, 63, cap_address(0), 1'b1, 512);
    void'(config_access(3, 63, local_address(3, TAG_CAP + 6), 1'b1, 2));
    share_moves(ticket, 0, 512);
    master[0].sources = mixed_sources;

    for (int t = 0; t < 5; t++)
      void'(config_access(0, 63, cap_address(t), 1'b1, CAP_RESET));
    void'(config_access(1, 63, local_address(1, TAG_CAP + 4), 1'b1, TAG_CAP_RESET));
    void'(config_access(3, 63, local_address(3, TAG_CAP + 6), 1'b1, TAG_CAP_RESET));
    cycles(300);
    drain(3000);
    share_levels();
    share_donors();
    share_alone();
    share_pulse();
    $display("chip-wide and tag caps checked on %0d flits, %0d of them while a lowered cap drained",
             chip.flit_checks, chip.drain_flits);
  endtask

  // HELD AT THE SHARE
  // At each share level every tenant but one (the spare, which carries the
  // configuration packets) gets held reads of 32 or 64 bytes on every module,
  // one less than its queue holds (nine at 12 tenants), while no link credit
  // is free. Once the credits flow again and the
  // picks have settled, every tenant must hold exactly the longest run of its
  // reads from the head whose bytes fit its share. The shares are read before
  // and after the count, and a tenant whose share moved in between is not
  // judged. The broker may move share while the reads are picked. Up to 96
  // bytes it has no need to, since no partition can hold 128 bytes of spare
  // share, so on every module whose shares stayed put every pick must also
  // follow deficit round-robin within the shares and quanta that the
  // partitions report, with a flit in every cycle while some head fits.
  task automatic share_levels();
    int levels [9] = '{256, 224, 192, 160, 128, 96, 64, 96, 64};
    int judged = 0;
    int moved = 0;
    int ordered = 0;
    set_returns(RETURN_FIXED, 20, 20);
    foreach (levels[l]) begin
      int spare = (5 * l + 2) % TENANTS;
      bit steady [MODULES];
      int sizes [MODULES][TENANTS][QUEUE_ENTRIES - 1];
      int first_read [MODULES][TENANTS];
      int second_read [MODULES][TENANTS];
      int quantum_read [MODULES][TENANTS];
      int third_read [MODULES][TENANTS];
      int held_count [MODULES][TENANTS];
      int held_bytes [MODULES][TENANTS];
      int tickets [MODULES][$];
      $display("share level %0d from cycle %0d, tenant %0d spare", levels[l], cycle, spare);
      for (int k = 0; k < MODULES; k++)
        tickets[k].delete();
      for (int t = 0; t < TENANTS; t++)
        if (t != spare)
          tickets[t % MODULES].push_back(config_access(t % MODULES, source_of(spare, 1), cap_address(t), 1'b1, 4 * levels[l]));
      wait_tickets(tickets);
      cycles(CAP_BIND_CYCLES + 4);
      for (int k = 0; k < MODULES; k++)
        for (int t = 0; t < TENANTS; t++) begin
          first_read[k][t] = config_access(k, source_of(spare, 1), local_address(k, SHARE + t));
          quantum_read[k][t] = config_access(k, source_of(spare, 1), local_address(k, QUANTUM + t));
        end
      wait_boards(1000);
      spend_credits(-1);
      wait_boards(500);

      for (int i = 0; i < QUEUE_ENTRIES - 1; i++)
        for (int t = 0; t < TENANTS; t++)
          for (int k = 0; k < MODULES; k++)
            if (t != spare) begin
              sizes[k][t][i] = share_pattern(k, t, l, i);
              master[k].push(held_read(source_of(t, 0), sizes[k][t][i] == 64));
            end
      wait_masters(300);
      cycles(12);
      for (int k = 0; k < MODULES; k++) begin
        board[k].drr_start(board[k].last_flit_tenant, 1'b1);
        for (int t = 0; t < TENANTS; t++) begin
          board[k].drr_quantum[t] = board[k].result.exists(quantum_read[k][t]) ? int'(board[k].result[quantum_read[k][t]]) : 0;
          board[k].drr_share[t] = board[k].result.exists(first_read[k][t]) ? int'(board[k].result[first_read[k][t]]) : 0;
        end
        die[k].credit_hold = 1'b0;
      end
      for (int waited = 0, quiet = 0; quiet < 40 && waited < 400; waited++, quiet++) begin
        for (int k = 0; k < MODULES; k++)
          if (cycle <= board[k].drr_last_flit + 1)
            quiet = 0;
        cycles(1);
      end
      for (int k = 0; k < MODULES; k++)
        if (board[k].drr_more)
          board[k].drr_wrong_pick($sformatf("module %0d: no flit after cycle %0d although a head fitted its share", k,
                                            board[k].drr_last_flit));
      for (int k = 0; k < MODULES; k++) begin
        board[k].drr_on = 1'b0;
        for (int t = 0; t < TENANTS; t++)
          if (t != spare)
            second_read[k][t] = config_access(k, source_of(spare, 1), local_address(k, SHARE + t));
      end
      for (int k = 0; k < MODULES; k++)
        for (int t = 0; t < TENANTS; t++)
          if (t != spare)
            wait_ticket(k, second_read[k][t], 500);
      for (int k = 0; k < MODULES; k++) begin
        steady[k] = 1'b1;
        for (int t = 0; t < TENANTS; t++)
          if (t != spare && board[k].result.exists(first_read[k][t]) && board[k].result.exists(second_read[k][t]))
            if (board[k].result[first_read[k][t]] != board[k].result[second_read[k][t]])
              steady[k] = 1'b0;
        if (levels[l] <= 96 && steady[k]) begin
          ordered++;
          if (board[k].drr_wrong > 0)
            fail($sformatf("%s; %0d of %0d picks wrong at share level %0d", board[k].drr_first_wrong, board[k].drr_wrong,
                           board[k].drr_checks, levels[l]));
        end
      end


      // final counts between two more reads of the shares
      cycles(8);
      for (int k = 0; k < MODULES; k++)
        for (int t = 0; t < TENANTS; t++)
          if (t != spare) begin
            held_count[k][t] = die_flits(k, t);
            held_bytes[k][t] = chip.bytes_out[k][t];
            third_read[k][t] = config_access(k, source_of(spare, 1), local_address(k, SHARE + t));
          end
      for (int k = 0; k < MODULES; k++)
        for (int t = 0; t < TENANTS; t++)
          if (t != spare)
            wait_ticket(k, third_read[k][t], 500);
      for (int k = 0; k < MODULES; k++)
        for (int t = 0; t < TENANTS; t++)
          if (t != spare && board[k].result.exists(first_read[k][t]) && board[k].result.exists(second_read[k][t])
              && board[k].result.exists(third_read[k][t])) begin
            int share = int'(board[k].result[second_read[k][t]]);
            int count = 0;
            int bytes = 0;
            if (share != int'(board[k].result[third_read[k][t]])) begin
              moved++;
              continue;
            end
            while (count < QUEUE_ENTRIES - 1 && bytes + sizes[k][t][count] <= share) begin
              bytes += sizes[k][t][count];
              count++;
            end
            judged++;
            if (share == int'(board[k].result[first_read[k][t]])) begin
              if (held_count[k][t] != count || held_bytes[k][t] != bytes)
                fail($sformatf("module %0d tenant %0d: %0d reads (%0d bytes) outstanding under share %0d, expected %0d (%0d bytes) from reads of %p",
                               k, t, held_count[k][t], held_bytes[k][t], share, count, bytes, sizes[k][t]));
            end else begin
              // The share moved while the reads were picked, and the broker
              // may leave a partition with less share than it has outstanding,
              // so only the next read not fitting the last share is judged.
              moved++;
              if (held_count[k][t] < QUEUE_ENTRIES - 1 && held_bytes[k][t] + sizes[k][t][held_count[k][t]] <= share)
                fail($sformatf("module %0d tenant %0d: %0d bytes outstanding and a read of %0d bytes waiting under share %0d",
                               k, t, held_bytes[k][t], sizes[k][t][held_count[k][t]], share));
            end
          end
      drain(3000);
    end
    for (int t = 0; t < TENANTS; t++)
      void'(config_access(t % MODULES, 63, cap_address(t), 1'b1, CAP_RESET));
    wait_boards(1000);
    $display("outstanding bytes held at the applied share in %0d cases, %0d of them with a share that moved; pick order checked on %0d modules",
             judged, moved, ordered);
    if (judged < 300 || ordered < 8)
      fail($sformatf("only %0d tenants were judged against their applied share and %0d modules for their pick order", judged, ordered));
  endtask

  // SHARE RELEASED
  // One tenant per module, each on its own module. With caps of 256 bytes
  // the shares of 64 bytes cannot move, and with 384 bytes a share of 96 can
  // only grow while the other partitions hold none of the tenant's reads. A
  // last set of rounds limits the tenant by a tag cap of 1 to 3 instead. A
  // feeder keeps two to four reads waiting, returns come in order after 12
  // cycles, and the scoreboard requires a flit in every cycle in which a
  // read waits that fits the share or tag cap by what is still outstanding.
  task automatic share_release();
    int caps [3] = '{256, 384, CAP_RESET};
    int checks = 0;
    int early = 0;
    set_returns(RETURN_FIXED, 12, 12);
    set_traffic(50, 100);
    for (int round = 0; round < 3 * TENANTS; round++) begin
      int tenant [MODULES];
      int tag_cap [MODULES];
      int tickets [MODULES][$];
      int share_read [MODULES];
      int cap = caps[round / TENANTS];
      for (int k = 0; k < MODULES; k++) begin
        tenant[k] = (3 * k + round) % TENANTS;
        tag_cap[k] = cap == CAP_RESET ? 1 + (k + round) % 3 : 0;
        tickets[k].delete();
        if (cap != CAP_RESET)
          tickets[k].push_back(config_access(k, source_of(tenant[k], 3), cap_address(tenant[k]), 1'b1, cap));
        else
          tickets[k].push_back(config_access(k, source_of(tenant[k], 3), local_address(k, TAG_CAP + tenant[k]), 1'b1,
                                             tag_cap[k]));
      end
      wait_tickets(tickets);
      cycles(CAP_BIND_CYCLES + 4);
      for (int k = 0; k < MODULES; k++)
        board[k].watch_start(tenant[k], cap / 4, tag_cap[k]);
      repeat (150) begin
        for (int k = 0; k < MODULES; k++) begin
          if (master[k].queue.size() < 2 && board[k].awaiting[tenant[k]].size() < 4) begin
            bit long_read = lclk_random.range(1, 0) == 1;
            master[k].push(read_request(source_of(tenant[k], int'(lclk_random.range(3, 0))), 0,
                                        line_address(long_read, 4'h0, 4'h0), long_read));
          end
          if (cap == 256 && chip.bytes_out[k][tenant[k]] > 64)
            fail($sformatf("module %0d tenant %0d: %0d bytes outstanding at the pins with a share of 64", k, tenant[k],
                           chip.bytes_out[k][tenant[k]]));
        end
        cycles(1);
      end
      wait_masters(100);
      wait_boards(500);
      for (int k = 0; k < MODULES; k++) begin
        board[k].watch_on = 1'b0;
        share_read[k] = config_access(k, source_of(tenant[k], 3), local_address(k, SHARE + tenant[k]));
      end
      wait_boards(500);
      for (int k = 0; k < MODULES; k++) begin
        if (board[k].watch_late > 0) begin
          if (tag_cap[k] == 0 && board[k].result.exists(share_read[k]) && int'(board[k].result[share_read[k]]) < cap / 4)
            $display("module %0d tenant %0d: share fell to %0d, so the release check is not judged", k, tenant[k],
                     board[k].result[share_read[k]]);
          else
            fail($sformatf("%s (%0d such cycles)", board[k].watch_first_late, board[k].watch_late));
        end
        if (cap != CAP_RESET)
          void'(config_access(k, source_of(tenant[k], 3), cap_address(tenant[k]), 1'b1, CAP_RESET));
        else
          void'(config_access(k, source_of(tenant[k], 3), local_address(k, TAG_CAP + tenant[k]), 1'b1, TAG_CAP_RESET));
      end
      wait_boards(500);
    end
    for (int k = 0; k < MODULES; k++) begin
      checks += board[k].watch_checks;
      early += board[k].watch_early;
    end
    $display("share release: a flit was due in %0d cycles, and %0d flits came before the bound needed them", checks, early);
    if (checks < 300)
      fail($sformatf("only %0d cycles were held to the release bound", checks));
  endtask

  // SHARE FOR A LONE PARTITION
  // In each pass every tenant asks for more than its share on one partition
  // alone, after its cap has dropped to 1024. The other three partitions hold
  // none of its reads and keep at least 128 bytes of share spare, so the
  // asking one, held by its share, must get more within the broker's 1,000
  // cycles, unless its twelve reads already fit.
  task automatic share_alone();
    for (int pass = 0; pass < MODULES; pass++) begin
      int receiver [TENANTS];
      int level [TENANTS];
      int tickets [MODULES][$];
      longint settled;
      bit waiting;
      for (int k = 0; k < MODULES; k++)
        tickets[k].delete();
      for (int t = 0; t < TENANTS; t++) begin
        receiver[t] = (t + pass) % MODULES;
        tickets[(receiver[t] + 1) % MODULES].push_back(config_access((receiver[t] + 1) % MODULES, source_of(t, 2),
                                                                     cap_address(t), 1'b1, 1024));
      end
      wait_tickets(tickets);
      cycles(CAP_BIND_CYCLES + 4);
      for (int i = 0; i < 12; i++)
        for (int t = 0; t < TENANTS; t++)
          master[receiver[t]].push(held_read(source_of(t, 1), 1'b0));
      wait_masters(400);
      cycles(20);
      settled = cycle;
      for (int t = 0; t < TENANTS; t++)
        level[t] = die_flits(receiver[t], t);
      do begin
        waiting = 1'b0;
        for (int t = 0; t < TENANTS; t++)
          if (level[t] < 12 && die_flits(receiver[t], t) <= level[t])
            waiting = 1'b1;
        if (waiting && cycle > settled + SHARE_LIVENESS + PICK_TO_FLIT + 4) begin
          for (int t = 0; t < TENANTS; t++)
            if (level[t] < 12 && die_flits(receiver[t], t) <= level[t])
              fail($sformatf("module %0d tenant %0d: held by its share at %0d reads for %0d cycles while the other partitions had share to spare",
                             receiver[t], t, level[t], cycle - settled));
          break;
        end
        if (waiting)
          cycles(1);
      end while (waiting);
      $display("pass %0d: every lone partition got more share within %0d cycles", pass, cycle - settled);
      drain(3000);
      for (int t = 0; t < TENANTS; t++)
        void'(config_access(t % MODULES, 63, cap_address(t), 1'b1, CAP_RESET));
      wait_boards(1000);
    end
  endtask

  // Tenants of the share cases that hold up to eight tags on one module each.
  // At 24 tenants every tenant would need 192 of a module's 128 tags.
  localparam int SHARE_TENANTS = 12;

  // SHARE UNDER REPEATED SHORT HOLDS
  // Every cap drops to 1024. In each of three passes one partition fills the
  // share of each of the first twelve tenants with held reads (at 24 tenants
  // all of them would need more than 128 tags). Then each tenant gets one
  // more read every TENANTS cycles, and the die returns one of its held reads
  // two cycles after that read's AR. The tenant is thus held by its share for
  // a few cycles of every TENANTS, with another partition holding at least
  // 128 bytes of share to spare, and its share must grow within the broker's
  // 1,000 cycles. The partition reports to the broker one tenant a cycle, so
  // the held cycles keep their place in its report round. The passes start a
  // third of a round apart by the bench's cycle count, so that in some pass
  // no report of a tenant falls in a held cycle. Shares are read through
  // module 3, which holds no reads, every 50 cycles.
  task automatic share_pulse();
    int judged = 0;
    int skipped = 0;
    longint slowest = 0;
    int tickets [MODULES][$];
    set_traffic(0, 100);
    for (int k = 0; k < MODULES; k++)
      tickets[k].delete();
    for (int t = 0; t < TENANTS; t++)
      tickets[t % MODULES].push_back(config_access(t % MODULES, 63, cap_address(t), 1'b1, 1024));
    wait_tickets(tickets);
    cycles(CAP_BIND_CYCLES + 4);

    for (int m = 0; m < 3; m++) begin
      int share_read [MODULES][SHARE_TENANTS];
      int shares [MODULES][SHARE_TENANTS];
      int pulse [SHARE_TENANTS];
      int poll [SHARE_TENANTS];
      bit judge [SHARE_TENANTS];
      bit grown [SHARE_TENANTS];
      longint start;
      bit open_tenants;
      set_returns(RETURN_HOLD, 0, 0);
      for (int p = 0; p < MODULES; p++)
        for (int t = 0; t < SHARE_TENANTS; t++)
          share_read[p][t] = config_access(3, 63, local_address(p, SHARE + t));
      wait_boards(1000);
      for (int t = 0; t < SHARE_TENANTS; t++) begin
        judge[t] = 1'b0;
        for (int p = 0; p < MODULES; p++) begin
          shares[p][t] = board[3].result.exists(share_read[p][t]) ? int'(board[3].result[share_read[p][t]]) : 0;
          if (p != m && shares[p][t] >= 128)
            judge[t] = 1'b1;
        end
        for (int i = 0; i < shares[m][t] / 32; i++)
          master[m].push(held_read(source_of(t, 0), 1'b0));
        grown[t] = 1'b0;
        pulse[t] = 0;
        poll[t] = 0;
      end
      wait_masters(600);
      cycles(20);

      while (cycle % TENANTS != m * (TENANTS / 3))
        cycles(1);
      start = cycle;
      do begin
        int t;
        t = int'((cycle - start) % TENANTS);
        if (t < SHARE_TENANTS && !grown[t] && pulse[t] == 0) begin
          request_t request = held_read(source_of(t, 1), 1'b0);
          pulse[t] = request.ticket;
          master[m].push(request);
        end
        open_tenants = 1'b0;
        for (t = 0; t < SHARE_TENANTS; t++) begin
          if (pulse[t] != 0 && board[m].entries.exists(pulse[t]) && board[m].entries[pulse[t]].accepted + 2 <= cycle) begin
            foreach (die[m].held[i])
              if (die[m].tag_tenant[die[m].held[i]] == t) begin
                die[m].release_tag(die[m].held[i]);
                break;
              end
            pulse[t] = 0;
          end
          if (poll[t] != 0 && board[3].result.exists(poll[t])) begin
            if (int'(board[3].result[poll[t]]) > shares[m][t]) begin
              grown[t] = 1'b1;
              if (cycle - start > slowest)
                slowest = cycle - start;
            end
            poll[t] = 0;
          end else if (poll[t] == 0 && !grown[t] && (cycle - start) % 50 == 0) begin
            poll[t] = config_access(3, 63, local_address(m, SHARE + t));
          end
          if (judge[t] && !grown[t])
            open_tenants = 1'b1;
        end
        cycles(1);
      end while (open_tenants && cycle <= start + SHARE_LIVENESS + 100);
      for (int t = 0; t < SHARE_TENANTS; t++)
        if (!judge[t]) begin
          skipped++;
        end else begin
          judged++;
          if (!grown[t])
            fail($sformatf("module %0d tenant %0d: share still %0d bytes %0d cycles into repeated short holds, with share to spare elsewhere",
                           m, t, shares[m][t], cycle - start));
        end
      drain(3000);
    end
    for (int t = 0; t < TENANTS; t++)
      void'(config_access(t % MODULES, 63, cap_address(t), 1'b1, CAP_RESET));
    wait_boards(1000);
    $display("share under repeated short holds: %0d tenants judged, %0d without spare share elsewhere, slowest grew after %0d cycles",
             judged, skipped, slowest);
    if (judged < 2 * SHARE_TENANTS)
      fail($sformatf("only %0d of %0d tenants were judged under repeated short holds", judged, 3 * SHARE_TENANTS));
  endtask

  // read sizes: all 32, all 64, alternating, or drawn
  function automatic int share_pattern(int k, int t, int level, int i);
    case ((k + t + level) % 4)
      0: return 32;
      1: return 64;
      2: return i % 2 == 0 ? 32 : 64;
      default: return lclk_random.range(1, 0) == 1 ? 64 : 32;
    endcase
  endfunction

  // SHARE MOVED FROM A DRAINED PARTITION
  // In each pass each tenant has one donor partition that holds 320 to 512
  // bytes when its cap drops to DONOR_CAP, so that its new share is
  // DONOR_SHARE, while the other three ask for more than that. The donors hold
  // different amounts for different tenants. Until a donor has drained, the
  // chip checker allows no other partition past DONOR_SHARE bytes of that
  // tenant. Once it has drained, the donor has DONOR_SHARE bytes of share
  // spare, so a receiver held by its share must get more within the broker's
  // 1,000 cycles. Only the first twelve tenants take part, since each holds up
  // to eight tags on every module.

  // A receiver may keep as little as 64 bytes of share from the pass before,
  // and a full queue may hold AR for the whole module until the donors let go.
  // Each receiver therefore gets only the reads that 64 bytes and a queue one
  // short of full can take (11 at 12 tenants, 6 at 24). The cap keeps every
  // receiver's new share below its reads, so each one is held by its share.
  localparam int RECEIVER_READS = SHARE_MIN / 32 + QUEUE_ENTRIES - 1;
  localparam int DONOR_SHARE = RECEIVER_READS > 8 ? 256 : 32 * (RECEIVER_READS - 1);
  localparam int DONOR_CAP = 4 * DONOR_SHARE;

  task automatic share_donors();
    for (int pass = 0; pass < MODULES; pass++) begin
      int donor [TENANTS];
      int level [MODULES][TENANTS];
      int tickets [MODULES][$];
      longint drained [TENANTS];
      bit waiting;
      for (int k = 0; k < MODULES; k++)
        tickets[k].delete();
      for (int t = 0; t < SHARE_TENANTS; t++) begin
        donor[t] = (t + pass) % MODULES;
        drained[t] = 0;
        for (int i = 0; i < 5 + (t + pass) % 4; i++)
          master[donor[t]].push(held_read(source_of(t, 0), 1'b1));
      end
      // The split of a raised cap is free, so a donor may need the broker's
      // 1,000 cycles to get the share for all its reads. At 24 tenants its
      // queue holds five of them, so AR may wait for that share as well.
      wait_masters(SHARE_LIVENESS + 40);
      for (int waited = 0; waited <= SHARE_LIVENESS + 40; waited++) begin
        bit short = 1'b0;
        for (int t = 0; t < SHARE_TENANTS; t++)
          if (die_flits(donor[t], t) != 5 + (t + pass) % 4)
            short = 1'b1;
        if (!short)
          break;
        cycles(1);
      end
      for (int t = 0; t < SHARE_TENANTS; t++)
        if (die_flits(donor[t], t) != 5 + (t + pass) % 4)
          fail($sformatf("module %0d: donor tenant %0d holds %0d reads, expected %0d", donor[t], t, die_flits(donor[t], t),
                         5 + (t + pass) % 4));
      // A response waits behind the held reads of its own tenant, so each write
      // goes through a module that holds none of the tenant's reads.
      for (int t = 0; t < SHARE_TENANTS; t++)
        tickets[(donor[t] + 1) % MODULES].push_back(config_access((donor[t] + 1) % MODULES, source_of(t, 2), cap_address(t),
                                                                  1'b1, DONOR_CAP));
      wait_tickets(tickets);
      cycles(CAP_BIND_CYCLES + 4);

      for (int i = 0; i < RECEIVER_READS; i++)
        for (int t = 0; t < SHARE_TENANTS; t++)
          for (int k = 0; k < MODULES; k++)
            if (k != donor[t])
              master[k].push(held_read(source_of(t, 1), 1'b0));
      wait_masters(400);
      cycles(200);
      for (int k = 0; k < MODULES; k++)
        for (int t = 0; t < SHARE_TENANTS; t++)
          level[k][t] = die_flits(k, t);

      // the donors let go
      for (int k = 0; k < MODULES; k++)
        for (int i = die[k].held.size() - 1; i >= 0; i--)
          if (donor[die[k].tag_tenant[die[k].held[i]]] == k)
            die[k].release_tag(die[k].held[i]);
      do begin
        cycles(1);
        waiting = 1'b0;
        for (int t = 0; t < SHARE_TENANTS; t++) begin
          bit grown = 1'b0;
          for (int k = 0; k < MODULES; k++)
            if (k != donor[t] && die_flits(k, t) > level[k][t])
              grown = 1'b1;
          if (drained[t] == 0 && chip.bytes_out[donor[t]][t] == 0)
            drained[t] = cycle;
          if (!grown) begin
            waiting = 1'b1;
            if (drained[t] > 0 && cycle > drained[t] + RETURN_LATENCY_LIMIT + SHARE_LIVENESS + PICK_TO_FLIT + 4) begin
              fail($sformatf("pass %0d tenant %0d: no receiver got more share within %0d cycles of module %0d draining (held %0d %0d %0d %0d)",
                             pass, t, SHARE_LIVENESS, donor[t], die_flits(0, t), die_flits(1, t), die_flits(2, t), die_flits(3, t)));
              waiting = 1'b0;
              break;
            end
          end
        end
      end while (waiting);
      $display("pass %0d: every tenant moved share %0d cycles after its donor's reads were let go", pass,
               cycle - drained[0]);
      drain(3000);
      for (int t = 0; t < TENANTS; t++)
        void'(config_access(t % MODULES, 63, cap_address(t), 1'b1, CAP_RESET));
      wait_boards(1000);
    end
  endtask

  // The broker's 1,000 cycles start once the bytes above the lowered share
  // have drained, which the chip checker sees at the pins, and once the
  // partition is held by its share. Random traffic alone does not keep it
  // held, since other tenants' full queues stall AR for the module, so module
  // 0 stops generating and its tenant gets two held reads more than the share
  // takes. The configuration reads that follow then find AR free.
  task automatic share_moves(int ticket, int tenant, int cap);
    int share = lowered_share(cap);
    wait_ticket(0, ticket);
    master[0].generate_on = 1'b0;
    cycles(CAP_BIND_CYCLES + PICK_TO_FLIT + 4);
    for (int waited = 0; (chip.draining[tenant] || master[0].queue.size() > 0) && waited < 3000; waited++)
      cycles(1);
    if (chip.draining[tenant])
      fail($sformatf("tenant %0d still above its lowered share 3000 cycles after the cap of %0d", tenant, cap));
    for (int i = 0; i < share / 32 + 2; i++)
      master[0].push(held_read(source_of(tenant, 0), 1'b0));
    for (int waited = 0; master[0].queue.size() > 0 && waited < 200; waited++)
      cycles(1);
    cycles(RETURN_LATENCY_LIMIT + SHARE_LIVENESS);
    void'(config_range(0, 63, local_address(0, SHARE + tenant), share + 1, cap));
    wait_boards_except_held(0, 500);
    die[0].release_all();
    master[0].generate_on = 1'b1;
  endtask

  // waits for every response of module k but those of held reads
  task automatic wait_boards_except_held(int k, int timeout);
    for (int waited = 0; waited < timeout; waited++) begin
      bit open_answers = 1'b0;
      foreach (board[k].entries[ticket])
        if (board[k].entries[ticket].kind != READ)
          open_answers = 1'b1;
      if (!open_answers)
        return;
      cycles(1);
    end
    fail($sformatf("module %0d: configuration responses still missing after %0d cycles", k, timeout));
  endtask

  // TEST SMALL CAPS
  task automatic run_small_caps();
    int tickets [$];
    longint answered;
    int level [MODULES][2];
    set_returns(RETURN_RANDOM, 20, 60);
    set_traffic(50, 90);
    for (int k = 0; k < MODULES; k++)
      master[k].sources = '{0, 1, 2, 3, 4, 5, 6, 7, 16, 17, 18, 19, 20, 21, 22, 23};
    start_up();
    traffic(1'b1);
    cycles(200);

    void'(config_access(0, 63, cap_address(1), 1'b1, 0));
    void'(config_access(0, 63, cap_address(1), 1'b1, 64));
    void'(config_access(0, 63, cap_address(1), 1'b1, 255));
    void'(config_expect(0, 63, cap_address(1), CAP_RESET));
    void'(config_access(0, 63, cap_address(1), 1'b1, 256));
    void'(config_expect(0, 63, cap_address(1), 256));
    void'(config_access(0, 63, cap_address(3), 1'b1, 256));
    void'(config_access(0, 62, local_address(0, TAG_CAP + 2), 1'b1, 0));
    void'(config_access(0, 62, local_address(0, TAG_CAP + 2), 1'b1, 1));
    void'(config_expect(0, 62, local_address(0, TAG_CAP + 2), 1));
    void'(config_access(3, 63, local_address(3, TAG_CAP + 2), 1'b1, 1));
    void'(config_access(1, 63, local_address(1, TAG_CAP + 3), 1'b1, 1));
    cycles(700);
    drain(3000);

    // HELD AT THE SMALL CAPS
    // A cap of 256 leaves every partition exactly 64 bytes of tenant 1, and a
    // tag cap of 1 one read of tenant 2, so held reads settle at 2 and 1.
    for (int k = 0; k < MODULES; k++)
      for (int i = 0; i < 6; i++) begin
        master[k].push(read_request(1, i, line_address(1'b0, MARK_SLOW, HELD), 1'b0));
        master[k].push(read_request(2, i, line_address(1'b0, MARK_SLOW, HELD), 1'b0));
      end
    cycles(60);
    for (int k = 0; k < MODULES; k++) begin
      level[k][0] = die_flits(k, 1);
      level[k][1] = die_flits(k, 2);
      if (level[k][0] != 2 || level[k][1] != (k == 0 || k == 3 ? 1 : 6))
        fail($sformatf("module %0d: %0d reads of tenant 1 and %0d of tenant 2 held at the die, expected 2 and %0d",
                       k, level[k][0], level[k][1], k == 0 || k == 3 ? 1 : 6));
    end

    // RAISED AGAIN
    // The raising writes come from tenant 0, whose queue is never blocked.
    tickets.push_back(config_access(0, 60, cap_address(1), 1'b1, CAP_RESET));
    tickets.push_back(config_access(0, 60, cap_address(3), 1'b1, CAP_RESET));
    tickets.push_back(config_access(0, 60, local_address(0, TAG_CAP + 2), 1'b1, TAG_CAP_RESET));
    tickets.push_back(config_access(3, 60, local_address(3, TAG_CAP + 2), 1'b1, TAG_CAP_RESET));
    tickets.push_back(config_access(1, 60, local_address(1, TAG_CAP + 3), 1'b1, TAG_CAP_RESET));
    foreach (tickets[i])
      wait_ticket(i < 3 ? 0 : i == 3 ? 3 : 1, tickets[i], 500);
    answered = cycle;
    recovery(answered, 2, 6, PICK_TO_FLIT + 6 + 4, "its tag cap was raised to 128");
    recovery(answered, 1, 3, CAP_BIND_CYCLES + SHARE_LIVENESS + PICK_TO_FLIT + 4, "its cap was raised");
    for (int k = 0; k < MODULES; k++)
      $display("module %0d: tenants 1 and 2 went from %0d and %0d to %0d and %0d held reads",
               k, level[k][0], level[k][1], die_flits(k, 1), die_flits(k, 2));
    drain(3000);
    share_release();
    release_over_cap(1'b0, 1'b0);
    release_over_cap(1'b0, 1'b1);
    release_over_cap(1'b1, 1'b0);
    release_across_share();
  endtask

  // RELEASED ABOVE A LOWERED CAP
  // Every tenant but the last holds four 32-byte reads on every module when
  // its cap drops to 256 (a share of 64) or its tag cap to 2, and then gets
  // one more read, of 32 bytes or, in a second pass at the share, of 64
  // bytes. The die returns the held reads one at a time for each
  // tenant, so that a tenant above its share or tag cap sees a release with a
  // read waiting. The waiting read may go only once the release leaves room,
  // which the chip checker holds at every flit. The last tenant carries the
  // writes, whose responses would otherwise wait behind the held reads.
  task automatic release_over_cap(bit tag_cap, bit long_wait);
    int spare = TENANTS - 1;
    int writer = source_of(spare, 1);
    int tickets [MODULES][$];
    set_returns(RETURN_HOLD, 0, 0);
    set_traffic(0, 100);
    for (int i = 0; i < 4; i++)
      for (int t = 0; t < spare; t++)
        for (int k = 0; k < MODULES; k++)
          master[k].push(held_read(source_of(t, 0), 1'b0));
    wait_masters(400);
    cycles(20);
    for (int k = 0; k < MODULES; k++)
      tickets[k].delete();
    for (int t = 0; t < spare; t++)
      for (int k = 0; k < MODULES; k++)
        if (tag_cap)
          tickets[k].push_back(config_access(k, writer, local_address(k, TAG_CAP + t), 1'b1, 2));
        else if (k == t % MODULES)
          tickets[k].push_back(config_access(k, writer, cap_address(t), 1'b1, 256));
    wait_tickets(tickets);
    cycles(CAP_BIND_CYCLES + 4);
    for (int t = 0; t < spare; t++)
      for (int k = 0; k < MODULES; k++)
        master[k].push(read_request(source_of(t, 1), 0, line_address(long_wait, 4'h0, 4'h0), long_wait));
    wait_masters(100);
    cycles(20);
    for (int k = 0; k < MODULES; k++)
      if (die[k].held.size() != 4 * spare)
        fail($sformatf("module %0d: %0d reads held at the die above the lowered %s, expected %0d", k, die[k].held.size(),
                       tag_cap ? "tag caps" : "caps", 4 * spare));

    for (int step = 0; step < 4; step++) begin
      for (int t = 0; t < spare; t++)
        for (int k = 0; k < MODULES; k++)
          foreach (die[k].held[i])
            if (die[k].tag_tenant[die[k].held[i]] == t) begin
              die[k].release_tag(die[k].held[i]);
              break;
            end
      cycles(2 * TENANTS + 20);
    end
    drain(2000);
    for (int k = 0; k < MODULES; k++)
      tickets[k].delete();
    for (int t = 0; t < spare; t++)
      for (int k = 0; k < MODULES; k++)
        if (tag_cap)
          tickets[k].push_back(config_access(k, writer, local_address(k, TAG_CAP + t), 1'b1, TAG_CAP_RESET));
        else if (k == t % MODULES)
          tickets[k].push_back(config_access(k, writer, cap_address(t), 1'b1, CAP_RESET));
    wait_tickets(tickets);
  endtask

  // RELEASED ACROSS A LOWERED SHARE
  // Every tenant holds a 64-byte and then a 32-byte read on every module when
  // its cap drops to 256, so each partition stands 32 bytes above its share of
  // 64, and then gets a 32-byte read that must wait. The die returns the
  // 64-byte read with beat 1 first, one tenant at a time. Its charge and its
  // tag are released together when its last beat leaves the return buffer,
  // and the waiting read then fits its share exactly, so its flit is due
  // within TAG_REUSE_LIMIT cycles of beat 0 at ucie_rx, as for a read that
  // waited for that tag. The tenant that carries the writes is tested in a
  // second group, with tenant 0 as the writer.
  task automatic release_across_share();
    int worst = 0;
    int best = 1000;
    int cases [MODULES];
    for (int k = 0; k < MODULES; k++)
      cases[k] = 0;
    set_returns(RETURN_HOLD, 0, 0);
    set_traffic(0, 100);

    for (int group = 0; group < 2; group++) begin
      int writer = group == 0 ? TENANTS - 1 : 0;
      int tenants [$];
      int tickets [MODULES][$];
      int waiting [MODULES][TENANTS];
      if (group == 0)
        for (int t = 0; t < TENANTS - 1; t++)
          tenants.push_back(t);
      else
        tenants.push_back(TENANTS - 1);

      // HELD ABOVE THE SHARE
      foreach (tenants[i])
        for (int k = 0; k < MODULES; k++) begin
          master[k].push(held_read(source_of(tenants[i], 0), 1'b1));
          master[k].push(held_read(source_of(tenants[i], 0), 1'b0));
        end
      wait_masters(400);
      wait_die_tags(2 * tenants.size(), 200, 1'b1);
      for (int k = 0; k < MODULES; k++)
        tickets[k].delete();
      foreach (tenants[i])
        tickets[tenants[i] % MODULES].push_back(config_access(tenants[i] % MODULES, source_of(writer, 1),
                                                              cap_address(tenants[i]), 1'b1, 256));
      wait_tickets(tickets);
      cycles(CAP_BIND_CYCLES + 4);
      foreach (tenants[i])
        for (int k = 0; k < MODULES; k++) begin
          request_t request = read_request(source_of(tenants[i], 1), 0, line_address(1'b0, 4'h0, 4'h0), 1'b0);
          waiting[k][tenants[i]] = request.ticket;
          master[k].push(request);
        end
      wait_masters(100);
      cycles(20);

      // ONE RELEASE AT A TIME
      foreach (tenants[i]) begin
        int t = tenants[i];
        int long_tag [MODULES];
        bit measured [MODULES];
        for (int k = 0; k < MODULES; k++) begin
          long_tag[k] = -1;
          measured[k] = 1'b0;
          if (board[k].entries[waiting[k][t]].flitted)
            fail($sformatf("module %0d tenant %0d: read flitted with 96 bytes outstanding under a lowered share of 64",
                           k, t));
          foreach (die[k].held[j])
            if (die[k].tag_tenant[die[k].held[j]] == t && die[k].tag_long[die[k].held[j]]) begin
              long_tag[k] = die[k].held[j];
              break;
            end
          if (long_tag[k] < 0)
            fail($sformatf("module %0d tenant %0d: no 64-byte read held at the die", k, t));
          else
            die[k].release_reversed(long_tag[k]);
        end
        for (int waited = 0; waited < 30; waited++) begin
          for (int k = 0; k < MODULES; k++)
            if (long_tag[k] >= 0 && !measured[k] && board[k].entries[waiting[k][t]].flitted) begin
              int latency = int'(cycle - die[k].last_beat_at[long_tag[k]]);
              measured[k] = 1'b1;
              cases[k]++;
              if (latency > worst)
                worst = latency;
              if (latency < best)
                best = latency;
              if (latency > TAG_REUSE_LIMIT)
                fail($sformatf("module %0d tenant %0d: flit %0d cycles after the last beat that brought the tenant back to its share, limit %0d",
                               k, t, latency, TAG_REUSE_LIMIT));
            end
          cycles(1);
        end
        for (int k = 0; k < MODULES; k++)
          if (long_tag[k] >= 0 && !measured[k])
            fail($sformatf("module %0d tenant %0d: no flit 30 cycles after the release that brought the tenant back to its share",
                           k, t));
      end

      drain(2000);
      for (int k = 0; k < MODULES; k++)
        tickets[k].delete();
      foreach (tenants[i])
        tickets[tenants[i] % MODULES].push_back(config_access(tenants[i] % MODULES, source_of(writer, 1),
                                                              cap_address(tenants[i]), 1'b1, CAP_RESET));
      wait_tickets(tickets);
    end

    $display("release across a lowered share: %0d %0d %0d %0d cases on modules 0 to 3, %0d to %0d cycles from the last beat to the flit",
             cases[0], cases[1], cases[2], cases[3], best, worst);
    for (int k = 0; k < MODULES; k++)
      if (cases[k] < TENANTS)
        fail($sformatf("module %0d: only %0d of %0d tenants measured after a release across a lowered share", k, cases[k],
                       TENANTS));
  endtask

  function automatic int die_flits(int k, int tenant);
    int count = 0;
    foreach (die[k].held[i])
      if (die[k].tag_tenant[die[k].held[i]] == tenant)
        count++;
    return count;
  endfunction

  // Every module must hold at least minimum reads of the tenant at the die by
  // the deadline, counted from the cycle in which the raising writes were
  // answered.
  task automatic recovery(longint answered, int tenant, int minimum, int deadline, string cause);
    bit short;
    for (longint now = cycle; now <= answered + deadline; now = cycle) begin
      short = 1'b0;
      for (int k = 0; k < MODULES; k++)
        if (die_flits(k, tenant) < minimum)
          short = 1'b1;
      if (!short)
        break;
      cycles(1);
    end
    for (int k = 0; k < MODULES; k++)
      if (die_flits(k, tenant) < minimum)
        fail($sformatf("module %0d: tenant %0d holds %0d reads %0d cycles after %s, expected at least %0d",
                       k, tenant, die_flits(k, tenant), cycle - answered, cause, minimum));
    $display("tenant %0d reached %0d held reads on every module %0d cycles after %s",
             tenant, minimum, cycle - answered, cause);
  endtask

  // TEST LCLK RESET
  task automatic run_lclk_reset();
    int tickets [MODULES];
    longint released;
    set_returns(RETURN_RANDOM, 4, 60);
    set_traffic(40, 80, 10, 5, 5);
    start_up();
    traffic(1'b1);
    cycles(800);
    $display("lclk reset at cycle %0d with %0d requests outstanding on module 0", cycle, board[0].entries.num());
    lclk_reset_request = 1'b1;
    cycles(24);
    traffic(1'b0);
    for (int k = 0; k < MODULES; k++)
      board[k].stats_waits = 0;

    // AR valid from the first cycle after lrst_n rises. The statistics behind
    // the read wait for the clearing and then read zero, apart from tenant 9.
    for (int k = 0; k < MODULES; k++) begin
      request_t request = read_request(9, k, line_address(1'b1, 4'h0, 4'h0), 1'b1);
      tickets[k] = request.ticket;
      master[k].push(request);
      for (int t = 0; t < TENANTS; t++)
        for (int c = 0; c < 4; c++)
          if (t != 9)
            void'(config_expect(k, 63, stat_address(k, t, c), 0));
          else if (c < 2)
            void'(config_access(k, 63, stat_address(k, t, c)));
    end
    lclk_reset_request = 1'b0;
    released = cycle + 1;
    for (int k = 0; k < MODULES; k++)
      wait_ticket(k, tickets[k], 1000);
    $display("reads presented from cycle %0d, answered by cycle %0d", released, cycle);
    wait_boards(3000);
    for (int k = 0; k < MODULES; k++)
      if (board[k].stats_waits < 2)
        fail($sformatf("module %0d: only %0d statistics reads were accepted during the clearing", k, board[k].stats_waits));
    $display("statistics read zero after the reset, %0d of them accepted during the clearing, the last answered at cycle %0d",
             board[0].stats_waits + board[1].stats_waits + board[2].stats_waits + board[3].stats_waits, cycle);
    traffic(1'b1);
    cycles(800);
    drain(3000);
  endtask

  // A second lclk reset while the statistics macros are still being cleared
  // after the first. The clearing starts again from the first address, so a
  // statistics read presented from the first cycle after lrst_n rises again is
  // answered no earlier than 256 cycles after that rise, as after any reset.
  task automatic reset_in_clearing();
    int tickets [MODULES];
    longint released;
    lclk_reset_request = 1'b1;
    cycles(20);
    lclk_reset_request = 1'b0;
    cycles(STATS_CLEAR_CYCLES / 2);
    $display("second lclk reset at cycle %0d, %0d cycles after lrst_n rose", cycle, STATS_CLEAR_CYCLES / 2);
    lclk_reset_request = 1'b1;
    cycles(20);
    for (int k = 0; k < MODULES; k++) begin
      board[k].stats_waits = 0;
      for (int t = 0; t < TENANTS; t++)
        for (int c = 0; c < 4; c++) begin
          int ticket = config_expect(k, 63, stat_address(k, t, c), 0);
          if (t == 0 && c == 0)
            tickets[k] = ticket;
        end
    end
    lclk_reset_request = 1'b0;
    released = cycle + 1;
    for (int k = 0; k < MODULES; k++)
      wait_ticket(k, tickets[k], 1000);
    $display("statistics reads presented from cycle %0d, the first answered on every module by cycle %0d (%0d cycles)",
             released, cycle, cycle - released);
    wait_boards(3000);
    for (int k = 0; k < MODULES; k++)
      if (board[k].stats_waits < 1)
        fail($sformatf("module %0d: no statistics read was accepted during the clearing after the second reset", k));
  endtask

  function automatic int total_beats();
    int sum = 0;
    for (int k = 0; k < MODULES; k++)
      sum += board[k].beats_checked;
    return sum;
  endfunction

  // TEST RCLK RESET
  task automatic run_rclk_reset();
    int beats_before;
    set_returns(RETURN_RANDOM, 4, 60);
    set_traffic(40, 80, 10);
    start_up();
    traffic(1'b1);
    cycles(500);
    ring_valid_pct = 100;
    beats_before = total_beats();
    rclk_reset_request = 1'b1;
    repeat (20) @(negedge rclk);
    rclk_reset_request = 1'b0;
    repeat (12) @(negedge rclk);
    ring_valid_pct = 80;
    if (total_beats() - beats_before < 20)
      fail($sformatf("only %0d R beats on all modules during the rclk reset", total_beats() - beats_before));
    cycles(300);
    ring_valid_pct = 100;
    rclk_reset_request = 1'b1;
    repeat (5) @(negedge rclk);
    rclk_reset_request = 1'b0;
    repeat (12) @(negedge rclk);
    ring_valid_pct = 80;
    cycles(500);
    drain(3000);
    $display("ring words dropped around the rclk resets: %0d", ring_words_dropped);
  endtask

  // TEST ERRORS
  task automatic run_errors();
    set_returns(RETURN_RANDOM, 4, 60);
    set_traffic(50, 80, 0, 0, 15);
    for (int k = 0; k < MODULES; k++)
      exclude_sources(k, '{12, 13, 14});
    start_up();
    traffic(1'b1);
    cycles(100);

    // unsupported requests in order with their ID's reads
    for (int k = 0; k < MODULES; k++) begin
      master[k].push(read_request(12, 1, line_address(1'b0, 4'h0, 4'h0), 1'b0));
      master[k].push(unsupported_request(12, 1, 0));
      master[k].push(read_request(12, 1, line_address(1'b1, 4'h0, 4'h0), 1'b1));
      master[k].push(unsupported_request(12, 1, 1));
      master[k].push(unsupported_request(12, 1, 2));
      master[k].push(read_request(12, 1, line_address(1'b0, MARK_ERROR, 4'h4), 1'b0));
      for (int variant = 3; variant < 8; variant++)
        master[k].push(unsupported_request(12, 1, variant));
      master[k].push(read_request(12, 1, line_address(1'b1, MARK_ERROR, 4'hc), 1'b1));
      master[k].push(read_request(12, 1, line_address(1'b1, MARK_ERROR, 4'h8), 1'b1));
    end
    cycles(1200);
    drain(3000);
    unsupported_lengths();

    // dropped returns: a tag that is not outstanding, beat 1 of a 32-byte read
    // and a second copy of a beat
    for (int k = 0; k < MODULES; k++)
      void'(config_expect(k, 63, local_address(k, DROPS), 0));
    wait_boards(500);
    set_returns(RETURN_HOLD, 0, 0);
    for (int k = 0; k < MODULES; k++) begin
      die[k].inject(5 + k, 0, {8{32'hdead_beef}});
      master[k].push(read_request(13, 0, line_address(1'b0, 4'h0, 4'h0), 1'b0));
      master[k].push(read_request(14, 0, line_address(1'b1, 4'h0, 4'h0), 1'b1));
    end
    wait_die_tags(2, 200, 1'b1);
    for (int k = 0; k < MODULES; k++) begin
      int short_tag;
      int long_tag;
      if (die[k].held.size() < 2) begin
        fail($sformatf("module %0d: the two reads for the drop case got no flits", k));
        continue;
      end
      short_tag = die[k].tag_long[die[k].held[0]] ? die[k].held[1] : die[k].held[0];
      long_tag = die[k].tag_long[die[k].held[0]] ? die[k].held[0] : die[k].held[1];
      die[k].held.delete();
      die[k].inject(short_tag, 1, {8{32'h0bad_0001}});
      die[k].release_beat(short_tag, 0);
      die[k].release_beat(long_tag, 0);
      die[k].inject(long_tag, 0, {8{32'h0bad_0002}});
      die[k].release_beat(long_tag, 1);
    end
    wait_boards(500);
    for (int k = 0; k < MODULES; k++)
      void'(config_expect(k, 63, local_address(k, DROPS), die[k].drops_sent));
    drain(1000);
  endtask

  // Unsupported requests of many lengths on two tenants at once, between
  // other tenants' reads and with R stalls, so that their SLVERR beats
  // interleave with other beats. The scoreboard checks every beat, and the
  // count of SLVERR beats must match the lengths of the accepted requests.
  task automatic unsupported_lengths();
    int lengths [$] = '{3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15, 16, 17, 31, 32, 33, 63, 64, 65, 127, 128, 129,
                        200, 254, 255};
    for (int k = 0; k < MODULES; k++) begin
      foreach (lengths[i]) begin
        request_t request = unsupported_request(12 + i % 2, i, i % 4 == 0 ? 0 : i % 4 == 1 ? 3 : i % 4 == 2 ? 4 : 1);
        request.len = 8'(lengths[i]);
        master[k].push(request);
        if (i % 3 == 2)
          master[k].push(read_request(12 + i % 2, i, line_address(i % 2 == 1, 4'h0, 4'h0), i % 2 == 1));
      end
    end
    set_traffic(50, 80);
    traffic(1'b1);
    cycles(2500);
    drain(4000);

    // unsupported requests of up to 40 beats from every source, R ready half
    // of the time, so that several tenants have SLVERR beats to send at once
    set_traffic(50, 50, 0, 30);
    for (int k = 0; k < MODULES; k++) begin
      master[k].unsupported_length_max = 40;
      set_sources(k, 0, SOURCES);
    end
    traffic(1'b1);
    cycles(3000);
    drain(4000);
    for (int k = 0; k < MODULES; k++) begin
      master[k].unsupported_length_max = 0;
      if (board[k].unsupported_beats != board[k].unsupported_expected)
        fail($sformatf("module %0d: %0d SLVERR beats of unsupported requests, expected %0d",
                       k, board[k].unsupported_beats, board[k].unsupported_expected));
      $display("module %0d: %0d SLVERR beats of unsupported requests counted", k, board[k].unsupported_beats);
    end
  endtask

  // TEST BIST
  task automatic run_bist();
    int waited = 0;
    set_returns(RETURN_RANDOM, 4, 60);
    set_traffic(50, 90);
    start_up();
    bist_accepted = 1'b1;
    bist_request = 1'b1;
    cycles(2);
    bist_request = 1'b0;
    cycles(8);
    bist_running = 1'b1;

    // an AR waits on every module while BIST runs
    for (int k = 0; k < MODULES; k++)
      master[k].push(read_request(3, 0, line_address(1'b0, 4'h0, 4'h0), 1'b0));
    while (!bist_done) begin
      cycles(1);
      waited++;
      if (waited > 20000) begin
        fail("bist_done did not rise within 20000 cycles");
        break;
      end
    end
    bist_running = 1'b0;
    $display("BIST done after %0d cycles, bist_fail %b", waited + 10, bist_fail);
    if (bist_fail != 5'd0)
      fail($sformatf("bist_fail is %b on good memories", bist_fail));

    lclk_reset_request = 1'b1;
    cycles(20);
    bist_accepted = 1'b0;
    lclk_reset_request = 1'b0;
    wait_rx_ready();
    if (bist_done)
      fail("bist_done still high after an lclk reset");
    cycles(die[0].initial_credits + 8);
    check_statistics(4);

    traffic(1'b1);
    cycles(600);
    bist_ignore_check = 1'b1;
    bist_request = 1'b1;
    cycles(4);
    bist_request = 1'b0;
    cycles(600);
    drain(3000);
    bist_ignore_check = 1'b0;
    check_statistics(2);

    // BIST cannot start in test mode, so the ports stay open
    test_mode = 1'b1;
    lclk_reset_request = 1'b1;
    cycles(20);
    lclk_reset_request = 1'b0;
    wait_rx_ready();
    cycles(die[0].initial_credits + 8);
    bist_ignore_check = 1'b1;
    bist_request = 1'b1;
    cycles(2);
    bist_request = 1'b0;
    traffic(1'b1);
    cycles(200);
    drain(2000);
    bist_ignore_check = 1'b0;
    test_mode = 1'b0;
  endtask

  // TEST MAP
  task automatic run_map();
    int tickets [$];
    int excluded [$];
    set_returns(RETURN_RANDOM, 4, 60);
    set_traffic(40, 85, 5);
    // The other sources of tenant 5 are left out with source 5. Their polls
    // would wait behind the held reads with both configuration credits, and
    // the map writes could then not be picked until the reads were released.
    for (int s = 0; s < SOURCES; s++)
      if (s % TENANTS == 5 || s == 6 || s == 40)
        excluded.push_back(s);
    for (int k = 0; k < MODULES; k++)
      exclude_sources(k, excluded);
    start_up();
    traffic(1'b1);
    cycles(200);

    // source 5 has reads outstanding: the write is refused and the map stays
    for (int k = 0; k < MODULES; k++)
      for (int i = 0; i < 3; i++)
        master[k].push(read_request(5, i, line_address(1'b0, MARK_SLOW, HELD), 1'b0));
    cycles(20);
    for (int k = 0; k < MODULES; k++) begin
      tickets.push_back(config_refused(k, 40, local_address(k, MAP + 5), 1'b1, 9));
      void'(config_expect(k, 40, local_address(k, MAP + 5), 5));
      master[k].push(read_request(5, 3, line_address(1'b1, 4'h0, 4'h0), 1'b1));
    end
    for (int k = 0; k < MODULES; k++)
      wait_ticket(k, tickets[k], 2000);
    for (int k = 0; k < MODULES; k++)
      void'(config_refused(k, 5, local_address(k, MAP + 5), 1'b1, 9));
    cycles(50);
    for (int k = 0; k < MODULES; k++)
      die[k].release_all();
    wait_source_idle(5, 2000);
    tickets.delete();

    // source 5 idle: the write is taken and later reads go to tenant 9
    for (int k = 0; k < MODULES; k++)
      tickets.push_back(config_access(k, 40, local_address(k, MAP + 5), 1'b1, 9));
    for (int k = 0; k < MODULES; k++)
      wait_ticket(k, tickets[k], 2000);
    for (int k = 0; k < MODULES; k++) begin
      void'(config_expect(k, 40, local_address(k, MAP + 5), 9));
      for (int i = 0; i < 6; i++)
        master[k].push(read_request(5, i, line_address(i % 2 == 1, 4'h0, 4'h0), i % 2 == 1));
    end

    // a source that remaps itself is always refused, idle or not
    for (int k = 0; k < MODULES; k++) begin
      void'(config_refused(k, 6, local_address(k, MAP + 6), 1'b1, 10));
      void'(config_expect(k, 40, local_address(k, MAP + 6), 6));
    end
    cycles(300);
    wait_source_idle(5, 2000);
    for (int k = 0; k < MODULES; k++)
      void'(config_access(k, 40, local_address(k, MAP + 5), 1'b1, 5));
    cycles(200);
    drain(3000);
    busy_sources();
    busiest_sources();
  endtask

  // BUSY SOURCES
  // Every source of every partition is refused a map write while it holds 33
  // reads, three sources at a time, so that counts above 31 are covered.
  task automatic busy_sources();
    for (int first = 0; first < SOURCES; first += 3) begin
      int batch [MODULES][$];
      int writer [MODULES];
      int tickets [MODULES][$];
      for (int k = 0; k < MODULES; k++) begin
        batch[k].delete();
        tickets[k].delete();
        for (int j = 0; j < 3 && first + j < SOURCES; j++)
          batch[k].push_back((first + j + 16 * k) % SOURCES);
        writer[k] = map_writer(batch[k]);
        for (int i = 0; i < 33; i++)
          foreach (batch[k][j])
            master[k].push(held_read(batch[k][j], 1'b0));
      end
      wait_masters(400);
      cycles(20);
      for (int k = 0; k < MODULES; k++) begin
        if (die[k].held.size() != 33 * batch[k].size())
          fail($sformatf("module %0d: %0d reads of sources %p held, expected %0d", k, die[k].held.size(), batch[k],
                         33 * batch[k].size()));
        foreach (batch[k][j]) begin
          tickets[k].push_back(config_refused(k, writer[k], local_address(k, MAP + batch[k][j]), 1'b1,
                                              (batch[k][j] + 1) % TENANTS));
          void'(config_expect(k, writer[k], local_address(k, MAP + batch[k][j]), batch[k][j] % TENANTS));
        end
      end
      wait_tickets(tickets, 500);
      for (int k = 0; k < MODULES; k++)
        die[k].release_all();
      wait_boards(1000);
      idle_map_writes(batch, writer);
    end
  endtask

  // Once the busy sources are idle again, a map write to each must be taken,
  // and the entry is then written back.
  task automatic idle_map_writes(int batch [MODULES][$], int writer [MODULES]);
    int tickets [MODULES][$];
    for (int k = 0; k < MODULES; k++) begin
      tickets[k].delete();
      foreach (batch[k][j]) begin
        tickets[k].push_back(config_access(k, writer[k], local_address(k, MAP + batch[k][j]), 1'b1, (batch[k][j] + 1) % TENANTS));
        void'(config_expect(k, writer[k], local_address(k, MAP + batch[k][j]), (batch[k][j] + 1) % TENANTS));
        tickets[k].push_back(config_access(k, writer[k], local_address(k, MAP + batch[k][j]), 1'b1, batch[k][j] % TENANTS));
      end
    end
    wait_tickets(tickets, 500);
    wait_boards(500);
  endtask

  // a source of a tenant that none of the busy sources uses
  function automatic int map_writer(int busy [$]);
    for (int w = 0; w < SOURCES; w++) begin
      bit free = 1'b1;
      foreach (busy[i])
        if (w % TENANTS == busy[i] % TENANTS)
          free = 1'b0;
      if (free)
        return w;
    end
    return 0;
  endfunction

  // One source per partition with 70 reads outstanding, and one with 127
  // outstanding and its tenant's queue one short of full behind a tag cap of
  // 127, which leaves the last tag to the map write.
  task automatic busiest_sources();
    int tickets [MODULES][$];
    for (int k = 0; k < MODULES; k++) begin
      int source = 20 + k;
      for (int i = 0; i < 70; i++)
        master[k].push(held_read(source, 1'b0));
      tickets[k].push_back(config_refused(k, map_writer('{source}), local_address(k, MAP + source), 1'b1, 0));
    end
    wait_tickets(tickets, 500);
    for (int k = 0; k < MODULES; k++) begin
      die[k].release_all();
      tickets[k].delete();
    end
    wait_boards(1000);
    idle_map_writes('{'{20}, '{21}, '{22}, '{23}}, '{map_writer('{20}), map_writer('{21}), map_writer('{22}), map_writer('{23})});

    for (int k = 0; k < MODULES; k++) begin
      int source = 40 + k;
      tickets[k].push_back(config_access(k, map_writer('{source}), local_address(k, TAG_CAP + source % TENANTS), 1'b1, 127));
    end
    wait_tickets(tickets, 500);
    for (int k = 0; k < MODULES; k++) begin
      int source = 40 + k;
      tickets[k].delete();
      for (int i = 0; i < 127; i++)
        master[k].push(held_read(source, 1'b0));
      for (int i = 0; i < QUEUE_ENTRIES - 1; i++)
        master[k].push(read_request(source, i, line_address(1'b0, 4'h0, 4'h0), 1'b0));
    end
    wait_masters(400);
    cycles(20);
    for (int k = 0; k < MODULES; k++) begin
      int source = 40 + k;
      tickets[k].push_back(config_refused(k, map_writer('{source}), local_address(k, MAP + source), 1'b1, 0));
      void'(config_expect(k, map_writer('{source}), local_address(k, MAP + source), source % TENANTS));
    end
    wait_tickets(tickets, 500);
    for (int k = 0; k < MODULES; k++) begin
      int source = 40 + k;
      die[k].release_all();
      void'(config_access(k, map_writer('{source}), local_address(k, TAG_CAP + source % TENANTS), 1'b1, TAG_CAP_RESET));
    end
    drain(2000);
    idle_map_writes('{'{40}, '{41}, '{42}, '{43}}, '{map_writer('{40}), map_writer('{41}), map_writer('{42}), map_writer('{43})});
  endtask

  // Held reads of the source may get their flits only after the die was told
  // to let them go, so the die lets go of held reads in every cycle here.
  task automatic wait_source_idle(int source, int timeout);
    for (int waited = 0; waited < timeout; waited++) begin
      bit idle = 1'b1;
      for (int k = 0; k < MODULES; k++)
        die[k].release_all();
      for (int k = 0; k < MODULES; k++)
        if (board[k].pending_of_source(source) > 0 || master[k].queue.size() > 0 && source_queued(k, source))
          idle = 1'b0;
      if (idle)
        return;
      cycles(1);
    end
    fail($sformatf("source %0d still has requests after %0d cycles", source, timeout));
  endtask

  function automatic bit source_queued(int k, int source);
    foreach (master[k].queue[i])
      if (master[k].queue[i].id[7:2] == 6'(source))
        return 1'b1;
    return 1'b0;
  endfunction

  // TEST LATENCY
  // All 128 tags are held by the die while more reads wait, so each returned
  // read frees the only tag and the next flit must carry it.
  task automatic run_latency();
    bit found;
    set_returns(RETURN_HOLD, 0, 0);
    set_traffic(25, 100);
    for (int k = 0; k < MODULES; k++) begin
      set_sources(k, k, SOURCES, 1, 1'b1);
      master[k].limit = 200;
      board[k].check_latency = 1'b1;
      die[k].check_tag_reuse = 1'b1;
    end
    start_up();
    traffic(1'b1);
    wait_die_tags(TAGS, 1000);
    cycles(30);

    for (int event_index = 0; event_index < 20; event_index++) begin
      for (int k = 0; k < MODULES; k++) begin
        found = 1'b0;
        for (int i = 0; i < TENANTS && !found; i++) begin
          int t = (event_index * 5 + k + i) % TENANTS;
          if (board[k].order[t].size() > 0) begin
            int ticket = board[k].order[t][0];
            if (board[k].entries[ticket].flitted && board[k].entries[ticket].arrived == 2'b00) begin
              die[k].release_tag(board[k].entries[ticket].tag);
              found = 1'b1;
            end
          end
        end
      end
      cycles(14);
    end
    reversed_returns();

    // in-order returns at a varying rate
    for (int k = 0; k < MODULES; k++) begin
      die[k].check_tag_reuse = 1'b0;
      die[k].mode = RETURN_FIXED;
      die[k].latency = 20;
      die[k].release_all();
      master[k].limit = 0;
      master[k].offer_pct = 50;
    end
    cycles(800);
    drain(3000);
    for (int k = 0; k < MODULES; k++) begin
      $display("module %0d: %0d tag reuses measured, worst %0d cycles; %0d return latencies, worst %0d cycles",
               k, die[k].reuse_checks, die[k].reuse_worst, board[k].latency_checks, board[k].latency_worst);
      if (die[k].reuse_checks < 15)
        fail($sformatf("module %0d: only %0d tag reuse events were measured", k, die[k].reuse_checks));
      if (board[k].latency_checks < 100)
        fail($sformatf("module %0d: only %0d beats were held to the return latency", k, board[k].latency_checks));
    end
    probe_meets_beat();
    lone_tag();
  endtask

  // LONE FREE TAG
  // The die holds all 128 tags with no read waiting, then returns one read.
  // Some 20 cycles later, with that tag free for long since, one more read
  // arrives and must have its flit ACCEPT_TO_FLIT cycles after its AR, as with
  // any other free tag. The wait grows by one cycle in each of four rounds,
  // so the read meets the free tag at both parities of the cycle count.
  task automatic lone_tag();
    int tickets [MODULES];
    int worst = 0;
    set_returns(RETURN_HOLD, 0, 0);
    set_traffic(0, 100);
    for (int i = 0; i < TAGS; i++)
      for (int k = 0; k < MODULES; k++)
        master[k].push(held_read(source_of(i % TENANTS, i / TENANTS), 1'b0));
    wait_die_tags(TAGS, 1000);
    cycles(10);

    for (int round = 0; round < 4; round++) begin
      for (int k = 0; k < MODULES; k++) begin
        if (die[k].busy_count < TAGS)
          fail($sformatf("module %0d: %0d tags at the die before lone-tag round %0d, expected all %0d", k,
                         die[k].busy_count, round, TAGS));
        die[k].release_tag(die[k].held[0]);
      end
      cycles(20 + round);
      for (int k = 0; k < MODULES; k++) begin
        request_t request = held_read(source_of((5 * round + k) % TENANTS, 0), 1'b0);
        tickets[k] = request.ticket;
        master[k].push(request);
      end
      for (int waited = 0; waited < 40; waited++) begin
        bit flitted = 1'b1;
        for (int k = 0; k < MODULES; k++)
          if (tickets[k] == 0)
            continue;
          else if (!board[k].entries.exists(tickets[k]) || !board[k].entries[tickets[k]].flitted)
            flitted = 1'b0;
          else begin
            int latency = int'(cycle - board[k].entries[tickets[k]].accepted);
            if (latency > worst)
              worst = latency;
            if (latency > ACCEPT_TO_FLIT)
              fail($sformatf("module %0d: flit %0d cycles after its AR, with one tag returned %0d cycles before, limit %0d",
                             k, latency, 20 + round, ACCEPT_TO_FLIT));
            tickets[k] = 0;
          end
        if (flitted)
          break;
        cycles(1);
      end
      for (int k = 0; k < MODULES; k++)
        if (tickets[k] != 0)
          fail($sformatf("module %0d: no flit 40 cycles after a read met the only free tag", k));
    end
    $display("lone free tag: worst %0d cycles from AR to flit over 4 rounds, limit %0d", worst, ACCEPT_TO_FLIT);
    drain(2000);
  endtask

  // REVERSED 64-BYTE RETURNS
  // With every tag in use and reads waiting for one, a 64-byte head read gets
  // beat 1 one cycle before beat 0. The die's reuse check holds the tag to
  // TAG_REUSE_LIMIT cycles from beat 0, its last beat at ucie_rx.
  task automatic reversed_returns();
    int reversed [MODULES];
    int reuses_before [MODULES];
    for (int k = 0; k < MODULES; k++) begin
      reversed[k] = 0;
      reuses_before[k] = die[k].reuse_checks;
    end
    for (int event_index = 0; event_index < 12; event_index++) begin
      for (int k = 0; k < MODULES; k++)
        for (int i = 0; i < TENANTS; i++) begin
          int t = (event_index * 7 + k + i) % TENANTS;
          if (board[k].order[t].size() > 0) begin
            int ticket = board[k].order[t][0];
            if (board[k].entries[ticket].long_read && board[k].entries[ticket].flitted
                && board[k].entries[ticket].arrived == 2'b00) begin
              die[k].release_reversed(board[k].entries[ticket].tag);
              reversed[k]++;
              break;
            end
          end
        end
      cycles(14);
    end
    for (int k = 0; k < MODULES; k++) begin
      $display("module %0d: %0d reversed 64-byte returns, %0d tag reuses measured after them", k, reversed[k],
               die[k].reuse_checks - reuses_before[k]);
      if (die[k].reuse_checks - reuses_before[k] < 2)
        fail($sformatf("module %0d: only %0d tag reuses measured after reversed 64-byte returns", k,
                       die[k].reuse_checks - reuses_before[k]));
    end
  endtask

  // PROBE MEETS AN RX BEAT
  // Tenant 4's unsupported request reaches the head of its list while
  // tenant 3's read returns and, one cycle later, a read of a tenant from 5
  // to 11 in the same bank. The first unsupported grant only reads its length
  // (a probe), and the AR is moved over ten cycles so that the probe meets
  // the second beat. Every second beat must reach noc_r within
  // RETURN_LATENCY_LIMIT cycles, since no other beat competes with it for R.
  task automatic probe_meets_beat();
    int cases [MODULES];
    int worst [MODULES];
    for (int k = 0; k < MODULES; k++) begin
      cases[k] = 0;
      worst[k] = 0;
    end
    for (int offset = 0; offset < 10; offset++) begin
      int first [MODULES];
      int second [MODULES][$];
      set_returns(RETURN_HOLD, 0, 0);
      set_traffic(0, 100);
      for (int k = 0; k < MODULES; k++) begin
        request_t request = read_request(source_of(3, 0), offset, line_address(1'b0, 4'h0, 4'h0), 1'b0);
        first[k] = request.ticket;
        master[k].push(request);
        second[k].delete();
        for (int t = 5; t < TENANTS; t++) begin
          request = read_request(source_of(t, 0), offset, line_address(1'b0, 4'h0, 4'h0), 1'b0);
          second[k].push_back(request.ticket);
          master[k].push(request);
        end
      end
      wait_masters(100);
      cycles(12);
      for (int k = 0; k < MODULES; k++)
        master[k].push(unsupported_request(source_of(4, 0), offset, 4));
      cycles(offset);
      for (int k = 0; k < MODULES; k++) begin
        int first_tag = board[k].entries[first[k]].tag;
        board[k].probe_ticket = 0;
        board[k].probe_latency = -1;
        foreach (second[k][i])
          if (board[k].entries[second[k][i]].tag % 4 == first_tag % 4) begin
            board[k].probe_ticket = second[k][i];
            die[k].release_tag(first_tag);
            die[k].release_tag(board[k].entries[second[k][i]].tag);
            cases[k]++;
            break;
          end
      end
      cycles(30);
      for (int k = 0; k < MODULES; k++)
        if (board[k].probe_ticket != 0) begin
          if (board[k].probe_latency < 0)
            fail($sformatf("module %0d: beat of ticket %0d not at noc_r 30 cycles after ucie_rx", k, board[k].probe_ticket));
          else if (board[k].probe_latency > RETURN_LATENCY_LIMIT)
            fail($sformatf("module %0d: return latency %0d cycles for a beat that met an unsupported request's probe (AR offset %0d), limit %0d",
                           k, board[k].probe_latency, offset, RETURN_LATENCY_LIMIT));
          if (board[k].probe_latency > worst[k])
            worst[k] = int'(board[k].probe_latency);
          board[k].probe_ticket = 0;
        end
      drain(1000);
    end
    for (int k = 0; k < MODULES; k++) begin
      $display("module %0d: %0d beats met an unsupported request's probe, worst return latency %0d cycles", k, cases[k],
               worst[k]);
      if (cases[k] < 8)
        fail($sformatf("module %0d: only %0d probe cases found a read in the same bank", k, cases[k]));
    end
  endtask

  // TEST RESET ENTRY
  task automatic run_reset_entry();
    int stalls [3] = '{4, 9, 16};
    int fall [3];
    int waited = 0;
    set_returns(RETURN_FIXED, 40, 40);
    set_traffic(0, 100);
    for (int k = 0; k < MODULES; k++) begin
      set_sources(k, 16 * k, SOURCES, 1, 1'b1);
      master[k].depth = 3;
    end
    start_up();
    entry_probe = 1'b1;

    // reads on every module, R stalled before the reset
    foreach (stalls[pass]) begin
      traffic(1'b1);
      cycles(300);
      for (int k = 0; k < MODULES; k++)
        master[k].ready_pct = 0;
      cycles(stalls[pass]);
      entry_reset(24);
      fall[pass] = judge_traffic_entry(pass);
      cycles(die[0].initial_credits + die[0].credit_wait + 8);
    end
    drain(3000);

    // BIST finished before the reset
    lclk_reset_request = 1'b1;
    cycles(20);
    lclk_reset_request = 1'b0;
    wait_rx_ready();
    cycles(die[0].initial_credits + die[0].credit_wait + 8);
    bist_accepted = 1'b1;
    bist_request = 1'b1;
    cycles(2);
    bist_request = 1'b0;
    cycles(8);
    bist_running = 1'b1;
    while (!bist_done && waited < 20000) begin
      cycles(1);
      waited++;
    end
    bist_running = 1'b0;
    if (!bist_done)
      fail("bist_done did not rise within 20000 cycles");
    entry_trace.delete();
    entry_record = 1'b1;
    cycles(20);
    entry_reset(20);
    bist_accepted = 1'b0;
    judge_bist_entry(fall[0]);

    cycles(die[0].initial_credits + die[0].credit_wait + 8);
    traffic(1'b1);
    cycles(300);
    drain(3000);
  endtask

  // An lclk reset of length cycles. The masters stop with it, and the pins are
  // recorded until two cycles after every ucie_rx_ready is high again.
  task automatic entry_reset(int length);
    for (int k = 0; k < MODULES; k++)
      entry_next(k);
    if (!entry_record)
      entry_trace.delete();
    entry_record = 1'b1;
    lclk_reset_request = 1'b1;
    traffic(1'b0);
    for (int k = 0; k < MODULES; k++)
      master[k].ready_pct = 100;
    cycles(length);
    lclk_reset_request = 1'b0;
    wait_rx_ready();
    cycles(2);
    entry_record = 1'b0;
  endtask

  // The AR held through a reset takes the module's sources in turn, so that
  // the reads spread over the tenants as the traffic before it did.
  function automatic void entry_next(int k);
    entry_source[k] = (entry_source[k] + 1) % 16;
    entry_read[k] = read_request(16 * k + entry_source[k], 0, line_address(1'b0, 4'h0, 4'h0), 1'b0);
  endfunction

  // Index of cycle 0, the first sample with lrst_n low
  function automatic int entry_zero();
    foreach (entry_trace[i])
      if (!entry_trace[i].lrst_n)
        return i;
    return -1;
  endfunction

  function automatic int entry_rise();
    for (int i = entry_zero(); i < entry_trace.size(); i++)
      if (entry_trace[i].lrst_n)
        return i;
    return entry_trace.size();
  endfunction

  // Index of the first sample from start on with ucie_rx_ready high after
  // lrst_n has risen, or the trace's size
  function automatic int entry_open(int k, int start);
    for (int i = start; i < entry_trace.size(); i++)
      if (entry_trace[i].lrst_n && entry_trace[i].rx_ready[k])
        return i;
    return entry_trace.size();
  endfunction

  // From sample from on until ucie_rx_ready rises again, the module's other
  // outputs are low and no AR is taken.
  function automatic void judge_closed(int k, int zero, int from, string part, string reason);
    int reopen = entry_open(k, from);
    bit shown = 1'b0;
    bit taken = 1'b0;
    for (int i = from; i < reopen; i++) begin
      entry_sample_t sample = entry_trace[i];
      string high = "";
      if (sample.ar_ready[k])
        high = {high, " noc_ar_ready"};
      if (sample.r_valid[k])
        high = {high, " noc_r_valid"};
      if (sample.tx_valid[k])
        high = {high, " ucie_tx_valid"};
      if (high != "" && !shown) begin
        fail($sformatf("module %0d, %s:%s high in cycle %0d of the lclk reset, %s", k, part, high, i - zero, reason));
        shown = 1'b1;
      end
      if (sample.ar_taken[k] && !taken) begin
        fail($sformatf("module %0d, %s: AR accepted in cycle %0d of the lclk reset, %s", k, part, i - zero, reason));
        taken = 1'b1;
      end
    end
  endfunction

  // Each output was high in the cycle before ucie_rx_ready fell, so a late
  // fall shows. Every module enters reset in the same cycle.
  function automatic int judge_traffic_entry(int pass);
    int zero = entry_zero();
    string part = $sformatf("pass %0d", pass);
    int falls [MODULES];
    for (int k = 0; k < MODULES; k++) begin
      int i = zero;
      entry_sample_t prior;
      while (i < entry_trace.size() && entry_trace[i].rx_ready[k])
        i++;
      falls[k] = i - zero;
      if (i == entry_trace.size()) begin
        fail($sformatf("module %0d, %s: ucie_rx_ready did not fall in the lclk reset", k, part));
        falls[k] = -1;
        continue;
      end
      prior = entry_trace[i - 1];
      if (!prior.ar_ready[k] || !prior.r_valid[k] || !prior.tx_valid[k])
        fail($sformatf("module %0d, %s: noc_ar_ready %0d, noc_r_valid %0d, ucie_tx_valid %0d in cycle %0d, before ucie_rx_ready fell, so a late fall would not show",
                       k, part, prior.ar_ready[k], prior.r_valid[k], prior.tx_valid[k], falls[k] - 1));
      judge_closed(k, zero, i, part, $sformatf("after ucie_rx_ready fell in cycle %0d", falls[k]));
    end
    for (int k = 1; k < MODULES; k++)
      if (falls[k] >= 0 && falls[0] >= 0 && falls[k] != falls[0])
        fail($sformatf("%s: ucie_rx_ready fell in cycle %0d of the lclk reset on module %0d but in cycle %0d on module 0",
                       part, falls[k], k, falls[0]));
    if (falls[0] > RESET_ENTRY_LATEST)
      fail($sformatf("%s: ucie_rx_ready fell in cycle %0d of the lclk reset, later than cycle %0d",
                     part, falls[0], RESET_ENTRY_LATEST));
    $display("%s: ucie_rx_ready fell in cycle %0d of the lclk reset and rose in cycle %0d, lrst_n rose in cycle %0d",
             part, falls[0], entry_open(0, zero) - zero, entry_rise() - zero);
    return falls[0];
  endfunction

  // bist_done holds with bist_fail zero up to the cycle in which ucie_rx_ready
  // fell in the first pass, and is low from there on.
  function automatic void judge_bist_entry(int fall);
    int zero = entry_zero();
    int done_fall = 0;
    while (done_fall < entry_trace.size() && entry_trace[done_fall].bist_done)
      done_fall++;
    foreach (entry_trace[i]) begin
      entry_sample_t sample = entry_trace[i];
      if (sample.bist_done && sample.bist_fail != 5'd0) begin
        fail($sformatf("BIST: bist_fail %b with bist_done high in cycle %0d of the lclk reset", sample.bist_fail, i - zero));
        break;
      end
    end
    foreach (entry_trace[i])
      if (entry_trace[i].bist_done != (i - zero < fall)) begin
        string level = "low";
        if (entry_trace[i].bist_done)
          level = "high";
        fail($sformatf("BIST: bist_done %s in cycle %0d of the lclk reset, but ucie_rx_ready falls in cycle %0d",
                       level, i - zero, fall));
        break;
      end
    for (int k = 0; k < MODULES; k++)
      judge_closed(k, zero, 0, "BIST", "with BIST finished or the logic in reset");
    $display("BIST: bist_done high for %0d cycles before lrst_n fell, low from cycle %0d of the lclk reset",
             zero, done_fall - zero);
  endfunction

  // RUN
  task automatic run_test();
    $display("run %s, lclk period %0.3f ns", test_name, lclk_period);
    case (test_name)
      "workload":   run_workload();
      "ooo":        run_ooo();
      "order":      run_order();
      "config":     run_config();
      "caps":       run_caps();
      "small_caps": run_small_caps();
      "lclk_reset": begin
        run_lclk_reset();
        reset_in_clearing();
        run_reset_entry();
      end
      "rclk_reset": run_rclk_reset();
      "errors":     run_errors();
      "bist":       run_bist();
      "map":        run_map();
      "latency":    run_latency();
      default:      fail($sformatf("unknown test %s", test_name));
    endcase
    if (ring_words_checked < 500)
      fail($sformatf("only %0d ring words were checked", ring_words_checked));
    for (int k = 0; k < MODULES; k++)
      $display("module %0d: %0d requests, %0d R beats and %0d configuration responses checked, %0d flits, %0d return beats",
               k, board[k].accepted_count, board[k].beats_checked, board[k].configs_checked, die[k].flits, die[k].beats_sent);
    $display("ring: %0d words checked", ring_words_checked);
    $display("%0d errors in %0d cycles", error_count, cycle);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

endmodule
