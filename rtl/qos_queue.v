// Per-tenant request queues in the queue regfile, with each entry's kind and length in flops.
module qos_queue #(
  parameter TENANTS = 16
) (
  input                    clk,
  input                    rst,

  // ENQUEUE
  input                    enq_valid,
  input  [4:0]             enq_tenant,
  input  [1:0]             enq_kind,
  input                    enq_two,
  input  [63:0]            enq_data,

  // PICK
  input                    pop_valid,
  input  [TENANTS-1:0]     pop_grant,
  output [63:0]            head_data,          // the popped entry, one cycle after the pick

  // QUEUE STATE
  output [TENANTS*4-1:0]   queue_count,
  output [TENANTS*3-1:0]   head_meta,
  output [TENANTS*3-1:0]   next_meta,

  // BIST
  input                    test_sel,
  input                    test_ce,
  input                    test_we,
  input  [7:0]             test_addr,
  input                    test_bit
);

  localparam integer QDEPTH = 128 / TENANTS;
  localparam integer PW     = $clog2(QDEPTH);

  function [6:0] merge;
    input [TENANTS*7-1:0] terms;
    integer i;
    begin
      merge = 7'd0;
      for (i = 0; i < TENANTS; i = i + 1) begin
        merge = merge | terms[7*i +: 7];
      end
    end
  endfunction

  wire [TENANTS*7-1:0] read_terms;
  wire [TENANTS*7-1:0] write_terms;

  // TENANT QUEUES
  genvar t;
  generate
    for (t = 0; t < TENANTS; t = t + 1) begin : tenant
      localparam integer BASE = t * QDEPTH;
      localparam integer LAST = QDEPTH - 1;

      reg [3:0]          count;
      reg [PW-1:0]       head;
      reg [PW-1:0]       tail;
      reg [QDEPTH*3-1:0] slots;             // {two, kind} of every entry

      wire push = enq_valid & (enq_tenant == t);
      wire pop  = pop_grant[t];

      wire [PW-1:0] head_step = (head == LAST[PW-1:0]) ? {PW{1'b0}} : head + 1'b1;
      wire [PW-1:0] tail_step = (tail == LAST[PW-1:0]) ? {PW{1'b0}} : tail + 1'b1;

      always @(posedge clk) begin
        if (rst) begin
          count <= 4'd0;
          head  <= {PW{1'b0}};
          tail  <= {PW{1'b0}};
        end else begin
          count <= count + {3'd0, push} - {3'd0, pop};
          if (push) begin
            tail <= tail_step;
          end
          if (pop) begin
            head <= head_step;
          end
        end
      end

      // Each entry is written at a constant offset, because a store at a variable offset
      // simulates wrongly in the design as Yosys flattens it.
      integer entry;

      always @(posedge clk) begin
        for (entry = 0; entry < QDEPTH; entry = entry + 1) begin
          if (push && tail == entry[PW-1:0]) begin
            slots[3*entry +: 3] <= {enq_two, enq_kind};
          end
        end
      end

      assign queue_count[4*t +: 4] = count;
      assign head_meta[3*t +: 3]   = slots[3*head +: 3];
      assign next_meta[3*t +: 3]   = slots[3*head_step +: 3];

      assign read_terms[7*t +: 7]  = pop ? BASE[6:0] + {{(7-PW){1'b0}}, head} : 7'd0;
      assign write_terms[7*t +: 7] = push ? BASE[6:0] + {{(7-PW){1'b0}}, tail} : 7'd0;
    end
  endgenerate

  // QUEUE REGFILE
  qos_rf_128x64 regfile (
    .clk       (clk),
    .wen       (enq_valid),
    .waddr     (merge(write_terms)),
    .wdata     (enq_data),
    .ren       (pop_valid),
    .raddr     (merge(read_terms)),
    .rdata     (head_data),
    .test_sel  (test_sel),
    .test_ce   (test_ce),
    .test_we   (test_we),
    .test_addr (test_addr),
    .test_bit  (test_bit)
  );

endmodule
