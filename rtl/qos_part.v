// Partition of surat-qos that serves one UCIe x16 module.
module qos_part #(
  parameter TENANTS = 12
) (
  input          lclk,
  input          lrst_n,

  // NOC AR
  input          noc_ar_valid,
  output         noc_ar_ready,
  input  [7:0]   noc_ar_id,
  input  [47:0]  noc_ar_addr,
  input  [7:0]   noc_ar_len,
  input  [2:0]   noc_ar_size,
  input  [1:0]   noc_ar_burst,

  // NOC R
  output         noc_r_valid,
  input          noc_r_ready,
  output [7:0]   noc_r_id,
  output [255:0] noc_r_data,
  output [1:0]   noc_r_resp,
  output         noc_r_last,

  // ADAPTER TX
  output         ucie_tx_valid,
  output [255:0] ucie_tx_data,

  // ADAPTER RX
  input          ucie_rx_valid,
  input  [255:0] ucie_rx_data,
  input  [6:0]   ucie_rx_tag,
  input          ucie_rx_beat,
  input          ucie_rx_err,
  input          ucie_rx_credit,
  output         ucie_rx_ready,

  // REGISTER BUS
  input          reg_req_valid,
  input          reg_req_write,
  input  [7:0]   reg_req_addr,
  input  [31:0]  reg_req_wdata,
  output         reg_rsp_valid,
  output         reg_rsp_err,
  output [31:0]  reg_rsp_rdata,

  // CONFIGURATION PACKETS
  output         cfg_req_valid,
  output [6:0]   cfg_req_tag,
  output         cfg_req_write,
  output [11:0]  cfg_req_addr,
  output [31:0]  cfg_req_wdata,
  input          cfg_rsp_valid,
  input  [6:0]   cfg_rsp_tag,
  input          cfg_rsp_err,
  input  [31:0]  cfg_rsp_rdata,

  // BROKER
  input          brk_grant_valid,
  input  [4:0]   brk_grant_tenant,
  input  [15:0]  brk_grant_share,
  input          brk_grant_seq,
  output         brk_rpt_valid,
  output [4:0]   brk_rpt_tenant,
  output [15:0]  brk_rpt_bytes,
  output         brk_rpt_seq,
  output         brk_rpt_hungry,

  // STATISTICS
  input          stat_pull,
  output         stat_valid,
  output [4:0]   stat_tenant,
  output [1:0]   stat_counter,
  output [9:0]   stat_value,

  // TEST
  input          test_mode,
  input          scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  [7:0]   scan_in,                    // chains are stitched after placement
  /* verilator lint_on UNUSEDSIGNAL */
  output [7:0]   scan_out,
  input          bist_start,
  output         bist_done,
  output         bist_fail
);

  wire clk = lclk;

  // RESET AND BIST CONTROL
  // rst holds the functional logic from lrst_n and from the start of BIST until the next
  // lrst_n. The BIST engine itself runs on port_rst alone.
  // An AR at the pins is seen a cycle later in the input register, so a start is asked for
  // first, with AR ready low from the next cycle, and taken in the next cycle only if no AR
  // has arrived by then.
  reg  port_rst;
  reg  rst;
  reg  rx_open;
  reg  start_seen;
  reg  test_seen;
  reg  ar_seen;
  reg  bist_asked;
  reg  bist_hold;
  wire ar_accept;

  wire bist_ask  = start_seen & ~test_seen & ~ar_seen & ~ar_accept & ~bist_hold & ~port_rst;
  wire bist_go   = bist_asked & ~ar_seen & ~ar_accept & ~bist_hold & ~port_rst;
  wire ar_stop   = bist_ask | bist_go;
  wire hold_next = ~port_rst & (bist_hold | bist_go);

  // rst_next is what rst takes at the next edge. ucie_rx_ready and ucie_tx_valid are cleared
  // from it, so that both fall in the cycle in which rst rises.
  wire rst_next  = ~lrst_n | hold_next;

  always @(posedge clk) begin
    port_rst   <= ~lrst_n;
    rst        <= rst_next;
    rx_open    <= ~rst_next;
    bist_asked <= bist_ask;
    bist_hold  <= hold_next;
    start_seen <= bist_start;
    test_seen  <= test_mode;
  end

  always @(posedge clk) begin
    if (port_rst) begin
      ar_seen <= 1'b0;
    end else if (ar_accept) begin
      ar_seen <= 1'b1;
    end
  end

  assign ucie_rx_ready = rx_open;
  assign scan_out      = 8'd0;

  // SIGNALS BETWEEN THE UNITS
  wire                    enq_valid;
  wire [4:0]              enq_tenant;
  wire [1:0]              enq_kind;
  wire                    enq_two;
  wire [63:0]             enq_data;
  wire [TENANTS*4-1:0]    queue_count;
  wire [TENANTS*3-1:0]    head_meta;
  wire [TENANTS*3-1:0]    next_meta;
  wire [63:0]             head_data;

  wire                    pick_valid;
  wire [TENANTS-1:0]      pick_grant;
  wire [4:0]              pick_tenant;
  wire [1:0]              pick_kind;
  wire                    pick_two;
  wire                    tag_avail;
  wire [6:0]              tag_next;
  wire                    tag_pop;

  wire                    iss_valid;
  wire [6:0]              iss_tag;
  wire [4:0]              iss_tenant;
  wire [1:0]              iss_kind;
  wire                    iss_two;
  wire [7:0]              iss_len;
  wire [7:0]              iss_id;

  wire                    rel_valid;
  wire [4:0]              rel_tenant;
  wire [1:0]              rel_cost;
  wire                    rel_src_valid;
  wire [5:0]              rel_src;
  wire [6:0]              rel_tag;
  wire                    crd_ret;
  wire                    cfg_cred_ret;
  wire                    beat_valid;
  wire [4:0]              beat_tenant;
  wire                    sent_valid;
  wire [4:0]              sent_tenant;

  wire [319:0]            map_table;
  wire                    map_busy;
  wire                    map_write;
  wire [5:0]              map_source;
  wire [4:0]              map_tenant;
  wire [5:0]              next_source;
  wire [TENANTS*8-1:0]    tag_cap;
  wire [TENANTS*12-1:0]   quantum;
  wire [TENANTS*16-1:0]   share;
  wire [TENANTS*16-1:0]   share_next;
  wire [TENANTS*14-1:0]   outstanding;
  wire [TENANTS-1:0]      hold_cap;
  wire [TENANTS-1:0]      hold_link;
  wire [TENANTS-1:0]      share_held;
  wire [7:0]              link_credits;
  wire [1:0]              cfg_credits;
  wire [7:0]              free_count;
  wire [15:0]             drops;

  // RETURN SIDE
  wire                    rx_valid;
  wire [6:0]              rx_tag;
  wire                    rx_beat;
  wire                    rx_err;
  wire [255:0]            rx_data;
  wire                    rx_accept;
  wire [127:0]            tag_read;
  wire [127:0]            tag_two;
  wire [255:0]            present;

  wire [TENANTS-1:0]      list_valid;
  wire [7*TENANTS-1:0]    list_tag;
  wire [2*TENANTS-1:0]    list_kind;
  wire [TENANTS-1:0]      list_two;
  wire [2*TENANTS-1:0]    list_arrived;
  wire [TENANTS-1:0]      list_advance;

  wire                    ctx_ren;
  wire [6:0]              ctx_raddr;
  wire [7:0]              ctx_id;
  wire [7:0]              ctx_len;
  wire [4:0]              ctx_tenant;

  wire [1:0]              hold_valid;
  wire [13:0]             hold_tag;
  wire [1:0]              hold_beat;
  wire                    hold_block;
  wire [1:0]              hold_block_bank;
  wire [3:0]              take_bank;
  wire                    take_bypass;
  wire [1:0]              take_hold;
  wire                    hold_pick;
  wire                    take_cfg;
  wire                    take_blank;
  wire [6:0]              take_tag;
  wire                    take_beat;
  wire [31:0]             take_cfg_data;
  wire [255:0]            beat_data;
  wire                    beat_err;

  // BIST BUS
  wire                    test_sel;
  wire                    test_ce;
  wire                    test_we;
  wire [7:0]              test_addr;
  wire                    test_bit;
  wire [1023:0]           bank_rdata;
  wire [63:0]             ctx_rf_rdata;

  // REQUEST SIDE
  qos_ar_in #(
    .TENANTS (TENANTS)
  ) ar_in (
    .clk          (clk),
    .rst          (rst),
    .noc_ar_valid (noc_ar_valid),
    .noc_ar_ready (noc_ar_ready),
    .noc_ar_id    (noc_ar_id),
    .noc_ar_addr  (noc_ar_addr),
    .noc_ar_len   (noc_ar_len),
    .noc_ar_size  (noc_ar_size),
    .noc_ar_burst (noc_ar_burst),
    .ar_stop      (ar_stop),
    .ar_accept    (ar_accept),
    .queue_count  (queue_count),
    .enq_valid    (enq_valid),
    .enq_tenant   (enq_tenant),
    .enq_kind     (enq_kind),
    .enq_two      (enq_two),
    .enq_data     (enq_data),
    .rel_valid    (rel_src_valid),
    .rel_src      (rel_src),
    .map_write    (map_write),
    .map_source   (map_source),
    .map_tenant   (map_tenant),
    .next_source  (next_source),
    .map_busy     (map_busy),
    .map_table    (map_table)
  );

  qos_queue #(
    .TENANTS (TENANTS)
  ) queue (
    .clk         (clk),
    .rst         (rst),
    .enq_valid   (enq_valid),
    .enq_tenant  (enq_tenant),
    .enq_kind    (enq_kind),
    .enq_two     (enq_two),
    .enq_data    (enq_data),
    .pop_valid   (pick_valid),
    .pop_grant   (pick_grant),
    .head_data   (head_data),
    .queue_count (queue_count),
    .head_meta   (head_meta),
    .next_meta   (next_meta),
    .test_sel    (test_sel),
    .test_ce     (test_ce),
    .test_we     (test_we),
    .test_addr   (test_addr),
    .test_bit    (test_bit)
  );

  qos_sched #(
    .TENANTS (TENANTS)
  ) sched (
    .clk          (clk),
    .rst          (rst),
    .queue_count  (queue_count),
    .head_meta    (head_meta),
    .next_meta    (next_meta),
    .enq_valid    (enq_valid),
    .enq_tenant   (enq_tenant),
    .enq_kind     (enq_kind),
    .enq_two      (enq_two),
    .tag_cap      (tag_cap),
    .quantum      (quantum),
    .share_next   (share_next),
    .tag_avail    (tag_avail),
    .tag_pop      (tag_pop),
    .crd_ret      (crd_ret),
    .cfg_cred_ret (cfg_cred_ret),
    .rel_valid    (rel_valid),
    .rel_tenant   (rel_tenant),
    .rel_cost     (rel_cost),
    .pick_valid   (pick_valid),
    .pick_grant   (pick_grant),
    .pick_tenant  (pick_tenant),
    .pick_kind    (pick_kind),
    .pick_two     (pick_two),
    .outstanding  (outstanding),
    .hold_cap     (hold_cap),
    .hold_link    (hold_link),
    .share_held   (share_held),
    .link_credits (link_credits),
    .cfg_credits  (cfg_credits)
  );

  qos_tx tx (
    .clk           (clk),
    .rst           (rst),
    .rst_next      (rst_next),
    .scan_en       (scan_en),
    .pick_valid    (pick_valid),
    .pick_tag      (tag_next),
    .pick_tenant   (pick_tenant),
    .pick_kind     (pick_kind),
    .pick_two      (pick_two),
    .head_data     (head_data),
    .iss_valid     (iss_valid),
    .iss_tag       (iss_tag),
    .iss_tenant    (iss_tenant),
    .iss_kind      (iss_kind),
    .iss_two       (iss_two),
    .iss_len       (iss_len),
    .iss_id        (iss_id),
    .ucie_tx_valid (ucie_tx_valid),
    .ucie_tx_data  (ucie_tx_data),
    .cfg_req_valid (cfg_req_valid),
    .cfg_req_tag   (cfg_req_tag),
    .cfg_req_write (cfg_req_write),
    .cfg_req_addr  (cfg_req_addr),
    .cfg_req_wdata (cfg_req_wdata),
    .sent_valid    (sent_valid),
    .sent_tenant   (sent_tenant)
  );

  qos_regs #(
    .TENANTS (TENANTS)
  ) regs (
    .clk           (clk),
    .rst           (rst),
    .reg_req_valid (reg_req_valid),
    .reg_req_write (reg_req_write),
    .reg_req_addr  (reg_req_addr),
    .reg_req_wdata (reg_req_wdata),
    .reg_rsp_valid (reg_rsp_valid),
    .reg_rsp_err   (reg_rsp_err),
    .reg_rsp_rdata (reg_rsp_rdata),
    .map_table     (map_table),
    .map_busy      (map_busy),
    .map_write     (map_write),
    .map_source    (map_source),
    .map_tenant    (map_tenant),
    .next_source   (next_source),
    .tag_cap       (tag_cap),
    .quantum       (quantum),
    .share         (share),
    .outstanding   (outstanding),
    .free_count    (free_count),
    .drops         (drops),
    .link_credits  (link_credits),
    .cfg_credits   (cfg_credits)
  );

  qos_share #(
    .TENANTS (TENANTS)
  ) share_unit (
    .clk              (clk),
    .rst              (rst),
    .brk_grant_valid  (brk_grant_valid),
    .brk_grant_tenant (brk_grant_tenant),
    .brk_grant_share  (brk_grant_share),
    .brk_grant_seq    (brk_grant_seq),
    .brk_rpt_valid    (brk_rpt_valid),
    .brk_rpt_tenant   (brk_rpt_tenant),
    .brk_rpt_bytes    (brk_rpt_bytes),
    .brk_rpt_seq      (brk_rpt_seq),
    .brk_rpt_hungry   (brk_rpt_hungry),
    .outstanding      (outstanding),
    .share_held       (share_held),
    .share            (share),
    .share_next       (share_next)
  );

  qos_stat #(
    .TENANTS (TENANTS)
  ) stat (
    .clk          (clk),
    .rst          (rst),
    .stat_pull    (stat_pull),
    .stat_valid   (stat_valid),
    .stat_tenant  (stat_tenant),
    .stat_counter (stat_counter),
    .stat_value   (stat_value),
    .sent_valid   (sent_valid),
    .sent_tenant  (sent_tenant),
    .beat_valid   (beat_valid),
    .beat_tenant  (beat_tenant),
    .hold_cap     (hold_cap),
    .hold_link    (hold_link)
  );

  // RETURN SIDE
  qos_tags #(
    .TENANTS (TENANTS)
  ) tags (
    .clk          (clk),
    .rst          (rst),
    .test_sel     (test_sel),
    .test_ce      (test_ce),
    .test_we      (test_we),
    .test_addr    (test_addr),
    .test_bit     (test_bit),
    .ctx_rf_rdata (ctx_rf_rdata),
    .tag_avail    (tag_avail),
    .tag_next     (tag_next),
    .tag_pop      (tag_pop),
    .free_count   (free_count),
    .iss_valid    (iss_valid),
    .iss_tag      (iss_tag),
    .iss_tenant   (iss_tenant),
    .iss_kind     (iss_kind),
    .iss_two      (iss_two),
    .iss_len      (iss_len),
    .iss_id       (iss_id),
    .rel_valid    (rel_valid),
    .rel_tag      (rel_tag),
    .rx_accept    (rx_accept),
    .rx_tag       (rx_tag),
    .rx_beat      (rx_beat),
    .present      (present),
    .tag_read     (tag_read),
    .tag_two      (tag_two),
    .head_valid   (list_valid),
    .head_tag     (list_tag),
    .head_kind    (list_kind),
    .head_two     (list_two),
    .head_arrived (list_arrived),
    .head_advance (list_advance),
    .ctx_ren      (ctx_ren),
    .ctx_raddr    (ctx_raddr),
    .ctx_id       (ctx_id),
    .ctx_len      (ctx_len),
    .ctx_tenant   (ctx_tenant)
  );

  qos_rx rx (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .rx_open        (rx_open),
    .ucie_rx_valid  (ucie_rx_valid),
    .ucie_rx_data   (ucie_rx_data),
    .ucie_rx_tag    (ucie_rx_tag),
    .ucie_rx_beat   (ucie_rx_beat),
    .ucie_rx_err    (ucie_rx_err),
    .ucie_rx_credit (ucie_rx_credit),
    .tag_read       (tag_read),
    .tag_two        (tag_two),
    .present        (present),
    .rx_valid       (rx_valid),
    .rx_tag         (rx_tag),
    .rx_beat        (rx_beat),
    .rx_err         (rx_err),
    .rx_data        (rx_data),
    .rx_accept      (rx_accept),
    .crd_ret        (crd_ret),
    .drops          (drops)
  );

  qos_retbuf retbuf (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .test_sel        (test_sel),
    .test_ce         (test_ce),
    .test_we         (test_we),
    .test_addr       (test_addr),
    .test_bit        (test_bit),
    .bank_rdata      (bank_rdata),
    .rx_accept       (rx_accept),
    .rx_tag          (rx_tag),
    .rx_beat         (rx_beat),
    .rx_err          (rx_err),
    .rx_data         (rx_data),
    .take_bank       (take_bank),
    .take_bypass     (take_bypass),
    .take_hold       (take_hold),
    .hold_pick       (hold_pick),
    .take_cfg        (take_cfg),
    .take_blank      (take_blank),
    .take_tag        (take_tag),
    .take_beat       (take_beat),
    .take_cfg_data   (take_cfg_data),
    .rel_valid       (rel_valid),
    .rel_tag         (rel_tag),
    .present         (present),
    .hold_valid      (hold_valid),
    .hold_tag        (hold_tag),
    .hold_beat       (hold_beat),
    .hold_block      (hold_block),
    .hold_block_bank (hold_block_bank),
    .beat_data       (beat_data),
    .beat_err        (beat_err)
  );

  qos_rout #(
    .TENANTS (TENANTS)
  ) rout (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .noc_r_valid     (noc_r_valid),
    .noc_r_ready     (noc_r_ready),
    .noc_r_id        (noc_r_id),
    .noc_r_data      (noc_r_data),
    .noc_r_resp      (noc_r_resp),
    .noc_r_last      (noc_r_last),
    .cfg_rsp_valid   (cfg_rsp_valid),
    .cfg_rsp_tag     (cfg_rsp_tag),
    .cfg_rsp_err     (cfg_rsp_err),
    .cfg_rsp_rdata   (cfg_rsp_rdata),
    .cfg_cred_ret    (cfg_cred_ret),
    .rel_valid       (rel_valid),
    .rel_tenant      (rel_tenant),
    .rel_cost        (rel_cost),
    .rel_src_valid   (rel_src_valid),
    .rel_src         (rel_src),
    .rel_tag         (rel_tag),
    .beat_valid      (beat_valid),
    .beat_tenant     (beat_tenant),
    .rx_valid        (rx_valid),
    .rx_tag          (rx_tag),
    .rx_beat         (rx_beat),
    .head_valid      (list_valid),
    .head_tag        (list_tag),
    .head_kind       (list_kind),
    .head_two        (list_two),
    .head_arrived    (list_arrived),
    .head_advance    (list_advance),
    .ctx_ren         (ctx_ren),
    .ctx_raddr       (ctx_raddr),
    .ctx_id          (ctx_id),
    .ctx_len         (ctx_len),
    .ctx_tenant      (ctx_tenant),
    .hold_valid      (hold_valid),
    .hold_tag        (hold_tag),
    .hold_beat       (hold_beat),
    .hold_block      (hold_block),
    .hold_block_bank (hold_block_bank),
    .take_bank       (take_bank),
    .take_bypass     (take_bypass),
    .take_hold       (take_hold),
    .hold_pick       (hold_pick),
    .take_cfg        (take_cfg),
    .take_blank      (take_blank),
    .take_tag        (take_tag),
    .take_beat       (take_beat),
    .take_cfg_data   (take_cfg_data),
    .beat_data       (beat_data),
    .beat_err        (beat_err)
  );

  // MEMORY BIST
  // The banks' read data must fill the low 1024 bits, which qos_bist checks as the macros
  // of half depth.
  qos_bist #(
    .ADDR_BITS  (7),
    .DATA_BITS  (1152),
    .SHORT_BITS (1024)
  ) bist (
    .clk        (clk),
    .rst        (port_rst),
    .start      (bist_go),
    .done       (bist_done),
    .fail       (bist_fail),
    .test_sel   (test_sel),
    .test_ce    (test_ce),
    .test_we    (test_we),
    .test_addr  (test_addr),
    .test_bit   (test_bit),
    .test_rdata ({head_data, ctx_rf_rdata, bank_rdata})
  );

endmodule
