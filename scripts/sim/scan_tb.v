// Shifts streams through every scan chain of a netlist, around one capture, and checks scan_out.
`timescale 1ns/1ps
module scan_tb;

  localparam MAX_CHAINS = 64;
  localparam MAX_CYCLES = 8192;
  localparam PERIOD = 10.0;                   // shift at 100 MHz
  localparam COMPARED = 68;                   // bits checked on every chain in each shift phase
  localparam TOLERANCE = 0.0005;              // half the time precision

  reg                   clock = 1'b0;
  reg                   scan_en = 1'b1;
  reg  [MAX_CHAINS-1:0] scan_in = 0;
  wire [MAX_CHAINS-1:0] scan_out;

  `include "dut.vh"

  // SCAN ENABLE PROTOCOL
  // The flow times scan_en with ten lclk periods of setup. That holds only while the clock runs at
  // the shift period, with no rising edge in the same time step as a switch and none within one
  // shift period after it. A tester leaves out whole clock pulses, so rising edges that are whole
  // shift periods apart count as the shift period. The run stops at the first fault.
  real                  last_rise = 0.0;
  real                  rise_interval = 0.0;
  real                  switch_time = 0.0;
  real                  closest_lead = 0.0;
  integer               rises = 0;
  integer               switches_pending = 0;
  integer               switches_checked = 0;
  reg                   scan_en_seen = 1'b1;
  reg   [8*4:1]         switch_name;

  function whole_periods(input real interval);
    integer count;
    begin
      count = $rtoi(interval / PERIOD + 0.5);
      whole_periods = count >= 1 && interval - count * PERIOD < TOLERANCE &&
                      count * PERIOD - interval < TOLERANCE;
    end
  endfunction

  always @(dut.scan_en) begin
    if (dut.scan_en !== scan_en_seen) begin
      if (dut.scan_en !== 1'b0 && dut.scan_en !== 1'b1) begin
        $display("SCAN FAIL: scan_en is unknown at %0.3f ns", $realtime);
        $finish;
      end else begin
        switch_name = dut.scan_en ? "rose" : "fell";
        if (rises > 0 && $realtime == last_rise) begin
          $display("SCAN FAIL: scan_en %0s at %0.3f ns in the same time step as a rising clock edge",
                   switch_name, $realtime);
          $finish;
        end else if (rises < 2) begin
          $display("SCAN FAIL: scan_en %0s at %0.3f ns before the clock ran a full cycle", switch_name,
                   $realtime);
          $finish;
        end else if (!whole_periods(rise_interval)) begin
          $display("SCAN FAIL: scan_en %0s at %0.3f ns with the clock at a %0.3f ns period, not the %0.3f ns shift period",
                   switch_name, $realtime, rise_interval, PERIOD);
          $finish;
        end
        switch_time = $realtime;
        switches_pending = switches_pending + 1;
      end
      scan_en_seen = dut.scan_en;
    end
  end

  always @(posedge clock) begin
    if (switches_pending != 0) begin
      if ($realtime == switch_time) begin
        $display("SCAN FAIL: scan_en %0s at %0.3f ns in the same time step as a rising clock edge",
                 switch_name, switch_time);
        $finish;
      end else if ($realtime - switch_time < PERIOD - TOLERANCE) begin
        $display("SCAN FAIL: scan_en %0s at %0.3f ns, %0.3f ns before a rising clock edge, under the %0.3f ns shift period",
                 switch_name, switch_time, $realtime - switch_time, PERIOD);
        $finish;
      end else if (!whole_periods($realtime - last_rise)) begin
        $display("SCAN FAIL: scan_en %0s at %0.3f ns between rising clock edges %0.3f ns apart, not whole %0.3f ns shift periods",
                 switch_name, switch_time, $realtime - last_rise, PERIOD);
        $finish;
      end
      if (switches_checked == 0 || $realtime - switch_time < closest_lead) begin
        closest_lead = $realtime - switch_time;
      end
      switches_checked = switches_checked + switches_pending;
      switches_pending = 0;
    end
    if (rises > 0) begin
      rise_interval = $realtime - last_rise;
    end
    last_rise = $realtime;
    rises = rises + 1;
  end

  // CHAIN TABLE
  // One line per chain from the trace: level, position, length in flops, inversion parity.
  integer               length [0:MAX_CHAINS-1];
  reg                   parity [0:MAX_CHAINS-1];
  reg  [MAX_CYCLES-1:0] stream [0:MAX_CHAINS-1];
  reg  [MAX_CYCLES-1:0] loaded [0:MAX_CHAINS-1];
  integer               changed [0:MAX_CHAINS-1];
  integer               errors [0:1][0:MAX_CHAINS-1];
  integer               first_error [0:1][0:MAX_CHAINS-1];
  integer               chains;
  integer               longest;
  integer               cycles;
  integer               failed;
  integer               changed_flops;
  integer               flops_in_chains;
  integer               file;
  integer               fields;
  integer               position;
  integer               flops;
  integer               inverted;
  integer               seed;
  integer               chain;
  integer               phase;
  integer               t;
  reg   [8*64:1]        level;
  reg   [8*256:1]       table_path;
  reg                   expected;
  real                  shift_period;
  real                  scan_en_lead;

  // STREAMS
  // Every chain starts with 0011, so that a shift by one or an inversion cannot pass, and goes
  // on with its own random bits.
  task make_streams;
    begin
      for (chain = 0; chain < chains; chain = chain + 1) begin
        stream[chain] = 0;
        stream[chain][2] = 1'b1;
        stream[chain][3] = 1'b1;
        for (t = 4; t < cycles; t = t + 1) begin
          stream[chain][t] = $random(seed);
        end
        errors[phase][chain] = 0;
        first_error[phase][chain] = -1;
      end
    end
  endtask

  // SHIFT
  // Inputs change at the falling edge, scan_out is sampled a quarter period later, and the clock
  // rises at half period. Before its first flop is reached a chain shows whatever it held, so it
  // is compared from the cycle equal to its length.
  task shift;
    begin
      for (t = 0; t < cycles; t = t + 1) begin
        for (chain = 0; chain < chains; chain = chain + 1) begin
          scan_in[chain] = stream[chain][t];
        end
        #(shift_period / 4);
        for (chain = 0; chain < chains; chain = chain + 1) begin
          if (phase == 1 && t < length[chain] - 1) begin
            expected = loaded[chain][cycles - length[chain] + t + 1] ^ parity[chain];
            if (scan_out[chain] !== expected) begin
              changed[chain] = changed[chain] + 1;
            end
          end
          if (t >= length[chain]) begin
            expected = stream[chain][t - length[chain]] ^ parity[chain];
            if (scan_out[chain] !== expected) begin
              if (errors[phase][chain] == 0) begin
                first_error[phase][chain] = t - length[chain];
              end
              errors[phase][chain] = errors[phase][chain] + 1;
            end
          end
        end
        #(shift_period / 4) clock = 1'b1;
        #(shift_period / 2) clock = 1'b0;
      end
    end
  endtask

  initial begin
    if (!$value$plusargs("chains=%s", table_path)) begin
      $display("SCAN FAIL: no +chains=FILE");
      $finish;
    end
    file = $fopen(table_path, "r");
    if (file == 0) begin
      $display("SCAN FAIL: cannot open %0s", table_path);
      $finish;
    end
    chains = 0;
    longest = 0;
    fields = $fscanf(file, "%s %d %d %d\n", level, position, flops, inverted);
    while (fields == 4) begin
      if (position != chains || position >= MAX_CHAINS) begin
        $display("SCAN FAIL: chain table line for position %0d out of order", position);
        $finish;
      end
      length[position] = flops;
      parity[position] = inverted[0];
      if (flops > longest) begin
        longest = flops;
      end
      chains = chains + 1;
      fields = $fscanf(file, "%s %d %d %d\n", level, position, flops, inverted);
    end
    $fclose(file);
    if (chains != CHAINS) begin
      $display("SCAN FAIL: %0d chains in the table, %0d scan_in bits at the netlist", chains, CHAINS);
      $finish;
    end
    cycles = longest + COMPARED;
    if (cycles > MAX_CYCLES) begin
      $display("SCAN FAIL: chains of %0d flops are longer than the bench allows", longest);
      $finish;
    end

    // TESTER TIMING
    // +shift_period and +scan_en_lead exist to break the scan_en protocol on purpose.
    if (!$value$plusargs("shift_period=%f", shift_period)) begin
      shift_period = PERIOD;
    end
    if (!$value$plusargs("scan_en_lead=%f", scan_en_lead)) begin
      scan_en_lead = 1.5 * shift_period;
    end
    seed = 20260101;

    // LOAD
    phase = 0;
    make_streams;
    shift;

    // CAPTURE
    // scan_en falls as the last shift cycle ends and rises as the capture cycle ends. The tester
    // cycle after each switch has no clock pulse, so the next rising edge comes one and a half
    // shift periods after the switch.
    scan_en = 1'b0;
    #(scan_en_lead) clock = 1'b1;
    #(shift_period / 2) clock = 1'b0;
    scan_en = 1'b1;
    #(shift_period);

    // RELOAD
    // The capture leaves unknown values in the chains, so a second stream flushes them and is
    // compared as the first was. What it shifts out first is compared with the load as one more
    // shift pulse would have left it, which is what the capture pulse gives if scan_en never
    // reached the flops.
    for (chain = 0; chain < chains; chain = chain + 1) begin
      loaded[chain] = stream[chain];
      changed[chain] = 0;
    end
    phase = 1;
    make_streams;
    shift;

    // RESULT
    failed = 0;
    for (chain = 0; chain < chains; chain = chain + 1) begin
      if (errors[0][chain] != 0 || errors[1][chain] != 0) begin
        $display("chain %0d: %0d flops, parity %0d: %0d and %0d of %0d bits wrong before and after capture, first at positions %0d and %0d",
                 chain, length[chain], parity[chain], errors[0][chain], errors[1][chain],
                 cycles - length[chain], first_error[0][chain], first_error[1][chain]);
        failed = failed + 1;
      end else begin
        $display("chain %0d: %0d flops, parity %0d: %0d bits as shifted in before capture and %0d after",
                 chain, length[chain], parity[chain], cycles - length[chain], cycles - length[chain]);
      end
    end
    if (failed != 0) begin
      $display("SCAN FAIL: %0d of %0d chains", failed, chains);
    end
    changed_flops = 0;
    flops_in_chains = 0;
    for (chain = 0; chain < chains; chain = chain + 1) begin
      changed_flops = changed_flops + changed[chain];
      flops_in_chains = flops_in_chains + length[chain] - 1;
    end
    if (changed_flops == 0) begin
      $display("SCAN FAIL: the capture shifted all %0d flops compared, as if scan_en had stayed high",
               flops_in_chains);
      failed = failed + 1;
    end else begin
      $display("capture: %0d of %0d flops compared differ from one more shift", changed_flops,
               flops_in_chains);
    end
    if (switches_pending != 0) begin
      $display("SCAN FAIL: scan_en switched at %0.3f ns and no rising clock edge followed", switch_time);
    end else if (switches_checked == 0) begin
      $display("SCAN FAIL: scan_en never switched, 0 transitions checked");
    end else begin
      $display("scan_en: %0d transitions checked at the %0.3f ns shift period, the closest %0.3f ns before a rising clock edge",
               switches_checked, PERIOD, closest_lead);
      if (failed == 0) begin
        $display("SCAN PASS: %0d chains, %0d shift cycles before and after one capture, %0d scan_en transitions checked",
                 chains, cycles, switches_checked);
      end
    end
    $finish;
  end

endmodule
