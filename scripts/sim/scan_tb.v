// Shifts a stream through every scan chain of a netlist and checks it at scan_out.
`timescale 1ns/1ps
module scan_tb;

  localparam MAX_CHAINS = 64;
  localparam MAX_CYCLES = 8192;
  localparam PERIOD = 10.0;                   // shift at 100 MHz
  localparam COMPARED = 68;                   // bits checked on every chain

  reg                   clock = 1'b0;
  reg  [MAX_CHAINS-1:0] scan_in = 0;
  wire [MAX_CHAINS-1:0] scan_out;

  `include "dut.vh"

  always #(PERIOD / 2) clock = ~clock;

  // CHAIN TABLE
  // One line per chain from the trace: level, position, length in flops, inversion parity.
  integer               length [0:MAX_CHAINS-1];
  reg                   parity [0:MAX_CHAINS-1];
  reg  [MAX_CYCLES-1:0] stream [0:MAX_CHAINS-1];
  integer               errors [0:MAX_CHAINS-1];
  integer               first_error [0:MAX_CHAINS-1];
  integer               chains;
  integer               longest;
  integer               cycles;
  integer               failed;
  integer               file;
  integer               fields;
  integer               position;
  integer               flops;
  integer               inverted;
  integer               seed;
  integer               chain;
  integer               t;
  reg   [8*64:1]        level;
  reg   [8*256:1]       table_path;
  reg                   expected;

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

    // STREAMS
    // Every chain starts with 0011, so that a shift by one or an inversion cannot pass, and goes
    // on with its own random bits.
    seed = 20260101;
    for (chain = 0; chain < chains; chain = chain + 1) begin
      stream[chain] = 0;
      stream[chain][2] = 1'b1;
      stream[chain][3] = 1'b1;
      for (t = 4; t < cycles; t = t + 1) begin
        stream[chain][t] = $random(seed);
      end
      errors[chain] = 0;
      first_error[chain] = -1;
    end

    // SHIFT
    // Inputs change at the falling edge, and scan_out is sampled a quarter period later. Before
    // its first flop is reached a chain shows the random start state, so it is compared from
    // the cycle equal to its length.
    for (t = 0; t < cycles; t = t + 1) begin
      @(negedge clock);
      for (chain = 0; chain < chains; chain = chain + 1) begin
        scan_in[chain] = stream[chain][t];
      end
      #(PERIOD / 4);
      for (chain = 0; chain < chains; chain = chain + 1) begin
        if (t >= length[chain]) begin
          expected = stream[chain][t - length[chain]] ^ parity[chain];
          if (scan_out[chain] !== expected) begin
            if (errors[chain] == 0) begin
              first_error[chain] = t - length[chain];
            end
            errors[chain] = errors[chain] + 1;
          end
        end
      end
    end

    // RESULT
    failed = 0;
    for (chain = 0; chain < chains; chain = chain + 1) begin
      if (errors[chain] != 0) begin
        $display("chain %0d: %0d flops, parity %0d: %0d of %0d bits wrong, first at position %0d",
                 chain, length[chain], parity[chain], errors[chain], cycles - length[chain],
                 first_error[chain]);
        failed = failed + 1;
      end else begin
        $display("chain %0d: %0d flops, parity %0d: %0d bits as shifted in", chain, length[chain],
                 parity[chain], cycles - length[chain]);
      end
    end
    if (failed != 0) begin
      $display("SCAN FAIL: %0d of %0d chains", failed, chains);
    end else begin
      $display("SCAN PASS: %0d chains, %0d shift cycles", chains, cycles);
    end
    $finish;
  end

endmodule
