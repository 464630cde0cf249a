// Runs the memory BIST of a netlist after reset and checks bist_fail against +fail.
`timescale 1ns/1ps
module bist_tb;

  localparam RESET_CYCLES = 20;
  localparam START_AFTER = 10;                // cycles from the end of reset to bist_start
  localparam LIMIT = 8000;                    // cycles allowed for BIST to finish
  localparam SETTLE = 50;                     // cycles bist_done and bist_fail must then hold

  reg lclk = 1'b0;
  reg rclk = 1'b0;
  reg lrst_n = 1'b0;
  reg rrst_n = 1'b0;
  reg bist_start = 1'b0;

  `include "dut.vh"

  // CLOCKS
  always #0.5 lclk = ~lclk;

  initial begin
    #0.25;
    forever #0.4545 rclk = ~rclk;
  end

  // SEQUENCE
  // Inputs change at the falling edge of lclk and outputs are read there.
  integer   cycle;
  integer   finished;
  integer   errors;
  reg [7:0] expected;
  reg [7:0] seen;

  initial begin
    if (!$value$plusargs("fail=%h", expected)) begin
      $display("BIST FAIL: no +fail=HEX");
      $finish;
    end
    errors = 0;
    finished = -1;
    repeat (RESET_CYCLES) @(negedge lclk);
    lrst_n = 1'b1;
    rrst_n = 1'b1;
    repeat (START_AFTER) @(negedge lclk);
    bist_start = 1'b1;
    for (cycle = 0; cycle < LIMIT && finished < 0; cycle = cycle + 1) begin
      @(negedge lclk);
      if (bist_done === 1'b1) begin
        finished = cycle;
      end else if (bist_done !== 1'b0) begin
        $display("bist_done is %b in cycle %0d after bist_start", bist_done, cycle);
        errors = errors + 1;
      end
    end
    if (finished < 0) begin
      $display("BIST FAIL: bist_done not seen within %0d cycles of bist_start", LIMIT);
      $finish;
    end

    // RESULT
    // bist_fail is read as soon as bist_done rises and must then hold with it.
    seen = bist_fail;
    for (cycle = 0; cycle < SETTLE; cycle = cycle + 1) begin
      @(negedge lclk);
      if (bist_done !== 1'b1 || bist_fail !== seen[$bits(bist_fail)-1:0]) begin
        $display("bist_done %b, bist_fail %b in cycle %0d after bist_done", bist_done, bist_fail, cycle);
        errors = errors + 1;
      end
    end
    if (^seen[$bits(bist_fail)-1:0] === 1'bx) begin
      $display("bist_fail is %b at bist_done", seen[$bits(bist_fail)-1:0]);
      errors = errors + 1;
    end else if (seen[$bits(bist_fail)-1:0] !== expected[$bits(bist_fail)-1:0]) begin
      $display("bist_fail is %b, expected %b", seen[$bits(bist_fail)-1:0], expected[$bits(bist_fail)-1:0]);
      errors = errors + 1;
    end
    if (errors != 0) begin
      $display("BIST FAIL: %0d errors, bist_done %0d cycles after bist_start", errors, finished);
    end else begin
      $display("BIST PASS: bist_done %0d cycles after bist_start, bist_fail %b as expected", finished,
               seen[$bits(bist_fail)-1:0]);
    end
    $finish;
  end

endmodule
