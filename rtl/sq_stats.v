// Statistics store that adds the partitions' counter flushes into two 256x32 macros.
module sq_stats (
  input             clk,
  input             rst,

  // PARTITION COUNTERS
  output reg [3:0]  stat_pull,
  input      [3:0]  stat_valid,
  input      [19:0] stat_tenant,
  input      [7:0]  stat_counter,
  input      [39:0] stat_value,

  // CONFIGURATION READ
  input             read,
  input      [1:0]  read_part,
  input      [4:0]  read_tenant,
  input      [1:0]  read_counter,
  output reg        read_done,
  output reg [31:0] read_data,

  // MEMORY BIST
  input             test_sel,
  input             test_ce,
  input             test_we,
  input      [7:0]  test_addr,
  input             test_bit,
  output     [63:0] test_rdata
);

  // CLEAR AND PULL SCHEDULE
  reg       clearing;
  reg [7:0] clear_addr;
  reg [2:0] slot;

  always @(posedge clk) begin
    if (rst) begin
      clearing <= 1'b1;
      clear_addr <= 8'd0;
      slot <= 3'd0;
      stat_pull <= 4'd0;
    end else begin
      if (clearing) begin
        clear_addr <= clear_addr + 8'd1;
        clearing <= (clear_addr != 8'hff);
      end else begin
        slot <= slot + 3'd1;
      end
      stat_pull[0] <= ~clearing & (slot == 3'd0);
      stat_pull[1] <= ~clearing & (slot == 3'd2);
      stat_pull[2] <= ~clearing & (slot == 3'd4);
      stat_pull[3] <= ~clearing & (slot == 3'd6);
    end
  end

  // FLUSH ARRIVAL
  // Flushes are taken into flops as they arrive, because the path from the farthest partition
  // crosses most of the die.
  reg [3:0]  flush_valid;
  reg [19:0] flush_tenant;
  reg [7:0]  flush_counter;
  reg [39:0] flush_value;

  always @(posedge clk) begin
    if (rst) begin
      flush_valid <= 4'd0;
    end else begin
      flush_valid <= stat_valid;
    end
    flush_tenant <= stat_tenant;
    flush_counter <= stat_counter;
    flush_value <= stat_value;
  end

  // FLUSH REGISTER
  // Pulls are two cycles apart and answered after a fixed delay, so at most one flush
  // arrives per cycle and a single register takes it from whichever partition sent it.
  reg       update;
  reg [1:0] update_part;
  reg [4:0] update_tenant;
  reg [1:0] update_counter;
  reg [9:0] update_value;

  always @(posedge clk) begin
    if (rst) begin
      update <= 1'b0;
    end else begin
      update <= |flush_valid;
    end
  end

  integer flush_index;

  always @(posedge clk) begin
    update_part <= {flush_valid[3] | flush_valid[2], flush_valid[3] | flush_valid[1]};
    update_tenant <= 5'd0;
    update_counter <= 2'd0;
    update_value <= 10'd0;
    for (flush_index = 0; flush_index < 4; flush_index = flush_index + 1) begin
      if (flush_valid[flush_index]) begin
        update_tenant <= flush_tenant[5*flush_index +: 5];
        update_counter <= flush_counter[2*flush_index +: 2];
        update_value <= flush_value[10*flush_index +: 10];
      end
    end
  end

  wire       update_macro = update_counter[1] ^ update_part[0];
  wire [7:0] update_addr = {update_part, update_tenant, update_counter[0]};

  // CONFIGURATION READ
  reg       cfg_pend;
  reg       cfg_macro;
  reg [7:0] cfg_addr;
  reg       cfg_wait;

  wire [1:0]  update_read;
  reg  [1:0]  write_pend;
  wire [63:0] ram_rdata;

  wire cfg_go = cfg_pend & ~clearing & ~update_read[cfg_macro] & ~write_pend[cfg_macro];

  always @(posedge clk) begin
    if (rst) begin
      cfg_pend <= 1'b0;
      cfg_wait <= 1'b0;
      read_done <= 1'b0;
    end else begin
      if (read) begin
        cfg_pend <= 1'b1;
      end else if (cfg_go) begin
        cfg_pend <= 1'b0;
      end
      cfg_wait <= cfg_go;
      read_done <= cfg_wait;
    end
  end

  always @(posedge clk) begin
    if (read) begin
      cfg_macro <= read_counter[1] ^ read_part[0];
      cfg_addr <= {read_part, read_tenant, read_counter[0]};
    end
    if (cfg_wait) begin
      read_data <= cfg_macro ? ram_rdata[63:32] : ram_rdata[31:0];
    end
  end

  // CHECKS
  // Flops start random, so rst can pulse on its own before the reset pipeline has filled.
  // The checks start once rst has been high for eight cycles running, longer than that
  // pipeline, by which time every partition has been reset as well.
  reg [2:0] reset_run;
  reg       reset_seen;

  initial begin
    reset_run = 3'd0;
    reset_seen = 1'b0;
  end

  always @(posedge clk) begin
    reset_run <= rst ? reset_run + 3'd1 : 3'd0;
    if (rst & (reset_run == 3'd7)) begin
      reset_seen <= 1'b1;
    end
  end

  always @(posedge clk) begin
    flush_single: assert (~reset_seen | rst | ((stat_valid & (stat_valid - 4'd1)) == 4'd0));
  end

  // MACROS
  // A flush reads its entry in one cycle and writes the sum in the next.
  genvar macro;
  genvar bit_index;
  generate
    for (macro = 0; macro < 2; macro = macro + 1) begin : g_ram
      reg [7:0] write_addr;
      reg [9:0] write_value;

      assign update_read[macro] = update & (update_macro == macro);

      always @(posedge clk) begin
        if (rst) begin
          write_pend[macro] <= 1'b0;
        end else begin
          write_pend[macro] <= update_read[macro];
        end
      end

      always @(posedge clk) begin
        if (update_read[macro]) begin
          write_addr <= update_addr;
          write_value <= update_value;
        end
      end

      // The sum must reach the macro in the cycle of its read, so the adder is built for
      // the macro's late read data. Bits 9 to 5 are added for both carries from bits 4 to 0,
      // and above bit 9 the count only takes the carry, through a prefix of ones instead of
      // a ripple chain.
      wire [31:0] count = ram_rdata[32*macro +: 32];
      wire [5:0]  low_sum = {1'b0, count[4:0]} + {1'b0, write_value[4:0]};
      wire [5:0]  mid_sum = {1'b0, count[9:5]} + {1'b0, write_value[9:5]};
      wire [5:0]  mid_carried = {1'b0, count[9:5]} + {1'b0, write_value[9:5]} + 6'd1;
      wire [5:0]  mid = low_sum[5] ? mid_carried : mid_sum;
      wire        carry = mid[5];
      wire [31:0] sum;

      assign sum[9:0] = {mid[4:0], low_sum[4:0]};
      for (bit_index = 10; bit_index < 32; bit_index = bit_index + 1) begin : g_carry
        if (bit_index == 10) begin : g_first
          assign sum[bit_index] = count[bit_index] ^ carry;
        end else begin : g_next
          assign sum[bit_index] = count[bit_index] ^ (carry & (&count[bit_index-1:10]));
        end
      end

      wire cfg_here = cfg_go & (cfg_macro == macro);
      wire ram_ce = ~rst & (clearing | update_read[macro] | write_pend[macro] | cfg_here);
      wire ram_we = clearing | write_pend[macro];
      wire [7:0] ram_addr = clearing ? clear_addr :
                            write_pend[macro] ? write_addr :
                            update_read[macro] ? update_addr : cfg_addr;
      wire [31:0] ram_wdata = clearing ? 32'd0 : sum;

      qos_ram_256x32 u_ram (
        .clk       (clk),
        .ce        (ram_ce),
        .we        (ram_we),
        .addr      (ram_addr),
        .wdata     (ram_wdata),
        .rdata     (ram_rdata[32*macro +: 32]),
        .test_sel  (test_sel),
        .test_ce   (test_ce),
        .test_we   (test_we),
        .test_addr (test_addr),
        .test_bit  (test_bit)
      );

      always @(posedge clk) begin
        assert (~reset_seen | rst | ~(update_read[macro] & write_pend[macro]));
      end
    end
  endgenerate

  assign test_rdata = ram_rdata;

endmodule
