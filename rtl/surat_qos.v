// Top level of surat-qos around its four partitions.
module surat_qos (
  // MODULE 0 NOC AR
  input            noc0_ar_valid,
  output           noc0_ar_ready,
  input  [7:0]     noc0_ar_id,
  input  [47:0]    noc0_ar_addr,
  input  [7:0]     noc0_ar_len,
  input  [2:0]     noc0_ar_size,
  input  [1:0]     noc0_ar_burst,

  // MODULE 0 NOC R
  output           noc0_r_valid,
  input            noc0_r_ready,
  output [7:0]     noc0_r_id,
  output [255:0]   noc0_r_data,
  output [1:0]     noc0_r_resp,
  output           noc0_r_last,

  // MODULE 0 ADAPTER
  output           ucie0_tx_valid,
  output [255:0]   ucie0_tx_data,
  input            ucie0_rx_valid,
  input  [255:0]   ucie0_rx_data,
  input  [6:0]     ucie0_rx_tag,
  input            ucie0_rx_beat,
  input            ucie0_rx_err,
  input            ucie0_rx_credit,
  output           ucie0_rx_ready,

  // MODULE 1 NOC AR
  input            noc1_ar_valid,
  output           noc1_ar_ready,
  input  [7:0]     noc1_ar_id,
  input  [47:0]    noc1_ar_addr,
  input  [7:0]     noc1_ar_len,
  input  [2:0]     noc1_ar_size,
  input  [1:0]     noc1_ar_burst,

  // MODULE 1 NOC R
  output           noc1_r_valid,
  input            noc1_r_ready,
  output [7:0]     noc1_r_id,
  output [255:0]   noc1_r_data,
  output [1:0]     noc1_r_resp,
  output           noc1_r_last,

  // MODULE 1 ADAPTER
  output           ucie1_tx_valid,
  output [255:0]   ucie1_tx_data,
  input            ucie1_rx_valid,
  input  [255:0]   ucie1_rx_data,
  input  [6:0]     ucie1_rx_tag,
  input            ucie1_rx_beat,
  input            ucie1_rx_err,
  input            ucie1_rx_credit,
  output           ucie1_rx_ready,

  // MODULE 2 NOC AR
  input            noc2_ar_valid,
  output           noc2_ar_ready,
  input  [7:0]     noc2_ar_id,
  input  [47:0]    noc2_ar_addr,
  input  [7:0]     noc2_ar_len,
  input  [2:0]     noc2_ar_size,
  input  [1:0]     noc2_ar_burst,

  // MODULE 2 NOC R
  output           noc2_r_valid,
  input            noc2_r_ready,
  output [7:0]     noc2_r_id,
  output [255:0]   noc2_r_data,
  output [1:0]     noc2_r_resp,
  output           noc2_r_last,

  // MODULE 2 ADAPTER
  output           ucie2_tx_valid,
  output [255:0]   ucie2_tx_data,
  input            ucie2_rx_valid,
  input  [255:0]   ucie2_rx_data,
  input  [6:0]     ucie2_rx_tag,
  input            ucie2_rx_beat,
  input            ucie2_rx_err,
  input            ucie2_rx_credit,
  output           ucie2_rx_ready,

  // MODULE 3 NOC AR
  input            noc3_ar_valid,
  output           noc3_ar_ready,
  input  [7:0]     noc3_ar_id,
  input  [47:0]    noc3_ar_addr,
  input  [7:0]     noc3_ar_len,
  input  [2:0]     noc3_ar_size,
  input  [1:0]     noc3_ar_burst,

  // MODULE 3 NOC R
  output           noc3_r_valid,
  input            noc3_r_ready,
  output [7:0]     noc3_r_id,
  output [255:0]   noc3_r_data,
  output [1:0]     noc3_r_resp,
  output           noc3_r_last,

  // MODULE 3 ADAPTER
  output           ucie3_tx_valid,
  output [255:0]   ucie3_tx_data,
  input            ucie3_rx_valid,
  input  [255:0]   ucie3_rx_data,
  input  [6:0]     ucie3_rx_tag,
  input            ucie3_rx_beat,
  input            ucie3_rx_err,
  input            ucie3_rx_credit,
  output           ucie3_rx_ready,

  // RING
  input            ring_in_valid,
  input  [511:0]   ring_in_data,
  output           ring_out_valid,
  output [511:0]   ring_out_data,

  // CLOCKS AND RESETS
  input            lclk,
  input            lrst_n,
  input            rclk,
  input            rrst_n,

  // TEST
  input            test_mode,
  input            scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  [35:0]    scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output [35:0]    scan_out,
  input            bist_start,
  output           bist_done,
  output [4:0]     bist_fail
);

  // The partition is hardened with TENANTS = 12 inside it. This value must match it, and
  // both may be set anywhere from 12 to 24.
  localparam TENANTS = 12;

  // RESETS
  wire part_rst_n;
  wire lclk_rst;
  wire rclk_rst;

  sq_reset u_reset (
    .lclk       (lclk),
    .rclk       (rclk),
    .lrst_n     (lrst_n),
    .rrst_n     (rrst_n),
    .test_mode  (test_mode),
    .part_rst_n (part_rst_n),
    .lclk_rst   (lclk_rst),
    .rclk_rst   (rclk_rst)
  );

  // The lclk reset of the next cycle, the partitions' lrst_n port inverted. The outputs that
  // must be low in reset (AR ready, R valid, bist_done) are cleared from it, so that they are
  // low in every cycle in which lclk_rst is high, as ucie{k}_rx_ready is.
  wire lclk_rst_next = ~part_rst_n;

  // MEMORY BIST CONTROL
  // A start is asked for in one cycle and taken in the next, and only if no module has
  // accepted an AR up to and including the asking cycle. Asking drops AR ready for the
  // next cycle, so nothing is accepted once the start is taken, and a start that an AR
  // cancels costs one cycle of ready. Each slice registers its own AR handshake, so no AR
  // pin has a path to any ready in the same cycle.
  wire [3:0] ar_taken;

  reg        bist_start_q;
  reg        ar_seen;
  reg        bist_asked;
  reg        bist_running;

  wire       ar_before = ar_seen | (|ar_taken);
  wire       bist_ask = bist_start_q & ~test_mode & ~ar_before & ~bist_running;
  wire       bist_go = bist_asked & ~ar_before;
  wire       ar_hold = bist_ask | bist_go;
  wire       func_rst = lclk_rst | bist_running;

  always @(posedge lclk) begin
    if (lclk_rst) begin
      bist_start_q <= 1'b0;
      ar_seen <= 1'b0;
      bist_asked <= 1'b0;
      bist_running <= 1'b0;
    end else begin
      bist_start_q <= bist_start;
      ar_seen <= ar_before;
      bist_asked <= bist_ask;
      if (bist_go) begin
        bist_running <= 1'b1;
      end
    end
  end

  wire part_bist_start = bist_running;

  // NOC SLICES
  wire [3:0]    slice_ar_valid;
  wire [3:0]    slice_ar_ready;
  wire [31:0]   slice_ar_id;
  wire [191:0]  slice_ar_addr;
  wire [31:0]   slice_ar_len;
  wire [11:0]   slice_ar_size;
  wire [7:0]    slice_ar_burst;
  wire [3:0]    slice_r_valid;
  wire [3:0]    slice_r_ready;
  wire [31:0]   slice_r_id;
  wire [1023:0] slice_r_data;
  wire [7:0]    slice_r_resp;
  wire [3:0]    slice_r_last;

  sq_noc_slice u_slice0 (
    .clk           (lclk),
    .rst           (func_rst),
    .scan_en       (scan_en),
    .rst_next      (lclk_rst_next),
    .hold          (ar_hold),
    .ar_taken      (ar_taken[0]),
    .pin_ar_valid  (noc0_ar_valid),
    .pin_ar_ready  (noc0_ar_ready),
    .pin_ar_id     (noc0_ar_id),
    .pin_ar_addr   (noc0_ar_addr),
    .pin_ar_len    (noc0_ar_len),
    .pin_ar_size   (noc0_ar_size),
    .pin_ar_burst  (noc0_ar_burst),
    .part_ar_valid (slice_ar_valid[0]),
    .part_ar_ready (slice_ar_ready[0]),
    .part_ar_id    (slice_ar_id[7:0]),
    .part_ar_addr  (slice_ar_addr[47:0]),
    .part_ar_len   (slice_ar_len[7:0]),
    .part_ar_size  (slice_ar_size[2:0]),
    .part_ar_burst (slice_ar_burst[1:0]),
    .part_r_valid  (slice_r_valid[0]),
    .part_r_ready  (slice_r_ready[0]),
    .part_r_id     (slice_r_id[7:0]),
    .part_r_data   (slice_r_data[255:0]),
    .part_r_resp   (slice_r_resp[1:0]),
    .part_r_last   (slice_r_last[0]),
    .pin_r_valid   (noc0_r_valid),
    .pin_r_ready   (noc0_r_ready),
    .pin_r_id      (noc0_r_id),
    .pin_r_data    (noc0_r_data),
    .pin_r_resp    (noc0_r_resp),
    .pin_r_last    (noc0_r_last)
  );

  sq_noc_slice u_slice1 (
    .clk           (lclk),
    .rst           (func_rst),
    .scan_en       (scan_en),
    .rst_next      (lclk_rst_next),
    .hold          (ar_hold),
    .ar_taken      (ar_taken[1]),
    .pin_ar_valid  (noc1_ar_valid),
    .pin_ar_ready  (noc1_ar_ready),
    .pin_ar_id     (noc1_ar_id),
    .pin_ar_addr   (noc1_ar_addr),
    .pin_ar_len    (noc1_ar_len),
    .pin_ar_size   (noc1_ar_size),
    .pin_ar_burst  (noc1_ar_burst),
    .part_ar_valid (slice_ar_valid[1]),
    .part_ar_ready (slice_ar_ready[1]),
    .part_ar_id    (slice_ar_id[15:8]),
    .part_ar_addr  (slice_ar_addr[95:48]),
    .part_ar_len   (slice_ar_len[15:8]),
    .part_ar_size  (slice_ar_size[5:3]),
    .part_ar_burst (slice_ar_burst[3:2]),
    .part_r_valid  (slice_r_valid[1]),
    .part_r_ready  (slice_r_ready[1]),
    .part_r_id     (slice_r_id[15:8]),
    .part_r_data   (slice_r_data[511:256]),
    .part_r_resp   (slice_r_resp[3:2]),
    .part_r_last   (slice_r_last[1]),
    .pin_r_valid   (noc1_r_valid),
    .pin_r_ready   (noc1_r_ready),
    .pin_r_id      (noc1_r_id),
    .pin_r_data    (noc1_r_data),
    .pin_r_resp    (noc1_r_resp),
    .pin_r_last    (noc1_r_last)
  );

  sq_noc_slice u_slice2 (
    .clk           (lclk),
    .rst           (func_rst),
    .scan_en       (scan_en),
    .rst_next      (lclk_rst_next),
    .hold          (ar_hold),
    .ar_taken      (ar_taken[2]),
    .pin_ar_valid  (noc2_ar_valid),
    .pin_ar_ready  (noc2_ar_ready),
    .pin_ar_id     (noc2_ar_id),
    .pin_ar_addr   (noc2_ar_addr),
    .pin_ar_len    (noc2_ar_len),
    .pin_ar_size   (noc2_ar_size),
    .pin_ar_burst  (noc2_ar_burst),
    .part_ar_valid (slice_ar_valid[2]),
    .part_ar_ready (slice_ar_ready[2]),
    .part_ar_id    (slice_ar_id[23:16]),
    .part_ar_addr  (slice_ar_addr[143:96]),
    .part_ar_len   (slice_ar_len[23:16]),
    .part_ar_size  (slice_ar_size[8:6]),
    .part_ar_burst (slice_ar_burst[5:4]),
    .part_r_valid  (slice_r_valid[2]),
    .part_r_ready  (slice_r_ready[2]),
    .part_r_id     (slice_r_id[23:16]),
    .part_r_data   (slice_r_data[767:512]),
    .part_r_resp   (slice_r_resp[5:4]),
    .part_r_last   (slice_r_last[2]),
    .pin_r_valid   (noc2_r_valid),
    .pin_r_ready   (noc2_r_ready),
    .pin_r_id      (noc2_r_id),
    .pin_r_data    (noc2_r_data),
    .pin_r_resp    (noc2_r_resp),
    .pin_r_last    (noc2_r_last)
  );

  sq_noc_slice u_slice3 (
    .clk           (lclk),
    .rst           (func_rst),
    .scan_en       (scan_en),
    .rst_next      (lclk_rst_next),
    .hold          (ar_hold),
    .ar_taken      (ar_taken[3]),
    .pin_ar_valid  (noc3_ar_valid),
    .pin_ar_ready  (noc3_ar_ready),
    .pin_ar_id     (noc3_ar_id),
    .pin_ar_addr   (noc3_ar_addr),
    .pin_ar_len    (noc3_ar_len),
    .pin_ar_size   (noc3_ar_size),
    .pin_ar_burst  (noc3_ar_burst),
    .part_ar_valid (slice_ar_valid[3]),
    .part_ar_ready (slice_ar_ready[3]),
    .part_ar_id    (slice_ar_id[31:24]),
    .part_ar_addr  (slice_ar_addr[191:144]),
    .part_ar_len   (slice_ar_len[31:24]),
    .part_ar_size  (slice_ar_size[11:9]),
    .part_ar_burst (slice_ar_burst[7:6]),
    .part_r_valid  (slice_r_valid[3]),
    .part_r_ready  (slice_r_ready[3]),
    .part_r_id     (slice_r_id[31:24]),
    .part_r_data   (slice_r_data[1023:768]),
    .part_r_resp   (slice_r_resp[7:6]),
    .part_r_last   (slice_r_last[3]),
    .pin_r_valid   (noc3_r_valid),
    .pin_r_ready   (noc3_r_ready),
    .pin_r_id      (noc3_r_id),
    .pin_r_data    (noc3_r_data),
    .pin_r_resp    (noc3_r_resp),
    .pin_r_last    (noc3_r_last)
  );

  // PARTITIONS
  wire [3:0]   reg_req_valid;
  wire         reg_req_write;
  wire [7:0]   reg_req_addr;
  wire [31:0]  reg_req_wdata;
  wire [3:0]   reg_rsp_valid;
  wire [3:0]   reg_rsp_err;
  wire [127:0] reg_rsp_rdata;

  wire [3:0]   cfg_req_valid;
  wire [27:0]  cfg_req_tag;
  wire [3:0]   cfg_req_write;
  wire [47:0]  cfg_req_addr;
  wire [127:0] cfg_req_wdata;
  wire [3:0]   cfg_rsp_valid;
  wire [27:0]  cfg_rsp_tag;
  wire [3:0]   cfg_rsp_err;
  wire [127:0] cfg_rsp_rdata;

  wire [3:0]   brk_grant_valid;
  wire [19:0]  brk_grant_tenant;
  wire [63:0]  brk_grant_share;
  wire [3:0]   brk_grant_seq;
  wire [3:0]   brk_rpt_valid;
  wire [19:0]  brk_rpt_tenant;
  wire [63:0]  brk_rpt_bytes;
  wire [3:0]   brk_rpt_seq;
  wire [3:0]   brk_rpt_hungry;

  wire [3:0]   stat_pull;
  wire [3:0]   stat_valid;
  wire [19:0]  stat_tenant;
  wire [7:0]   stat_counter;
  wire [39:0]  stat_value;

  wire [3:0]   part_bist_done;
  wire [3:0]   part_bist_fail;

  // CONSTANT PARTITION OUTPUTS
  // The reserved flit bits, the top bits of the byte report and of a register answer, and
  // RRESP[0] are constants in the partition. Its timing view has no arc for a constant output,
  // so they are driven here from constants and the partition pins are left open.
  /* verilator lint_off UNUSEDSIGNAL */
  wire [1023:0] part_tx_data;
  wire [63:0]   part_rpt_bytes;
  wire [7:0]    part_r_resp;
  wire [127:0]  part_reg_rdata;
  /* verilator lint_on UNUSEDSIGNAL */

  assign reg_rsp_rdata = {14'd0, part_reg_rdata[113:96], 14'd0, part_reg_rdata[81:64],
                          14'd0, part_reg_rdata[49:32], 14'd0, part_reg_rdata[17:0]};

  assign ucie0_tx_data = {176'd0, part_tx_data[79:37], 16'd0, part_tx_data[20:16], 4'd0, part_tx_data[11:4], 4'h1};
  assign ucie1_tx_data = {176'd0, part_tx_data[335:293], 16'd0, part_tx_data[276:272], 4'd0, part_tx_data[267:260], 4'h1};
  assign ucie2_tx_data = {176'd0, part_tx_data[591:549], 16'd0, part_tx_data[532:528], 4'd0, part_tx_data[523:516], 4'h1};
  assign ucie3_tx_data = {176'd0, part_tx_data[847:805], 16'd0, part_tx_data[788:784], 4'd0, part_tx_data[779:772], 4'h1};

  assign brk_rpt_bytes = {2'd0, part_rpt_bytes[61:48], 2'd0, part_rpt_bytes[45:32], 2'd0, part_rpt_bytes[29:16], 2'd0, part_rpt_bytes[13:0]};
  assign slice_r_resp  = {part_r_resp[7], 1'b0, part_r_resp[5], 1'b0, part_r_resp[3], 1'b0, part_r_resp[1], 1'b0};

  qos_part u_part0 (
    .lclk             (lclk),
    .lrst_n           (part_rst_n),
    .noc_ar_valid     (slice_ar_valid[0]),
    .noc_ar_ready     (slice_ar_ready[0]),
    .noc_ar_id        (slice_ar_id[7:0]),
    .noc_ar_addr      (slice_ar_addr[47:0]),
    .noc_ar_len       (slice_ar_len[7:0]),
    .noc_ar_size      (slice_ar_size[2:0]),
    .noc_ar_burst     (slice_ar_burst[1:0]),
    .noc_r_valid      (slice_r_valid[0]),
    .noc_r_ready      (slice_r_ready[0]),
    .noc_r_id         (slice_r_id[7:0]),
    .noc_r_data       (slice_r_data[255:0]),
    .noc_r_resp       (part_r_resp[1:0]),
    .noc_r_last       (slice_r_last[0]),
    .ucie_tx_valid    (ucie0_tx_valid),
    .ucie_tx_data     (part_tx_data[255:0]),
    .ucie_rx_valid    (ucie0_rx_valid),
    .ucie_rx_data     (ucie0_rx_data),
    .ucie_rx_tag      (ucie0_rx_tag),
    .ucie_rx_beat     (ucie0_rx_beat),
    .ucie_rx_err      (ucie0_rx_err),
    .ucie_rx_credit   (ucie0_rx_credit),
    .ucie_rx_ready    (ucie0_rx_ready),
    .reg_req_valid    (reg_req_valid[0]),
    .reg_req_write    (reg_req_write),
    .reg_req_addr     (reg_req_addr),
    .reg_req_wdata    (reg_req_wdata),
    .reg_rsp_valid    (reg_rsp_valid[0]),
    .reg_rsp_err      (reg_rsp_err[0]),
    .reg_rsp_rdata    (part_reg_rdata[31:0]),
    .cfg_req_valid    (cfg_req_valid[0]),
    .cfg_req_tag      (cfg_req_tag[6:0]),
    .cfg_req_write    (cfg_req_write[0]),
    .cfg_req_addr     (cfg_req_addr[11:0]),
    .cfg_req_wdata    (cfg_req_wdata[31:0]),
    .cfg_rsp_valid    (cfg_rsp_valid[0]),
    .cfg_rsp_tag      (cfg_rsp_tag[6:0]),
    .cfg_rsp_err      (cfg_rsp_err[0]),
    .cfg_rsp_rdata    (cfg_rsp_rdata[31:0]),
    .brk_grant_valid  (brk_grant_valid[0]),
    .brk_grant_tenant (brk_grant_tenant[4:0]),
    .brk_grant_share  (brk_grant_share[15:0]),
    .brk_grant_seq    (brk_grant_seq[0]),
    .brk_rpt_valid    (brk_rpt_valid[0]),
    .brk_rpt_tenant   (brk_rpt_tenant[4:0]),
    .brk_rpt_bytes    (part_rpt_bytes[15:0]),
    .brk_rpt_seq      (brk_rpt_seq[0]),
    .brk_rpt_hungry   (brk_rpt_hungry[0]),
    .stat_pull        (stat_pull[0]),
    .stat_valid       (stat_valid[0]),
    .stat_tenant      (stat_tenant[4:0]),
    .stat_counter     (stat_counter[1:0]),
    .stat_value       (stat_value[9:0]),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[7:0]),
    .scan_out         (scan_out[7:0]),
    .bist_start       (part_bist_start),
    .bist_done        (part_bist_done[0]),
    .bist_fail        (part_bist_fail[0])
  );

  qos_part u_part1 (
    .lclk             (lclk),
    .lrst_n           (part_rst_n),
    .noc_ar_valid     (slice_ar_valid[1]),
    .noc_ar_ready     (slice_ar_ready[1]),
    .noc_ar_id        (slice_ar_id[15:8]),
    .noc_ar_addr      (slice_ar_addr[95:48]),
    .noc_ar_len       (slice_ar_len[15:8]),
    .noc_ar_size      (slice_ar_size[5:3]),
    .noc_ar_burst     (slice_ar_burst[3:2]),
    .noc_r_valid      (slice_r_valid[1]),
    .noc_r_ready      (slice_r_ready[1]),
    .noc_r_id         (slice_r_id[15:8]),
    .noc_r_data       (slice_r_data[511:256]),
    .noc_r_resp       (part_r_resp[3:2]),
    .noc_r_last       (slice_r_last[1]),
    .ucie_tx_valid    (ucie1_tx_valid),
    .ucie_tx_data     (part_tx_data[511:256]),
    .ucie_rx_valid    (ucie1_rx_valid),
    .ucie_rx_data     (ucie1_rx_data),
    .ucie_rx_tag      (ucie1_rx_tag),
    .ucie_rx_beat     (ucie1_rx_beat),
    .ucie_rx_err      (ucie1_rx_err),
    .ucie_rx_credit   (ucie1_rx_credit),
    .ucie_rx_ready    (ucie1_rx_ready),
    .reg_req_valid    (reg_req_valid[1]),
    .reg_req_write    (reg_req_write),
    .reg_req_addr     (reg_req_addr),
    .reg_req_wdata    (reg_req_wdata),
    .reg_rsp_valid    (reg_rsp_valid[1]),
    .reg_rsp_err      (reg_rsp_err[1]),
    .reg_rsp_rdata    (part_reg_rdata[63:32]),
    .cfg_req_valid    (cfg_req_valid[1]),
    .cfg_req_tag      (cfg_req_tag[13:7]),
    .cfg_req_write    (cfg_req_write[1]),
    .cfg_req_addr     (cfg_req_addr[23:12]),
    .cfg_req_wdata    (cfg_req_wdata[63:32]),
    .cfg_rsp_valid    (cfg_rsp_valid[1]),
    .cfg_rsp_tag      (cfg_rsp_tag[13:7]),
    .cfg_rsp_err      (cfg_rsp_err[1]),
    .cfg_rsp_rdata    (cfg_rsp_rdata[63:32]),
    .brk_grant_valid  (brk_grant_valid[1]),
    .brk_grant_tenant (brk_grant_tenant[9:5]),
    .brk_grant_share  (brk_grant_share[31:16]),
    .brk_grant_seq    (brk_grant_seq[1]),
    .brk_rpt_valid    (brk_rpt_valid[1]),
    .brk_rpt_tenant   (brk_rpt_tenant[9:5]),
    .brk_rpt_bytes    (part_rpt_bytes[31:16]),
    .brk_rpt_seq      (brk_rpt_seq[1]),
    .brk_rpt_hungry   (brk_rpt_hungry[1]),
    .stat_pull        (stat_pull[1]),
    .stat_valid       (stat_valid[1]),
    .stat_tenant      (stat_tenant[9:5]),
    .stat_counter     (stat_counter[3:2]),
    .stat_value       (stat_value[19:10]),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[15:8]),
    .scan_out         (scan_out[15:8]),
    .bist_start       (part_bist_start),
    .bist_done        (part_bist_done[1]),
    .bist_fail        (part_bist_fail[1])
  );

  qos_part u_part2 (
    .lclk             (lclk),
    .lrst_n           (part_rst_n),
    .noc_ar_valid     (slice_ar_valid[2]),
    .noc_ar_ready     (slice_ar_ready[2]),
    .noc_ar_id        (slice_ar_id[23:16]),
    .noc_ar_addr      (slice_ar_addr[143:96]),
    .noc_ar_len       (slice_ar_len[23:16]),
    .noc_ar_size      (slice_ar_size[8:6]),
    .noc_ar_burst     (slice_ar_burst[5:4]),
    .noc_r_valid      (slice_r_valid[2]),
    .noc_r_ready      (slice_r_ready[2]),
    .noc_r_id         (slice_r_id[23:16]),
    .noc_r_data       (slice_r_data[767:512]),
    .noc_r_resp       (part_r_resp[5:4]),
    .noc_r_last       (slice_r_last[2]),
    .ucie_tx_valid    (ucie2_tx_valid),
    .ucie_tx_data     (part_tx_data[767:512]),
    .ucie_rx_valid    (ucie2_rx_valid),
    .ucie_rx_data     (ucie2_rx_data),
    .ucie_rx_tag      (ucie2_rx_tag),
    .ucie_rx_beat     (ucie2_rx_beat),
    .ucie_rx_err      (ucie2_rx_err),
    .ucie_rx_credit   (ucie2_rx_credit),
    .ucie_rx_ready    (ucie2_rx_ready),
    .reg_req_valid    (reg_req_valid[2]),
    .reg_req_write    (reg_req_write),
    .reg_req_addr     (reg_req_addr),
    .reg_req_wdata    (reg_req_wdata),
    .reg_rsp_valid    (reg_rsp_valid[2]),
    .reg_rsp_err      (reg_rsp_err[2]),
    .reg_rsp_rdata    (part_reg_rdata[95:64]),
    .cfg_req_valid    (cfg_req_valid[2]),
    .cfg_req_tag      (cfg_req_tag[20:14]),
    .cfg_req_write    (cfg_req_write[2]),
    .cfg_req_addr     (cfg_req_addr[35:24]),
    .cfg_req_wdata    (cfg_req_wdata[95:64]),
    .cfg_rsp_valid    (cfg_rsp_valid[2]),
    .cfg_rsp_tag      (cfg_rsp_tag[20:14]),
    .cfg_rsp_err      (cfg_rsp_err[2]),
    .cfg_rsp_rdata    (cfg_rsp_rdata[95:64]),
    .brk_grant_valid  (brk_grant_valid[2]),
    .brk_grant_tenant (brk_grant_tenant[14:10]),
    .brk_grant_share  (brk_grant_share[47:32]),
    .brk_grant_seq    (brk_grant_seq[2]),
    .brk_rpt_valid    (brk_rpt_valid[2]),
    .brk_rpt_tenant   (brk_rpt_tenant[14:10]),
    .brk_rpt_bytes    (part_rpt_bytes[47:32]),
    .brk_rpt_seq      (brk_rpt_seq[2]),
    .brk_rpt_hungry   (brk_rpt_hungry[2]),
    .stat_pull        (stat_pull[2]),
    .stat_valid       (stat_valid[2]),
    .stat_tenant      (stat_tenant[14:10]),
    .stat_counter     (stat_counter[5:4]),
    .stat_value       (stat_value[29:20]),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[23:16]),
    .scan_out         (scan_out[23:16]),
    .bist_start       (part_bist_start),
    .bist_done        (part_bist_done[2]),
    .bist_fail        (part_bist_fail[2])
  );

  qos_part u_part3 (
    .lclk             (lclk),
    .lrst_n           (part_rst_n),
    .noc_ar_valid     (slice_ar_valid[3]),
    .noc_ar_ready     (slice_ar_ready[3]),
    .noc_ar_id        (slice_ar_id[31:24]),
    .noc_ar_addr      (slice_ar_addr[191:144]),
    .noc_ar_len       (slice_ar_len[31:24]),
    .noc_ar_size      (slice_ar_size[11:9]),
    .noc_ar_burst     (slice_ar_burst[7:6]),
    .noc_r_valid      (slice_r_valid[3]),
    .noc_r_ready      (slice_r_ready[3]),
    .noc_r_id         (slice_r_id[31:24]),
    .noc_r_data       (slice_r_data[1023:768]),
    .noc_r_resp       (part_r_resp[7:6]),
    .noc_r_last       (slice_r_last[3]),
    .ucie_tx_valid    (ucie3_tx_valid),
    .ucie_tx_data     (part_tx_data[1023:768]),
    .ucie_rx_valid    (ucie3_rx_valid),
    .ucie_rx_data     (ucie3_rx_data),
    .ucie_rx_tag      (ucie3_rx_tag),
    .ucie_rx_beat     (ucie3_rx_beat),
    .ucie_rx_err      (ucie3_rx_err),
    .ucie_rx_credit   (ucie3_rx_credit),
    .ucie_rx_ready    (ucie3_rx_ready),
    .reg_req_valid    (reg_req_valid[3]),
    .reg_req_write    (reg_req_write),
    .reg_req_addr     (reg_req_addr),
    .reg_req_wdata    (reg_req_wdata),
    .reg_rsp_valid    (reg_rsp_valid[3]),
    .reg_rsp_err      (reg_rsp_err[3]),
    .reg_rsp_rdata    (part_reg_rdata[127:96]),
    .cfg_req_valid    (cfg_req_valid[3]),
    .cfg_req_tag      (cfg_req_tag[27:21]),
    .cfg_req_write    (cfg_req_write[3]),
    .cfg_req_addr     (cfg_req_addr[47:36]),
    .cfg_req_wdata    (cfg_req_wdata[127:96]),
    .cfg_rsp_valid    (cfg_rsp_valid[3]),
    .cfg_rsp_tag      (cfg_rsp_tag[27:21]),
    .cfg_rsp_err      (cfg_rsp_err[3]),
    .cfg_rsp_rdata    (cfg_rsp_rdata[127:96]),
    .brk_grant_valid  (brk_grant_valid[3]),
    .brk_grant_tenant (brk_grant_tenant[19:15]),
    .brk_grant_share  (brk_grant_share[63:48]),
    .brk_grant_seq    (brk_grant_seq[3]),
    .brk_rpt_valid    (brk_rpt_valid[3]),
    .brk_rpt_tenant   (brk_rpt_tenant[19:15]),
    .brk_rpt_bytes    (part_rpt_bytes[63:48]),
    .brk_rpt_seq      (brk_rpt_seq[3]),
    .brk_rpt_hungry   (brk_rpt_hungry[3]),
    .stat_pull        (stat_pull[3]),
    .stat_valid       (stat_valid[3]),
    .stat_tenant      (stat_tenant[19:15]),
    .stat_counter     (stat_counter[7:6]),
    .stat_value       (stat_value[39:30]),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[31:24]),
    .scan_out         (scan_out[31:24]),
    .bist_start       (part_bist_start),
    .bist_done        (part_bist_done[3]),
    .bist_fail        (part_bist_fail[3])
  );

  // CONFIGURATION
  wire        cap_write;
  wire [4:0]  cap_tenant;
  wire [15:0] cap_value;
  wire [15:0] cap_read_value;
  wire [1:0]  grant_read_part;
  wire [4:0]  grant_read_tenant;
  wire [15:0] grant_read_value;

  wire        stat_read;
  wire [1:0]  stat_read_part;
  wire [4:0]  stat_read_tenant;
  wire [1:0]  stat_read_counter;
  wire        stat_read_done;
  wire [31:0] stat_read_data;

  sq_cfg #(
    .TENANTS (TENANTS)
  ) u_cfg (
    .clk               (lclk),
    .rst               (func_rst),
    .cfg_req_valid     (cfg_req_valid),
    .cfg_req_tag       (cfg_req_tag),
    .cfg_req_write     (cfg_req_write),
    .cfg_req_addr      (cfg_req_addr),
    .cfg_req_wdata     (cfg_req_wdata),
    .cfg_rsp_valid     (cfg_rsp_valid),
    .cfg_rsp_tag       (cfg_rsp_tag),
    .cfg_rsp_err       (cfg_rsp_err),
    .cfg_rsp_rdata     (cfg_rsp_rdata),
    .reg_req_valid     (reg_req_valid),
    .reg_req_write     (reg_req_write),
    .reg_req_addr      (reg_req_addr),
    .reg_req_wdata     (reg_req_wdata),
    .reg_rsp_valid     (reg_rsp_valid),
    .reg_rsp_err       (reg_rsp_err),
    .reg_rsp_rdata     (reg_rsp_rdata),
    .cap_write         (cap_write),
    .cap_tenant        (cap_tenant),
    .cap_value         (cap_value),
    .cap_read_value    (cap_read_value),
    .grant_read_part   (grant_read_part),
    .grant_read_tenant (grant_read_tenant),
    .grant_read_value  (grant_read_value),
    .stat_read         (stat_read),
    .stat_read_part    (stat_read_part),
    .stat_read_tenant  (stat_read_tenant),
    .stat_read_counter (stat_read_counter),
    .stat_read_done    (stat_read_done),
    .stat_read_data    (stat_read_data)
  );

  // BROKER
  sq_broker #(
    .TENANTS (TENANTS)
  ) u_broker (
    .clk               (lclk),
    .rst               (func_rst),
    .cap_write         (cap_write),
    .cap_tenant        (cap_tenant),
    .cap_value         (cap_value),
    .cap_read_value    (cap_read_value),
    .grant_read_part   (grant_read_part),
    .grant_read_tenant (grant_read_tenant),
    .grant_read_value  (grant_read_value),
    .brk_grant_valid   (brk_grant_valid),
    .brk_grant_tenant  (brk_grant_tenant),
    .brk_grant_share   (brk_grant_share),
    .brk_grant_seq     (brk_grant_seq),
    .brk_rpt_valid     (brk_rpt_valid),
    .brk_rpt_tenant    (brk_rpt_tenant),
    .brk_rpt_bytes     (brk_rpt_bytes),
    .brk_rpt_seq       (brk_rpt_seq),
    .brk_rpt_hungry    (brk_rpt_hungry)
  );

  // STATISTICS
  wire        stat_test_sel;
  wire        stat_test_ce;
  wire        stat_test_we;
  wire [7:0]  stat_test_addr;
  wire        stat_test_bit;
  wire [63:0] stat_test_rdata;

  sq_stats u_stats (
    .clk          (lclk),
    .rst          (func_rst),
    .stat_pull    (stat_pull),
    .stat_valid   (stat_valid),
    .stat_tenant  (stat_tenant),
    .stat_counter (stat_counter),
    .stat_value   (stat_value),
    .read         (stat_read),
    .read_part    (stat_read_part),
    .read_tenant  (stat_read_tenant),
    .read_counter (stat_read_counter),
    .read_done    (stat_read_done),
    .read_data    (stat_read_data),
    .test_sel     (stat_test_sel),
    .test_ce      (stat_test_ce),
    .test_we      (stat_test_we),
    .test_addr    (stat_test_addr),
    .test_bit     (stat_test_bit),
    .test_rdata   (stat_test_rdata)
  );

  // STATISTICS BIST
  wire stat_bist_done;
  wire stat_bist_fail;

  qos_bist #(
    .ADDR_BITS  (8),
    .DATA_BITS  (64),
    .SHORT_BITS (0)
  ) u_bist (
    .clk        (lclk),
    .rst        (lclk_rst),
    .start      (part_bist_start),
    .done       (stat_bist_done),
    .fail       (stat_bist_fail),
    .test_sel   (stat_test_sel),
    .test_ce    (stat_test_ce),
    .test_we    (stat_test_we),
    .test_addr  (stat_test_addr),
    .test_bit   (stat_test_bit),
    .test_rdata (stat_test_rdata)
  );

  // BIST RESULT
  reg [3:0] part_done_q;
  reg [3:0] part_fail_q;
  reg       bist_done_q;
  reg [4:0] bist_fail_q;

  always @(posedge lclk) begin
    if (lclk_rst) begin
      part_done_q <= 4'd0;
      part_fail_q <= 4'd0;
      bist_done_q <= 1'b0;
      bist_fail_q <= 5'd0;
    end else begin
      part_done_q <= part_bist_done;
      part_fail_q <= part_bist_fail;
      bist_done_q <= (&part_done_q) & stat_bist_done & ~lclk_rst_next;
      bist_fail_q <= {stat_bist_fail, part_fail_q};
    end
  end

  assign bist_done = bist_done_q;
  assign bist_fail = bist_fail_q;

  // RING
  wire         ring_mid_valid;
  wire [511:0] ring_mid_data;

  sq_ring u_ring0 (
    .clk       (rclk),
    .rst       (rclk_rst),
    .scan_en   (scan_en),
    .in_valid  (ring_in_valid),
    .in_data   (ring_in_data),
    .out_valid (ring_mid_valid),
    .out_data  (ring_mid_data)
  );

  sq_ring u_ring1 (
    .clk       (rclk),
    .rst       (rclk_rst),
    .scan_en   (scan_en),
    .in_valid  (ring_mid_valid),
    .in_data   (ring_mid_data),
    .out_valid (ring_out_valid),
    .out_data  (ring_out_data)
  );

  // SCAN
  // Chains 32 to 35 through the top's own flops are stitched after placement, so the
  // RTL drives their outputs low and leaves their inputs open.
  assign scan_out[35:32] = 4'd0;

endmodule
