module asity_nto #(
  parameter int HDR_EXTRACTORS = 2
) (
  // clocks and resets
  input  logic          core_clk,
  input  logic          core_rst_n,
  input  logic          net_clk,
  input  logic          net_rst_n,
  input  logic          cfg_rst_n,
  output logic          cfg_phase,

  // receive beats from the TCP engine
  input  logic          net_rx_valid,
  output logic          net_rx_ready,
  input  logic [255:0]  net_rx_data,
  input  logic [7:0]    net_rx_conn,
  input  logic [5:0]    net_rx_bytes,
  input  logic          net_rx_last,

  // transmit beats to the TCP engine
  output logic          net_tx_valid,
  input  logic          net_tx_ready,
  output logic [255:0]  net_tx_data,
  output logic [7:0]    net_tx_conn,
  output logic [5:0]    net_tx_bytes,
  output logic          net_tx_last,

  // host write address
  output logic          host_awvalid,
  input  logic          host_awready,
  output logic [63:0]   host_awaddr,
  output logic [7:0]    host_awlen,
  output logic [2:0]    host_awsize,
  output logic [1:0]    host_awburst,

  // host write data
  output logic          host_wvalid,
  input  logic          host_wready,
  output logic [255:0]  host_wdata,
  output logic [31:0]   host_wstrb,
  output logic          host_wlast,

  // host write response
  input  logic          host_bvalid,
  output logic          host_bready,
  input  logic [1:0]    host_bresp,

  // submission entries
  input  logic          host_sqe_valid,
  output logic          host_sqe_ready,
  input  logic [255:0]  host_sqe_data,
  input  logic [7:0]    host_sqe_conn,
  input  logic          host_sqe_first,

  // H2C data from the data mover
  input  logic          host_txd_valid,
  output logic          host_txd_ready,
  input  logic [255:0]  host_txd_data,
  input  logic [5:0]    host_txd_bytes,
  input  logic          host_txd_first,
  input  logic          host_txd_last,

  // completions
  output logic          host_cpl_valid,
  input  logic          host_cpl_ready,
  output logic [127:0]  host_cpl_data,
  output logic [7:0]    host_cpl_conn,
  output logic [3:0]    host_cpl_status,

  // ready-to-transfer requests to the data mover
  output logic          host_r2t_valid,
  input  logic          host_r2t_ready,
  output logic [127:0]  host_r2t_data,
  output logic [7:0]    host_r2t_conn,

  // register interface
  input  logic          csr_awvalid,
  output logic          csr_awready,
  input  logic [11:0]   csr_awaddr,
  input  logic          csr_wvalid,
  output logic          csr_wready,
  input  logic [31:0]   csr_wdata,
  input  logic [3:0]    csr_wstrb,
  output logic          csr_bvalid,
  input  logic          csr_bready,
  output logic [1:0]    csr_bresp,
  input  logic          csr_arvalid,
  output logic          csr_arready,
  input  logic [11:0]   csr_araddr,
  output logic          csr_rvalid,
  input  logic          csr_rready,
  output logic [31:0]   csr_rdata,
  output logic [1:0]    csr_rresp,

  // scan
  input  logic          scan_clk,
  input  logic          scan_en,
  input  logic          scan_mode,
  input  logic [15:0]   scan_in,
  output logic [15:0]   scan_out
);

  // clocks and resets
  logic core_clk_g;
  logic net_clk_g;
  logic cfg_clk;
  logic core_rst_sync_n;
  logic core_port_rst_n;
  logic net_rst_sync_n;
  logic cfg_rst_sync_n;
  logic cfg_edge;

  nto_clocks u_clocks (
    .core_clk        (core_clk),
    .net_clk         (net_clk),
    .scan_clk        (scan_clk),
    .scan_mode       (scan_mode),
    .core_rst_n      (core_rst_n),
    .net_rst_n       (net_rst_n),
    .cfg_rst_n       (cfg_rst_n),
    .core_clk_g      (core_clk_g),
    .net_clk_g       (net_clk_g),
    .cfg_clk         (cfg_clk),
    .core_rst_sync_n (core_rst_sync_n),
    .core_port_rst_n (core_port_rst_n),
    .net_rst_sync_n  (net_rst_sync_n),
    .cfg_rst_sync_n  (cfg_rst_sync_n),
    .cfg_phase       (cfg_phase),
    .cfg_edge        (cfg_edge)
  );

  // receive FIFO
  logic         rxf_head_valid;
  logic [7:0]   rxf_head_conn;
  logic [5:0]   rxf_head_bytes;
  logic         rxf_pop;
  logic [255:0] rxf_data;
  logic         rxf_empty;
  logic         rx_net_down;

  nto_rx_fifo u_rx_fifo (
    .net_clk        (net_clk_g),
    .net_rst_n      (net_rst_sync_n),
    .net_rx_valid   (net_rx_valid),
    .net_rx_ready   (net_rx_ready),
    .net_rx_data    (net_rx_data),
    .net_rx_conn    (net_rx_conn),
    .net_rx_bytes   (net_rx_bytes),
    .net_rx_last    (net_rx_last),
    .core_clk       (core_clk_g),
    .core_rst_n     (core_rst_sync_n),
    .rxf_head_valid (rxf_head_valid),
    .rxf_head_conn  (rxf_head_conn),
    .rxf_head_bytes (rxf_head_bytes),
    .rxf_pop        (rxf_pop),
    .rxf_data       (rxf_data),
    .rxf_empty      (rxf_empty),
    .net_down       (rx_net_down)
  );

  // delineation
  logic                 conn_cmd_valid;
  logic [7:0]           conn_cmd_conn;
  logic                 conn_cmd_open;
  logic                 conn_cmd_hdgst;
  logic                 conn_cmd_ddgst;
  logic [7:0]           conn_query_conn;
  logic                 conn_query_open;
  logic                 conn_query_hdgst;
  logic                 conn_query_ddgst;
  logic [7:0]           tx_conn_sel;
  logic                 tx_conn_hdgst;
  logic                 tx_conn_ddgst;
  logic                 place_ready;
  logic                 ev_valid;
  logic [7:0]           ev_conn;
  logic [255:0]         ev_data;
  logic [247:0]         ev_prev;
  logic [4:0]           ev_saved;
  logic [1:0]           ev_hdr_valid;
  logic [1:0][191:0]    ev_hdr;
  logic [1:0][1:0]      ev_hdr_status;
  logic [1:0]           ev_seg_valid;
  logic [1:0][4:0]      ev_seg_first;
  logic [1:0][5:0]      ev_seg_count;
  logic [1:0][8:0]      ev_seg_cccid;
  logic [1:0]           ev_seg_range_err;
  logic [1:0][19:0]     ev_seg_left;
  logic [1:0]           ev_seg_last;
  logic [1:0]           ev_seg_fresh;
  logic [1:0]           ev_end_valid;
  logic [1:0]           ev_end_ddgst_ok;
  logic [1:0][8:0]      ev_end_cccid;
  logic                 cnt_rx_beats;
  logic                 cnt_rx_dropped;

  nto_delineate #(
    .HDR_EXTRACTORS (HDR_EXTRACTORS)
  ) u_delineate (
    .clk              (core_clk_g),
    .rst_n            (core_rst_sync_n),
    .net_down         (rx_net_down),
    .conn_cmd_valid   (conn_cmd_valid),
    .conn_cmd_conn    (conn_cmd_conn),
    .conn_cmd_open    (conn_cmd_open),
    .conn_cmd_hdgst   (conn_cmd_hdgst),
    .conn_cmd_ddgst   (conn_cmd_ddgst),
    .conn_query_conn  (conn_query_conn),
    .conn_query_open  (conn_query_open),
    .conn_query_hdgst (conn_query_hdgst),
    .conn_query_ddgst (conn_query_ddgst),
    .tx_conn_sel      (tx_conn_sel),
    .tx_conn_hdgst    (tx_conn_hdgst),
    .tx_conn_ddgst    (tx_conn_ddgst),
    .rxf_head_valid   (rxf_head_valid),
    .rxf_head_conn    (rxf_head_conn),
    .rxf_head_bytes   (rxf_head_bytes),
    .rxf_pop          (rxf_pop),
    .rxf_data         (rxf_data),
    .place_ready      (place_ready),
    .ev_valid         (ev_valid),
    .ev_conn          (ev_conn),
    .ev_data          (ev_data),
    .ev_prev          (ev_prev),
    .ev_saved         (ev_saved),
    .ev_hdr_valid     (ev_hdr_valid),
    .ev_hdr           (ev_hdr),
    .ev_hdr_status    (ev_hdr_status),
    .ev_seg_valid     (ev_seg_valid),
    .ev_seg_first     (ev_seg_first),
    .ev_seg_count     (ev_seg_count),
    .ev_seg_cccid     (ev_seg_cccid),
    .ev_seg_range_err (ev_seg_range_err),
    .ev_seg_left      (ev_seg_left),
    .ev_seg_last      (ev_seg_last),
    .ev_seg_fresh     (ev_seg_fresh),
    .ev_end_valid     (ev_end_valid),
    .ev_end_ddgst_ok  (ev_end_ddgst_ok),
    .ev_end_cccid     (ev_end_cccid),
    .cnt_rx_beats     (cnt_rx_beats),
    .cnt_rx_dropped   (cnt_rx_dropped)
  );

  // placement and the write master
  logic [1:0]           ctx_rd_want;
  logic [1:0]           ctx_rd_valid;
  logic [1:0][8:0]      ctx_rd_cccid;
  logic [1:0][127:0]    ctx_rd_data;
  logic [1:0]           ctx_wb_valid;
  logic [1:0][8:0]      ctx_wb_cccid;
  logic [1:0][127:0]    ctx_wb_data;
  logic [5:0]           ctx_pending_valid;
  logic [5:0][8:0]      ctx_pending_cccid;
  logic [1:0][8:0]      ctx_valid_query_cccid;
  logic [1:0]           ctx_valid_query_flag;
  logic                 ctx_error_set_valid;
  logic [8:0]           ctx_error_set_cccid;
  logic [8:0]           ctx_error_query_cccid;
  logic                 ctx_error_query_flag;
  logic [1:0]           ctx_release_valid;
  logic [1:0][8:0]      ctx_release_cccid;
  logic                 wr_idle;
  logic [1:0]           cnt_rx_pdus;
  logic [1:0]           cnt_rx_hdgst_err;
  logic [1:0]           cnt_rx_ddgst_err;
  logic [1:0]           cnt_rx_pdu_err;
  logic                 cnt_axi_bursts;
  logic                 cnt_axi_write_err;
  logic                 cnt_cpl;
  logic                 cnt_r2t;

  nto_place u_place (
    .clk                   (core_clk_g),
    .rst_n                 (core_rst_sync_n),
    .port_rst_n            (core_port_rst_n),
    .net_down              (rx_net_down),
    .ev_valid              (ev_valid),
    .ev_conn               (ev_conn),
    .ev_data               (ev_data),
    .ev_prev               (ev_prev),
    .ev_saved              (ev_saved),
    .ev_hdr_valid          (ev_hdr_valid),
    .ev_hdr                (ev_hdr),
    .ev_hdr_status         (ev_hdr_status),
    .ev_seg_valid          (ev_seg_valid),
    .ev_seg_first          (ev_seg_first),
    .ev_seg_count          (ev_seg_count),
    .ev_seg_cccid          (ev_seg_cccid),
    .ev_seg_range_err      (ev_seg_range_err),
    .ev_seg_left           (ev_seg_left),
    .ev_seg_last           (ev_seg_last),
    .ev_seg_fresh          (ev_seg_fresh),
    .ev_end_valid          (ev_end_valid),
    .ev_end_ddgst_ok       (ev_end_ddgst_ok),
    .ev_end_cccid          (ev_end_cccid),
    .place_ready           (place_ready),
    .ctx_rd_want           (ctx_rd_want),
    .ctx_rd_valid          (ctx_rd_valid),
    .ctx_rd_cccid          (ctx_rd_cccid),
    .ctx_rd_data           (ctx_rd_data),
    .ctx_wb_valid          (ctx_wb_valid),
    .ctx_wb_cccid          (ctx_wb_cccid),
    .ctx_wb_data           (ctx_wb_data),
    .ctx_pending_valid     (ctx_pending_valid),
    .ctx_pending_cccid     (ctx_pending_cccid),
    .ctx_valid_query_cccid (ctx_valid_query_cccid),
    .ctx_valid_query_flag  (ctx_valid_query_flag),
    .ctx_error_set_valid   (ctx_error_set_valid),
    .ctx_error_set_cccid   (ctx_error_set_cccid),
    .ctx_error_query_cccid (ctx_error_query_cccid),
    .ctx_error_query_flag  (ctx_error_query_flag),
    .ctx_release_valid     (ctx_release_valid),
    .ctx_release_cccid     (ctx_release_cccid),
    .wr_idle               (wr_idle),
    .host_awvalid          (host_awvalid),
    .host_awready          (host_awready),
    .host_awaddr           (host_awaddr),
    .host_awlen            (host_awlen),
    .host_awsize           (host_awsize),
    .host_awburst          (host_awburst),
    .host_wvalid           (host_wvalid),
    .host_wready           (host_wready),
    .host_wdata            (host_wdata),
    .host_wstrb            (host_wstrb),
    .host_wlast            (host_wlast),
    .host_bvalid           (host_bvalid),
    .host_bready           (host_bready),
    .host_bresp            (host_bresp),
    .host_cpl_valid        (host_cpl_valid),
    .host_cpl_ready        (host_cpl_ready),
    .host_cpl_data         (host_cpl_data),
    .host_cpl_conn         (host_cpl_conn),
    .host_cpl_status       (host_cpl_status),
    .host_r2t_valid        (host_r2t_valid),
    .host_r2t_ready        (host_r2t_ready),
    .host_r2t_data         (host_r2t_data),
    .host_r2t_conn         (host_r2t_conn),
    .cnt_rx_pdus           (cnt_rx_pdus),
    .cnt_rx_hdgst_err      (cnt_rx_hdgst_err),
    .cnt_rx_ddgst_err      (cnt_rx_ddgst_err),
    .cnt_rx_pdu_err        (cnt_rx_pdu_err),
    .cnt_axi_bursts        (cnt_axi_bursts),
    .cnt_axi_write_err     (cnt_axi_write_err),
    .cnt_cpl               (cnt_cpl),
    .cnt_r2t               (cnt_r2t)
  );

  // command contexts
  logic         ctx_wr_valid;
  logic         ctx_wr_ready;
  logic [8:0]   ctx_wr_cccid;
  logic [63:0]  ctx_wr_addr;
  logic [23:0]  ctx_wr_len;
  logic [7:0]   ctx_wr_conn;

  nto_ctx_table u_ctx_table (
    .clk                   (core_clk_g),
    .rst_n                 (core_rst_sync_n),
    .net_down              (rx_net_down),
    .ctx_rd_want           (ctx_rd_want),
    .ctx_rd_valid          (ctx_rd_valid),
    .ctx_rd_cccid          (ctx_rd_cccid),
    .ctx_rd_data           (ctx_rd_data),
    .ctx_wb_valid          (ctx_wb_valid),
    .ctx_wb_cccid          (ctx_wb_cccid),
    .ctx_wb_data           (ctx_wb_data),
    .ctx_pending_valid     (ctx_pending_valid),
    .ctx_pending_cccid     (ctx_pending_cccid),
    .ctx_valid_query_cccid (ctx_valid_query_cccid),
    .ctx_valid_query_flag  (ctx_valid_query_flag),
    .ctx_error_set_valid   (ctx_error_set_valid),
    .ctx_error_set_cccid   (ctx_error_set_cccid),
    .ctx_error_query_cccid (ctx_error_query_cccid),
    .ctx_error_query_flag  (ctx_error_query_flag),
    .ctx_release_valid     (ctx_release_valid),
    .ctx_release_cccid     (ctx_release_cccid),
    .ctx_wr_valid          (ctx_wr_valid),
    .ctx_wr_ready          (ctx_wr_ready),
    .ctx_wr_cccid          (ctx_wr_cccid),
    .ctx_wr_addr           (ctx_wr_addr),
    .ctx_wr_len            (ctx_wr_len),
    .ctx_wr_conn           (ctx_wr_conn)
  );

  // transmit builder
  logic         txf_push;
  logic         txf_room;
  logic [255:0] txf_data;
  logic [7:0]   txf_conn;
  logic [5:0]   txf_bytes;
  logic         txf_last;
  logic         txf_empty;
  logic         tx_net_down;
  logic         cnt_tx_beats;
  logic         cnt_tx_capsules;
  logic         cnt_tx_h2cdata;
  logic         cnt_tx_discarded;
  logic         cnt_tx_sqe_err;
  logic         cnt_tx_framing_err;

  nto_tx_build u_tx_build (
    .clk                (core_clk_g),
    .rst_n              (core_rst_sync_n),
    .port_rst_n         (core_port_rst_n),
    .net_down           (tx_net_down),
    .host_sqe_valid     (host_sqe_valid),
    .host_sqe_ready     (host_sqe_ready),
    .host_sqe_data      (host_sqe_data),
    .host_sqe_conn      (host_sqe_conn),
    .host_sqe_first     (host_sqe_first),
    .host_txd_valid     (host_txd_valid),
    .host_txd_ready     (host_txd_ready),
    .host_txd_data      (host_txd_data),
    .host_txd_bytes     (host_txd_bytes),
    .host_txd_first     (host_txd_first),
    .host_txd_last      (host_txd_last),
    .txf_push           (txf_push),
    .txf_room           (txf_room),
    .txf_data           (txf_data),
    .txf_conn           (txf_conn),
    .txf_bytes          (txf_bytes),
    .txf_last           (txf_last),
    .ctx_wr_valid       (ctx_wr_valid),
    .ctx_wr_ready       (ctx_wr_ready),
    .ctx_wr_cccid       (ctx_wr_cccid),
    .ctx_wr_addr        (ctx_wr_addr),
    .ctx_wr_len         (ctx_wr_len),
    .ctx_wr_conn        (ctx_wr_conn),
    .tx_conn_sel        (tx_conn_sel),
    .tx_conn_hdgst      (tx_conn_hdgst),
    .tx_conn_ddgst      (tx_conn_ddgst),
    .cnt_tx_beats       (cnt_tx_beats),
    .cnt_tx_capsules    (cnt_tx_capsules),
    .cnt_tx_h2cdata     (cnt_tx_h2cdata),
    .cnt_tx_discarded   (cnt_tx_discarded),
    .cnt_tx_sqe_err     (cnt_tx_sqe_err),
    .cnt_tx_framing_err (cnt_tx_framing_err)
  );

  // transmit FIFO
  nto_tx_fifo u_tx_fifo (
    .core_clk     (core_clk_g),
    .core_rst_n   (core_rst_sync_n),
    .txf_push     (txf_push),
    .txf_room     (txf_room),
    .txf_data     (txf_data),
    .txf_conn     (txf_conn),
    .txf_bytes    (txf_bytes),
    .txf_last     (txf_last),
    .txf_empty    (txf_empty),
    .net_down     (tx_net_down),
    .net_clk      (net_clk_g),
    .net_rst_n    (net_rst_sync_n),
    .net_tx_valid (net_tx_valid),
    .net_tx_ready (net_tx_ready),
    .net_tx_data  (net_tx_data),
    .net_tx_conn  (net_tx_conn),
    .net_tx_bytes (net_tx_bytes),
    .net_tx_last  (net_tx_last)
  );

  // registers and counters
  nto_csr #(
    .HDR_EXTRACTORS (HDR_EXTRACTORS)
  ) u_csr (
    .core_clk           (core_clk_g),
    .core_rst_n         (core_rst_sync_n),
    .cfg_clk            (cfg_clk),
    .cfg_rst_n          (cfg_rst_sync_n),
    .cfg_edge           (cfg_edge),
    .csr_awvalid        (csr_awvalid),
    .csr_awready        (csr_awready),
    .csr_awaddr         (csr_awaddr),
    .csr_wvalid         (csr_wvalid),
    .csr_wready         (csr_wready),
    .csr_wdata          (csr_wdata),
    .csr_wstrb          (csr_wstrb),
    .csr_bvalid         (csr_bvalid),
    .csr_bready         (csr_bready),
    .csr_bresp          (csr_bresp),
    .csr_arvalid        (csr_arvalid),
    .csr_arready        (csr_arready),
    .csr_araddr         (csr_araddr),
    .csr_rvalid         (csr_rvalid),
    .csr_rready         (csr_rready),
    .csr_rdata          (csr_rdata),
    .csr_rresp          (csr_rresp),
    .conn_cmd_valid     (conn_cmd_valid),
    .conn_cmd_conn      (conn_cmd_conn),
    .conn_cmd_open      (conn_cmd_open),
    .conn_cmd_hdgst     (conn_cmd_hdgst),
    .conn_cmd_ddgst     (conn_cmd_ddgst),
    .conn_query_conn    (conn_query_conn),
    .conn_query_open    (conn_query_open),
    .conn_query_hdgst   (conn_query_hdgst),
    .conn_query_ddgst   (conn_query_ddgst),
    .net_down           (rx_net_down | tx_net_down),
    .rx_fifo_empty      (rxf_empty),
    .tx_fifo_empty      (txf_empty),
    .wr_idle            (wr_idle),
    .cnt_rx_beats       (cnt_rx_beats),
    .cnt_rx_busy        (rxf_head_valid),
    .cnt_rx_pdus        (cnt_rx_pdus),
    .cnt_rx_hdgst_err   (cnt_rx_hdgst_err),
    .cnt_rx_ddgst_err   (cnt_rx_ddgst_err),
    .cnt_rx_pdu_err     (cnt_rx_pdu_err),
    .cnt_rx_dropped     (cnt_rx_dropped),
    .cnt_axi_bursts     (cnt_axi_bursts),
    .cnt_axi_write_err  (cnt_axi_write_err),
    .cnt_cpl            (cnt_cpl),
    .cnt_r2t            (cnt_r2t),
    .cnt_tx_beats       (cnt_tx_beats),
    .cnt_tx_room        (txf_room),
    .cnt_tx_capsules    (cnt_tx_capsules),
    .cnt_tx_h2cdata     (cnt_tx_h2cdata),
    .cnt_tx_discarded   (cnt_tx_discarded),
    .cnt_tx_sqe_err     (cnt_tx_sqe_err),
    .cnt_tx_framing_err (cnt_tx_framing_err)
  );

  // Scan chains are stitched in the layout; until then the outputs rest low.
  assign scan_out = '0;

endmodule
