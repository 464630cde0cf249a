// Resets a netlist from an unknown state and checks that its control outputs are known.
`timescale 1ns/1ps
module reset_tb;

  localparam HOLD = 20;                       // lclk cycles with both resets low
  localparam CHECK_FROM = 10;                 // reset cycle from which outputs must be known
  localparam AFTER = 300;                     // cycles checked after the resets rise

  reg lclk = 1'b0;
  reg rclk = 1'b0;
  reg lrst_n = 1'b0;
  reg rrst_n = 1'b0;

  `include "dut.vh"

  // CLOCKS
  // rclk starts a quarter period late, so that its edges never meet those of lclk at first.
  always #0.5 lclk = ~lclk;

  initial begin
    #0.25;
    forever #0.4545 rclk = ~rclk;
  end

  // CHECK
  // Outputs are sampled at the falling edge of lclk, half a cycle after they change.
  integer cycle;
  integer unknown;
  integer index;
  reg     reported [0:OBSERVED-1];

  initial begin
    unknown = 0;
    for (index = 0; index < OBSERVED; index = index + 1) begin
      reported[index] = 1'b0;
    end
    for (cycle = 0; cycle < HOLD + AFTER; cycle = cycle + 1) begin
      @(negedge lclk);
      if (cycle == HOLD) begin
        lrst_n = 1'b1;
        rrst_n = 1'b1;
      end
      if (cycle >= CHECK_FROM) begin
        for (index = 0; index < OBSERVED; index = index + 1) begin
          if (observed[index] !== 1'b0 && observed[index] !== 1'b1) begin
            unknown = unknown + 1;
            if (!reported[index]) begin
              $display("%0s is %b in cycle %0d (%0s)", observed_name[index], observed[index], cycle,
                       cycle < HOLD ? "in reset" : "after reset");
              reported[index] = 1'b1;
            end
          end
        end
      end
    end
    if (unknown != 0) begin
      $display("RESET X FAIL: %0d unknown samples of %0d control outputs", unknown, OBSERVED);
    end else begin
      $display("RESET X PASS: %0d control outputs known from reset cycle %0d to %0d cycles after reset",
               OBSERVED, CHECK_FROM, AFTER);
    end
    $finish;
  end

endmodule
