// Short per-tenant event counters, sent to the top one at a time on stat_pull.
module qos_stat #(
  parameter TENANTS = 16
) (
  input                    clk,
  input                    rst,

  // PULL FROM THE TOP
  input                    stat_pull,
  output reg               stat_valid,
  output reg [4:0]         stat_tenant,
  output reg [1:0]         stat_counter,
  output reg [9:0]         stat_value,

  // EVENTS
  input                    sent_valid,
  input  [4:0]             sent_tenant,
  input                    beat_valid,
  input  [4:0]             beat_tenant,
  input  [TENANTS-1:0]     hold_cap,
  input  [TENANTS-1:0]     hold_link
);

  localparam integer FINAL = 4 * TENANTS - 1;

  function [9:0] select_value;
    input [40*TENANTS-1:0] values;
    input [4*TENANTS-1:0]  onehot;
    integer i;
    begin
      select_value = 10'd0;
      for (i = 0; i < 4 * TENANTS; i = i + 1) begin
        select_value = select_value | (values[10*i +: 10] & {10{onehot[i]}});
      end
    end
  endfunction

  reg                 pull;
  reg [6:0]           index;                // {tenant, counter} sent next
  reg [4*TENANTS-1:0] turn;                 // index as one-hot, for the flush and the read

  always @(posedge clk) begin
    if (rst) begin
      pull <= 1'b0;
    end else begin
      pull <= stat_pull;
    end
  end

  // COUNTERS
  // A counter that is sent restarts from this cycle's event, so no event is lost.
  wire [40*TENANTS-1:0] values;

  genvar t;
  genvar c;
  generate
    for (t = 0; t < TENANTS; t = t + 1) begin : tenant
      wire [3:0] event_hit;

      assign event_hit[0] = sent_valid & (sent_tenant == t);
      assign event_hit[1] = beat_valid & (beat_tenant == t);
      assign event_hit[2] = hold_cap[t];
      assign event_hit[3] = hold_link[t];

      for (c = 0; c < 4; c = c + 1) begin : counter
        reg [9:0] value;

        wire flush = pull & turn[4*t+c];

        always @(posedge clk) begin
          if (rst) begin
            value <= 10'd0;
          end else if (flush) begin
            value <= {9'd0, event_hit[c]};
          end else if (event_hit[c] && value != 10'h3ff) begin
            value <= value + 10'd1;
          end
        end

        assign values[10*(4*t+c) +: 10] = value;
      end
    end
  endgenerate

  // SEND
  always @(posedge clk) begin
    if (rst) begin
      index        <= 7'd0;
      turn         <= {{(4*TENANTS-1){1'b0}}, 1'b1};
      stat_valid   <= 1'b0;
      stat_tenant  <= 5'd0;
      stat_counter <= 2'd0;
      stat_value   <= 10'd0;
    end else begin
      stat_valid <= pull;
      if (pull) begin
        index        <= (index == FINAL[6:0]) ? 7'd0 : index + 7'd1;
        turn         <= {turn[4*TENANTS-2:0], turn[4*TENANTS-1]};
        stat_tenant  <= index[6:2];
        stat_counter <= index[1:0];
        stat_value   <= select_value(values, turn);
      end
    end
  end

endmodule
