// =============================================================================
// rxdec_top.sv : QUIC and DTLS 1.3 receive decryptor top level
// =============================================================================

module rxdec_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ctl_phase,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  input  logic         in_tvalid,
  output logic         in_tready,
  input  logic [127:0] in_tdata,
  input  logic [15:0]  in_tkeep,
  input  logic         in_tlast,
  input  logic [7:0]   in_tuser,

  output logic         out_tvalid,
  input  logic         out_tready,
  output logic [127:0] out_tdata,
  output logic [15:0]  out_tkeep,
  output logic         out_tlast,
  output logic [11:0]  out_tuser,

  input  logic         s_axil_aresetn,
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [11:0]  s_axil_awaddr,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  output logic [1:0]   s_axil_bresp,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  input  logic [11:0]  s_axil_araddr,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp
);

  // -----------------------------------------------------------------------------
  // Clocks and resets
  // -----------------------------------------------------------------------------

  logic ctl_clk;
  logic port_rst_n;
  logic core_rst_n;
  logic merge_rst_n;

  rxdec_clk_div u_ctl_div (
    .clk       (clk),
    .rst_n     (rst_n),
    .ctl_phase (ctl_phase),
    .test_mode (test_mode),
    .ctl_clk   (ctl_clk)
  );

  rxdec_reset u_reset (
    .clk         (clk),
    .rst_n       (rst_n),
    .port_rst_n  (port_rst_n),
    .core_rst_n  (core_rst_n),
    .merge_rst_n (merge_rst_n)
  );

  // -----------------------------------------------------------------------------
  // Internal nets
  // -----------------------------------------------------------------------------

  logic [31:0]  stg_config;
  logic [63:0]  stg_start;
  logic [255:0] stg_key;
  logic [255:0] stg_hpkey;
  logic [95:0]  stg_iv;
  logic [127:0] stg_hash;
  logic [127:0] stg_window;
  logic         cmd_req;
  logic         cmd_remove;
  logic [7:0]   cmd_flow;
  logic         cmd_busy;
  logic         cmd_cancelled;
  logic         slave_in_reset;
  logic [255:0] flow_valid;

  logic [31:0]  cnt_rx;
  logic [31:0]  cnt_ok;
  logic [31:0]  cnt_tag;
  logic [31:0]  cnt_replay;
  logic [31:0]  cnt_header;
  logic [31:0]  cnt_flow;

  logic         fm_rd;
  logic [7:0]   fm_flow;
  logic [255:0] fm_key;
  logic [255:0] fm_hpkey;
  logic [255:0] fm_ivh;
  logic [6:0]   fm_config_n;
  logic [7:0]   inst_query_flow;
  logic         inst_pending;
  logic         hdr_pending;
  logic         inst_wr_req;
  logic [7:0]   inst_wr_flow;
  logic [63:0]  inst_wr_pn;
  logic [127:0] inst_wr_window;
  logic         inst_wr_done;

  logic         hp_start;
  logic         hp_aes256;
  logic [255:0] hp_key;
  logic [127:0] hp_block;
  logic         hp_busy;
  logic         hp_done;
  logic [127:0] hp_result;

  logic         rp_rd;
  logic [7:0]   rp_flow;
  logic         rp_chk;
  logic [31:0]  rp_trunc;
  logic [1:0]   rp_pnlen;
  logic         rp_dtls;
  logic         rp_res_valid;
  logic [63:0]  rp_res_pn;
  logic         rp_res_replay;

  logic         alloc_req;
  logic [7:0]   alloc_flow;
  logic         alloc_valid_seen;
  logic         alloc_protocol;
  logic         alloc_grant;
  logic [1:0]   alloc_lane;
  logic         alloc_slot;

  logic         pay_valid;
  logic [127:0] pay_data;
  logic [4:0]   pay_count;
  logic         pay_last;
  logic [1:0]   pay_lane;
  logic         pay_slot;
  logic         pay_ready;

  logic         desc_valid;
  logic [1:0]   desc_lane;
  logic         desc_slot;
  logic [2:0]   desc_index;
  logic [127:0] desc_data;

  logic         hdr_valid;
  logic [1:0]   hdr_lane;
  logic         hdr_slot;
  logic [3:0]   hdr_status;
  logic [5:0]   hdr_hlen;
  logic [63:0]  hdr_pn;
  logic [1:0]   hdr_keyphase;

  logic         end_valid;
  logic [1:0]   end_lane;
  logic         end_slot;
  logic [10:0]  end_payload_bytes;
  logic         end_trunc;

  logic         head_ready;
  logic [1:0]   head_lane;
  logic         head_slot;
  logic [7:0]   head_flow;
  logic         head_protocol;
  logic [3:0]   head_status;
  logic [5:0]   head_hlen;
  logic [63:0]  head_pn;
  logic [1:0]   head_keyphase;
  logic [10:0]  head_payload_bytes;
  logic         head_trunc;
  logic [2:0]   head_cipher_offset;
  logic         head_verdict_ok;
  logic         head_pop;
  logic         record_done;
  logic [1:0]   record_lane;
  logic         record_slot;
  logic         record_sent;

  logic         commit_req;
  logic [7:0]   commit_flow;
  logic [63:0]  commit_pn;
  logic         commit_done;
  logic         commit_ok;

  logic [3:0]   rx_valid;
  logic         rx_kind;
  logic         rx_slot;
  logic [2:0]   rx_index;
  logic         rx_last;
  logic [4:0]   rx_count;
  logic [127:0] rx_data;
  logic [3:0]   rx_credit;
  logic [3:0]   tx_cmd_valid;
  logic         tx_cmd_slot;
  logic         tx_cmd_full;
  logic [3:0]   tx_credit;
  logic [3:0]   tx_valid;
  logic [4:0]   tx_count [4];
  logic [3:0]   tx_last;
  logic [127:0] tx_data  [4];
  logic [3:0]   verdict_valid;
  logic [3:0]   verdict_slot;
  logic [3:0]   verdict_ok;
  logic [3:0]   lane_idle;
  logic [3:0]   lane_clock_enable;
  logic [3:0]   lane_gate_enable;
  logic [3:0]   lane_clk;

  logic         parse_in_tready;

  // -----------------------------------------------------------------------------
  // Control interface and flow table
  // -----------------------------------------------------------------------------

  rxdec_axil u_axil (
    .ctl_clk        (ctl_clk),
    .rst_n          (rst_n),
    .port_rst_n     (port_rst_n),
    .s_axil_aresetn (s_axil_aresetn),
    .slave_in_reset (slave_in_reset),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .stg_config     (stg_config),
    .stg_start      (stg_start),
    .stg_key        (stg_key),
    .stg_hpkey      (stg_hpkey),
    .stg_iv         (stg_iv),
    .stg_hash       (stg_hash),
    .stg_window     (stg_window),
    .cmd_req        (cmd_req),
    .cmd_remove     (cmd_remove),
    .cmd_flow       (cmd_flow),
    .cmd_busy       (cmd_busy),
    .cmd_cancelled  (cmd_cancelled),
    .flow_valid     (flow_valid),
    .cnt_rx         (cnt_rx),
    .cnt_ok         (cnt_ok),
    .cnt_tag        (cnt_tag),
    .cnt_replay     (cnt_replay),
    .cnt_header     (cnt_header),
    .cnt_flow       (cnt_flow)
  );

  rxdec_flow_table u_flow_table (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .fm_rd           (fm_rd),
    .fm_flow         (fm_flow),
    .fm_key          (fm_key),
    .fm_hpkey        (fm_hpkey),
    .fm_ivh          (fm_ivh),
    .fm_config_n     (fm_config_n),
    .flow_valid      (flow_valid),
    .stg_config      (stg_config),
    .stg_start       (stg_start),
    .stg_key         (stg_key),
    .stg_hpkey       (stg_hpkey),
    .stg_iv          (stg_iv),
    .stg_hash        (stg_hash),
    .stg_window      (stg_window),
    .cmd_req         (cmd_req),
    .cmd_remove      (cmd_remove),
    .cmd_flow        (cmd_flow),
    .slave_in_reset  (slave_in_reset),
    .cmd_busy        (cmd_busy),
    .cmd_cancelled   (cmd_cancelled),
    .inst_query_flow (inst_query_flow),
    .inst_pending    (inst_pending),
    .hdr_pending     (hdr_pending),
    .inst_wr_req     (inst_wr_req),
    .inst_wr_flow    (inst_wr_flow),
    .inst_wr_pn      (inst_wr_pn),
    .inst_wr_window  (inst_wr_window),
    .inst_wr_done    (inst_wr_done)
  );

  // -----------------------------------------------------------------------------
  // Header path
  // -----------------------------------------------------------------------------

  rxdec_parse u_parse (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .check_rst_n       (rst_n),
    .in_tvalid         (in_tvalid),
    .in_tready         (parse_in_tready),
    .in_tdata          (in_tdata),
    .in_tkeep          (in_tkeep),
    .in_tlast          (in_tlast),
    .in_tuser          (in_tuser),
    .flow_valid        (flow_valid),
    .fm_rd             (fm_rd),
    .fm_flow           (fm_flow),
    .fm_key            (fm_key),
    .fm_hpkey          (fm_hpkey),
    .fm_ivh            (fm_ivh),
    .fm_config_n       (fm_config_n),
    .inst_query_flow   (inst_query_flow),
    .hdr_pending       (hdr_pending),
    .hp_start          (hp_start),
    .hp_aes256         (hp_aes256),
    .hp_key            (hp_key),
    .hp_block          (hp_block),
    .hp_busy           (hp_busy),
    .hp_done           (hp_done),
    .hp_result         (hp_result),
    .rp_rd             (rp_rd),
    .rp_flow           (rp_flow),
    .rp_chk            (rp_chk),
    .rp_trunc          (rp_trunc),
    .rp_pnlen          (rp_pnlen),
    .rp_dtls           (rp_dtls),
    .rp_res_valid      (rp_res_valid),
    .rp_res_pn         (rp_res_pn),
    .rp_res_replay     (rp_res_replay),
    .alloc_req         (alloc_req),
    .alloc_flow        (alloc_flow),
    .alloc_valid_seen  (alloc_valid_seen),
    .alloc_protocol    (alloc_protocol),
    .alloc_grant       (alloc_grant),
    .alloc_lane        (alloc_lane),
    .alloc_slot        (alloc_slot),
    .pay_valid         (pay_valid),
    .pay_data          (pay_data),
    .pay_count         (pay_count),
    .pay_last          (pay_last),
    .pay_lane          (pay_lane),
    .pay_slot          (pay_slot),
    .pay_ready         (pay_ready),
    .desc_valid        (desc_valid),
    .desc_lane         (desc_lane),
    .desc_slot         (desc_slot),
    .desc_index        (desc_index),
    .desc_data         (desc_data),
    .hdr_valid         (hdr_valid),
    .hdr_lane          (hdr_lane),
    .hdr_slot          (hdr_slot),
    .hdr_status        (hdr_status),
    .hdr_hlen          (hdr_hlen),
    .hdr_pn            (hdr_pn),
    .hdr_keyphase      (hdr_keyphase),
    .end_valid         (end_valid),
    .end_lane          (end_lane),
    .end_slot          (end_slot),
    .end_payload_bytes (end_payload_bytes),
    .end_trunc         (end_trunc),
    .cnt_rx            (cnt_rx)
  );

  rxdec_hp_aes u_hp_aes (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .check_rst_n (rst_n),
    .start       (hp_start),
    .aes256      (hp_aes256),
    .key         (hp_key),
    .block_in    (hp_block),
    .busy        (hp_busy),
    .done        (hp_done),
    .block_out   (hp_result)
  );

  rxdec_replay u_replay (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .check_rst_n    (rst_n),
    .rp_rd          (rp_rd),
    .rp_flow        (rp_flow),
    .rp_chk         (rp_chk),
    .rp_trunc       (rp_trunc),
    .rp_pnlen       (rp_pnlen),
    .rp_dtls        (rp_dtls),
    .rp_res_valid   (rp_res_valid),
    .rp_res_pn      (rp_res_pn),
    .rp_res_replay  (rp_res_replay),
    .commit_req     (commit_req),
    .commit_flow    (commit_flow),
    .commit_pn      (commit_pn),
    .commit_done    (commit_done),
    .commit_ok      (commit_ok),
    .inst_wr_req    (inst_wr_req),
    .inst_wr_flow   (inst_wr_flow),
    .inst_wr_pn     (inst_wr_pn),
    .inst_wr_window (inst_wr_window),
    .inst_wr_done   (inst_wr_done)
  );

  // The parser's ready and the merge's valid are core registers. They are
  // also cleared by copies of the first reset stage, so that in_tready and
  // out_tvalid drop one cycle after rst_n does. The egress needs this because
  // a record beat loaded at the edge that first samples rst_n low would
  // otherwise stay valid one more edge. Each copy is placed at its own port.
  // The copies are inverted so that synthesis keeps them apart from
  // port_rst_n, and the ingress copy holds one cycle longer after the reset,
  // while the parser's ready is still low, so that the two stay apart too.
  logic ingress_hold;
  logic egress_hold;

  always_ff @(posedge clk) begin
    ingress_hold <= !(rst_n && port_rst_n);
    egress_hold  <= !rst_n;
  end

  assign in_tready = parse_in_tready && !ingress_hold;

  logic merge_out_tvalid;

  assign out_tvalid = merge_out_tvalid && !egress_hold;

  // -----------------------------------------------------------------------------
  // Dispatch and merge
  // -----------------------------------------------------------------------------

  rxdec_dispatch u_dispatch (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .check_rst_n        (rst_n),
    .alloc_req          (alloc_req),
    .alloc_flow         (alloc_flow),
    .alloc_valid_seen   (alloc_valid_seen),
    .alloc_protocol     (alloc_protocol),
    .alloc_grant        (alloc_grant),
    .alloc_lane         (alloc_lane),
    .alloc_slot         (alloc_slot),
    .pay_valid          (pay_valid),
    .pay_data           (pay_data),
    .pay_count          (pay_count),
    .pay_last           (pay_last),
    .pay_lane           (pay_lane),
    .pay_slot           (pay_slot),
    .pay_ready          (pay_ready),
    .desc_valid         (desc_valid),
    .desc_lane          (desc_lane),
    .desc_slot          (desc_slot),
    .desc_index         (desc_index),
    .desc_data          (desc_data),
    .hdr_valid          (hdr_valid),
    .hdr_lane           (hdr_lane),
    .hdr_slot           (hdr_slot),
    .hdr_status         (hdr_status),
    .hdr_hlen           (hdr_hlen),
    .hdr_pn             (hdr_pn),
    .hdr_keyphase       (hdr_keyphase),
    .end_valid          (end_valid),
    .end_lane           (end_lane),
    .end_slot           (end_slot),
    .end_payload_bytes  (end_payload_bytes),
    .end_trunc          (end_trunc),
    .inst_query_flow    (inst_query_flow),
    .inst_pending       (inst_pending),
    .rx_valid           (rx_valid),
    .rx_kind            (rx_kind),
    .rx_slot            (rx_slot),
    .rx_index           (rx_index),
    .rx_last            (rx_last),
    .rx_count           (rx_count),
    .rx_data            (rx_data),
    .rx_credit          (rx_credit),
    .verdict_valid      (verdict_valid),
    .verdict_slot       (verdict_slot),
    .verdict_ok         (verdict_ok),
    .lane_clock_enable  (lane_clock_enable),
    .head_ready         (head_ready),
    .head_lane          (head_lane),
    .head_slot          (head_slot),
    .head_flow          (head_flow),
    .head_protocol      (head_protocol),
    .head_status        (head_status),
    .head_hlen          (head_hlen),
    .head_pn            (head_pn),
    .head_keyphase      (head_keyphase),
    .head_payload_bytes (head_payload_bytes),
    .head_trunc         (head_trunc),
    .head_cipher_offset (head_cipher_offset),
    .head_verdict_ok    (head_verdict_ok),
    .head_pop           (head_pop),
    .record_done        (record_done),
    .record_lane        (record_lane),
    .record_slot        (record_slot),
    .record_sent        (record_sent)
  );

  rxdec_merge u_merge (
    .clk                (clk),
    .rst_n              (merge_rst_n),
    .check_rst_n        (rst_n),
    .port_rst_n         (port_rst_n),
    .head_ready         (head_ready),
    .head_lane          (head_lane),
    .head_slot          (head_slot),
    .head_flow          (head_flow),
    .head_protocol      (head_protocol),
    .head_status        (head_status),
    .head_hlen          (head_hlen),
    .head_pn            (head_pn),
    .head_keyphase      (head_keyphase),
    .head_payload_bytes (head_payload_bytes),
    .head_trunc         (head_trunc),
    .head_cipher_offset (head_cipher_offset),
    .head_verdict_ok    (head_verdict_ok),
    .head_pop           (head_pop),
    .record_done        (record_done),
    .record_lane        (record_lane),
    .record_slot        (record_slot),
    .record_sent        (record_sent),
    .commit_req         (commit_req),
    .commit_flow        (commit_flow),
    .commit_pn          (commit_pn),
    .commit_done        (commit_done),
    .commit_ok          (commit_ok),
    .tx_cmd_valid       (tx_cmd_valid),
    .tx_cmd_slot        (tx_cmd_slot),
    .tx_cmd_full        (tx_cmd_full),
    .tx_credit          (tx_credit),
    .tx_valid           (tx_valid),
    .tx_count           (tx_count),
    .tx_last            (tx_last),
    .tx_data            (tx_data),
    .out_tvalid         (merge_out_tvalid),
    .out_tready         (out_tready),
    .out_tdata          (out_tdata),
    .out_tkeep          (out_tkeep),
    .out_tlast          (out_tlast),
    .out_tuser          (out_tuser),
    .cnt_ok             (cnt_ok),
    .cnt_tag            (cnt_tag),
    .cnt_replay         (cnt_replay),
    .cnt_header         (cnt_header),
    .cnt_flow           (cnt_flow)
  );

  // -----------------------------------------------------------------------------
  // Lanes
  // -----------------------------------------------------------------------------

  // test_mode opens every gate for capture, since the enable registers hold
  // shifted-in values then
  assign lane_gate_enable = lane_clock_enable | {4{test_mode}};

  rxdec_clk_gate u_lane_cg0 (
    .clk         (clk),
    .enable      (lane_gate_enable[0]),
    .test_enable (scan_en),
    .gated_clk   (lane_clk[0])
  );

  rxdec_clk_gate u_lane_cg1 (
    .clk         (clk),
    .enable      (lane_gate_enable[1]),
    .test_enable (scan_en),
    .gated_clk   (lane_clk[1])
  );

  rxdec_clk_gate u_lane_cg2 (
    .clk         (clk),
    .enable      (lane_gate_enable[2]),
    .test_enable (scan_en),
    .gated_clk   (lane_clk[2])
  );

  rxdec_clk_gate u_lane_cg3 (
    .clk         (clk),
    .enable      (lane_gate_enable[3]),
    .test_enable (scan_en),
    .gated_clk   (lane_clk[3])
  );

  rxdec_lane u_lane0 (
    .clk           (lane_clk[0]),
    .rst_n         (core_rst_n),
    .rx_valid      (rx_valid[0]),
    .rx_kind       (rx_kind),
    .rx_slot       (rx_slot),
    .rx_index      (rx_index),
    .rx_last       (rx_last),
    .rx_count      (rx_count),
    .rx_data       (rx_data),
    .rx_credit     (rx_credit[0]),
    .tx_cmd_valid  (tx_cmd_valid[0]),
    .tx_cmd_slot   (tx_cmd_slot),
    .tx_cmd_full   (tx_cmd_full),
    .tx_credit     (tx_credit[0]),
    .tx_valid      (tx_valid[0]),
    .tx_count      (tx_count[0]),
    .tx_last       (tx_last[0]),
    .tx_data       (tx_data[0]),
    .verdict_valid (verdict_valid[0]),
    .verdict_slot  (verdict_slot[0]),
    .verdict_ok    (verdict_ok[0]),
    .idle          (lane_idle[0]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[1:0]),
    .scan_out      (scan_out[1:0])
  );

  rxdec_lane u_lane1 (
    .clk           (lane_clk[1]),
    .rst_n         (core_rst_n),
    .rx_valid      (rx_valid[1]),
    .rx_kind       (rx_kind),
    .rx_slot       (rx_slot),
    .rx_index      (rx_index),
    .rx_last       (rx_last),
    .rx_count      (rx_count),
    .rx_data       (rx_data),
    .rx_credit     (rx_credit[1]),
    .tx_cmd_valid  (tx_cmd_valid[1]),
    .tx_cmd_slot   (tx_cmd_slot),
    .tx_cmd_full   (tx_cmd_full),
    .tx_credit     (tx_credit[1]),
    .tx_valid      (tx_valid[1]),
    .tx_count      (tx_count[1]),
    .tx_last       (tx_last[1]),
    .tx_data       (tx_data[1]),
    .verdict_valid (verdict_valid[1]),
    .verdict_slot  (verdict_slot[1]),
    .verdict_ok    (verdict_ok[1]),
    .idle          (lane_idle[1]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[3:2]),
    .scan_out      (scan_out[3:2])
  );

  rxdec_lane u_lane2 (
    .clk           (lane_clk[2]),
    .rst_n         (core_rst_n),
    .rx_valid      (rx_valid[2]),
    .rx_kind       (rx_kind),
    .rx_slot       (rx_slot),
    .rx_index      (rx_index),
    .rx_last       (rx_last),
    .rx_count      (rx_count),
    .rx_data       (rx_data),
    .rx_credit     (rx_credit[2]),
    .tx_cmd_valid  (tx_cmd_valid[2]),
    .tx_cmd_slot   (tx_cmd_slot),
    .tx_cmd_full   (tx_cmd_full),
    .tx_credit     (tx_credit[2]),
    .tx_valid      (tx_valid[2]),
    .tx_count      (tx_count[2]),
    .tx_last       (tx_last[2]),
    .tx_data       (tx_data[2]),
    .verdict_valid (verdict_valid[2]),
    .verdict_slot  (verdict_slot[2]),
    .verdict_ok    (verdict_ok[2]),
    .idle          (lane_idle[2]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[5:4]),
    .scan_out      (scan_out[5:4])
  );

  rxdec_lane u_lane3 (
    .clk           (lane_clk[3]),
    .rst_n         (core_rst_n),
    .rx_valid      (rx_valid[3]),
    .rx_kind       (rx_kind),
    .rx_slot       (rx_slot),
    .rx_index      (rx_index),
    .rx_last       (rx_last),
    .rx_count      (rx_count),
    .rx_data       (rx_data),
    .rx_credit     (rx_credit[3]),
    .tx_cmd_valid  (tx_cmd_valid[3]),
    .tx_cmd_slot   (tx_cmd_slot),
    .tx_cmd_full   (tx_cmd_full),
    .tx_credit     (tx_credit[3]),
    .tx_valid      (tx_valid[3]),
    .tx_count      (tx_count[3]),
    .tx_last       (tx_last[3]),
    .tx_data       (tx_data[3]),
    .verdict_valid (verdict_valid[3]),
    .verdict_slot  (verdict_slot[3]),
    .verdict_ok    (verdict_ok[3]),
    .idle          (lane_idle[3]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[7:6]),
    .scan_out      (scan_out[7:6])
  );

  // -----------------------------------------------------------------------------
  // Simulation checks
  // -----------------------------------------------------------------------------

  // A lane edge passes only after a cycle with its gate enable high, so any
  // input that a lane must sample needs the enable in the same cycle. A lane
  // whose clock has stopped must have reported idle before it did.
  always_ff @(posedge clk) begin
    if (core_rst_n && rst_n) begin
      lane_input_clock_open : assert (((rx_valid | tx_cmd_valid | tx_credit) & ~lane_gate_enable) == 4'd0);
      lane_idle_when_stopped : assert ((lane_idle | lane_gate_enable) == 4'hF);
    end
  end

endmodule
