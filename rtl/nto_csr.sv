// Register block: AXI4-Lite slave on cfg_clk, control registers and counters on core_clk.
//
// cfg_clk is core_clk divided by two, so the two sides exchange registered values directly.
// The slave holds a write until the core side has applied it in the core cycle that ends on
// the next rising cfg_clk edge, and presents B at that edge. For a read the core side
// registers the addressed value and its pending increment on the core edge between two cfg_clk
// edges, and the slave adds them up at the following cfg_clk edge, so the read returns the
// register as it stands in the core cycle before RVALID rises.
module nto_csr #(
  parameter int HDR_EXTRACTORS = 2
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic        cfg_edge,

  // AXI4-Lite slave
  input  logic        csr_awvalid,
  output logic        csr_awready,
  input  logic [11:0] csr_awaddr,
  input  logic        csr_wvalid,
  output logic        csr_wready,
  input  logic [31:0] csr_wdata,
  input  logic [3:0]  csr_wstrb,
  output logic        csr_bvalid,
  input  logic        csr_bready,
  output logic [1:0]  csr_bresp,
  input  logic        csr_arvalid,
  output logic        csr_arready,
  input  logic [11:0] csr_araddr,
  output logic        csr_rvalid,
  input  logic        csr_rready,
  output logic [31:0] csr_rdata,
  output logic [1:0]  csr_rresp,

  // connection commands and query
  output logic        conn_cmd_valid,
  output logic [7:0]  conn_cmd_conn,
  output logic        conn_cmd_open,
  output logic        conn_cmd_hdgst,
  output logic        conn_cmd_ddgst,
  output logic [7:0]  conn_query_conn,
  input  logic        conn_query_open,
  input  logic        conn_query_hdgst,
  input  logic        conn_query_ddgst,

  // status
  input  logic        net_down,
  input  logic        rx_fifo_empty,
  input  logic        tx_fifo_empty,
  input  logic        wr_idle,

  // counter events
  input  logic        cnt_rx_beats,
  input  logic        cnt_rx_busy,
  input  logic [1:0]  cnt_rx_pdus,
  input  logic [1:0]  cnt_rx_hdgst_err,
  input  logic [1:0]  cnt_rx_ddgst_err,
  input  logic [1:0]  cnt_rx_pdu_err,
  input  logic        cnt_rx_dropped,
  input  logic        cnt_axi_bursts,
  input  logic        cnt_axi_write_err,
  input  logic        cnt_cpl,
  input  logic        cnt_r2t,
  input  logic        cnt_tx_beats,
  input  logic        cnt_tx_room,
  input  logic        cnt_tx_capsules,
  input  logic        cnt_tx_h2cdata,
  input  logic        cnt_tx_discarded,
  input  logic        cnt_tx_sqe_err,
  input  logic        cnt_tx_framing_err
);

  localparam int COUNTERS = 18;

  // Error counters stop at 0xFFFFFFFF; the others wrap. Bit i is counter i, at
  // 0x100 + 4 * i: RX_HDGST_ERR, RX_DDGST_ERR, RX_PDU_ERR, RX_DROPPED, AXI_WRITE_ERR,
  // TX_DISCARDED, TX_SQE_ERR and TX_FRAMING_ERR.
  localparam logic [COUNTERS-1:0] SATURATES = 18'b11_1000_0001_0111_1000;

  localparam logic [31:0] ID_VALUE = 32'h4E544F01;

  // read selects, counters follow from READ_COUNTER on
  localparam int READ_ID         = 0;
  localparam int READ_CONFIG     = 1;
  localparam int READ_STATUS     = 2;
  localparam int READ_CONN_QUERY = 3;
  localparam int READ_COUNTER    = 4;
  localparam int READS           = READ_COUNTER + COUNTERS;

  // write selects, counters follow from WRITE_COUNTER on
  localparam int WRITE_CONN_CMD   = 0;
  localparam int WRITE_CONN_QUERY = 1;
  localparam int WRITE_COUNTER    = 2;
  localparam int WRITES           = WRITE_COUNTER + COUNTERS;

  localparam logic [1:0] RESP_OKAY   = 2'd0;
  localparam logic [1:0] RESP_SLVERR = 2'd2;

  // cfg_clk side
  logic                aw_full_q;
  logic                w_full_q;
  logic [WRITES-1:0]   write_select_q;
  logic                write_mapped_q;
  logic [10:0]         write_data_q;
  logic                bvalid_q;
  logic                bresp_error_q;
  logic                ar_full_q;
  logic [READS-1:0]    read_select_q;
  logic                read_mapped_q;
  logic                rvalid_q;
  logic [31:0]         rdata_q;
  logic                rresp_error_q;
  logic                write_done;
  logic [WRITES-1:0]   aw_select;
  logic                aw_mapped;
  logic [READS-1:0]    ar_select;
  logic                ar_mapped;

  // core_clk side
  logic                apply;
  logic                cfg_rst_core_n;
  logic [COUNTERS-1:0][31:0] count_q;
  logic [COUNTERS-1:0][1:0]  increment;
  logic [COUNTERS-1:0][32:0] count_sum;
  logic [7:0]          query_conn_q;
  logic [READS-1:0][31:0]    read_value;
  logic [31:0]         read_word;
  logic [1:0]          read_increment;
  logic [31:0]         read_word_q;
  logic [1:0]          read_increment_q;
  logic [32:0]         read_sum;
  logic                read_saturates;

  // address decode

  always_comb begin
    aw_select = '0;
    aw_mapped = 1'b1;
    case (csr_awaddr)
      12'h000, 12'h004, 12'h008: aw_mapped = 1'b1;
      12'h010: aw_select[WRITE_CONN_CMD] = 1'b1;
      12'h014: aw_select[WRITE_CONN_QUERY] = 1'b1;
      default: aw_mapped = 1'b0;
    endcase
    for (int i = 0; i < COUNTERS; i++) begin
      if (csr_awaddr == 12'(12'h100 + 4 * i)) begin
        aw_select[WRITE_COUNTER + i] = 1'b1;
        aw_mapped = 1'b1;
      end
    end
  end

  always_comb begin
    ar_select = '0;
    ar_mapped = 1'b1;
    case (csr_araddr)
      12'h000: ar_select[READ_ID] = 1'b1;
      12'h004: ar_select[READ_CONFIG] = 1'b1;
      12'h008: ar_select[READ_STATUS] = 1'b1;
      12'h010: ar_mapped = 1'b1;
      12'h014: ar_select[READ_CONN_QUERY] = 1'b1;
      default: ar_mapped = 1'b0;
    endcase
    for (int i = 0; i < COUNTERS; i++) begin
      if (csr_araddr == 12'(12'h100 + 4 * i)) begin
        ar_select[READ_COUNTER + i] = 1'b1;
        ar_mapped = 1'b1;
      end
    end
  end

  // AXI4-Lite slave

  // The core side applies the write in the core cycle that ends on this edge
  assign write_done = aw_full_q && w_full_q;

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      aw_full_q <= 1'b0;
      w_full_q <= 1'b0;
      bvalid_q <= 1'b0;
      bresp_error_q <= 1'b0;
    end else begin
      if (csr_awvalid && csr_awready) begin
        aw_full_q <= 1'b1;
      end
      if (csr_wvalid && csr_wready) begin
        w_full_q <= 1'b1;
      end
      if (write_done) begin
        aw_full_q <= 1'b0;
        w_full_q <= 1'b0;
        bvalid_q <= 1'b1;
        bresp_error_q <= !write_mapped_q;
      end else if (csr_bready) begin
        bvalid_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (csr_awvalid && csr_awready) begin
      write_select_q <= aw_select;
      write_mapped_q <= aw_mapped;
    end
    if (csr_wvalid && csr_wready) begin
      write_data_q <= csr_wdata[10:0];
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      ar_full_q <= 1'b0;
      rvalid_q <= 1'b0;
      rresp_error_q <= 1'b0;
    end else begin
      if (csr_arvalid && csr_arready) begin
        ar_full_q <= 1'b1;
      end
      if (ar_full_q) begin
        ar_full_q <= 1'b0;
        rvalid_q <= 1'b1;
        rresp_error_q <= !read_mapped_q;
      end else if (csr_rready) begin
        rvalid_q <= 1'b0;
      end
    end
  end

  // Core value and its increment arrive as registers, so the add is the whole crossing path. A
  // saturating counter reads at most 0xFFFFFFFF, as it will hold in the following cycle.
  assign read_sum = {1'b0, read_word_q} + {31'd0, read_increment_q};
  assign read_saturates = |(read_select_q[READ_COUNTER +: COUNTERS] & SATURATES);

  always_ff @(posedge cfg_clk) begin
    if (csr_arvalid && csr_arready) begin
      read_select_q <= ar_select;
      read_mapped_q <= ar_mapped;
    end
    if (ar_full_q) begin
      rdata_q <= (read_saturates && read_sum[32]) ? 32'hFFFF_FFFF : read_sum[31:0];
    end
  end

  assign csr_awready = !aw_full_q && !bvalid_q && cfg_rst_n;
  assign csr_wready = !w_full_q && !bvalid_q && cfg_rst_n;
  assign csr_bvalid = bvalid_q && cfg_rst_n;
  assign csr_bresp = bresp_error_q ? RESP_SLVERR : RESP_OKAY;
  assign csr_arready = !ar_full_q && !rvalid_q && cfg_rst_n;
  assign csr_rvalid = rvalid_q && cfg_rst_n;
  assign csr_rdata = rdata_q;
  assign csr_rresp = rresp_error_q ? RESP_SLVERR : RESP_OKAY;

  // control registers

  // The core side sees the cfg reset only through its own synchronizer, so that every core_clk load
  // of a write takes the same decision in a cycle.
  nto_sync #(
    .WIDTH (1)
  ) u_cfg_reset_core (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (cfg_rst_n),
    .q     (cfg_rst_core_n)
  );

  assign apply = cfg_edge && write_done && cfg_rst_core_n;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      conn_cmd_valid <= 1'b0;
      query_conn_q <= 8'd0;
    end else begin
      conn_cmd_valid <= apply && write_select_q[WRITE_CONN_CMD];
      if (apply && write_select_q[WRITE_CONN_QUERY]) begin
        query_conn_q <= write_data_q[7:0];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (apply && write_select_q[WRITE_CONN_CMD]) begin
      conn_cmd_conn <= write_data_q[7:0];
      conn_cmd_open <= write_data_q[8];
      conn_cmd_hdgst <= write_data_q[9];
      conn_cmd_ddgst <= write_data_q[10];
    end
  end

  assign conn_query_conn = query_conn_q;

  // counters

  always_comb begin
    increment[0] = {1'b0, cnt_rx_beats};
    increment[1] = {1'b0, cnt_rx_busy};
    increment[2] = cnt_rx_pdus;
    increment[3] = cnt_rx_hdgst_err;
    increment[4] = cnt_rx_ddgst_err;
    increment[5] = cnt_rx_pdu_err;
    increment[6] = {1'b0, cnt_rx_dropped};
    increment[7] = {1'b0, cnt_axi_bursts};
    increment[8] = {1'b0, cnt_axi_write_err};
    increment[9] = {1'b0, cnt_cpl};
    increment[10] = {1'b0, cnt_r2t};
    increment[11] = {1'b0, cnt_tx_beats};
    increment[12] = {1'b0, cnt_tx_room};
    increment[13] = {1'b0, cnt_tx_capsules};
    increment[14] = {1'b0, cnt_tx_h2cdata};
    increment[15] = {1'b0, cnt_tx_discarded};
    increment[16] = {1'b0, cnt_tx_sqe_err};
    increment[17] = {1'b0, cnt_tx_framing_err};
  end

  always_comb begin
    for (int i = 0; i < COUNTERS; i++) begin
      count_sum[i] = {1'b0, count_q[i]} + {31'd0, increment[i]};
    end
  end

  // A write clears the count, and the events of the same cycle are still added. A saturating
  // counter whose sum carries out holds 0xFFFFFFFF.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      count_q <= '0;
    end else begin
      for (int i = 0; i < COUNTERS; i++) begin
        if (apply && write_select_q[WRITE_COUNTER + i]) begin
          count_q[i] <= {30'd0, increment[i]};
        end else if (SATURATES[i] && count_sum[i][32]) begin
          count_q[i] <= 32'hFFFF_FFFF;
        end else begin
          count_q[i] <= count_sum[i][31:0];
        end
      end
    end
  end

  // read data

  always_comb begin
    read_value = '0;
    read_value[READ_ID] = ID_VALUE;
    read_value[READ_CONFIG] = 32'(HDR_EXTRACTORS);
    read_value[READ_STATUS] = {28'd0, wr_idle, tx_fifo_empty, rx_fifo_empty, net_down};
    read_value[READ_CONN_QUERY] = {21'd0, conn_query_ddgst, conn_query_hdgst, conn_query_open, query_conn_q};
    for (int i = 0; i < COUNTERS; i++) begin
      read_value[READ_COUNTER + i] = count_q[i];
    end
  end

  always_comb begin
    read_word = '0;
    read_increment = 2'd0;
    for (int i = 0; i < READS; i++) begin
      if (read_select_q[i]) begin
        read_word = read_word | read_value[i];
      end
    end
    for (int i = 0; i < COUNTERS; i++) begin
      if (read_select_q[READ_COUNTER + i]) begin
        read_increment = read_increment | increment[i];
      end
    end
  end

  // Taken on the core edge between two cfg_clk edges, where no write can clear a counter, so the
  // count plus its increment is the value in the following cycle. Status and query bits are taken
  // as they are, which is what a register of them would hold in that cycle.
  always_ff @(posedge core_clk) begin
    if (!cfg_edge && ar_full_q) begin
      read_word_q <= read_word;
      read_increment_q <= read_increment;
    end
  end

endmodule
