// March C- memory BIST over the macros of one level.
module qos_bist #(
  parameter ADDR_BITS  = 7,             // addresses swept, the deepest macro's
  parameter DATA_BITS  = 1152,          // read data of all macros, in groups of 32 bits
  parameter SHORT_BITS = 1024           // low part of the read data from macros of half the depth
) (
  input                  clk,
  input                  rst,
  input                  start,
  output reg             done,
  output reg             fail,

  // TEST BUS
  output reg             test_sel,
  output                 test_ce,
  output                 test_we,
  output [7:0]           test_addr,
  output                 test_bit,
  input  [DATA_BITS-1:0] test_rdata
);

  localparam GROUPS = DATA_BITS / 32;

  // MARCH ELEMENTS
  // 0 up w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1, 4 down r1 w0, 5 up r0
  reg [2:0]           element;
  reg [ADDR_BITS-1:0] address;
  reg                 phase;               // write half of a read-write element
  reg [1:0]           drain;               // cycles until the last compare is in

  wire write_only = element == 3'd0;
  wire read_only  = element == 3'd5;
  wire descending = (element == 3'd3) | (element == 3'd4);
  wire read_value = (element == 3'd2) | (element == 3'd4);
  wire is_write   = write_only | (~read_only & phase);
  wire address_done = write_only | read_only | phase;
  wire [ADDR_BITS-1:0] last_address  = descending ? {ADDR_BITS{1'b0}} : {ADDR_BITS{1'b1}};
  wire [ADDR_BITS-1:0] first_address = ((element == 3'd2) | (element == 3'd3)) ? {ADDR_BITS{1'b1}} : {ADDR_BITS{1'b0}};

  always @(posedge clk) begin
    if (rst) begin
      test_sel <= 1'b0;
      element  <= 3'd0;
      address  <= {ADDR_BITS{1'b0}};
      phase    <= 1'b0;
    end else if (!test_sel) begin
      if (start && !done && drain == 2'd0) begin
        test_sel <= 1'b1;
      end
    end else if (!address_done) begin
      phase <= 1'b1;
    end else begin
      phase <= 1'b0;
      if (address != last_address) begin
        address <= descending ? address - 1'b1 : address + 1'b1;
      end else if (element == 3'd5) begin
        test_sel <= 1'b0;
      end else begin
        element <= element + 3'd1;
        address <= first_address;
      end
    end
  end

  // TEST BUS
  generate
    if (ADDR_BITS < 8) begin : narrow
      assign test_addr = {{(8-ADDR_BITS){1'b0}}, address};
    end else begin : full
      assign test_addr = address;
    end
  endgenerate

  assign test_ce  = test_sel;
  assign test_we  = is_write;
  assign test_bit = ~read_value & ~write_only;

  // EXPECTED DATA
  // A macro of half the depth sees every word twice in one sweep. On the second visit it
  // holds what this element wrote on the first, so that is the value expected.
  wire second_visit  = descending ? ~address[ADDR_BITS-1] : address[ADDR_BITS-1];
  reg  check;
  reg  expect_full;
  reg  expect_short;

  always @(posedge clk) begin
    if (rst) begin
      check <= 1'b0;
    end else begin
      check <= test_sel & ~is_write;
    end
  end

  always @(posedge clk) begin
    expect_full  <= read_value;
    expect_short <= (second_visit & ~read_only) ? ~read_value : read_value;
  end

  // COMPARE
  reg [GROUPS-1:0] mismatch;

  genvar g;
  generate
    for (g = 0; g < GROUPS; g = g + 1) begin : compare
      wire expected = (32 * g < SHORT_BITS) ? expect_short : expect_full;

      always @(posedge clk) begin
        if (rst) begin
          mismatch[g] <= 1'b0;
        end else begin
          mismatch[g] <= check & |(test_rdata[32*g +: 32] ^ {32{expected}});
        end
      end
    end
  endgenerate

  // RESULT
  always @(posedge clk) begin
    if (rst) begin
      drain <= 2'd0;
      done  <= 1'b0;
      fail  <= 1'b0;
    end else begin
      if (test_sel && address_done && address == last_address && element == 3'd5) begin
        drain <= 2'd3;
      end else if (drain != 2'd0) begin
        drain <= drain - 2'd1;
      end
      if (drain == 2'd1) begin
        done <= 1'b1;
      end
      if (|mismatch) begin
        fail <= 1'b1;
      end
    end
  end

endmodule
