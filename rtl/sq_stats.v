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

  // FLUSH INPUT REGISTERS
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
  end

  genvar part;
  generate
    for (part = 0; part < 4; part = part + 1) begin : g_flush
      always @(posedge clk) begin
        if (stat_valid[part]) begin
          flush_tenant[5*part +: 5] <= stat_tenant[5*part +: 5];
          flush_counter[2*part +: 2] <= stat_counter[2*part +: 2];
          flush_value[10*part +: 10] <= stat_value[10*part +: 10];
        end
      end
    end
  endgenerate

  // UPDATE SELECT
  // Pulls are two cycles apart and answered after a fixed delay, so at most one flush
  // arrives per cycle and each macro sees at most one every two cycles.
  wire       update = |flush_valid;
  wire [1:0] update_part = {flush_valid[3] | flush_valid[2], flush_valid[3] | flush_valid[1]};
  wire [4:0] update_tenant = flush_tenant[5*update_part +: 5];
  wire [1:0] update_counter = flush_counter[2*update_part +: 2];
  wire [9:0] update_value = flush_value[10*update_part +: 10];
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
      read_data <= ram_rdata[32*cfg_macro +: 32];
    end
  end

  // MACROS
  // A flush reads its entry in one cycle and writes the sum in the next.
  genvar macro;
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

      wire cfg_here = cfg_go & (cfg_macro == macro);
      wire ram_ce = ~rst & (clearing | update_read[macro] | write_pend[macro] | cfg_here);
      wire ram_we = clearing | write_pend[macro];
      wire [7:0] ram_addr = clearing ? clear_addr :
                            write_pend[macro] ? write_addr :
                            update_read[macro] ? update_addr : cfg_addr;
      wire [31:0] ram_wdata = clearing ? 32'd0 : ram_rdata[32*macro +: 32] + {22'd0, write_value};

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
        flush_spacing: assert (rst | ~(update_read[macro] & write_pend[macro]));
      end
    end
  endgenerate

  assign test_rdata = ram_rdata;

  always @(posedge clk) begin
    flush_single: assert (rst | ((flush_valid & (flush_valid - 4'd1)) == 4'd0));
  end

endmodule
