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
    int seed;
    started = 1'b0;
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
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

      // cycle n+1
      lrst_next = !lclk_reset_request;
      if (!lrst_next)
        chip.reset();
      for (int k = 0; k < MODULES; k++) begin
        if (!lrst_next) begin
          master[k].reset();
          die[k].reset();
          board[k].reset();
        end else begin
          die[k].drive(rx_ready[k]);
          master[k].fill();
        end
        ar_valid[k] <= lrst_next && master[k].queue.size() > 0;
        if (master[k].queue.size() > 0) begin
          ar_id[k] <= master[k].queue[0].id;
          ar_addr[k] <= master[k].queue[0].addr;
          ar_len[k] <= master[k].queue[0].len;
          ar_size[k] <= master[k].queue[0].size;
          ar_burst[k] <= master[k].queue[0].burst;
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
    while (!all_idle()) begin
      cycles(1);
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
    for (int waited = 0; waited < 600; waited++) begin
      bit all_held = 1'b1;
      for (int k = 0; k < MODULES; k++)
        if (die[k].held.size() < 48)
          all_held = 1'b0;
      if (all_held)
        break;
      cycles(1);
    end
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
    rest.shuffle();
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
    $display("chip-wide and tag caps checked on %0d flits, %0d of them while a lowered cap drained",
             chip.flit_checks, chip.drain_flits);
  endtask

  // The drain of bytes above the lowered share takes at most the slowest
  // return (140 cycles plus R stalls), so 400 cycles are allowed for it before
  // the broker's 1,000 cycles start.
  task automatic share_moves(int ticket, int tenant, int cap);
    wait_ticket(0, ticket);
    cycles(CAP_BIND_CYCLES + 400 + SHARE_LIVENESS);
    void'(config_range(0, 63, local_address(0, SHARE + tenant), lowered_share(cap) + 1, cap));
  endtask

  // TEST SMALL CAPS
  task automatic run_small_caps();
    int flits_before [2];
    int flits_after [2];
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

    flits_before[0] = 0;
    flits_before[1] = 0;
    for (int k = 0; k < MODULES; k++) begin
      flits_before[0] += board[k].flit_count[1];
      flits_before[1] += board[k].flit_count[2];
    end
    void'(config_access(0, 63, cap_address(1), 1'b1, CAP_RESET));
    void'(config_access(0, 63, cap_address(3), 1'b1, CAP_RESET));
    void'(config_access(0, 62, local_address(0, TAG_CAP + 2), 1'b1, TAG_CAP_RESET));
    void'(config_access(3, 63, local_address(3, TAG_CAP + 2), 1'b1, TAG_CAP_RESET));
    void'(config_access(1, 63, local_address(1, TAG_CAP + 3), 1'b1, TAG_CAP_RESET));
    cycles(600);
    flits_after[0] = 0;
    flits_after[1] = 0;
    for (int k = 0; k < MODULES; k++) begin
      flits_after[0] += board[k].flit_count[1];
      flits_after[1] += board[k].flit_count[2];
    end
    $display("flits of tenants 1 and 2 in the 600 cycles after the caps were raised: %0d and %0d",
             flits_after[0] - flits_before[0], flits_after[1] - flits_before[1]);
    if (flits_after[0] - flits_before[0] < 50 || flits_after[1] - flits_before[1] < 50)
      fail("traffic of tenants 1 and 2 did not recover flits_after their caps were raised");
    drain(3000);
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
    for (int waited = 0; waited < 200; waited++) begin
      bit all_held = 1'b1;
      for (int k = 0; k < MODULES; k++)
        if (die[k].held.size() < 2)
          all_held = 1'b0;
      if (all_held)
        break;
      cycles(1);
    end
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
    set_returns(RETURN_RANDOM, 4, 60);
    set_traffic(40, 85, 5);
    // Sources 21, 37 and 53 share tenant 5 with source 5. Their polls would wait
    // behind the held reads with both configuration credits, and the map
    // writes could then not be picked until the reads were released.
    for (int k = 0; k < MODULES; k++)
      exclude_sources(k, '{5, 6, 21, 37, 40, 53});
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
  endtask

  task automatic wait_source_idle(int source, int timeout);
    for (int waited = 0; waited < timeout; waited++) begin
      bit idle = 1'b1;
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
    for (int waited = 0; waited < 1000; waited++) begin
      bit full = 1'b1;
      for (int k = 0; k < MODULES; k++)
        if (die[k].busy_count < TAGS)
          full = 1'b0;
      if (full)
        break;
      cycles(1);
    end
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
  endtask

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
      "lclk_reset": run_lclk_reset();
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
