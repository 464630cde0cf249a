// TX flit and configuration request registers, loaded from the queue head after a pick.
module qos_tx (
  input          clk,
  input          rst,
  input          rst_next,              // rst of the next cycle: clears ucie_tx_valid with it
  input          scan_en,

  // PICK
  input          pick_valid,
  input  [6:0]   pick_tag,
  input  [4:0]   pick_tenant,
  input  [1:0]   pick_kind,
  input          pick_two,
  /* verilator lint_off UNUSEDSIGNAL */
  input  [63:0]  head_data,                  // bits [63:53] are always zero
  /* verilator lint_on UNUSEDSIGNAL */

  // ISSUE TO THE TAG CONTEXT AND ORDER LISTS
  output         iss_valid,
  output [6:0]   iss_tag,
  output [4:0]   iss_tenant,
  output [1:0]   iss_kind,
  output         iss_two,
  output [7:0]   iss_len,
  output [7:0]   iss_id,

  // ADAPTER TX
  output reg     ucie_tx_valid,
  output [255:0] ucie_tx_data,

  // CONFIGURATION REQUEST
  output reg        cfg_req_valid,
  output reg [6:0]  cfg_req_tag,
  output reg        cfg_req_write,
  output reg [11:0] cfg_req_addr,
  output reg [31:0] cfg_req_wdata,

  // STATISTICS
  output         sent_valid,
  output [4:0]   sent_tenant
);

  localparam KIND_READ = 2'd0;
  localparam KIND_CFG  = 2'd1;

  // ISSUE STAGE
  reg       issue_valid;
  reg [6:0] issue_tag;
  reg [4:0] issue_tenant;
  reg [1:0] issue_kind;
  reg       issue_two;

  always @(posedge clk) begin
    if (rst) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= pick_valid;
    end
  end

  // Loaded in every cycle, so that the late pick is not an enable on this path
  always @(posedge clk) begin
    issue_tag    <= pick_tag;
    issue_tenant <= pick_tenant;
    issue_kind   <= pick_kind;
    issue_two    <= pick_two;
  end

  wire issue_read = issue_valid & (issue_kind == KIND_READ);
  wire issue_cfg  = issue_valid & (issue_kind == KIND_CFG);

  assign iss_valid  = issue_valid;
  assign iss_tag    = issue_tag;
  assign iss_tenant = issue_tenant;
  assign iss_kind   = issue_kind;
  assign iss_two    = issue_two;
  assign iss_len    = head_data[15:8];
  assign iss_id     = head_data[7:0];

  assign sent_valid  = issue_read;
  assign sent_tenant = issue_tenant;

  // TX FLIT REGISTER
  wire tx_clk;

  qos_icg tx_gate (
    .clk     (clk),
    .en      (issue_read),
    .scan_en (scan_en),
    .gclk    (tx_clk)
  );

  reg [6:0]  flit_tag;
  reg        flit_two;
  reg [4:0]  flit_tenant;
  reg [42:0] flit_line;                      // ARADDR[47:5]

  always @(posedge tx_clk) begin
    flit_tag    <= issue_tag;
    flit_two    <= issue_two;
    flit_tenant <= issue_tenant;
    flit_line   <= head_data[50:8];
  end

  always @(posedge clk) begin
    if (rst | rst_next) begin
      ucie_tx_valid <= 1'b0;
    end else begin
      ucie_tx_valid <= issue_read;
    end
  end

  assign ucie_tx_data = {176'd0, flit_line, 5'd0, 11'd0, flit_tenant, 4'd0, flit_two, flit_tag, 4'h1};

  // CONFIGURATION REQUEST REGISTER
  wire cfg_clk;

  qos_icg cfg_gate (
    .clk     (clk),
    .en      (issue_cfg),
    .scan_en (scan_en),
    .gclk    (cfg_clk)
  );

  always @(posedge cfg_clk) begin
    cfg_req_tag   <= issue_tag;
    cfg_req_wdata <= head_data[39:8];
    cfg_req_addr  <= head_data[51:40];
    cfg_req_write <= head_data[52];
  end

  always @(posedge clk) begin
    if (rst) begin
      cfg_req_valid <= 1'b0;
    end else begin
      cfg_req_valid <= issue_cfg;
    end
  end

endmodule
