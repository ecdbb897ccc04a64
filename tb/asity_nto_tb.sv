// Self-checking top-level testbench of Asity-NTO
`timescale 1ns/1ps

module asity_nto_tb;

  import nto_ref_model::*;
  import nto_tb_traffic::*;

  // Clocks and resets
  real  core_period = 0.94118;
  real  net_period = 1.28;
  real  core_settle;
  real  net_settle;

  logic core_clk = 0;
  logic net_clk = 0;
  logic core_rst_n = 1;
  logic net_rst_n = 1;
  logic cfg_rst_n = 1;
  wire  cfg_phase;

  // Receive beats
  logic         net_rx_valid = 0;
  wire          net_rx_ready;
  logic [255:0] net_rx_data = '0;
  logic [7:0]   net_rx_conn = '0;
  logic [5:0]   net_rx_bytes = '0;
  logic         net_rx_last = 0;

  // Transmit beats
  wire          net_tx_valid;
  logic         net_tx_ready = 0;
  wire  [255:0] net_tx_data;
  wire  [7:0]   net_tx_conn;
  wire  [5:0]   net_tx_bytes;
  wire          net_tx_last;

  // Host write master
  wire          host_awvalid;
  logic         host_awready = 0;
  wire  [63:0]  host_awaddr;
  wire  [7:0]   host_awlen;
  wire  [2:0]   host_awsize;
  wire  [1:0]   host_awburst;
  wire          host_wvalid;
  logic         host_wready = 0;
  wire  [255:0] host_wdata;
  wire  [31:0]  host_wstrb;
  wire          host_wlast;
  logic         host_bvalid = 0;
  wire          host_bready;
  logic [1:0]   host_bresp = '0;

  // Submission entries and H2C data
  logic         host_sqe_valid = 0;
  wire          host_sqe_ready;
  logic [255:0] host_sqe_data = '0;
  logic [7:0]   host_sqe_conn = '0;
  logic         host_sqe_first = 0;
  logic         host_txd_valid = 0;
  wire          host_txd_ready;
  logic [255:0] host_txd_data = '0;
  logic [5:0]   host_txd_bytes = '0;
  logic         host_txd_first = 0;
  logic         host_txd_last = 0;

  // Completions and R2Ts
  wire          host_cpl_valid;
  logic         host_cpl_ready = 0;
  wire  [127:0] host_cpl_data;
  wire  [7:0]   host_cpl_conn;
  wire  [3:0]   host_cpl_status;
  wire          host_r2t_valid;
  logic         host_r2t_ready = 0;
  wire  [127:0] host_r2t_data;
  wire  [7:0]   host_r2t_conn;

  // Register interface
  logic         csr_awvalid = 0;
  wire          csr_awready;
  logic [11:0]  csr_awaddr = '0;
  logic         csr_wvalid = 0;
  wire          csr_wready;
  logic [31:0]  csr_wdata = '0;
  logic [3:0]   csr_wstrb = '0;
  wire          csr_bvalid;
  logic         csr_bready = 0;
  wire  [1:0]   csr_bresp;
  logic         csr_arvalid = 0;
  wire          csr_arready;
  logic [11:0]  csr_araddr = '0;
  wire          csr_rvalid;
  logic         csr_rready = 0;
  wire  [31:0]  csr_rdata;
  wire  [1:0]   csr_rresp;

  // Scan, held off
  logic         scan_clk = 0;
  logic         scan_en = 0;
  logic         scan_mode = 0;
  logic [15:0]  scan_in = '0;
  wire  [15:0]  scan_out;

  // Values the bench class drives, moved to the ports by module code
  logic           host_sqe_valid_drive   = 0;
  logic [255:0]   host_sqe_data_drive    = '0;
  logic [7:0]     host_sqe_conn_drive    = '0;
  logic           host_sqe_first_drive   = 0;
  logic           host_txd_valid_drive   = 0;
  logic [255:0]   host_txd_data_drive    = '0;
  logic [5:0]     host_txd_bytes_drive   = '0;
  logic           host_txd_first_drive   = 0;
  logic           host_txd_last_drive    = 0;
  logic           host_awready_drive     = 0;
  logic           host_wready_drive      = 0;
  logic           host_bvalid_drive      = 0;
  logic [1:0]     host_bresp_drive       = '0;
  logic           host_cpl_ready_drive   = 0;
  logic           host_r2t_ready_drive   = 0;
  logic           csr_awvalid_drive      = 0;
  logic [11:0]    csr_awaddr_drive       = '0;
  logic           csr_wvalid_drive       = 0;
  logic [31:0]    csr_wdata_drive        = '0;
  logic [3:0]     csr_wstrb_drive        = '0;
  logic           csr_bready_drive       = 0;
  logic           csr_arvalid_drive      = 0;
  logic [11:0]    csr_araddr_drive       = '0;
  logic           csr_rready_drive       = 0;
  logic           core_rst_n_drive       = 1;
  real            core_reset_delay       = -1.0;
  logic           cfg_rst_n_drive        = 1;
  logic           net_rx_valid_drive     = 0;
  logic [255:0]   net_rx_data_drive      = '0;
  logic [7:0]     net_rx_conn_drive      = '0;
  logic [5:0]     net_rx_bytes_drive     = '0;
  logic           net_rx_last_drive      = 0;
  logic           net_tx_ready_drive     = 0;
  logic           net_rst_n_drive        = 1;

  asity_nto dut (.*);

  // ---------------------------------------------------------------------------
  // Run control, clocks and shared types

  nto_model model = new;
  string    test_name = "workload";
  string    test_list[$];
  int       test_index = 0;
  int       test_errors_base = 0;
  string    failed_tests = "";
  bit       verbose = 0;
  int       seed = 1;
  int       errors = 0;
  int       core_cycle = 0;
  bit       checks_on = 0;
  bit       finished = 0;

  // Clocks
  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    core_settle = core_period / 8.0;
    net_settle = net_period / 8.0;
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #0.3;
    forever #(net_period / 2.0) net_clk = ~net_clk;
  end

  typedef struct packed {
    bit [255:0] data;
    bit [7:0]   conn;
    bit [5:0]   bytes;
    bit         last;
  } rx_beat_t;

  typedef struct packed {
    bit [255:0] data;
    bit [7:0]   conn;
    bit         first;
  } sqe_beat_t;

  typedef struct packed {
    bit [255:0] data;
    bit [5:0]   bytes;
    bit         first;
    bit         last;
  } txd_beat_t;

  class burst_t;
    bit [63:0] addr;
    int        len;
    bit        accepted = 0;
    int        w_count = 0;
    int        cid = -1;
    int        bytes = 0;
    realtime   aw_edge;
    int        aw_index;
    int        stalls;
    longint    last_byte = -1;
    bit        holds_first = 0;
    c2h_start  starts[$];
  endclass

  typedef struct {
    int         seq;
    bit [7:0]   conn;
    bit [5:0]   bytes;
    bit [255:0] data;
  } unread_beat_t;

  typedef struct {
    realtime    at;
    bit [7:0]   conn;
    bit [5:0]   bytes;
    bit [255:0] data;
  } fifo_read_t;

  class b_item_t;
    int       due;
    bit [1:0] resp;
    int       cid;
    int       bytes;
  endclass

  // A reset reaches the other clock domain within this many of its cycles
  localparam real REACT_NET_CYCLES = 8.0;
  localparam real REACT_CORE_CYCLES = 8.0;

  // Receive latency bounds in core cycles: from the FIFO read, and from the net handshake
  localparam int READ_LATENCY_LIMIT = 12;
  localparam int NET_LATENCY_LIMIT = 18;
  // from the net handshake, when the header's run ends inside the PDU's first host word
  localparam int RUN_END_LATENCY_LIMIT = 20;

  u8 crc_vectors[0:143];

  // The bench's tasks live in a class so that Verilator keeps them as functions.
  // Inlined into the initial block, as module tasks are, they took half an hour
  // to compile.
  class nto_bench;

    // set once a later test has its own bench
    bit retired = 0;

    // Failure reporting

    function automatic void fail(string message);
      errors++;
      $display("ERROR at %t, core cycle %0d: %s", $realtime, core_cycle, message);
    endfunction

    task automatic finish_run();
      if (finished)
        return;
      finished = 1;
      $display("summary: %0d receive beats (%0d lost to resets), %0d completions, %0d R2Ts, %0d bursts, %0d capsules, %0d H2CData PDUs",
               rx_seq, rx_lost, cpl_total, r2t_total, aw_total, tx_capsules_seen, tx_h2c_seen);
      if (!fifo_probe_bound)
        $display("receive latency from the FIFO read: not measured, the build has no probe in the receive FIFO");
      else if (read_latency_count > 0)
        $display("receive latency from the FIFO read: %0d C2HData judged, %0d to %0d core cycles, %0d with contention",
                 read_latency_count, read_latency_min, read_latency_max, read_latency_skipped);
      else
        $display("receive latency from the FIFO read: no C2HData without contention, %0d with contention",
                 read_latency_skipped);
      $display("FIGURE cycles %0d", core_cycle);
      if (errors == 0) begin
        $display("BENCH PASS");
      end else begin
        if (errors != test_errors_base)
          failed_tests = (failed_tests == "") ? test_name : {failed_tests, ",", test_name};
        $display("BENCH FAIL: %0d errors in %s", errors, failed_tests);
        $error("testbench found %0d errors", errors);
      end
      $finish;
    endtask

    function automatic int rand_range(int low, int high);
      return (high <= low) ? low : low + int'($urandom % (high - low + 1));
    endfunction

    function automatic bit chance(int percent);
      return ($urandom % 100) < percent;
    endfunction

    // Driver and responder state

    rx_beat_t  rx_queue[$];
    rx_beat_t  rx_current;
    bit        rx_presenting = 0;
    bit        rx_hold = 0;
    int        rx_gap = 0;

    sqe_beat_t sqe_queue[$];
    sqe_beat_t sqe_current;
    bit        sqe_presenting = 0;
    bit        sqe_hold = 0;
    int        sqe_gap = 0;

    txd_beat_t txd_queue[$];
    txd_beat_t txd_current;
    bit        txd_presenting = 0;
    bit        txd_hold = 0;
    int        txd_gap = 0;

    int        net_tx_ready_pct = 100;
    int        awready_pct = 100;
    int        wready_pct = 100;
    int        cpl_ready_pct = 100;
    int        r2t_ready_pct = 100;
    int        b_delay_min = 0;
    int        b_delay_max = 4;
    int        error_cids[int];
    int        error_resp_toggle = 0;
    bit        b_hold = 0;
    // least spacing of a B after the one before, by host word
    int        b_gap[longint unsigned];
    bit [266:0] scan_frozen;

    // AXI bursts as the slave sees them
    burst_t    bursts[$];
    b_item_t   b_queue[$];
    b_item_t   b_current;
    bit        b_presenting = 0;
    bit        aw_shown = 0;
    bit [63:0] aw_addr_shown;
    bit [7:0]  aw_len_shown;
    bit        w_shown = 0;
    bit        w_in_burst = 0;
    bit [255:0] w_data_shown;
    bit [31:0] w_strb_shown;
    bit        w_last_shown;
    int        aw_count = 0;
    int        b_count = 0;
    bit [31:0] axi_err_count = 0;
    longint    confirmed_total = 0;

    // Completion and R2T sinks
    bit         cpl_shown = 0;
    bit [127:0] cpl_data_shown;
    bit [7:0]   cpl_conn_shown;
    bit [3:0]   cpl_status_shown;
    int         cpl_count = 0;
    int         cpl_total = 0;
    int         r2t_total = 0;
    int         aw_total = 0;
    int         cpl_first_cycle = -1;
    int         cpl_last_cycle = -1;
    int         cpl_window_count = 0;
    bit         r2t_shown = 0;
    bit [127:0] r2t_data_shown;
    bit [7:0]   r2t_conn_shown;
    int         r2t_count = 0;

    // Transmit sink
    u8          tx_pdu_bytes[$];
    int         tx_pdu_conn = -1;
    bit         tx_shown = 0;
    bit [255:0] tx_data_shown;
    bit [7:0]   tx_conn_shown;
    bit [5:0]   tx_bytes_shown;
    bit         tx_last_shown;
    int         tx_beat_count = 0;
    int         tx_capsules_seen = 0;
    int         tx_h2c_seen = 0;
    bit         tx_flush_pending = 0;
    bit         check_alternation = 0;
    int         both_sources_since = -1;
    int         previous_kind = -1;
    bit         previous_loaded = 0;

    // Receive sequence numbers, reset windows and latency probe
    int         rx_seq = 0;
    int         rx_lost = 0;
    realtime    core_reset_time = -1000.0;
    bit         rx_stopped_since_reset = 1;
    bit         tx_stopped_since_reset = 1;
    bit         net_stop_pending = 0;
    rx_beat_t   rx_undecided[$];
    realtime    net_reset_time = -1000.0;
    int         core_rst_samples = 0;
    int         net_rst_samples = 0;
    int         cfg_rst_samples = 0;
    int         core_run_samples = 0;
    bit         last_cfg_phase = 0;
    bit         probe_armed = 0;
    realtime    probe_time = -1.0;
    int         probe_latency = -1;
    int         uncertain_conn = -1;
    int         last_activity = 0;

    // Receive latency from the FIFO read, on RTL only
    unread_beat_t unread[$];
    fifo_read_t read_seen;
    bit         read_pending = 0;
    realtime    seq_read_time[int];
    int         seq_read_aw[int];
    int         seq_read_stalls[int];
    int         aw_presented = 0;
    int         stall_count = 0;
    int         read_latency_count = 0;
    int         read_latency_skipped = 0;
    int         read_latency_min = 1 << 30;
    int         read_latency_max = -1;

    // First AW at one address, and the FIFO read figure of one connection's PDU
    bit         watch_aw_armed = 0;
    bit [63:0]  watch_aw_addr;
    realtime    watch_aw_edge = -1.0;
    int         watch_read_conn = -1;
    int         watch_read_cycles = -1;

    // ------------------------------------------------------------------------
    // Core clock domain

    task automatic core_drive();
      // submission entries
      if (!sqe_presenting && sqe_queue.size() > 0 && !sqe_hold && !chance(sqe_gap)) begin
        sqe_current = sqe_queue.pop_front();
        sqe_presenting = 1;
      end
      host_sqe_valid_drive = sqe_presenting;
      host_sqe_data_drive = sqe_presenting ? sqe_current.data : '0;
      host_sqe_conn_drive = sqe_presenting ? sqe_current.conn : '0;
      host_sqe_first_drive = sqe_presenting ? sqe_current.first : 1'b0;

      // H2C data
      if (!txd_presenting && txd_queue.size() > 0 && !txd_hold && !chance(txd_gap)) begin
        txd_current = txd_queue.pop_front();
        txd_presenting = 1;
      end
      host_txd_valid_drive = txd_presenting;
      host_txd_data_drive = txd_presenting ? txd_current.data : '0;
      host_txd_bytes_drive = txd_presenting ? txd_current.bytes : '0;
      host_txd_first_drive = txd_presenting ? txd_current.first : 1'b0;
      host_txd_last_drive = txd_presenting ? txd_current.last : 1'b0;

      // write slave, held in reset with the core domain
      host_awready_drive = core_rst_n && chance(awready_pct);
      host_wready_drive = core_rst_n && chance(wready_pct);
      if (!b_presenting && !b_hold && b_queue.size() > 0 && b_queue[0].due <= core_cycle && core_rst_n) begin
        b_current = b_queue.pop_front();
        b_presenting = 1;
      end
      host_bvalid_drive = b_presenting;
      host_bresp_drive = b_presenting ? b_current.resp : 2'd0;

      host_cpl_ready_drive = chance(cpl_ready_pct);
      host_r2t_ready_drive = chance(r2t_ready_pct);

      csr_drive();
    endtask

    task automatic core_sample();
      core_cycle++;

      // the core side has no clock in scan shift while scan_clk is held
      if (scan_mode)
        return;

      core_rst_samples = core_rst_n ? 0 : core_rst_samples + 1;
      net_rst_samples = net_rst_n ? 0 : net_rst_samples;
      core_run_samples = core_rst_n ? core_run_samples + 1 : 0;

      if (checks_on) begin
        check_core_reset_rules();
        check_unknown_core();
        if (scan_out !== 16'd0)
          fail($sformatf("scan_out %h while scan_mode is low", scan_out));
      end

      if (sqe_queue.size() > 0 && txd_queue.size() > 0) begin
        if (both_sources_since < 0)
          both_sources_since = core_cycle;
      end else
        both_sources_since = -1;

      if ((host_sqe_valid && host_sqe_ready) || (host_txd_valid && host_txd_ready) ||
          (host_awvalid && host_awready) || (host_wvalid && host_wready) || (host_bvalid && host_bready) ||
          (host_cpl_valid && host_cpl_ready) || (host_r2t_valid && host_r2t_ready) ||
          (net_rx_valid && net_rx_ready) || (net_tx_valid && net_tx_ready))
        last_activity = core_cycle;

      // a FIFO read shows its enable in its own cycle and its data in the next
      if (read_pending) begin
        read_seen.data = fifo_data;
        match_fifo_read(read_seen);
      end
      read_pending = fifo_probe_bound && fifo_pop;
      if (read_pending) begin
        read_seen.at = $realtime - core_settle + core_period / 2.0;
        read_seen.conn = fifo_head_conn;
        read_seen.bytes = fifo_head_bytes;
      end

      sample_sqe();
      sample_txd();
      sample_aw();
      sample_w();
      sample_cpl();
      sample_r2t();
      sample_b();
      csr_sample();
      last_cfg_phase = cfg_phase;

      // write-channel stalls and a full burst window count as contention for the latency
      if (host_awready !== 1'b1 || host_wready !== 1'b1 || aw_count - b_count >= 16)
        stall_count++;
    endtask

    // Pairs a FIFO read with the oldest accepted beat of the same content. Beats
    // ahead of it were flushed by a reset.
    function automatic void match_fifo_read(fifo_read_t read);
      foreach (unread[i])
        if (unread[i].conn == read.conn && unread[i].bytes == read.bytes && unread[i].data == read.data) begin
          int seq = unread[i].seq;
          unread = unread[i + 1:$];
          if (verbose)
            $display("%t FIFO read of beat %0d at %t", $realtime, seq, read.at);
          if (seq >= 0) begin
            seq_read_time[seq] = read.at;
            seq_read_aw[seq] = aw_presented;
            seq_read_stalls[seq] = stall_count;
          end
          return;
        end
    endfunction

    function automatic void check_unknown_core();
      if (core_run_samples < 4)
        return;
      if ($isunknown({host_awvalid, host_wvalid, host_bready, host_sqe_ready, host_txd_ready,
                      host_cpl_valid, host_r2t_valid, cfg_phase}))
        fail("core-side control output unknown after reset");
      if (cfg_rst_n && $isunknown({csr_awready, csr_wready, csr_bvalid, csr_arready, csr_rvalid}))
        fail("register interface control output unknown after reset");
    endfunction

    function automatic void check_core_reset_rules();
      // no transfer into or out of the core domain while its reset pin is low
      if (!core_rst_n) begin
        if (host_sqe_valid && host_sqe_ready)
          fail("host_sqe transfer while core_rst_n is asserted");
        if (host_txd_valid && host_txd_ready)
          fail("host_txd transfer while core_rst_n is asserted");
        if (host_sqe_ready || host_txd_ready || cfg_phase)
          fail($sformatf("host_sqe_ready %b host_txd_ready %b cfg_phase %b while core_rst_n is asserted",
                         host_sqe_ready, host_txd_ready, cfg_phase));
        if (core_rst_samples >= 2) begin
          if (host_awvalid || host_wvalid || host_cpl_valid || host_r2t_valid)
            fail("core-side valid high while core_rst_n is asserted");
          if (host_bready)
            fail("host_bready high while core_rst_n is asserted");
        end
      end

      // the core side of the transmit builder stops once the net reset has crossed
      if (!net_rst_n && $realtime - net_reset_time > REACT_CORE_CYCLES * core_period) begin
        if (host_sqe_ready || host_txd_ready)
          fail("host_sqe_ready or host_txd_ready high during net_rst_n");
      end

      // write responses are always taken, and the phase output toggles
      if (core_run_samples > 4) begin
        if (host_bready !== 1'b1)
          fail("host_bready low while the core domain is out of reset");
        if (cfg_phase === last_cfg_phase)
          fail($sformatf("cfg_phase did not toggle (stays %b)", cfg_phase));
        if (host_awsize !== 3'd5 || host_awburst !== 2'd1)
          fail($sformatf("host_awsize %0d host_awburst %0d", host_awsize, host_awburst));
      end

      // register slave in reset
      if (!cfg_rst_n) begin
        cfg_rst_samples++;
        if (cfg_rst_samples >= 3 &&
            (csr_awready || csr_wready || csr_arready || csr_bvalid || csr_rvalid))
          fail("register interface active while cfg_rst_n is asserted");
      end else
        cfg_rst_samples = 0;
    endfunction

    // Submission entries
    task automatic sample_sqe();
      if (!(host_sqe_valid && host_sqe_ready === 1'b1))
        return;
      sqe_presenting = 0;
      if (!core_rst_n)
        return;
      if (!net_rst_n || $realtime - net_reset_time < REACT_CORE_CYCLES * core_period) begin
        // taken before the net reset reached the builder, so lost with the abort
        if (!net_rst_n && $realtime - net_reset_time > REACT_CORE_CYCLES * core_period)
          fail("host_sqe beat taken during net_rst_n");
        return;
      end
      if (verbose)
        $display("%t sqe conn %0d first %b data %h", $realtime, sqe_current.conn, sqe_current.first, sqe_current.data[127:0]);
      model.sqe_beat(sqe_current.data, sqe_current.conn, sqe_current.first);
    endtask

    // H2C data
    task automatic sample_txd();
      if (!(host_txd_valid && host_txd_ready === 1'b1))
        return;
      txd_presenting = 0;
      if (!core_rst_n)
        return;
      if (!net_rst_n || $realtime - net_reset_time < REACT_CORE_CYCLES * core_period) begin
        if (!net_rst_n && $realtime - net_reset_time > REACT_CORE_CYCLES * core_period)
          fail("host_txd beat taken during net_rst_n");
        return;
      end
      if (verbose)
        $display("%t txd first %b last %b bytes %0d data %h", $realtime, txd_current.first, txd_current.last,
                 txd_current.bytes, txd_current.data[127:0]);
      model.txd_beat(txd_current.data, txd_current.bytes, txd_current.first, txd_current.last);
    endtask

    // Write address channel
    task automatic sample_aw();
      if (!core_rst_n || !checks_on) begin
        aw_shown = 0;
        return;
      end
      if (host_awvalid !== 1'b1) begin
        if (aw_shown)
          fail("host_awvalid fell before host_awready");
        aw_shown = 0;
        return;
      end
      if (!aw_shown) begin
        burst_t burst = new;
        aw_shown = 1;
        aw_addr_shown = host_awaddr;
        aw_len_shown = host_awlen;
        if (host_awaddr[4:0] != 0)
          fail($sformatf("host_awaddr 0x%0h not 32-byte aligned", host_awaddr));
        if (host_awlen > 3)
          fail($sformatf("host_awlen %0d above 3", host_awlen));
        if (host_awaddr[6:0] + 32 * (host_awlen + 1) > 128)
          fail($sformatf("burst at 0x%0h of %0d beats crosses a 128-byte boundary", host_awaddr, host_awlen + 1));
        burst.addr = host_awaddr;
        burst.len = host_awlen;
        aw_presented++;
        burst.aw_edge = $realtime - core_settle - core_period / 2.0;
        if (verbose)
          $display("%t AW 0x%0h length %0d from %t", $realtime, host_awaddr, host_awlen + 1, burst.aw_edge);
        burst.aw_index = aw_presented;
        burst.stalls = stall_count;
        bursts.push_back(burst);
        if (watch_aw_armed && host_awaddr == watch_aw_addr) begin
          watch_aw_edge = burst.aw_edge;
          watch_aw_armed = 0;
        end
      end else if (host_awaddr !== aw_addr_shown || host_awlen !== aw_len_shown) begin
        fail("AW payload changed while host_awvalid waited");
      end
      if (host_awready) begin
        foreach (bursts[i])
          if (!bursts[i].accepted) begin
            bursts[i].accepted = 1;
            break;
          end
        aw_count++;
        aw_total++;
        if (aw_count - b_count - ((host_bvalid && host_bready) ? 1 : 0) > 16)
          fail($sformatf("%0d bursts outstanding", aw_count - b_count));
        aw_shown = 0;
        schedule_b();
      end
    endtask

    // Write data channel
    task automatic sample_w();
      burst_t burst;
      if (!core_rst_n || !checks_on) begin
        w_shown = 0;
        w_in_burst = 0;
        return;
      end
      if (host_wvalid !== 1'b1) begin
        if (w_in_burst)
          fail("host_wvalid fell inside a burst");
        w_shown = 0;
        return;
      end
      // lanes without a strobe carry nothing, so only the strobed bytes must hold
      if (w_shown) begin
        bit [255:0] lanes;
        for (int i = 0; i < 32; i++)
          lanes[8*i +: 8] = {8{w_strb_shown[i]}};
        if (host_wstrb !== w_strb_shown || host_wlast !== w_last_shown || (host_wdata & lanes) !== (w_data_shown & lanes))
          fail($sformatf("W beat changed while host_wvalid waited: strobes %h to %h, last %b to %b", w_strb_shown,
                         host_wstrb, w_last_shown, host_wlast));
      end
      burst = null;
      foreach (bursts[i])
        if (bursts[i].w_count <= bursts[i].len) begin
          burst = bursts[i];
          break;
        end
      if (burst == null) begin
        fail("W beat presented before its AW");
        return;
      end
      w_in_burst = 1;
      if (!host_wready) begin
        w_shown = 1;
        w_data_shown = host_wdata;
        w_strb_shown = host_wstrb;
        w_last_shown = host_wlast;
        return;
      end

      begin
        int    cid;
        int    bytes;
        string fault;
        fault = model.check_write((burst.addr >> 5) + burst.w_count, host_wdata, host_wstrb, cid, bytes);
        if (fault != "")
          fail(fault);
        if (host_wlast !== (burst.w_count == burst.len))
          fail($sformatf("host_wlast %b on beat %0d of a %0d-beat burst", host_wlast, burst.w_count, burst.len + 1));
        if (cid >= 0) begin
          if (burst.cid >= 0 && burst.cid != cid)
            fail($sformatf("burst at 0x%0h carries payload of two commands", burst.addr));
          burst.cid = cid;
        end
        note_burst_bytes(burst, (burst.addr >> 5) + burst.w_count, host_wstrb);
        burst.bytes += bytes;
        burst.w_count++;
      end
      w_shown = 0;
      if (burst.w_count > burst.len) begin
        w_in_burst = 0;
        check_burst_end(burst);
        measure_read_latency(burst);
        schedule_b();
      end
    endtask

    // Last byte of a burst and the PDUs whose first data byte it carries
    function automatic void note_burst_bytes(burst_t burst, longint unsigned line, bit [31:0] strobes);
      if (strobes == 0 || !model.line_pdu_first.exists(line))
        return;
      for (int lane = 31; lane >= 0; lane--)
        if (strobes[lane]) begin
          burst.last_byte = (line << 5) + lane;
          break;
        end
      for (int lane = 0; lane < 32; lane++)
        if (strobes[lane] && model.line_pdu_first[line][lane]) begin
          burst.holds_first = 1;
          if (model.start_at.exists((line << 5) + lane))
            burst.starts.push_back(model.start_at[(line << 5) + lane]);
        end
    endfunction

    // A burst of fewer than four beats ends at a 128-byte boundary, at its PDU's
    // last data byte, or where its PDU's data in a receive beat ends (the
    // connection changes or its run stops). A PDU's first burst may also close
    // after its first word, which the receive latency needs, and a run's burst
    // may close on the last full word before a line it may hold.
    function automatic void check_burst_end(burst_t burst);
      longint unsigned line;
      int              lane;
      if (burst.len >= 3 || burst.last_byte < 0 || burst.holds_first)
        return;
      if (((burst.addr >> 5) + burst.len + 1) % 4 == 0)
        return;
      line = burst.last_byte >> 5;
      lane = burst.last_byte % 32;
      if (model.line_pdu_end[line][lane] || model.line_beat_end[line][lane])
        return;
      if (lane == 31 && model.line_was_held.exists(line + 1))
        return;
      fail($sformatf("burst at 0x%0h of %0d beats ends at byte 0x%0h, inside its PDU's data and inside a receive beat, short of a 128-byte boundary and not before a held word",
                     burst.addr, burst.len + 1, burst.last_byte));
    endfunction

    // Cycles from the FIFO read of the beat that ends a C2HData header to the
    // PDU's first host_awvalid, with the read cycle as cycle 0. Judged only
    // without contention: the PDU's first data byte is in that beat or in the
    // next beat read, no other AW came first, and from the read on the AW and W
    // channels were ready with fewer than 16 bursts outstanding.
    function automatic void measure_read_latency(burst_t burst);
      foreach (burst.starts[i]) begin
        c2h_start start = burst.starts[i];
        realtime  head_read;
        int       cycles;
        if (!seq_read_time.exists(start.head_seq))
          continue;
        head_read = seq_read_time[start.head_seq];
        if (!seq_read_time.exists(start.data_seq) || seq_read_time[start.data_seq] - head_read > 1.5 * core_period ||
            burst.aw_index != seq_read_aw[start.head_seq] + 1 || burst.stalls != seq_read_stalls[start.head_seq]) begin
          read_latency_skipped++;
          continue;
        end
        cycles = $rtoi((burst.aw_edge - head_read) / core_period + 0.5) + 1;
        if (start.conn == watch_read_conn)
          watch_read_cycles = cycles;
        read_latency_count++;
        if (cycles < read_latency_min)
          read_latency_min = cycles;
        if (cycles > read_latency_max)
          read_latency_max = cycles;
        if (verbose)
          $display("%t read latency %0d cycles, beat %0d conn %0d, AW 0x%0h", $realtime, cycles, start.head_seq,
                   start.conn, burst.addr);
        if (cycles > READ_LATENCY_LIMIT)
          fail($sformatf("receive latency %0d core cycles from the FIFO read of beat %0d (conn %0d) to host_awvalid at 0x%0h, above %0d",
                         cycles, start.head_seq, start.conn, burst.addr, READ_LATENCY_LIMIT));
      end
    endfunction

    // Bursts with their AW taken and all W beats in get their B in order
    function automatic void schedule_b();
      while (bursts.size() > 0 && bursts[0].accepted && bursts[0].w_count > bursts[0].len) begin
        burst_t  burst = bursts.pop_front();
        b_item_t item = new;
        int      last_due = (b_queue.size() > 0) ? b_queue[$].due : core_cycle;
        item.due = core_cycle + rand_range(b_delay_min, b_delay_max);
        if (item.due < last_due)
          item.due = last_due;
        if (b_gap.exists(burst.addr >> 5) && item.due < last_due + b_gap[burst.addr >> 5])
          item.due = last_due + b_gap[burst.addr >> 5];
        item.cid = burst.cid;
        item.bytes = burst.bytes;
        item.resp = 2'd0;
        if (burst.cid >= 0 && error_cids.exists(burst.cid)) begin
          error_resp_toggle++;
          item.resp = error_resp_toggle[0] ? 2'd2 : 2'd3;
        end
        b_queue.push_back(item);
      end
    endfunction

    task automatic sample_b();
      if (!(host_bvalid && host_bready === 1'b1 && core_rst_n))
        return;
      b_presenting = 0;
      b_count++;
      if (b_current.resp != 0) begin
        axi_err_count = counted(C_AXI_WRITE_ERR, axi_err_count);
        model.write_error(b_current.cid);
      end
      confirmed_total += b_current.bytes;
    endtask

    // Completions: each presentation is matched against the model
    function automatic bit cpl_matches(cpl_entry entry, int status, bit [127:0] data, bit take);
      int expected = entry.status;
      if (entry.data !== data)
        return 0;
      if (entry.optional && (entry.status == ST_CQE || entry.status == ST_SUCCESS))
        return status == entry.status || status == entry.status + 9;
      if (take)
        expected = model.take_status(entry);
      else if (entry.cid >= 0 && model.ctx_write_err[entry.cid])
        expected = (entry.status == ST_CQE) ? ST_CQE_WRITE_ERR : ST_SUCCESS_WRITE_ERR;
      return status == expected;
    endfunction

    function automatic void present_cpl(int conn, int status, bit [127:0] data);
      int       index = -1;
      cpl_entry entry;
      if (verbose)
        $display("%t completion conn %0d status %0d data %h", $realtime, conn, status, data);
      for (int i = 0; i < model.cpl_q.size(); i++) begin
        if (model.cpl_q[i].conn != conn)
          continue;
        if (cpl_matches(model.cpl_q[i], status, data, 0)) begin
          index = i;
          break;
        end
        if (!model.cpl_q[i].optional)
          break;
      end
      if (index < 0) begin
        string expected = "nothing";
        foreach (model.cpl_q[i])
          if (model.cpl_q[i].conn == conn) begin
            expected = $sformatf("status %0d data %h", model.cpl_q[i].status, model.cpl_q[i].data);
            break;
          end
        if (status == ST_SUCCESS || status == ST_SUCCESS_WRITE_ERR)
          fail($sformatf("SUCCESS entry for command %0d on conn %0d, expected %s: only a placed C2HData with LAST_PDU and SUCCESS completes a command",
                         data[111:96], conn, expected));
        else
          fail($sformatf("completion conn %0d status %0d data %h, expected %s", conn, status, data, expected));
        return;
      end
      entry = model.cpl_q[index];
      void'(cpl_matches(entry, status, data, 1));

      // order across connections
      for (int i = 0; i < index; i++) begin
        cpl_entry earlier = model.cpl_q[i];
        if (earlier.conn != conn && !earlier.optional && earlier.hi < entry.lo) begin
          fail($sformatf("completion of conn %0d status %0d (beat %0d) presented ahead of conn %0d status %0d (beat %0d)",
                         conn, status, entry.lo, earlier.conn, earlier.status, earlier.hi));
          earlier.optional = 1;
        end
      end

      // held until the payload ahead of it has its write responses
      if (!entry.optional && confirmed_total < entry.need)
        fail($sformatf("completion status %0d of conn %0d presented with %0d of the %0d payload bytes ahead of it acknowledged",
                       status, conn, confirmed_total, entry.need));

      // drop skipped optional entries of this connection
      for (int i = index; i >= 0; i--)
        if (model.cpl_q[i].conn == conn)
          model.cpl_q.delete(i);
    endfunction

    task automatic sample_cpl();
      if (!core_rst_n || !checks_on) begin
        cpl_shown = 0;
        return;
      end
      if (host_cpl_valid !== 1'b1) begin
        if (cpl_shown)
          fail("host_cpl_valid fell before host_cpl_ready");
        cpl_shown = 0;
        return;
      end
      if (!cpl_shown) begin
        present_cpl(host_cpl_conn, host_cpl_status, host_cpl_data);
        cpl_shown = 1;
        cpl_data_shown = host_cpl_data;
        cpl_conn_shown = host_cpl_conn;
        cpl_status_shown = host_cpl_status;
      end else if (host_cpl_data !== cpl_data_shown || host_cpl_conn !== cpl_conn_shown ||
                   host_cpl_status !== cpl_status_shown) begin
        fail("completion changed while host_cpl_valid waited");
      end
      if (host_cpl_ready) begin
        cpl_count++;
        cpl_total++;
        cpl_window_count++;
        if (cpl_first_cycle < 0)
          cpl_first_cycle = core_cycle;
        cpl_last_cycle = core_cycle;
        cpl_shown = 0;
      end
    endtask

    function automatic void present_r2t(int conn, bit [127:0] data);
      int index = -1;
      if (verbose)
        $display("%t R2T conn %0d data %h", $realtime, conn, data);
      for (int i = 0; i < model.r2t_q.size(); i++) begin
        if (model.r2t_q[i].conn != conn)
          continue;
        if (model.r2t_q[i].data === data) begin
          index = i;
          break;
        end
        if (!model.r2t_q[i].optional)
          break;
      end
      if (index < 0) begin
        fail($sformatf("R2T conn %0d data %h not expected", conn, data));
        return;
      end
      for (int i = 0; i < index; i++)
        if (model.r2t_q[i].conn != conn && !model.r2t_q[i].optional && model.r2t_q[i].hi < model.r2t_q[index].lo) begin
          fail($sformatf("R2T of conn %0d presented ahead of an earlier R2T of conn %0d", conn, model.r2t_q[i].conn));
          model.r2t_q[i].optional = 1;
        end
      for (int i = index; i >= 0; i--)
        if (model.r2t_q[i].conn == conn)
          model.r2t_q.delete(i);
    endfunction

    task automatic sample_r2t();
      if (!core_rst_n || !checks_on) begin
        r2t_shown = 0;
        return;
      end
      if (host_r2t_valid !== 1'b1) begin
        if (r2t_shown)
          fail("host_r2t_valid fell before host_r2t_ready");
        r2t_shown = 0;
        return;
      end
      if (!r2t_shown) begin
        present_r2t(host_r2t_conn, host_r2t_data);
        r2t_shown = 1;
        r2t_data_shown = host_r2t_data;
        r2t_conn_shown = host_r2t_conn;
      end else if (host_r2t_data !== r2t_data_shown || host_r2t_conn !== r2t_conn_shown) begin
        fail("R2T changed while host_r2t_valid waited");
      end
      if (host_r2t_ready) begin
        r2t_count++;
        r2t_total++;
        r2t_shown = 0;
      end
    endtask

    // ------------------------------------------------------------------------
    // Net clock domain

    task automatic net_drive();
      if (!rx_presenting && rx_queue.size() > 0 && !rx_hold && !chance(rx_gap)) begin
        rx_current = rx_queue.pop_front();
        rx_presenting = 1;
      end
      net_rx_valid_drive = rx_presenting;
      net_rx_data_drive = rx_presenting ? rx_current.data : '0;
      net_rx_conn_drive = rx_presenting ? rx_current.conn : '0;
      net_rx_bytes_drive = rx_presenting ? rx_current.bytes : '0;
      net_rx_last_drive = rx_presenting ? rx_current.last : 1'b0;
      net_tx_ready_drive = chance(net_tx_ready_pct);
    endtask

    task automatic net_sample();
      net_rst_samples = net_rst_n ? 0 : net_rst_samples + 1;

      // scan_clk is held in scan shift, so no net-side register may move
      if (scan_mode) begin
        net_stop_pending = 0;
        if ({net_rx_ready, net_tx_valid, net_tx_data, net_tx_conn, net_tx_last} !== scan_frozen)
          fail($sformatf("net side moved in scan shift with scan_clk held: net_tx_valid %b net_tx_last %b",
                         net_tx_valid, net_tx_last));
        return;
      end

      if (checks_on) begin
        if (!net_rst_n) begin
          if (net_rx_valid && net_rx_ready)
            fail("net_rx transfer while net_rst_n is asserted");
          if (net_tx_valid && net_tx_ready)
            fail("net_tx transfer while net_rst_n is asserted");
          if (net_rst_samples >= 2 && (net_rx_ready || net_tx_valid))
            fail("net side active while net_rst_n is asserted");
        end
        if (!core_rst_n && $realtime - core_reset_time > REACT_NET_CYCLES * net_period && (net_rx_ready || net_tx_valid))
          fail($sformatf("net side active %0.1f net cycles into core_rst_n: net_rx_ready %b net_tx_valid %b",
                         ($realtime - core_reset_time) / net_period, net_rx_ready, net_tx_valid));
        if (net_stop_pending && $realtime - core_reset_time > REACT_NET_CYCLES * net_period) begin
          net_stop_pending = 0;
          if (!rx_stopped_since_reset)
            fail($sformatf("net_rx_ready stayed high for %0d net_clk cycles after core_rst_n fell", int'(REACT_NET_CYCLES)));
          if (!tx_stopped_since_reset)
            fail($sformatf("net_tx_valid stayed high for %0d net_clk cycles after core_rst_n fell", int'(REACT_NET_CYCLES)));
        end
        if (net_rst_n && net_rst_samples == 0 && $isunknown({net_rx_ready, net_tx_valid}) &&
            $realtime - net_reset_time > 10 * net_period)
          fail("net-side control output unknown after reset");
      end

      decide_rx_beats();
      sample_net_rx();
      sample_net_tx();
      if (net_rx_ready === 1'b0)
        rx_stopped_since_reset = 1;
      if (net_tx_valid === 1'b0)
        tx_stopped_since_reset = 1;
    endtask

    task automatic sample_net_rx();
      if (!(net_rx_valid && net_rx_ready === 1'b1))
        return;
      rx_presenting = 0;
      if (!checks_on)
        return;
      if (!core_rst_n) begin
        lose_rx_beat(rx_current);
        return;
      end

      // A beat taken in the eight net cycles after core_rst_n fell is lost when the net side stops after
      // it, since that stop answers the reset, and is read otherwise. It waits here until that is known.
      if ($realtime - core_reset_time < REACT_NET_CYCLES * net_period) begin
        rx_undecided.push_back(rx_current);
        return;
      end
      take_rx_beat(rx_current);
    endtask

    function automatic void decide_rx_beats();
      if (rx_undecided.size() == 0)
        return;
      if (net_rx_ready === 1'b0 || !core_rst_n) begin
        foreach (rx_undecided[i])
          lose_rx_beat(rx_undecided[i]);
        rx_undecided.delete();
      end else if ($realtime - core_reset_time >= REACT_NET_CYCLES * net_period) begin
        foreach (rx_undecided[i])
          take_rx_beat(rx_undecided[i]);
        rx_undecided.delete();
      end
    endfunction

    function automatic void lose_rx_beat(rx_beat_t beat);
      if (fifo_probe_bound)
        unread.push_back('{-1, beat.conn, beat.bytes, beat.data});
      rx_lost++;
    endfunction

    function automatic void take_rx_beat(rx_beat_t beat);
      if (fifo_probe_bound)
        unread.push_back('{rx_seq, beat.conn, beat.bytes, beat.data});

      if (verbose)
        $display("%t beat %0d conn %0d bytes %0d last %b data %h", $realtime, rx_seq, beat.conn,
                 beat.bytes, beat.last, beat.data);
      if (probe_armed && probe_time < 0)
        probe_time = $realtime + net_period / 2.0 - net_settle;

      if (beat.conn == uncertain_conn) begin
        // the connection opens or closes around this beat, so parse it and accept either outcome
        int cpl_before = model.cpl_q.size();
        bit was_open = model.conn_open[uncertain_conn];
        model.conn_open[uncertain_conn] = 1;
        model.rx_beat(beat.conn, beat.data, beat.bytes, rx_seq);
        model.conn_open[uncertain_conn] = was_open;
        for (int i = cpl_before; i < model.cpl_q.size(); i++)
          model.cpl_q[i].optional = 1;
      end else begin
        model.rx_beat(beat.conn, beat.data, beat.bytes, rx_seq);
      end
      rx_seq++;
    endfunction

    task automatic sample_net_tx();
      if (!checks_on || !net_rst_n) begin
        tx_shown = 0;
        return;
      end
      if (net_tx_valid !== 1'b1) begin
        if (tx_shown && !tx_flush_pending)
          fail("net_tx_valid fell before net_tx_ready");
        tx_shown = 0;
        // the core reset has reached the net side, so a cut PDU is gone
        if (tx_flush_pending) begin
          tx_flush_pending = 0;
          tx_pdu_bytes.delete();
        end
        return;
      end
      if (tx_shown && (net_tx_data !== tx_data_shown || net_tx_conn !== tx_conn_shown ||
                       net_tx_bytes !== tx_bytes_shown || net_tx_last !== tx_last_shown))
        fail("net_tx beat changed while net_tx_valid waited");
      if (!net_tx_ready) begin
        tx_shown = 1;
        tx_data_shown = net_tx_data;
        tx_conn_shown = net_tx_conn;
        tx_bytes_shown = net_tx_bytes;
        tx_last_shown = net_tx_last;
        return;
      end
      tx_shown = 0;

      // beats still leaving before the net side saw a core reset belong to lost PDUs
      if (($realtime - core_reset_time < REACT_NET_CYCLES * net_period && !tx_stopped_since_reset) || !core_rst_n)
        return;

      tx_beat_count++;
      if (net_tx_bytes == 0 || net_tx_bytes > 32) begin
        fail($sformatf("net_tx_bytes %0d", net_tx_bytes));
        return;
      end
      if (!net_tx_last && net_tx_bytes != 32)
        fail($sformatf("net_tx beat of %0d bytes inside a PDU", net_tx_bytes));
      for (int i = net_tx_bytes; i < 32; i++)
        if (net_tx_data[8*i +: 8] != 0) begin
          fail($sformatf("net_tx_data byte %0d beyond net_tx_bytes %0d is not zero", i, net_tx_bytes));
          break;
        end
      if (tx_pdu_bytes.size() == 0)
        tx_pdu_conn = net_tx_conn;
      else if (net_tx_conn != tx_pdu_conn)
        fail($sformatf("net_tx_conn changed from %0d to %0d inside a PDU", tx_pdu_conn, net_tx_conn));
      for (int i = 0; i < net_tx_bytes; i++)
        tx_pdu_bytes.push_back(net_tx_data[8*i +: 8]);
      if (net_tx_last) begin
        check_tx_pdu();
        tx_pdu_bytes.delete();
      end
    endtask

    function automatic void check_tx_pdu();
      tx_pdu expected;
      if (verbose)
        $display("%t net_tx PDU type %02h conn %0d bytes %0d", $realtime, tx_pdu_bytes[0], tx_pdu_conn, tx_pdu_bytes.size());
      if (tx_pdu_bytes[0] == PDU_CAPSULE_CMD && model.capsule_q.size() > 0) begin
        expected = model.capsule_q.pop_front();
        tx_capsules_seen++;
      end else if (tx_pdu_bytes[0] == PDU_H2C_DATA && model.h2c_q.size() > 0) begin
        expected = model.h2c_q.pop_front();
        tx_h2c_seen++;
      end else begin
        fail($sformatf("net_tx PDU of type %02h and %0d bytes on conn %0d not expected",
                       tx_pdu_bytes[0], tx_pdu_bytes.size(), tx_pdu_conn));
        return;
      end
      // with both sources loaded for long, the builder alternates between them
      begin
        bit loaded = both_sources_since >= 0 && core_cycle - both_sources_since > 300;
        if (check_alternation && loaded && previous_loaded && previous_kind == tx_pdu_bytes[0])
          fail($sformatf("two PDUs of type %02h in a row while both sources had work", tx_pdu_bytes[0]));
        previous_kind = tx_pdu_bytes[0];
        previous_loaded = loaded;
      end
      foreach (expected.others[i])
        if (expected.others[i].bytes == tx_pdu_bytes)
          expected = expected.others[i];
      if (expected.conn != tx_pdu_conn)
        fail($sformatf("net_tx PDU on conn %0d, expected conn %0d", tx_pdu_conn, expected.conn));
      if (expected.bytes.size() != tx_pdu_bytes.size()) begin
        fail($sformatf("net_tx PDU type %02h of %0d bytes, expected %0d", tx_pdu_bytes[0],
                       tx_pdu_bytes.size(), expected.bytes.size()));
        return;
      end
      foreach (expected.bytes[i])
        if (expected.bytes[i] != tx_pdu_bytes[i]) begin
          fail($sformatf("net_tx PDU type %02h byte %0d is %02h, expected %02h", tx_pdu_bytes[0], i,
                         tx_pdu_bytes[i], expected.bytes[i]));
          break;
        end
    endfunction

    // ------------------------------------------------------------------------
    // Register master on the cfg_clk phase

    bit        cw_busy = 0;
    bit        cw_done = 0;
    bit        cw_aborted = 0;
    bit [11:0] cw_addr;
    bit [31:0] cw_data;
    bit [1:0]  cw_resp;
    int        cw_order;
    bit        cw_aw_done;
    bit        cw_w_done;
    bit        cw_b_seen;
    bit [1:0]  cw_b_shown;
    int        cw_accept_cycle;
    int        cw_b_cycle;

    bit        cr_busy = 0;
    bit        cr_done = 0;
    bit        cr_aborted = 0;
    bit [11:0] cr_addr;
    bit [31:0] cr_data;
    bit [1:0]  cr_resp;
    bit        cr_ar_done;
    bit        cr_r_seen;
    bit [33:0] cr_r_shown;
    int        cr_r_cycle;

    logic        next_awvalid = 0;
    logic        next_wvalid = 0;
    logic        next_bready = 0;
    logic        next_arvalid = 0;
    logic        next_rready = 0;
    int          csr_ready_pct = 70;

    task automatic csr_drive();
      csr_awvalid_drive = next_awvalid;
      csr_awaddr_drive = next_awvalid ? cw_addr : '0;
      csr_wvalid_drive = next_wvalid;
      csr_wdata_drive = next_wvalid ? cw_data : '0;
      csr_wstrb_drive = next_wvalid ? 4'($urandom) : '0;
      csr_bready_drive = next_bready;
      csr_arvalid_drive = next_arvalid;
      csr_araddr_drive = next_arvalid ? cr_addr : '0;
      csr_rready_drive = next_rready;
    endtask

    task automatic csr_sample();
      if (!cfg_rst_n) begin
        if (cw_busy) begin
          cw_busy = 0;
          cw_aborted = 1;
          cw_done = 1;
        end
        if (cr_busy) begin
          cr_busy = 0;
          cr_aborted = 1;
          cr_done = 1;
        end
        {next_awvalid, next_wvalid, next_bready, next_arvalid, next_rready} = '0;
        return;
      end
      if (!cfg_phase || !core_rst_n || !checks_on)
        return;

      // write channel, at the edge that ends this cfg cycle
      if (csr_bvalid === 1'b1) begin
        if (!cw_busy || !cw_aw_done || !cw_w_done)
          fail("csr_bvalid without a completed write address and data");
        else if (!cw_b_seen) begin
          cw_b_seen = 1;
          cw_b_shown = csr_bresp;
          cw_b_cycle = core_cycle;
        end else if (csr_bresp !== cw_b_shown)
          fail("csr_bresp changed while csr_bvalid waited");
      end else if (cw_b_seen && cw_busy)
        fail("csr_bvalid fell before csr_bready");
      if (cw_busy) begin
        if (csr_awvalid && csr_awready)
          cw_aw_done = 1;
        if (csr_wvalid && csr_wready)
          cw_w_done = 1;
        if (cw_aw_done && cw_w_done && cw_accept_cycle < 0)
          cw_accept_cycle = core_cycle;
        if (csr_bvalid && csr_bready && cw_b_seen) begin
          cw_resp = csr_bresp;
          cw_busy = 0;
          cw_done = 1;
          csr_write_effect(cw_addr, cw_data, cw_resp);
        end
      end
      next_awvalid = cw_busy && !cw_aw_done && (cw_order != 2 || cw_w_done);
      next_wvalid = cw_busy && !cw_w_done && (cw_order != 1 || cw_aw_done);
      next_bready = cw_busy && cw_aw_done && cw_w_done && chance(csr_ready_pct);

      // read channel
      if (csr_rvalid === 1'b1) begin
        if (!cr_busy || !cr_ar_done)
          fail("csr_rvalid without a read address");
        else if (!cr_r_seen) begin
          cr_r_seen = 1;
          cr_r_shown = {csr_rresp, csr_rdata};
          cr_r_cycle = core_cycle;
        end else if ({csr_rresp, csr_rdata} !== cr_r_shown)
          fail("csr_rdata changed while csr_rvalid waited");
      end else if (cr_r_seen && cr_busy)
        fail("csr_rvalid fell before csr_rready");
      if (cr_busy) begin
        if (csr_arvalid && csr_arready)
          cr_ar_done = 1;
        if (csr_rvalid && csr_rready && cr_r_seen) begin
          cr_data = csr_rdata;
          cr_resp = csr_rresp;
          cr_busy = 0;
          cr_done = 1;
        end
      end
      next_arvalid = cr_busy && !cr_ar_done;
      next_rready = cr_busy && cr_ar_done && chance(csr_ready_pct);
    endtask

    function automatic bit mapped(bit [11:0] addr);
      if (addr == REG_ID || addr == REG_CONFIG || addr == REG_STATUS || addr == REG_CONN_CMD || addr == REG_CONN_QUERY)
        return 1;
      return addr >= REG_COUNTERS && addr < REG_COUNTERS + 4 * COUNTERS && addr[1:0] == 0;
    endfunction

    function automatic void csr_write_effect(bit [11:0] addr, bit [31:0] data, bit [1:0] resp);
      if (resp !== (mapped(addr) ? 2'd0 : 2'd2))
        fail($sformatf("write to 0x%03h answered %0d", addr, resp));
      if (addr == REG_CONN_CMD)
        model.conn_cmd(data);
      else if (mapped(addr) && addr >= REG_COUNTERS)
        clear_bench_counter((addr - REG_COUNTERS) / 4);
    endfunction

    function automatic void clear_bench_counter(int index);
      model.clear_counter(index);
      case (index)
        C_AXI_BURSTS:    aw_count_base = aw_count;
        C_AXI_WRITE_ERR: axi_err_count = 0;
        C_CPL_COUNT:     cpl_count = 0;
        C_R2T_COUNT:     r2t_count = 0;
        C_TX_BEATS:      tx_beat_count = 0;
        default: ;
      endcase
    endfunction

    int aw_count_base = 0;

    task automatic csr_write(bit [11:0] addr, bit [31:0] data, output bit [1:0] resp);
      wait (!cw_busy);
      cw_addr = addr;
      cw_data = data;
      cw_order = rand_range(0, 2);
      cw_aw_done = 0;
      cw_w_done = 0;
      cw_b_seen = 0;
      cw_accept_cycle = -1;
      cw_done = 0;
      cw_aborted = 0;
      cw_busy = 1;
      wait (cw_done);
      resp = cw_resp;
    endtask

    task automatic csr_read(bit [11:0] addr, output bit [31:0] data, output bit [1:0] resp);
      wait (!cr_busy);
      cr_addr = addr;
      cr_ar_done = 0;
      cr_r_seen = 0;
      cr_done = 0;
      cr_aborted = 0;
      cr_busy = 1;
      wait (cr_done);
      data = cr_data;
      resp = cr_resp;
    endtask

    task automatic write_reg(bit [11:0] addr, bit [31:0] data);
      bit [1:0] resp;
      csr_write(addr, data, resp);
      if (cw_aborted)
        fail($sformatf("write to 0x%03h got no response", addr));
    endtask

    task automatic read_reg(bit [11:0] addr, output bit [31:0] data);
      bit [1:0] resp;
      csr_read(addr, data, resp);
      if (cr_aborted)
        fail($sformatf("read of 0x%03h got no response", addr));
      else if (resp !== (mapped(addr) ? 2'd0 : 2'd2))
        fail($sformatf("read of 0x%03h answered %0d", addr, resp));
    endtask

    task automatic expect_reg(bit [11:0] addr, bit [31:0] expected, bit [31:0] mask = '1);
      bit [31:0] value;
      read_reg(addr, value);
      if ((value & mask) !== (expected & mask))
        fail($sformatf("register 0x%03h reads 0x%08h, expected 0x%08h (mask 0x%08h)", addr, value, expected, mask));
    endtask

    task automatic open_conn(int conn, bit hd, bit dd);
      write_reg(REG_CONN_CMD, {21'd0, dd, hd, 1'b1, conn[7:0]});
    endtask

    task automatic close_conn(int conn);
      write_reg(REG_CONN_CMD, {23'd0, 1'b0, conn[7:0]});
    endtask

    task automatic check_conn(int conn);
      bit [31:0] mask = model.conn_open[conn] ? 32'hFFFF_FFFF : 32'hFFFF_F9FF;
      write_reg(REG_CONN_QUERY, {$urandom, conn[7:0]} & 32'hFFFF_FFFF);
      expect_reg(REG_CONN_QUERY, model.conn_query(conn), mask);
    endtask

    // ------------------------------------------------------------------------
    // Counters

    function automatic bit [31:0] expected_counter(int index);
      case (index)
        C_AXI_BURSTS:    return aw_count - aw_count_base;
        C_AXI_WRITE_ERR: return axi_err_count;
        C_CPL_COUNT:     return cpl_count;
        C_R2T_COUNT:     return r2t_count;
        C_TX_BEATS:      return tx_beat_count;
        default:         return model.counter[index];
      endcase
    endfunction

    task automatic check_counters(bit sanity = 1);
      bit [31:0] value;
      bit [31:0] busy;
      bit [31:0] room;
      for (int i = 0; i < COUNTERS; i++) begin
        read_reg(REG_COUNTERS + 4 * i, value);
        if (i == C_RX_BUSY)
          busy = value;
        else if (i == C_TX_ROOM)
          room = value;
        else if (value !== expected_counter(i))
          fail($sformatf("counter %s reads %0d, expected %0d", counter_name(i), value, expected_counter(i)));
      end
      if (sanity && busy < model.counter[C_RX_BEATS])
        fail($sformatf("RX_BUSY %0d below RX_BEATS %0d", busy, model.counter[C_RX_BEATS]));
      if (sanity && room < 32'(tx_beat_count))
        fail($sformatf("TX_ROOM %0d below TX_BEATS %0d", room, tx_beat_count));
    endtask

    task automatic clear_counters();
      for (int i = 0; i < COUNTERS; i++)
        write_reg(REG_COUNTERS + 4 * i, $urandom);
    endtask

    // ------------------------------------------------------------------------
    // Resets

    task automatic start_run();
      #1.0;
      core_rst_n_drive = 0;
      net_rst_n_drive = 0;
      cfg_rst_n_drive = 0;
      repeat (12) @(negedge core_clk);
      checks_on = 1;
      repeat (4) @(negedge core_clk);
      @(negedge net_clk);
      net_rst_n_drive = 1;
      @(negedge core_clk);
      core_rst_n_drive = 1;
      cfg_rst_n_drive = 1;
      repeat (30) @(negedge core_clk);
      expect_reg(REG_STATUS, 32'hE);
    endtask

    // With a delay, the reset falls that long after the next falling edge of core_clk
    task automatic assert_core_reset(real delay = -1.0);
      if (delay < 0.0)
        core_rst_n_drive = 0;
      else
        core_reset_delay = delay;
      wait (core_rst_n === 1'b0);
      core_reset_time = $realtime;
      rx_stopped_since_reset = 0;
      tx_stopped_since_reset = 0;
      net_stop_pending = 1;
      foreach (rx_undecided[i])
        lose_rx_beat(rx_undecided[i]);
      rx_undecided.delete();
      if (verbose)
        $display("%t core_rst_n asserted", $realtime);
      model.core_reset();
      bursts.delete();
      b_queue.delete();
      b_presenting = 0;
      aw_count = 0;
      aw_count_base = 0;
      b_count = 0;
      axi_err_count = 0;
      cpl_count = 0;
      r2t_count = 0;
      tx_beat_count = 0;
      confirmed_total = 0;
      tx_pdu_bytes.delete();
      tx_flush_pending = 1;
    endtask

    task automatic release_core_reset();
      core_rst_n_drive = 1;
      wait (core_rst_n === 1'b1);
    endtask

    task automatic assert_net_reset();
      net_rst_n_drive = 0;
      wait (net_rst_n === 1'b0);
      net_reset_time = $realtime;
      if (verbose)
        $display("%t net_rst_n asserted", $realtime);
      model.net_reset();
      confirmed_total = 0;
      tx_pdu_bytes.delete();
    endtask

    task automatic release_net_reset();
      net_rst_n_drive = 1;
      wait (net_rst_n === 1'b1);
    endtask

    // Stops every source after its current beat and forgets what is queued
    task automatic hold_sources(bit hold);
      rx_hold = hold;
      sqe_hold = hold;
      txd_hold = hold;
      if (hold) begin
        rx_queue.delete();
        sqe_queue.delete();
        txd_queue.delete();
        for (int c = 0; c < CONNECTIONS; c++)
          streams[c].delete();
      end
    endtask

    // ------------------------------------------------------------------------
    // Traffic

    bytes_t          streams[CONNECTIONS];
    longint unsigned host_next = 64'h0000_7F3C_0000_0000;
    longint unsigned cmd_addr[CONTEXTS];
    longint unsigned cmd_len[CONTEXTS];
    int              cmd_conn[CONTEXTS];
    longint unsigned cmd_next[CONTEXTS];

    function automatic void append(int conn, bytes_t bytes);
      foreach (bytes[i])
        streams[conn].push_back(bytes[i]);
    endfunction

    // One TCP segment of a connection's stream
    function automatic void emit_segment(int conn, int count);
      if (count > streams[conn].size())
        count = streams[conn].size();
      while (count > 0) begin
        rx_beat_t beat;
        int       take = (count > 32) ? 32 : count;
        beat.data = '0;
        for (int i = 0; i < take; i++)
          beat.data[8*i +: 8] = streams[conn].pop_front();
        beat.conn = conn;
        beat.bytes = take;
        count -= take;
        beat.last = (count == 0);
        rx_queue.push_back(beat);
      end
    endfunction

    // Interleaves every pending stream in random segments
    function automatic void interleave(int min_bytes, int max_bytes);
      int active[$];
      for (int c = 0; c < CONNECTIONS; c++)
        if (streams[c].size() > 0)
          active.push_back(c);
      while (active.size() > 0) begin
        int pick = $urandom % active.size();
        int conn = active[pick];
        emit_segment(conn, rand_range(min_bytes, max_bytes));
        if (streams[conn].size() == 0)
          active.delete(pick);
      end
    endfunction

    function automatic longint unsigned allocate(longint unsigned length);
      longint unsigned addr = host_next + rand_range(0, 95);
      host_next = ((addr + length + 64'd4096) >> 12) << 12;
      return addr;
    endfunction

    function automatic void push_sqe(int conn, bit [511:0] entry);
      sqe_beat_t beat;
      beat.conn = conn;
      beat.data = entry[255:0];
      beat.first = 1;
      sqe_queue.push_back(beat);
      beat.data = entry[511:256];
      beat.first = 0;
      sqe_queue.push_back(beat);
    endfunction

    // Submits a command and remembers its buffer
    function automatic void issue(int conn, int cid, longint unsigned length);
      cmd_addr[cid] = allocate(length);
      cmd_len[cid] = length;
      cmd_conn[cid] = conn;
      cmd_next[cid] = 0;
      push_sqe(conn, sqe(cid, cmd_addr[cid], length));
    endfunction

    // Next C2HData of a command, continuing at its data offset
    function automatic bytes_t next_c2h(int cid, int datal, bit last_pdu = 0, bit success = 0, int pad = 0,
                                        bit corrupt_ddgst = 0);
      int     conn = cmd_conn[cid];
      bytes_t pdu = c2h_data(cid, cmd_next[cid], random_bytes(datal), model.conn_hd[conn], model.conn_dd[conn],
                             last_pdu, success, pad, 0, corrupt_ddgst);
      cmd_next[cid] += datal;
      return pdu;
    endfunction

    function automatic void push_h2c(int conn, int cccid, longint unsigned datal, bit last_pdu = 0,
                                     longint unsigned sent = 0, bit end_early_by_descriptor = 0);
      txd_beat_t beat;
      longint unsigned count = (sent == 0) ? datal : sent;
      beat.data = h2c_descriptor(conn, cccid, $urandom, $urandom, datal, last_pdu);
      beat.bytes = 0;
      beat.first = 1;
      beat.last = 0;
      txd_queue.push_back(beat);
      while (count > 0) begin
        int take = (count > 32) ? 32 : int'(count);
        beat.data = '0;
        for (int i = 0; i < take; i++)
          beat.data[8*i +: 8] = u8'($urandom);
        beat.bytes = take;
        beat.first = 0;
        count -= take;
        beat.last = (count == 0) && !end_early_by_descriptor;
        txd_queue.push_back(beat);
      end
    endfunction

    function automatic int pending_cpl();
      int count = 0;
      foreach (model.cpl_q[i])
        if (!model.cpl_q[i].optional)
          count++;
      return count;
    endfunction

    function automatic int pending_r2t();
      int count = 0;
      foreach (model.r2t_q[i])
        if (!model.r2t_q[i].optional)
          count++;
      return count;
    endfunction

    function automatic bit busy();
      return rx_queue.size() > 0 || rx_presenting || sqe_queue.size() > 0 || sqe_presenting ||
             txd_queue.size() > 0 || txd_presenting || pending_cpl() > 0 || pending_r2t() > 0 ||
             model.capsule_q.size() > 0 || model.h2c_q.size() > 0 || model.pending_bytes > 0 ||
             bursts.size() > 0 || b_queue.size() > 0 || b_presenting || tx_pdu_bytes.size() > 0 ||
             host_awvalid === 1'b1 || host_wvalid === 1'b1 || host_cpl_valid === 1'b1 ||
             host_r2t_valid === 1'b1 || net_tx_valid === 1'b1;
    endfunction

    // Waits until everything expected has come out and the block is quiet
    // It gives up after a limit, or once no port has moved for 2000 cycles.
    task automatic drain(int limit = 40000, int quiet = 48);
      int idle = 0;
      int start = core_cycle;
      if (last_activity < start)
        last_activity = start;
      while (idle < quiet) begin
        @(posedge core_clk);
        idle = busy() ? 0 : idle + 1;
        if (core_cycle - start > limit || core_cycle - last_activity > 2000) begin
          longint unsigned first;
          longint missing = model.missing_bytes(first);
          fail($sformatf("drain timed out: rx %0d sqe %0d txd %0d cpl %0d r2t %0d capsules %0d h2c %0d bytes %0d (first 0x%0h) bursts %0d b %0d",
                         rx_queue.size() + rx_presenting, sqe_queue.size() + sqe_presenting,
                         txd_queue.size() + txd_presenting, pending_cpl(), pending_r2t(),
                         model.capsule_q.size(), model.h2c_q.size(), missing, first, bursts.size(),
                         b_queue.size() + b_presenting));
          if (pending_cpl() > 0)
            foreach (model.cpl_q[i])
              if (!model.cpl_q[i].optional) begin
                fail($sformatf("first missing completion: conn %0d status %0d data %h", model.cpl_q[i].conn,
                               model.cpl_q[i].status, model.cpl_q[i].data));
                break;
              end
          break;
        end
      end
    endtask

    task automatic wait_cycles(int count);
      repeat (count) @(posedge core_clk);
    endtask

    // Waits until every queued submission entry has left as a capsule
    task automatic wait_capsules(int limit = 5000);
      int start = core_cycle;
      while ((sqe_queue.size() > 0 || sqe_presenting || model.capsule_q.size() > 0) && core_cycle - start < limit)
        @(posedge core_clk);
      if (core_cycle - start >= limit)
        fail("capsules did not leave");
      wait_cycles(4);
    endtask

    // Receive latency into an empty FIFO, in core cycles to host_awvalid
    task automatic latency_probe(int cid, int datal = 96, int limit = NET_LATENCY_LIMIT);
      int start;
      drain();
      probe_armed = 1;
      probe_time = -1.0;
      append(cmd_conn[cid], next_c2h(cid, datal));
      emit_segment(cmd_conn[cid], 4096);
      start = core_cycle;
      while (host_awvalid !== 1'b1 && core_cycle - start < 200)
        @(negedge core_clk);
      #(core_settle);
      if (probe_time < 0 || host_awvalid !== 1'b1)
        fail("latency probe saw no write address");
      else begin
        realtime aw_time = $realtime - core_settle - core_period / 2.0;
        probe_latency = int'((aw_time - probe_time) / core_period + 0.5);
        $display("latency from net handshake to host_awvalid: %0d core cycles (limit %0d)", probe_latency, limit);
        if (probe_latency > limit)
          fail($sformatf("receive latency %0d core cycles, above %0d", probe_latency, limit));
      end
      probe_armed = 0;
      drain();
    endtask

    real measured_ratio;

    // Reads two counters at the start and end of a window and prints their ratio
    task automatic measure_ratio(string figure, int numerator, int denominator, int window, real floor = 0.0,
                                 bit as_figure = 1);
      bit [31:0] n0, d0, n1, d1;
      real       ratio;
      int        ready_pct = csr_ready_pct;

      // a fixed read spacing gives both counters windows of the same length
      csr_ready_pct = 100;
      read_reg(REG_COUNTERS + 4 * numerator, n0);
      read_reg(REG_COUNTERS + 4 * denominator, d0);
      wait_cycles(window);
      read_reg(REG_COUNTERS + 4 * numerator, n1);
      read_reg(REG_COUNTERS + 4 * denominator, d1);
      if (d1 == d0) begin
        fail($sformatf("%s: %s did not move", figure, counter_name(denominator)));
        return;
      end
      csr_ready_pct = ready_pct;
      ratio = real'(n1 - n0) / real'(d1 - d0);
      measured_ratio = ratio;
      if (as_figure)
        $display("FIGURE %s %0.4f", figure, ratio);
      $display("%s: %s %0d, %s %0d", figure, counter_name(numerator), n1 - n0, counter_name(denominator), d1 - d0);
      if (ratio < floor)
        fail($sformatf("%s %0.4f, below %0.3f", figure, ratio, floor));
    endtask

    // ------------------------------------------------------------------------
    // Runs

    // Digest check against RFC 3720 appendix B.4 and the specification's check value

    task automatic check_crc_vectors();
      bytes_t message;
      $readmemh("tests/fixtures/crc32c_rfc3720.hex", crc_vectors);
      message = '{8'h31, 8'h32, 8'h33, 8'h34, 8'h35, 8'h36, 8'h37, 8'h38, 8'h39};
      if (crc32c(message) != 32'hE3069283)
        fail("CRC32C of 123456789 is wrong in the model");
      for (int v = 0; v < 4; v++) begin
        bit [31:0] stored;
        message.delete();
        for (int i = 0; i < 32; i++)
          message.push_back(crc_vectors[36 * v + i]);
        for (int i = 0; i < 4; i++)
          stored[8*i +: 8] = crc_vectors[36 * v + 32 + i];
        if (crc32c(message) != stored)
          fail($sformatf("CRC32C vector %0d of RFC 3720 gives %h, listed %h", v, crc32c(message), stored));
      end
    endtask

    // Counter rule of the model against the register map

    task automatic check_counter_rule();
      for (int i = 0; i < COUNTERS; i++) begin
        bit [11:0] addr = REG_COUNTERS + 4 * i;
        bit        error = addr inside {12'h10C, 12'h110, 12'h114, 12'h118, 12'h120, 12'h13C, 12'h140, 12'h144};
        bit [31:0] top = error ? 32'hFFFF_FFFF : 32'h0;
        bit [31:0] value = counted(i, counted(i, 32'hFFFF_FFFE));
        if (counted(i, 32'h0) != 32'h1)
          fail($sformatf("counter %s does not count up from 0 in the model", counter_name(i)));
        if (value != top)
          fail($sformatf("counter %s goes from 0xfffffffe to 0x%08h in two events in the model, expected 0x%08h",
                         counter_name(i), value, top));
      end
    endtask

    // Appends a command's remaining buffer as C2HData PDUs of the given size
    function automatic void fill_command(int cid, int size, bit success, bit with_r2t = 0);
      int conn = cmd_conn[cid];
      while (cmd_next[cid] < cmd_len[cid]) begin
        longint unsigned left = cmd_len[cid] - cmd_next[cid];
        int              datal = (left > size) ? size : int'(left);
        bit              last = (left == datal);
        append(conn, next_c2h(cid, datal, last, last && success));
        if (with_r2t && chance(30))
          append(conn, r2t($urandom, model.conn_hd[conn]));
      end
      if (!success)
        append(conn, capsule_resp(cid, model.conn_hd[conn]));
    endfunction

    // Completes an H2CData PDU that a descriptor held through a reset has opened
    function automatic void close_open_h2c();
      if (model.txd_open) begin
        longint unsigned datal = model.txd_desc[103:72];
        longint unsigned left = (datal > model.txd_bytes.size()) ? datal - model.txd_bytes.size() : 0;
        txd_beat_t beat;
        if (left == 0)
          left = 1;
        while (left > 0) begin
          int take = (left > 32) ? 32 : int'(left);
          beat.data = '0;
          for (int i = 0; i < take; i++)
            beat.data[8*i +: 8] = u8'($urandom);
          beat.bytes = take;
          beat.first = 0;
          left -= take;
          beat.last = (left == 0);
          txd_queue.push_back(beat);
        end
      end
    endfunction

    // ------------------------------------------------------------------------
    // Sustained workload with throughput figures

    task automatic run_workload();
      int conns[8] = '{3, 8, 17, 64, 99, 128, 201, 254};
      int cids[$];

      check_alternation = 1;
      foreach (conns[i])
        open_conn(conns[i], 1, 1);
      foreach (conns[i])
        for (int k = 0; k < 6; k++) begin
          int cid = i * 32 + k * 5;
          issue(conns[i], cid, (k % 2 == 0) ? 8192 : 2048);
          cids.push_back(cid);
        end
      wait_capsules();
      latency_probe(cids[0]);

      // receive traffic of 4 KiB and 512-byte C2HData, CapsuleResps and R2Ts
      foreach (cids[j]) begin
        int cid = cids[j];
        fill_command(cid, (cmd_len[cid] == 8192) ? 4096 : 512, j % 2 == 0, 1);
        if (chance(50))
          append(cmd_conn[cid], capsule_resp(rand_range(512, 65535), 1));
      end
      interleave(64, 1448);

      // submission entries for other contexts and H2C data, offered together
      for (int i = 0; i < 64; i++)
        issue(conns[i % 8], 256 + i * 4 + (i % 4), rand_range(512, 65536));
      for (int i = 0; i < 48; i++)
        push_h2c(conns[(i * 3) % 8], rand_range(0, 511), rand_range(64, 2048), chance(50));

      // the transmit FIFO fills from empty, so it has room in every cycle of the window
      wait_cycles(20);
      measure_ratio("tx_beats_per_cycle", C_TX_BEATS, C_TX_ROOM, 150);

      // fill the receive FIFO behind a stalled write channel, then release it
      wait_cycles(400);
      wready_pct = 0;
      wait_cycles(400);
      wready_pct = 100;
      measure_ratio("rx_beats_per_cycle", C_RX_BEATS, C_RX_BUSY, 150);
      drain();

      // A write response latency is not back-pressure. Sixteen bursts of up to four beats cover
      // 24 cycles of it, so receive must still keep up with the line from a full FIFO.
      issue(conns[0], 300, 65536);
      wait_capsules();
      b_delay_min = 24;
      b_delay_max = 24;
      wready_pct = 0;
      fill_command(300, 2048, 1);
      while (streams[conns[0]].size() > 0)
        emit_segment(conns[0], 1448);
      wait_cycles(300);
      wready_pct = 100;
      wait_cycles(20);
      measure_ratio("receive rate with late write responses", C_RX_BEATS, C_RX_BUSY, 300, 0.95, 0);
      b_delay_min = 0;
      b_delay_max = 4;

      drain();
      check_counters();
    endtask

    // ------------------------------------------------------------------------
    // Connection returns within the pipeline

    // Tops up another connection's stream and sends beats of it
    function automatic void other_beats(int conn, int cid, int beats);
      while (streams[conn].size() < 32 * beats) begin
        if (chance(30))
          append(conn, r2t($urandom, 1));
        else
          append(conn, next_c2h(cid, rand_range(40, 300)));
      end
      emit_segment(conn, 32 * beats);
    endfunction

    task automatic run_returns();
      int a = 20;
      int others[7] = '{21, 22, 23, 24, 25, 26, 27};
      int b = 28;
      int c = 29;

      open_conn(a, 1, 1);
      foreach (others[i])
        open_conn(others[i], 1, 1);
      issue(a, 100, 1 << 20);
      foreach (others[i])
        issue(others[i], 101 + i, 1 << 18);
      wait_capsules();

      // A, then 1 to 7 beats of others, then A, with A inside a header, its digest, data or data digest
      for (int gap = 1; gap <= 7; gap++)
        for (int where = 0; where < 4; where++) begin
          int     datal = rand_range(70, 200);
          bytes_t pdu = next_c2h(100, datal);
          int     cut;
          int     first;
          case (where)
            0: cut = rand_range(1, 23);
            1: cut = rand_range(24, 27);
            2: cut = 28 + rand_range(1, datal - 1);
            default: cut = pdu.size() - rand_range(1, 3);
          endcase
          append(a, pdu);
          append(a, capsule_resp(rand_range(512, 4000), 1));
          append(a, r2t($urandom, 1));
          emit_segment(a, cut);
          first = rand_range(1, gap);
          other_beats(others[(gap + where) % 7], 101 + (gap + where) % 7, first);
          if (gap > first)
            other_beats(others[(gap + where + 1) % 7], 101 + (gap + where + 1) % 7, gap - first);
          emit_segment(a, streams[a].size());
        end

      // A's segment ends right after a C2HData header, B follows, then A's payload
      for (int later = 2; later <= 8; later++) begin
        bytes_t pdu = next_c2h(100, rand_range(100, 400));
        append(a, pdu);
        emit_segment(a, 28);
        if (later == 2)
          other_beats(others[0], 101, 2);
        else begin
          other_beats(others[later % 7], 101 + later % 7, later / 2);
          other_beats(others[(later + 3) % 7], 101 + (later + 3) % 7, later - later / 2);
        end
        emit_segment(a, streams[a].size());
      end

      // payload broken at several segment ends with others in between
      for (int round = 0; round < 6; round++) begin
        append(a, next_c2h(100, rand_range(400, 900)));
        while (streams[a].size() > 0) begin
          emit_segment(a, rand_range(1, 5) * 32 + rand_range(0, 31));
          begin
            int pick = rand_range(0, 6);
            other_beats(others[pick], 101 + pick, rand_range(1, 3));
          end
        end
      end

      // Two contexts of one bank read for one beat. The beat holds the end of a PDU on its return,
      // or a header that ends in the first bytes, and then the next PDU's header.
      open_conn(b, 0, 0);
      open_conn(c, 0, 0);
      for (int i = 0; i < 4; i++)
        issue(b, 110 + i, 1 << 18);
      issue(c, 114, 1 << 18);
      wait_capsules();
      for (int round = 0; round < 16; round++) begin
        int     first = 110 + round % 2;
        int     second = first + 2;
        bit     resume = round < 8;
        bytes_t pdu = next_c2h(first, resume ? rand_range(40, 200) : rand_range(1, 4));
        append(b, pdu);
        append(b, next_c2h(second, rand_range(40, 200)));
        if (resume) begin
          emit_segment(b, pdu.size() - rand_range(1, 8));
          append(c, next_c2h(114, 8));
          emit_segment(c, 32);
        end else
          emit_segment(b, 24 - rand_range(1, 8 - (pdu.size() - 24)));
        emit_segment(b, streams[b].size());
      end

      // CCCIDs of 512 and more that alias A's own context 100, with LAST_PDU and SUCCESS, each
      // ending in a beat that resumes after others' beats: 1 to 3 digest bytes, the whole
      // digest, or data and digest. The digest is good in the first eight and bad after.
      for (int round = 0; round < 16; round++) begin
        int     aliases[4] = '{612, 1124, 32868, 65124};
        int     tail = round % 8 + 1;
        bytes_t pdu = c2h_data(aliases[round % 4], cmd_next[100], random_bytes(rand_range(40, 200)), 1, 1, 1, 1, 0, 0,
                               round >= 8);
        append(a, pdu);
        emit_segment(a, pdu.size() - tail);
        other_beats(others[round % 7], 101 + round % 7, rand_range(1, 3));
        emit_segment(a, streams[a].size());
      end

      // complete every command
      append(a, next_c2h(100, 64, 1, 1));
      foreach (others[i])
        append(others[i], next_c2h(101 + i, 64, 1, 1));
      for (int i = 0; i < 4; i++)
        append(b, next_c2h(110 + i, 64, 1, 1));
      append(c, next_c2h(114, 64, 1, 1));
      interleave(32, 512);
      drain();
      check_counters();
    endtask

    // ------------------------------------------------------------------------
    // Minimum PDUs

    task automatic run_minpdu();
      int plain = 40;
      int digests = 41;
      int burst = 42;
      int count;

      open_conn(plain, 0, 0);
      open_conn(digests, 1, 1);
      open_conn(burst, 0, 0);

      // every start offset within a beat, for 24- and 28-byte PDUs
      for (int shift = 0; shift < 32; shift++)
        for (int k = 0; k < 2; k++) begin
          int conn = (k == 0) ? plain : digests;
          bit hd = (k == 1);
          append(conn, skipped_pdu(8'h0C, 32 + shift));
          for (int i = 0; i < 12; i++)
            append(conn, chance(50) ? capsule_resp($urandom & 16'hFFFF, hd) : r2t($urandom, hd));
          emit_segment(conn, streams[conn].size());
        end
      drain();

      // PDUs shorter than a header between minimum PDUs
      for (int round = 0; round < 24; round++) begin
        for (int i = 0; i < 6; i++) begin
          append(plain, skipped_pdu(8'h0C, rand_range(8, 23)));
          append(plain, chance(50) ? capsule_resp($urandom & 16'hFFFF, 0) : r2t($urandom, 0));
        end
        emit_segment(plain, rand_range(1, 3) * 32 + rand_range(0, 31));
        emit_segment(plain, streams[plain].size());
      end
      drain();

      // line-rate burst of CapsuleResps
      for (int i = 0; i < 600; i++)
        append(burst, capsule_resp(rand_range(512, 65535), 0));
      cpl_first_cycle = -1;
      cpl_window_count = 0;
      count = cpl_count;
      while (streams[burst].size() > 0)
        emit_segment(burst, 1448);
      drain();
      if (cpl_count - count != 600)
        fail($sformatf("burst of 600 CapsuleResps gave %0d completions", cpl_count - count));
      else
        $display("FIGURE cpl_per_cycle %0.4f", real'(cpl_window_count) / real'(cpl_last_cycle - cpl_first_cycle + 1));
      check_counters();
    endtask

    // ------------------------------------------------------------------------
    // Segments ending inside data

    task automatic run_mss();
      int m1 = 50;
      int m2 = 51;
      int m3 = 52;
      int m4 = 53;

      open_conn(m1, 1, 1);
      open_conn(m2, 1, 1);
      open_conn(m3, 0, 1);
      open_conn(m4, 1, 0);
      issue(m1, 200, 65536);
      issue(m2, 201, 65536);
      issue(m3, 202, 16384);
      wait_capsules();
      latency_probe(200);

      // again with and without the header digest, the first data byte at other host offsets
      for (int i = 1; i <= 10; i++)
        latency_probe((i % 2) ? 200 : 202, 96 + 3 * i);
      if (fifo_probe_bound && read_latency_count < 11)
        fail($sformatf("the FIFO read latency was judged for %0d of the 11 probes", read_latency_count));

      // MSS 1448 and 8948 segments ending inside C2HData data
      append(m1, next_c2h(200, 4096));
      append(m1, skipped_pdu(PDU_H2C_DATA, 3000));
      append(m1, next_c2h(200, 8192));
      append(m1, next_c2h(200, 4000, 1, 1));
      append(m2, next_c2h(201, 16384));
      append(m2, next_c2h(201, 5000));
      append(m2, capsule_resp(201, 1));
      while (streams[m1].size() > 0 || streams[m2].size() > 0) begin
        emit_segment(m1, 1448);
        emit_segment(m2, 8948);
      end

      // one beat with the end of A's data, its digest, B's header and B's first data bytes
      for (int k = 1; k <= 3; k++) begin
        int datal = 201 + k;
        append(m3, next_c2h(202, datal));
        append(m3, next_c2h(202, 100));
        emit_segment(m3, 24 + datal - k);
        emit_segment(m3, streams[m3].size());
      end
      append(m3, next_c2h(202, 77, 1, 1));
      emit_segment(m3, streams[m3].size());

      // H2CData sized to segments and odd lengths, with capsules
      for (int i = 0; i < 6; i++) begin
        int sizes[6] = '{1448, 8948, 1, 31, 33, 4095};
        push_h2c(m1, 200, sizes[i], i == 5);
        push_h2c(m3, 202, sizes[i]);
        push_h2c(m4, 300, sizes[i]);
        issue(m4, 310 + i, 4096);
      end

      // every length of the last data beat with the data digest on, and the 1- to 3-byte tails again
      for (int tail = 1; tail <= 32; tail++) begin
        push_h2c(m1, 200, 32 * (tail % 3) + tail);
        push_h2c(m3, 202, 32 * ((tail + 1) % 3) + tail);
      end
      for (int round = 0; round < 4; round++)
        for (int tail = 1; tail <= 3; tail++)
          push_h2c((round % 2) ? m1 : m3, (round % 2) ? 200 : 202, 32 * round + tail);
      drain();
      check_counters();
    endtask

    // ------------------------------------------------------------------------
    // Core reset alone

    task automatic run_reset_core();
      int a = 60;
      int b = 61;
      int lengths[3] = '{10, 1, 3};

      // a completion still owed its write response is lost with the reset
      open_conn(a, 0, 0);
      issue(a, 290, 4096);
      wait_capsules();
      b_hold = 1;
      append(a, next_c2h(290, 64, 1, 1));
      emit_segment(a, 4096);
      begin
        int start = core_cycle;
        while (b_queue.size() == 0 && core_cycle - start < 500)
          @(posedge core_clk);
        if (b_queue.size() == 0)
          fail("write of command 290 did not close");
      end
      wait_cycles(20);
      hold_sources(1);
      assert_core_reset();
      b_hold = 0;
      repeat (4) @(negedge core_clk);
      release_core_reset();
      hold_sources(0);
      drain();

      foreach (lengths[round]) begin
        int cid = 300 + 40 * round;

        open_conn(a, 1, 1);
        open_conn(b, 1, 1);
        issue(a, cid, 1 << 18);
        issue(b, cid + 1, 1 << 18);
        issue(a, cid + 2, 4096);
        wait_capsules();

        // traffic on both sides, then the reset in the middle of it
        b_delay_max = 60;
        append(a, next_c2h(cid, 40000));
        append(b, next_c2h(cid + 1, 30000));
        interleave(200, 1448);
        for (int i = 0; i < 12; i++)
          issue((i % 2) ? a : b, cid + 10 + i, 4096);
        push_h2c(b, cid + 1, 6000);
        push_h2c(a, cid, 3000);
        wait_cycles(rand_range(300, 500));
        if (!rx_presenting && rx_queue.size() == 0)
          fail("receive traffic was not in flight at the reset");
        hold_sources(1);
        assert_core_reset();

        // a C2HData header of a formerly valid command waits at the port
        append(a, c2h_data(cid + 2, 0, random_bytes(64), 1, 1));
        emit_segment(a, 4096);
        rx_hold = 0;
        repeat (lengths[round]) @(negedge core_clk);
        release_core_reset();

        // register access in the first cycle after
        expect_reg(REG_ID, ID_VALUE);
        expect_reg(REG_CONN_QUERY, 0, 32'hFFFF_F9FF);
        hold_sources(0);
        close_open_h2c();
        drain();
        check_conn(a);
        check_counters();

        // the former context is gone once the connection is opened again
        open_conn(a, 1, 1);
        open_conn(b, 1, 1);
        append(a, c2h_data(cid + 2, 0, random_bytes(100), 1, 1, 1, 1));
        append(b, c2h_data(cid, 0, random_bytes(100), 1, 1));
        interleave(32, 200);
        drain();

        // fresh traffic
        issue(a, cid + 2, 8192);
        issue(b, cid + 3, 8192);
        wait_capsules();
        fill_command(cid + 2, 1000, 1);
        fill_command(cid + 3, 3000, 0);
        interleave(64, 1448);
        push_h2c(a, cid + 2, 500);
        drain();
        check_counters();
      end

      // scan shift with scan_clk held, entered while a capsule waits at net_tx
      net_tx_ready_pct = 0;
      issue(a, 420, 4096);
      begin
        int start = core_cycle;
        while (net_tx_valid !== 1'b1 && core_cycle - start < 500)
          @(posedge core_clk);
        if (net_tx_valid !== 1'b1)
          fail("capsule of command 420 did not reach net_tx");
      end
      wait_cycles(40);
      hold_sources(1);

      // Both clock legs must be low when scan_mode changes, to avoid an edge on either root. Scan shift
      // is left under a core reset, because cfg_clk can rise there and the reset holds the cfg side.
      do @(negedge core_clk); while (net_clk !== 1'b0);
      scan_frozen = {net_rx_ready, net_tx_valid, net_tx_data, net_tx_conn, net_tx_last};
      scan_mode = 1;
      net_tx_ready_pct = 100;
      repeat (24) @(negedge net_clk);
      net_tx_ready_pct = 0;
      @(negedge net_clk);
      assert_core_reset();
      while (net_clk !== 1'b0)
        @(negedge core_clk);
      scan_mode = 0;
      repeat (4) @(negedge core_clk);
      release_core_reset();
      hold_sources(0);
      drain();
      expect_reg(REG_STATUS, 32'hE);
    endtask

    // ------------------------------------------------------------------------
    // Net reset alone

    task automatic run_reset_net();
      int        a = 70;
      int        b = 71;
      sqe_beat_t half;
      bit [31:0] status;
      bit [31:0] value;
      bit [511:0] entry;

      open_conn(a, 1, 1);
      open_conn(b, 1, 1);
      issue(a, 320, 1 << 18);
      issue(b, 321, 1 << 18);
      wait_capsules();

      // long receive PDU, long H2CData PDU and half a submission entry in flight
      b_delay_min = 60;
      b_delay_max = 120;
      append(a, next_c2h(320, 30000));
      append(b, next_c2h(321, 3000, 1, 1));
      interleave(256, 1448);
      push_h2c(b, 321, 16000);
      entry = sqe(330, allocate(4096), 4096);
      half.conn = a;
      half.data = entry[255:0];
      half.first = 1;
      sqe_queue.push_back(half);
      wait_cycles(300);
      if ((!txd_presenting && txd_queue.size() == 0) || (!rx_presenting && rx_queue.size() == 0))
        fail($sformatf("traffic was not in flight at the reset: H2C data %b (%0d queued), receive %b (%0d queued)",
                       txd_presenting, txd_queue.size(), rx_presenting, rx_queue.size()));
      rx_queue.delete();
      for (int c = 0; c < CONNECTIONS; c++)
        streams[c].delete();
      assert_net_reset();

      // the second half of the entry waits at the port through the reset
      wait_cycles(8);
      half.data = entry[511:256];
      half.first = 0;
      sqe_queue.push_back(half);
      read_reg(REG_STATUS, status);
      if (!status[0])
        fail("STATUS[0] clear during net_rst_n");
      repeat (20) @(negedge net_clk);
      release_net_reset();

      // register access right after, and wait for the FIFO handshake
      read_reg(REG_STATUS, status);
      for (int i = 0; i < 50 && status[0]; i++)
        read_reg(REG_STATUS, status);
      if (status[0])
        fail("STATUS[0] stays set after net_rst_n");
      drain();
      read_reg(REG_COUNTERS + 4 * C_TX_DISCARDED, value);
      if (value != model.counter[C_TX_DISCARDED])
        fail($sformatf("TX_DISCARDED %0d after the net reset, expected %0d", value, model.counter[C_TX_DISCARDED]));
      check_conn(a);
      open_conn(a, 1, 1);
      push_sqe(a, sqe(331, allocate(4096), 4096));
      drain();
      wait_cycles(300);
      expect_reg(REG_STATUS, 32'hE);
      b_delay_min = 0;
      b_delay_max = 4;

      // receive FIFO full behind held write responses
      open_conn(a, 1, 1);
      open_conn(b, 1, 1);
      issue(a, 322, 1 << 18);
      issue(b, 323, 1 << 18);
      wait_capsules();
      write_reg(REG_CONN_QUERY, a);
      b_hold = 1;
      append(a, next_c2h(322, 40000));
      append(b, next_c2h(323, 40000));
      interleave(256, 1448);
      wait_cycles(400);
      if (!rx_presenting || net_rx_ready !== 1'b0)
        fail("receive FIFO did not fill behind the held write responses");

      // entries and H2C data offered through a long net reset
      for (int i = 0; i < 8; i++)
        push_sqe((i % 2) ? a : b, sqe(332 + i, allocate(4096), 4096));
      push_h2c(b, 323, 8000);
      wait_cycles(4);
      rx_queue.delete();
      for (int c = 0; c < CONNECTIONS; c++)
        streams[c].delete();
      assert_net_reset();

      // The reads start once the reset has had its eight core cycles to cross, and the reset
      // stays asserted until they are done.
      fork
        repeat (80) @(negedge net_clk);
        begin
          wait_cycles(int'(REACT_CORE_CYCLES) + 1);
          read_reg(REG_STATUS, status);
          if (status[2:0] !== 3'b111)
            fail($sformatf("STATUS 0x%08h during a long net_rst_n, expected bits 2:0 set", status));
          read_reg(REG_CONN_QUERY, value);
          if (value[8:0] !== {1'b0, a[7:0]})
            fail($sformatf("CONN_QUERY 0x%08h during a long net_rst_n, expected connection %0d closed", value, a));
        end
      join
      if (!sqe_presenting || !txd_presenting)
        fail($sformatf("sources not waiting at the end of the long net_rst_n: host_sqe %b host_txd %b",
                       sqe_presenting, txd_presenting));
      release_net_reset();
      b_hold = 0;

      // the waiting entries and H2C beats go through once the handshake ends
      read_reg(REG_STATUS, status);
      for (int i = 0; i < 50 && status[0]; i++)
        read_reg(REG_STATUS, status);
      if (status[0])
        fail("STATUS[0] stays set after the long net_rst_n");
      drain();
      read_reg(REG_COUNTERS + 4 * C_TX_DISCARDED, value);
      if (value != model.counter[C_TX_DISCARDED])
        fail($sformatf("TX_DISCARDED %0d after the long net reset, expected %0d", value,
                       model.counter[C_TX_DISCARDED]));
      check_conn(a);
      check_conn(b);
      expect_reg(REG_STATUS, 32'hE);
      clear_counters();

      // connection reopened after being inside C2HData starts at a header
      open_conn(a, 1, 1);
      open_conn(b, 0, 1);
      issue(a, 320, 8192);
      issue(b, 321, 8192);
      wait_capsules();
      fill_command(320, 2000, 1);
      fill_command(321, 1000, 0, 1);
      interleave(64, 1448);
      push_h2c(b, 321, 700);
      drain();
      check_counters();
    endtask

    // ------------------------------------------------------------------------
    // Register interface reset alone

    task automatic run_reset_cfg();
      int        a = 80;
      int        b = 81;
      bit [1:0]  resp;
      bit [31:0] value;

      open_conn(a, 1, 1);
      open_conn(b, 0, 0);
      issue(a, 340, 65536);
      issue(b, 341, 65536);
      wait_capsules();
      write_reg(REG_CONN_QUERY, a);

      // traffic runs through the reset
      fill_command(340, 2048, 1, 1);
      fill_command(341, 4096, 0, 1);
      interleave(64, 1448);
      for (int i = 0; i < 8; i++)
        issue(b, 350 + i, 4096);
      push_h2c(a, 340, 3000);
      wait_cycles(100);

      // a write and a read in progress get no response
      fork
        csr_write(REG_CONN_QUERY, b, resp);
        csr_read(REG_COUNTERS, value, resp);
      join_none
      wait (csr_awvalid === 1'b1 || csr_wvalid === 1'b1);
      cfg_rst_n_drive = 0;
      wait (cfg_rst_n === 1'b0);
      repeat (8) @(negedge core_clk);
      if (!cw_aborted)
        fail("register write was not abandoned by cfg_rst_n");
      cfg_rst_n_drive = 1;
      wait (cfg_rst_n === 1'b1);

      // access in the first cycle after
      expect_reg(REG_ID, ID_VALUE);
      read_reg(REG_CONN_QUERY, value);
      if (value[7:0] != a && value[7:0] != b)
        fail($sformatf("CONN_QUERY selects %0d after the register reset", value[7:0]));
      drain();
      check_counters();
    endtask

    // ------------------------------------------------------------------------
    // One-cycle reset pulses with both FIFOs busy

    task automatic run_pulses();
      int conns[3] = '{90, 91, 92};

      for (int round = 0; round < 8; round++) begin
        int cid = 360 + 8 * round;
        foreach (conns[i])
          open_conn(conns[i], i != 2, 1);
        net_tx_ready_pct = 100;
        wready_pct = 100;
        foreach (conns[i])
          issue(conns[i], cid + i, 65536);
        wait_capsules();

        // a slow write channel and a slow net side fill both FIFOs
        wready_pct = 30;
        net_tx_ready_pct = 25;
        foreach (conns[i])
          fill_command(cid + i, rand_range(300, 3000), i != 1, 1);
        interleave(64, 1448);
        for (int i = 0; i < 6; i++)
          issue(conns[i % 3], cid + 3 + (i % 4), 4096);
        push_h2c(conns[0], cid, 4000);
        push_h2c(conns[2], cid + 2, 2000);
        wait_cycles(rand_range(250, 400));

        hold_sources(1);
        if (round % 2 == 0) begin
          assert_core_reset();
          release_core_reset();
        end else begin
          assert_net_reset();
          release_net_reset();
        end
        wait_cycles(40);
        hold_sources(0);
        close_open_h2c();
        wready_pct = 100;
        net_tx_ready_pct = 100;
        drain();
        wait_cycles(200);
      end

      // nothing stale afterwards
      clear_counters();
      foreach (conns[i])
        open_conn(conns[i], 1, 1);
      foreach (conns[i])
        issue(conns[i], 400 + i, 8192);
      wait_capsules();
      foreach (conns[i])
        fill_command(400 + i, 1500, i == 0, 1);
      interleave(64, 1448);
      push_h2c(conns[1], 401, 1000);
      drain();
      check_counters();
    endtask

    // ------------------------------------------------------------------------
    // Second passes after resets at every replay queue position

    task automatic run_reset_replay();
      int conn = 96;
      int closed = 97;
      // Remainder modulo 4, the replay queue's depth, of the beats read before each reset. The
      // running sum takes each value at most twice over the seven rounds, so a queue pointer that
      // kept its value through the resets is out of step in five rounds or more, whatever it held
      // when the test started.
      int remainders[6] = '{1, 2, 3, 1, 2, 3};
      bit net_resets[6] = '{0, 1, 0, 1, 0, 1};
      int base = 0;
      bit [31:0] status;

      for (int round = 0; round <= 6; round++) begin
        if (verbose)
          $display("%t reset_replay round %0d, %0d beats read so far", $realtime, round, rx_seq);
        open_conn(conn, 0, 0);

        // PDUs shorter than a header between minimum PDUs
        for (int group = 0; group < 4; group++) begin
          for (int i = 0; i < 6; i++) begin
            append(conn, skipped_pdu(8'h0C, rand_range(8, 23)));
            append(conn, chance(50) ? capsule_resp($urandom & 16'hFFFF, 0) : r2t($urandom, 0));
          end
          emit_segment(conn, rand_range(1, 3) * 32 + rand_range(0, 31));
          emit_segment(conn, streams[conn].size());
        end
        drain();
        if (round == 6)
          break;

        // beats of a closed connection make up the remainder
        repeat ((remainders[round] - (rx_seq - base) % 4 + 4) % 4) begin
          rx_beat_t beat;
          beat.data = {8{$urandom}};
          beat.conn = closed;
          beat.bytes = 32;
          beat.last = 1;
          rx_queue.push_back(beat);
        end
        drain();
        check_counters();
        if ((rx_seq - base) % 4 != remainders[round] || rx_lost != 0)
          fail($sformatf("round %0d reaches its reset after %0d beats (%0d lost), expected %0d modulo 4",
                         round, rx_seq - base, rx_lost, remainders[round]));
        base = rx_seq;

        if (net_resets[round]) begin
          assert_net_reset();
          repeat (rand_range(1, 8)) @(negedge net_clk);
          release_net_reset();
          read_reg(REG_STATUS, status);
          for (int i = 0; i < 50 && status[0]; i++)
            read_reg(REG_STATUS, status);
          if (status[0])
            fail("STATUS[0] stays set after net_rst_n");
        end else begin
          assert_core_reset();
          repeat (rand_range(1, 8)) @(negedge core_clk);
          release_core_reset();
          wait_cycles(20);
        end
      end
      check_counters();
    endtask

    // ------------------------------------------------------------------------
    // Random back-pressure on every port

    task automatic run_backpressure();
      int conns[5] = '{110, 111, 112, 113, 114};

      foreach (conns[i])
        open_conn(conns[i], i < 3, i != 1);
      for (int k = 0; k < 15; k++)
        issue(conns[k % 5], 2 * k + 1, rand_range(200, 6000));
      wait_capsules();

      net_tx_ready_pct = 60;
      awready_pct = 50;
      wready_pct = 60;
      cpl_ready_pct = 40;
      r2t_ready_pct = 40;
      b_delay_max = 200;
      rx_gap = 30;
      sqe_gap = 30;
      txd_gap = 30;
      for (int k = 0; k < 15; k++)
        fill_command(2 * k + 1, rand_range(100, 2500), k % 3 != 0, 1);
      interleave(32, 400);
      for (int i = 0; i < 20; i++)
        issue(conns[i % 5], 100 + i, 4096);
      for (int i = 0; i < 12; i++)
        push_h2c(conns[i % 5], rand_range(0, 600), rand_range(1, 1500), chance(50));

      // write channel stalls, address first and then data
      wait_cycles(500);
      awready_pct = 0;
      wait_cycles(150);
      awready_pct = 50;
      wait_cycles(300);
      wready_pct = 0;
      wait_cycles(150);
      wready_pct = 60;

      // the write master is not idle while write responses are held back
      wait (aw_count > b_count);
      b_hold = 1;
      wait_cycles(100);
      expect_reg(REG_STATUS, 32'h0, 32'h9);
      b_hold = 0;
      drain();
      check_counters();
      expect_reg(REG_STATUS, 32'hE);

      // write master busy with one burst that waits for its B
      issue(conns[0], 120, 4096);
      wait_capsules();
      b_hold = 1;
      append(conns[0], next_c2h(120, 64, 1, 1));
      emit_segment(conns[0], 4096);
      begin
        int start = core_cycle;
        while ((rx_presenting || bursts.size() > 0 || b_queue.size() == 0) && core_cycle - start < 2000)
          @(posedge core_clk);
        if (b_queue.size() == 0)
          fail("no burst came out for the held write response");
      end
      wait_cycles(40);
      expect_reg(REG_STATUS, 32'h0, 32'h8);
      b_hold = 0;
      drain();
      wait_cycles(10);
      expect_reg(REG_STATUS, 32'hE);
    endtask

    // ------------------------------------------------------------------------
    // Error cases

    // Header with its fields forced, and a header digest when the connection has one
    function automatic bytes_t forced_header(u8 kind, u8 flags, u8 hlen, u8 pdo, longint unsigned plen,
                                             bit hd, longint unsigned datal = 64, bit corrupt = 0);
      bytes_t bytes = header(kind, flags, hlen, pdo, plen);
      put16(bytes, 8, 16'd9);
      put32(bytes, 16, datal[31:0]);
      if (hd)
        add_hdgst(bytes, corrupt);
      return bytes;
    endfunction

    task automatic run_errors();
      int        first = 100;
      bytes_t    cases[$];
      bit        hds[$];
      bit        dds[$];
      bit [31:0] value;

      // connection-closing faults, one connection each, cut into segments three ways
      hds = '{1, 1, 1, 0, 0, 0, 1, 1, 0, 0, 0, 1, 0, 1, 1, 0, 0, 1, 0, 0, 1};
      dds = '{0, 0, 0, 0, 0, 0, 1, 0, 0, 0, 0, 0, 0, 1, 0, 0, 0, 1, 1, 0, 0};
      for (int round = 0; round < 3; round++) begin
        cases.delete();
        cases.push_back(capsule_resp(5, 1, 1));
        cases.push_back(forced_header(PDU_C2H_DATA, 8'h01, 24, 28, 92, 1, 64, 1));
        cases.push_back(r2t(7, 1, 1));
        cases.push_back(forced_header(PDU_CAPSULE_RESP, 8'h00, 24, 0, 7, 0));
        cases.push_back(forced_header(PDU_CAPSULE_RESP, 8'h00, 24, 0, 1048576, 0));
        cases.push_back(forced_header(PDU_CAPSULE_RESP, 8'h00, 28, 0, 24, 0));
        cases.push_back(forced_header(PDU_C2H_DATA, 8'h03, 20, 28, 96, 1));
        cases.push_back(forced_header(PDU_R2T, 8'h01, 32, 0, 28, 1));
        cases.push_back(forced_header(PDU_TERMREQ, 8'h00, 20, 0, 24, 0));
        cases.push_back(forced_header(PDU_ICRESP, 8'h00, 24, 0, 128, 0));
        cases.push_back(forced_header(PDU_ICRESP, 8'h00, 128, 0, 136, 0));
        cases.push_back(forced_header(PDU_CAPSULE_RESP, 8'h00, 24, 0, 28, 1));
        cases.push_back(forced_header(PDU_R2T, 8'h01, 24, 0, 24, 0));
        cases.push_back(forced_header(PDU_C2H_DATA, 8'h01, 24, 28, 92, 1));
        cases.push_back(forced_header(PDU_CAPSULE_RESP, 8'h01, 24, 0, 24, 1));
        cases.push_back(forced_header(PDU_R2T, 8'h00, 24, 0, 32, 0));
        cases.push_back(forced_header(PDU_C2H_DATA, 8'h00, 24, 24, 24, 0, 0));
        cases.push_back(forced_header(PDU_C2H_DATA, 8'h03, 24, 24, 92, 1));
        cases.push_back(forced_header(PDU_C2H_DATA, 8'h02, 24, 24, 95, 0));
        cases.push_back(forced_header(PDU_TERMREQ, 8'h00, 24, 0, 160, 0));
        cases.push_back(forced_header(PDU_CAPSULE_RESP, 8'h01, 30, 0, 28, 0));
        begin
          bytes_t bad = cases[20];
          add_hdgst(bad, 1);
          cases[20] = bad;
        end
        foreach (cases[i])
          open_conn(first + i, hds[i], dds[i]);
        foreach (cases[i]) begin
          append(first + i, capsule_resp(rand_range(512, 9999), hds[i]));
          append(first + i, cases[i]);
        end
        if (round == 0)
          interleave(24, 64);
        else if (round == 1)
          interleave(1, 40);
        else
          foreach (cases[i]) begin
            emit_segment(first + i, hds[i] ? 28 : 24);
            emit_segment(first + i, streams[first + i].size());
          end
        drain();

        // their later beats are dropped, as are those of a connection never opened
        foreach (cases[i])
          append(first + i, capsule_resp(1, 0));
        for (int i = 0; i < 5; i++)
          append(140, r2t(i, 0));
        interleave(24, 24);
        drain();
      end

      // whole connection table after the faults
      for (int c = 0; c < CONNECTIONS; c++)
        check_conn(c);
      open_conn(first, 0, 0);
      append(first, r2t(77, 0));
      emit_segment(first, 64);

      // reported PDUs that keep the connection open, context faults and digests
      open_conn(130, 1, 1);
      open_conn(131, 0, 1);
      open_conn(132, 0, 0);
      issue(130, 40, 8192);
      issue(131, 41, 8192);
      issue(131, 42, 4096);
      issue(132, 44, 4096);
      issue(132, 43, 32'h0100_0000);
      wait_capsules();
      append(130, icresp());
      append(130, skipped_pdu(PDU_TERMREQ, 24));
      append(130, skipped_pdu(PDU_TERMREQ, 100));
      append(130, skipped_pdu(PDU_TERMREQ, 152));
      for (int i = 0; i < 8; i++) begin
        u8 kinds[8] = '{8'h00, 8'h02, 8'h04, 8'h06, 8'h08, 8'h0A, 8'h7F, 8'hFF};
        append(130, skipped_pdu(kinds[i], rand_range(16, 300)));
      end
      append(130, c2h_data(600, 0, random_bytes(50), 1, 1));
      append(130, c2h_data(45, 0, random_bytes(50), 1, 1));
      append(130, c2h_data(45, 0, random_bytes(30), 1, 1, 0, 0, 0, 0, 1));
      append(130, c2h_data(41, 0, random_bytes(50), 1, 1));
      append(130, c2h_data(40, 8100, random_bytes(100), 1, 1));
      append(130, c2h_data(40, 8000, random_bytes(60), 1, 1, 0, 0, 0, 0, 1));
      append(130, next_c2h(40, 300, 0, 0, 0, 1));
      append(130, next_c2h(40, 300, 1, 1, 0, 1));
      append(130, capsule_resp(40, 1));
      append(131, next_c2h(41, 1000));
      append(131, next_c2h(41, 1000, 1, 1));
      append(131, next_c2h(42, 500));
      append(131, capsule_resp(42, 0));
      append(132, next_c2h(44, 300, 1, 0, 12));
      append(132, next_c2h(44, 300, 0, 1, 3));
      append(132, next_c2h(44, 300, 1, 1, 40));
      append(132, c2h_data(43, 0, random_bytes(32), 0, 0));
      error_cids[41] = 1;
      error_cids[42] = 1;
      interleave(32, 700);
      drain();

      // two context faults in one beat, which RX_PDU_ERR counts in one cycle
      open_conn(133, 0, 0);
      append(133, c2h_data(300, 0, random_bytes(17), 0, 0));
      append(133, c2h_data(301, 0, random_bytes(1), 0, 0));
      append(133, c2h_data(302, 0, random_bytes(1), 0, 0));
      emit_segment(133, streams[133].size());
      drain();

      // an open command restarts the stream even where the connection stopped inside a header
      open_conn(185, 0, 0);
      begin
        bytes_t cut = capsule_resp(700, 0);
        cut = cut[0:15];
        append(185, cut);
      end
      emit_segment(185, 16);
      drain();
      open_conn(185, 0, 0);
      append(185, capsule_resp(701, 0));
      append(185, capsule_resp(702, 0));
      emit_segment(185, 48);
      drain();

      // Replayed beats of two connections with different data digests, one beat each in turn. One
      // beat between the two halves shifts them by one place in the four-entry replay queue.
      open_conn(134, 0, 1);
      open_conn(135, 0, 0);
      issue(134, 48, 512);
      wait_capsules();
      fill_command(48, 4, 1);
      for (int i = 0; i < 64; i++) begin
        append(135, skipped_pdu(8'h0C, rand_range(8, 23)));
        append(135, capsule_resp(rand_range(512, 9999), 0));
      end
      for (int half = 0; half < 2; half++) begin
        for (int i = 0; i < 32; i++) begin
          emit_segment(134, 32);
          emit_segment(135, 32);
        end
        if (half == 0)
          emit_segment(134, 32);
      end
      emit_segment(134, streams[134].size());
      emit_segment(135, streams[135].size());
      drain();

      // submission and H2C data faults
      push_sqe(130, sqe(600, allocate(512), 512));
      sqe_queue.push_back(sqe_queue[$]);
      begin
        sqe_beat_t lone = sqe_queue[0];
        lone.first = 0;
        sqe_queue.push_front(lone);
      end
      begin
        bit [511:0] lost = sqe(47, allocate(512), 512);
        sqe_beat_t  half;
        half.conn = 131;
        half.data = lost[255:0];
        half.first = 1;
        sqe_queue.push_back(half);
      end
      push_sqe(131, sqe(46, allocate(512), 512));
      push_h2c(130, 40, 100, 0, 64);
      push_h2c(131, 41, 64, 1, 100);
      push_h2c(132, 44, 100, 0, 64, 1);
      push_h2c(132, 44, 50);
      begin
        txd_beat_t stray;
        stray.data = {8{$urandom}};
        stray.bytes = 32;
        stray.first = 0;
        stray.last = 1;
        txd_queue.push_back(stray);
      end
      push_h2c(130, 40, 32, 1);
      drain();
      check_counters();
      read_reg(REG_COUNTERS + 4 * C_TX_FRAMING_ERR, value);
      if (value != 3)
        fail($sformatf("TX_FRAMING_ERR %0d, expected 3", value));
    endtask

    // ------------------------------------------------------------------------
    // Overlapping host buffers

    function automatic void issue_at(int conn, int cid, longint unsigned addr, longint unsigned length);
      cmd_addr[cid] = addr;
      cmd_len[cid] = length;
      cmd_conn[cid] = conn;
      cmd_next[cid] = 0;
      push_sqe(conn, sqe(cid, addr, length));
    endfunction

    // Emits a connection's stream up to the end of a data offset of its single C2HData
    function automatic void emit_to(int conn, int header_bytes, ref int sent, input int offset);
      if (header_bytes + offset > sent) begin
        emit_segment(conn, header_bytes + offset - sent);
        sent = header_bytes + offset;
      end
    endfunction

    // Two commands on two connections whose buffers are shifted by less than a host word, with
    // segments that take turns. Each turn of the first stops mid-PDU in a partial word, which is
    // held, and the second's next turn writes part of that word. The second command ends in a
    // held word in about a third of the rounds, so that its SUCCESS loads the held word for
    // eviction in the step that writes over it, and a word later in another third.
    task automatic run_overlap();
      int first_conn = 210;
      int second_conn = 211;
      int rounds = 48;
      int modes[3] = '{0, 0, 0};

      set_net_period(0.8);
      open_conn(first_conn, 0, 0);
      open_conn(second_conn, 1, 0);
      for (int round = 0; round < rounds; round++) begin
        longint unsigned base = ((host_next >> 12) + 1) << 12;
        longint unsigned first_addr = base + 64 + rand_range(1, 31);
        int              shift = rand_range(1, 31) * (chance(50) ? 1 : -1);
        int              length = rand_range(180, 420);
        issue_at(first_conn, 300 + 2 * round, first_addr, length);
        issue_at(second_conn, 301 + 2 * round, first_addr + shift, length + 160);
        host_next = base + 4096;
      end
      wait_capsules();

      for (int round = 0; round < rounds; round++) begin
        int              first_cid = 300 + 2 * round;
        int              second_cid = 301 + 2 * round;
        longint unsigned first_addr = cmd_addr[first_cid];
        int              shift = int'(cmd_addr[second_cid] - first_addr);
        int              length = int'(cmd_len[first_cid]);
        int              mode = rand_range(0, 2);
        int              first_header = 24;
        int              second_header = 28;
        int              first_sent = 0;
        int              second_sent = 0;
        int              second_length = -1;
        int              turns[$];
        int              final_turn = -1;
        int              stop;
        bytes_t          payload;

        // turn ends of the first command, and the turn in which the second ends
        stop = rand_range(45, 90);
        while (stop < length - 20) begin
          turns.push_back(stop);
          stop += rand_range(33, 90);
        end
        if (mode < 2 && turns.size() > 1) begin
          longint unsigned held_end;
          longint unsigned held_start;
          longint unsigned end_addr;
          final_turn = rand_range(1, turns.size() - 1);
          held_end = first_addr + turns[final_turn] - 1;
          held_start = {held_end[63:5], 5'd0};
          end_addr = (mode == 0) ? held_start + rand_range(0, int'(held_end - held_start)) : held_start + rand_range(64, 95);
          second_length = int'(end_addr - (first_addr + shift)) + 1;
        end
        if (second_length < 24) begin
          mode = 2;
          final_turn = -1;
          second_length = length + 64;
        end
        modes[mode]++;

        payload.delete();
        for (int i = 0; i < length; i++)
          payload.push_back(u8'($urandom) & 8'h7F);
        append(first_conn, c2h_data(first_cid, 0, payload, 0, 0, 1, 1));
        payload.delete();
        for (int i = 0; i < second_length; i++)
          payload.push_back(u8'($urandom) | 8'h80);
        append(second_conn, c2h_data(second_cid, 0, payload, 1, 0, 1, 1));

        foreach (turns[k]) begin
          int offset = turns[k] - shift + rand_range(-6, 6);
          emit_to(first_conn, first_header, first_sent, turns[k]);
          if (final_turn >= 0 && k > final_turn)
            continue;
          if (k == final_turn)
            offset = second_length;
          else if (final_turn >= 0 && offset > second_length - 12)
            offset = second_length - 12;
          emit_to(second_conn, second_header, second_sent, offset);
        end
        emit_to(first_conn, first_header, first_sent, length);
        emit_to(second_conn, second_header, second_sent, second_length);
      end
      $display("overlap: %0d rounds, %0d ending in a held word, %0d a word after it, %0d after the first", rounds,
               modes[0], modes[1], modes[2]);
      drain();
      check_counters();
    endtask

    // ------------------------------------------------------------------------
    // Register map

    task automatic run_csr();
      bit [11:0] unmapped[6] = '{12'h00C, 12'h018, 12'h0FC, 12'h148, 12'h7FC, 12'hFFC};
      bit [31:0] value;
      bit [31:0] first_value;
      int        first_cycle;
      bit [1:0]  resp;
      int        k = 12;
      int        sent;

      expect_reg(REG_ID, ID_VALUE);
      expect_reg(REG_CONFIG, 32'd2);
      expect_reg(REG_STATUS, 32'hE);
      expect_reg(REG_CONN_CMD, 0);
      expect_reg(REG_CONN_QUERY, 0, 32'hFFFF_F9FF);

      // read-only registers ignore writes, unmapped addresses answer SLVERR
      write_reg(REG_ID, 32'hFFFF_FFFF);
      write_reg(REG_CONFIG, 32'hFFFF_FFFF);
      write_reg(REG_STATUS, 32'h0);
      expect_reg(REG_ID, ID_VALUE);
      expect_reg(REG_CONFIG, 32'd2);
      expect_reg(REG_STATUS, 32'hE);
      foreach (unmapped[i]) begin
        expect_reg(unmapped[i], 0);
        write_reg(unmapped[i], 32'h0000_07FF);
      end
      expect_reg(REG_CONN_QUERY, 0, 32'hFFFF_F9FF);
      check_conn(255);

      // connection table
      open_conn(5, 0, 0);
      open_conn(6, 1, 0);
      open_conn(7, 0, 1);
      open_conn(8, 1, 1);
      for (int c = 4; c <= 9; c++)
        check_conn(c);
      open_conn(8, 0, 1);
      close_conn(6);
      check_conn(6);
      check_conn(8);
      expect_reg(REG_CONN_CMD, 0);

      // counters follow a little traffic, then clear one at a time
      issue(8, 60, 4096);
      wait_capsules();
      append(8, next_c2h(60, 1000));
      append(8, r2t(3, 0));
      append(8, next_c2h(60, 1000, 1, 1));
      append(5, capsule_resp(61, 0));
      append(9, r2t(9, 0));
      append(6, r2t(9, 0));
      interleave(64, 256);
      push_h2c(7, 60, 100);
      drain();
      check_counters();
      for (int i = 0; i < COUNTERS; i++) begin
        write_reg(REG_COUNTERS + 4 * i, 32'hFFFF_FFFF);
        if (i != C_TX_ROOM)
          expect_reg(REG_COUNTERS + 4 * i, 0);
      end
      check_counters();

      // when idle, TX_ROOM counts every cycle and RX_BUSY none
      read_reg(REG_COUNTERS + 4 * C_TX_ROOM, first_value);
      first_cycle = cr_r_cycle;
      wait_cycles(rand_range(20, 60));
      read_reg(REG_COUNTERS + 4 * C_TX_ROOM, value);
      if (value - first_value != cr_r_cycle - first_cycle)
        fail($sformatf("TX_ROOM advanced %0d in %0d idle cycles", value - first_value, cr_r_cycle - first_cycle));
      read_reg(REG_COUNTERS + 4 * C_RX_BUSY, first_value);
      wait_cycles(30);
      expect_reg(REG_COUNTERS + 4 * C_RX_BUSY, first_value);

      // a clear meets an event in the same cycle, and TX_ROOM keeps the clearing cycle's count
      for (int i = 0; i < 4; i++) begin
        int low;
        int high;
        write_reg(REG_COUNTERS + 4 * C_TX_ROOM, 0);
        read_reg(REG_COUNTERS + 4 * C_TX_ROOM, value);
        low = cr_r_cycle - cw_b_cycle - 1;
        high = cr_r_cycle - cw_accept_cycle + 1;
        if (value < low || value > high)
          fail($sformatf("TX_ROOM %0d after a clear, expected %0d to %0d", value, low, high));
      end

      // and RX_BUSY while the receive FIFO stays full
      wready_pct = 0;
      issue(8, 62, 65536);
      wait_capsules();
      fill_command(62, 4000, 1);
      interleave(1448, 1448);
      wait_cycles(300);
      expect_reg(REG_STATUS, 32'h0, 32'hB);
      write_reg(REG_COUNTERS + 4 * C_RX_BUSY, 0);
      read_reg(REG_COUNTERS + 4 * C_RX_BUSY, value);
      if (value + 1 < cr_r_cycle - cw_b_cycle || value > cr_r_cycle - cw_accept_cycle + 1)
        fail($sformatf("RX_BUSY %0d after a clear, expected %0d to %0d", value, cr_r_cycle - cw_b_cycle - 1,
                       cr_r_cycle - cw_accept_cycle + 1));
      wready_pct = 100;
      drain();
      check_counters(0);

      // a connection opened and closed against its own traffic, one CapsuleResp per beat
      clear_counters();
      uncertain_conn = k;
      sent = 400;
      for (int i = 0; i < sent; i++) begin
        append(k, capsule_resp(rand_range(512, 65535), 0));
        emit_segment(k, 24);
      end
      wait_cycles(80);
      open_conn(k, 0, 0);
      wait_cycles(150);
      close_conn(k);
      drain();
      read_reg(REG_COUNTERS + 4 * C_RX_PDUS, first_value);
      read_reg(REG_COUNTERS + 4 * C_RX_DROPPED, value);
      if (first_value + value != sent)
        fail($sformatf("RX_PDUS %0d and RX_DROPPED %0d for %0d beats", first_value, value, sent));
      if (first_value != cpl_count || cpl_count < 100)
        fail($sformatf("RX_PDUS %0d against %0d completions", first_value, cpl_count));
      expect_reg(REG_COUNTERS + 4 * C_CPL_COUNT, cpl_count);
      uncertain_conn = -1;
    endtask

    // ------------------------------------------------------------------------
    // Random mix

    task automatic run_random();
      int conns[$];
      int cid = 0;

      while (conns.size() < 8) begin
        int conn = rand_range(0, 255);
        bit known = 0;
        foreach (conns[i])
          known |= conns[i] == conn;
        if (!known)
          conns.push_back(conn);
      end
      foreach (conns[i])
        open_conn(conns[i], chance(60), chance(60));

      for (int round = 0; round < 4; round++) begin
        int cids[$];
        net_tx_ready_pct = rand_range(30, 100);
        awready_pct = rand_range(30, 100);
        wready_pct = rand_range(30, 100);
        cpl_ready_pct = rand_range(30, 100);
        r2t_ready_pct = rand_range(30, 100);
        b_delay_max = rand_range(0, 150);
        rx_gap = rand_range(0, 40);
        sqe_gap = rand_range(0, 40);
        txd_gap = rand_range(0, 40);

        for (int k = 0; k < 10; k++) begin
          int conn = conns[rand_range(0, conns.size() - 1)];
          issue(conn, cid, rand_range(1, 9000));
          cids.push_back(cid);
          cid = (cid + rand_range(1, 40)) % CONTEXTS;
        end
        wait_capsules(20000);
        foreach (cids[j]) begin
          int c = cids[j];
          int conn = cmd_conn[c];
          while (cmd_next[c] < cmd_len[c]) begin
            longint unsigned left = cmd_len[c] - cmd_next[c];
            int datal = rand_range(1, 3000);
            bit last;
            if (datal > left)
              datal = left;
            last = (datal == left);
            append(conn, next_c2h(c, datal, last, last && chance(60), rand_range(0, 2) == 0 ? rand_range(1, 60) : 0,
                                  chance(5)));
            case (rand_range(0, 9))
              0: append(conn, r2t($urandom, model.conn_hd[conn]));
              1: append(conn, capsule_resp(rand_range(512, 65535), model.conn_hd[conn]));
              2: append(conn, skipped_pdu(PDU_TERMREQ, rand_range(24, 152)));
              3: append(conn, icresp());
              4: append(conn, skipped_pdu(8'h0E, rand_range(16, 500)));
              5: append(conn, c2h_data(rand_range(512, 1023), 0, random_bytes(rand_range(1, 100)),
                                       model.conn_hd[conn], model.conn_dd[conn]));
              default: ;
            endcase
          end
          append(conn, capsule_resp(c, model.conn_hd[conn]));
        end
        interleave(1, 1500);
        for (int i = 0; i < 10; i++)
          push_h2c(conns[rand_range(0, conns.size() - 1)], rand_range(0, 511), rand_range(1, 3000), chance(50));
        drain();
      end
      check_counters();
    endtask

    // ------------------------------------------------------------------------
    // Completions held at their port while later bursts complete

    function automatic void set_net_period(real period);
      net_period = period;
      net_settle = period / 8.0;
    endfunction

    // Waits until the TCP engine has handed over every queued beat
    task automatic wait_rx_sent(int limit, output bit sent);
      int start = core_cycle;
      while ((rx_queue.size() > 0 || rx_presenting) && core_cycle - start < limit)
        @(posedge core_clk);
      sent = rx_queue.size() == 0 && !rx_presenting;
    endtask

    task automatic run_cpl_hold();
      int conns[2] = '{150, 151};
      int cids[2] = '{150, 151};
      int bursts_before;
      bit sent;

      // a slow net side lets placement close a burst for almost every beat
      set_net_period(2.2 + 0.2 * real'($urandom % 1001) / 1000.0);
      open_conn(conns[0], 1, 1);
      open_conn(conns[1], 0, 0);
      foreach (conns[i])
        issue(conns[i], cids[i], 4000);
      wait_capsules();

      // three completions with no payload ahead wait at the stalled port
      b_delay_min = 0;
      b_delay_max = 0;
      cpl_ready_pct = 0;
      append(conns[0], capsule_resp(rand_range(512, 65535), 1));
      append(conns[0], capsule_resp(rand_range(512, 65535), 1));
      append(conns[1], capsule_resp(rand_range(512, 65535), 0));
      interleave(1, 60);
      wait_rx_sent(500, sent);
      wait_cycles(20);

      // Payload behind them, in short segments, until about 96 bursts have completed or receive
      // stops for the held port. 96 is far enough past 64 to show a burst count compared in too few bits.
      foreach (conns[i])
        for (int k = 0; k < 8; k++)
          append(conns[i], next_c2h(cids[i], 500, k == 7, k == 7));
      bursts_before = b_count;
      while (b_count - bursts_before < 96 && streams[conns[0]].size() + streams[conns[1]].size() > 0) begin
        int conn = conns[rand_range(0, 1)];
        if (streams[conn].size() == 0)
          conn = conns[0] + conns[1] - conn;
        emit_segment(conn, rand_range(1, 200));
        wait_rx_sent(200, sent);
        if (!sent)
          break;
        wait_cycles(12);
      end
      wait_cycles(40);
      $display("%0d bursts completed behind %0d completions held at host_cpl", b_count - bursts_before, pending_cpl());
      cpl_ready_pct = 100;

      begin
        int start = core_cycle;
        while (pending_cpl() > 0 && core_cycle - start < 300)
          @(posedge core_clk);
        if (pending_cpl() > 0)
          fail($sformatf("%0d completions still held %0d cycles after host_cpl_ready rose, with %0d bursts completed behind them and %0d owed a write response: an entry waits only for the write responses of bursts ahead of its PDU",
                         pending_cpl(), core_cycle - start, b_count - bursts_before, aw_count - b_count));
      end

      // the rest of both commands, each closed by SUCCESS
      interleave(1, 1460);
      drain();
      check_counters();
    endtask

    // Data bytes of a C2HData to send before its run stops, so that the run's last beat completes one
    // host word and leaves 8 or more bytes of the next, which placement then holds. The completion
    // check counts acknowledged bytes, not bursts, so a held word must carry more bytes than the
    // payload that follows the completion in its step, which is 7 bytes at most.
    function automatic int held_stop(int header_bytes, int offset, int length);
      for (int tries = 0; tries < 200; tries++) begin
        int count = rand_range(33, length - 8);
        int last = (header_bytes + count - 1) % 32 + 1;
        int start = offset + count - last;
        if (count >= last && start % 32 + last > 32 && (offset + count) % 32 >= 8)
          return count;
      end
      return -1;
    endfunction

    // A completion in lane 0 of a step whose lane 1 closes a burst, while other connections have held
    // words. Each round leaves 1 to 4 held words, then one beat of the ending connection carries the
    // end of a CapsuleResp (or the data digest of a C2HData with LAST_PDU and SUCCESS), the next
    // C2HData header and its first payload bytes, and nothing follows it. The held words' write
    // responses come at least 2 cycles after the response before them, so a completion that counts
    // one word too few shows up ahead of the last one.
    task automatic run_cpl_held();
      int capsule_conn = 40;
      int digest_conn = 45;
      int held_conns[4] = '{41, 42, 43, 44};
      int rounds = 36;
      int held_total = 0;
      int digest_rounds = 0;

      open_conn(capsule_conn, 0, 0);
      open_conn(digest_conn, 0, 1);
      open_conn(held_conns[0], 0, 0);
      open_conn(held_conns[1], 1, 0);
      open_conn(held_conns[2], 0, 1);
      open_conn(held_conns[3], 1, 1);
      cpl_ready_pct = 100;

      for (int round = 0; round < rounds; round++) begin
        int              cid = 64 + 6 * round;
        int              held = rand_range(1, 4);
        bit              digest_end = chance(50);
        int              end_conn = digest_end ? digest_conn : capsule_conn;
        int              stops[4];
        int              tail;
        int              first_bytes;
        int              lead;
        int              ending_length;
        longint unsigned base;

        b_delay_min = 0;
        b_delay_max = rand_range(0, 3);

        // commands
        for (int i = 0; i < held; i++) begin
          base = ((host_next >> 12) + 1) << 12;
          issue_at(held_conns[i], cid + i, base + 64 + rand_range(1, 31), rand_range(120, 400));
          host_next = base + 4096;
        end
        base = ((host_next >> 12) + 1) << 12;
        issue_at(end_conn, cid + 4, base + 64 + rand_range(0, 31), rand_range(60, 300));
        host_next = base + 4096;
        if (digest_end) begin
          base = ((host_next >> 12) + 1) << 12;
          ending_length = rand_range(40, 200);
          issue_at(end_conn, cid + 5, base + 64 + rand_range(0, 31), ending_length);
          host_next = base + 4096;
        end
        wait_capsules();

        // ending PDU and the next C2HData
        if (digest_end) begin
          int data_tail = rand_range(0, 2);
          longint unsigned stop_addr = cmd_addr[cid + 5] + ending_length - data_tail;
          append(end_conn, next_c2h(cid + 5, ending_length, 1, 1));
          tail = data_tail + 4;
          if (stop_addr % 32 != 0)
            b_gap[(stop_addr - 1) >> 5] = rand_range(2, 6);
          digest_rounds++;
        end else begin
          append(end_conn, capsule_resp(rand_range(512, 65535), 0));
          tail = rand_range(1, 6);
        end
        first_bytes = rand_range(1, 8 - tail);
        append(end_conn, next_c2h(cid + 4, int'(cmd_len[cid + 4]), 1, 1));
        lead = streams[end_conn].size() - (tail + 24 + int'(cmd_len[cid + 4]) + 4 * model.conn_dd[end_conn]);
        if (digest_end)
          emit_segment(end_conn, lead);

        // runs that stop mid-PDU inside a host word
        for (int i = 0; i < held; i++) begin
          int conn = held_conns[i];
          int header_bytes = 24 + 4 * model.conn_hd[conn];
          int length = int'(cmd_len[cid + i]);
          append(conn, next_c2h(cid + i, length, 1, 1));
          stops[i] = held_stop(header_bytes, int'(cmd_addr[cid + i] % 32), length);
          if (stops[i] < 0)
            continue;
          emit_segment(conn, header_bytes + stops[i]);
          b_gap[(cmd_addr[cid + i] + stops[i] - 1) >> 5] = rand_range(2, 6);
          held_total++;
        end

        // A CapsuleResp waits only for payload that arrived before its header, so it starts after
        // the held runs. The step under test then runs alone in placement.
        if (!digest_end)
          emit_segment(end_conn, lead);
        emit_segment(end_conn, tail + 24 + first_bytes);
        wait_cycles(150);

        interleave(16, 400);
        drain();
        b_gap.delete();
      end
      $display("cpl_held: %0d rounds, %0d held words, %0d ending in a data digest", rounds, held_total,
               digest_rounds);
      check_counters();
    endtask

    // ------------------------------------------------------------------------
    // CCCID of 512 or more against a context left with LAST_PDU and SUCCESS

    task automatic run_cccid_range();
      int conn = 69;
      int others[5] = '{64, 65, 66, 67, 68};

      open_conn(conn, 1, 1);
      foreach (others[i])
        open_conn(others[i], i % 2, i < 3);
      issue(conn, 274, 4096);
      foreach (others[i])
        issue(others[i], 280 + i, 1 << 16);
      wait_capsules();

      // The last PDU of command 274 fails its data digest, so the context stays valid with that PDU's
      // flags. The next PDU names CCCID 274 + 11 * 512 and must leave it alone.
      append(conn, next_c2h(274, 40));
      append(conn, next_c2h(274, 30, 1, 1, 0, 1));
      append(conn, c2h_data(274 + 11 * 512, 11, random_bytes(19), 1, 1));

      // Every byte of the connection in a segment of its own, with others' beats between. Before each
      // digest byte of the last PDU the connection stays away long enough for its parse state to be
      // stored and read back.
      while (streams[conn].size() > 0) begin
        emit_segment(conn, 1);
        repeat ((streams[conn].size() inside {[1:4]}) ? rand_range(12, 16) : rand_range(1, 3)) begin
          int pick = rand_range(0, 4);
          int other = others[pick];
          if (streams[other].size() == 0) begin
            append(other, next_c2h(280 + pick, rand_range(20, 100)));
            if (chance(30))
              append(other, r2t($urandom, model.conn_hd[other]));
          end
          emit_segment(other, 1);
        end
      end
      foreach (others[i])
        while (streams[others[i]].size() > 0)
          emit_segment(others[i], 1);
      drain();

      // the untouched context takes the command's closing PDU
      append(conn, next_c2h(274, 20, 1, 1));
      emit_segment(conn, streams[conn].size());
      drain();
      check_counters();
    endtask

    // ------------------------------------------------------------------------
    // A C2HData that goes on at the host address where its command's last one ended, in the next
    // beat of the run, finds the partial word between them open. Here it then fails on the
    // buffer length, so that word must still be written alone, and a third PDU completes the
    // command from the same offset.

    task automatic run_next_fail();
      int conn = 71;

      set_net_period(0.8);
      open_conn(conn, 0, 0);
      for (int round = 0; round < 16; round++) begin
        int              cid = 290 + round;
        int              length = 600;
        int              first;
        longint unsigned addr;

        issue(conn, cid, length);
        wait_capsules();
        addr = cmd_addr[cid];

        // the first PDU's data ends off a host word and more than 8 bytes into a beat, so the
        // second header ends in the next beat, with data after it
        do
          first = rand_range(40, 300);
        while ((addr + first) % 32 == 0 || (24 + first) % 32 <= 8 || (48 + first) % 32 == 0);
        append(conn, c2h_data(cid, 0, random_bytes(first), 0, 0));
        append(conn, c2h_data(cid, first, random_bytes(length - first + rand_range(1, 64)), 0, 0));
        append(conn, c2h_data(cid, first, random_bytes(length - first), 0, 0, 1, 1));
        emit_segment(conn, streams[conn].size());
        drain();
      end
      set_net_period(1.28);
      drain();
      check_counters();
    endtask

    // ------------------------------------------------------------------------
    // Core reset while the FIFO handshake of a net reset is being released

    task automatic run_reset_handshake();
      int        closed = 200;
      int        conn = 201;
      bit [31:0] beats;
      bit [31:0] dropped;

      set_net_period(2.0 + 0.6 * real'($urandom % 1001) / 1000.0);
      sqe_gap = 60;
      for (int round = 0; round < 8; round++) begin
        int offset = 13 + round;
        int length = rand_range(1, 6);

        // beats of a closed connection and submission entries keep coming
        hold_sources(0);
        for (int i = 0; i < 100; i++) begin
          rx_beat_t beat;
          beat.data = {8{$urandom}};
          beat.conn = closed;
          beat.bytes = 32;
          beat.last = 1;
          rx_queue.push_back(beat);
        end
        for (int i = 0; i < 4; i++)
          push_sqe(conn, sqe(400 + 4 * round + i, allocate(512), 512));
        wait_cycles(30);

        // one net cycle of net_rst_n, then the core reset
        assert_net_reset();
        release_net_reset();
        wait_cycles(offset - 1);
        assert_core_reset();
        repeat (length) @(negedge core_clk);
        release_core_reset();
        wait_cycles(60);

        // only beats taken after the net side has stopped and started again are counted
        hold_sources(1);
        wait_cycles(40);
        read_reg(REG_COUNTERS + 4 * C_RX_BEATS, beats);
        read_reg(REG_COUNTERS + 4 * C_RX_DROPPED, dropped);
        if (beats != model.counter[C_RX_BEATS] || dropped != model.counter[C_RX_DROPPED])
          fail($sformatf("RX_BEATS %0d and RX_DROPPED %0d after a core reset of %0d cycles, %0d cycles after net_rst_n rose, expected %0d and %0d: beats accepted after core_rst_n fell must be emptied with the FIFO",
                         beats, dropped, length, offset, model.counter[C_RX_BEATS], model.counter[C_RX_DROPPED]));
      end
      sqe_gap = 0;
      hold_sources(0);
      set_net_period(1.28);
      drain();
      check_counters();
    endtask

    // ------------------------------------------------------------------------
    // Core reset at any point of a cycle with the host outputs high

    string reset_output_names[5] = '{"host_bready", "host_cpl_valid", "host_r2t_valid", "host_awvalid", "host_wvalid"};

    // Judged from 1 ps after core_rst_n falls and after every change while it stays low
    task automatic watch_reset_outputs();
      while (!retired) begin
        realtime  fall;
        bit [4:0] reported;
        @(negedge core_rst_n);
        if (retired)
          break;
        fall = $realtime;
        reported = '0;
        #0.001;
        while (core_rst_n === 1'b0) begin
          bit [4:0] low = {host_bready === 1'b0, host_cpl_valid === 1'b0, host_r2t_valid === 1'b0,
                           host_awvalid === 1'b0, host_wvalid === 1'b0};
          for (int i = 0; i < 5; i++)
            if (!low[4 - i] && !reported[4 - i]) begin
              reported[4 - i] = 1;
              fail($sformatf("%s is %b %0.3f ns after core_rst_n fell: every valid of the core domain and host_bready are low while it is in reset",
                             reset_output_names[i], i == 0 ? host_bready : i == 1 ? host_cpl_valid :
                             i == 2 ? host_r2t_valid : i == 3 ? host_awvalid : host_wvalid, $realtime - fall));
            end
          @(host_bready or host_cpl_valid or host_r2t_valid or host_awvalid or host_wvalid or core_rst_n);
          #0.001;
        end
      end
    endtask

    task automatic run_reset_ports();
      int conn = 170;

      fork
        watch_reset_outputs();
      join_none
      for (int round = 0; round < 12; round++) begin
        bit  held = round % 2;
        int  cid = 480 + round;
        int  percent = rand_range(2, 92);
        bit  address = round % 4 == 3;

        // kept clear of both clock edges
        if (percent >= 48)
          percent += 5;
        if (held) begin
          open_conn(conn, 0, 0);
          issue(conn, cid, 4096);
          wait_capsules();
          cpl_ready_pct = 0;
          r2t_ready_pct = 0;
          if (address)
            awready_pct = 0;
          else
            wready_pct = 0;
          append(conn, capsule_resp(rand_range(512, 65535), 0));
          append(conn, r2t($urandom, 0));
          append(conn, next_c2h(cid, 200));
          emit_segment(conn, streams[conn].size());
          begin
            int start = core_cycle;
            while (!(host_cpl_valid === 1'b1 && host_r2t_valid === 1'b1 &&
                     (address ? host_awvalid : host_wvalid) === 1'b1) && core_cycle - start < 500)
              @(posedge core_clk);
            if (core_cycle - start >= 500)
              fail($sformatf("host_cpl_valid %b host_r2t_valid %b host_awvalid %b host_wvalid %b, not held high by back-pressure",
                             host_cpl_valid, host_r2t_valid, host_awvalid, host_wvalid));
          end
          wait_cycles(rand_range(2, 8));
        end else
          wait_cycles(rand_range(10, 30));

        hold_sources(1);
        assert_core_reset(core_period * percent / 100.0);
        repeat (3) @(negedge core_clk);
        release_core_reset();
        cpl_ready_pct = 100;
        r2t_ready_pct = 100;
        awready_pct = 100;
        wready_pct = 100;
        hold_sources(0);
        drain();
      end
      check_counters();
    endtask

    // ------------------------------------------------------------------------
    // Receive rate with the segments of several connections in turn

    task automatic rate_case(int count, bit fixed, int first_conn, int first_cid, inout real lowest);
      string label = $sformatf("receive rate of %0d connections in turn, segments of 33 to 1460 bytes", count);
      int    sent = 0;

      if (fixed)
        label = $sformatf("receive rate of %0d connections in turn, segments of 1440 bytes", count);

      // Neighbours in the turn have CCCIDs of opposite parity, so two headers on one context bank are
      // always a whole segment apart.
      for (int i = 0; i < count; i++) begin
        open_conn(first_conn + i, chance(50), chance(50));
        issue(first_conn + i, first_cid + i, 1 << 18);
      end
      wait_capsules();
      while (sent < 48000)
        for (int i = 0; i < count; i++) begin
          int conn = first_conn + i;
          int length = fixed ? 1440 : rand_range(33, 1460);
          while (streams[conn].size() < length)
            append(conn, next_c2h(first_cid + i, rand_range(1000, 8000)));
          emit_segment(conn, length);
          sent += length;
        end

      // the net side is faster than the core, so the receive FIFO never runs empty in the window
      wait_cycles(40);
      measure_ratio(label, C_RX_BEATS, C_RX_BUSY, 1000, 0.995, 0);
      $display("%s: %0.4f beat per busy cycle", label, measured_ratio);
      if (measured_ratio < lowest)
        lowest = measured_ratio;
      drain();

      // the connections stop inside their last PDU
      for (int i = 0; i < count; i++)
        streams[first_conn + i].delete();
    endtask

    task automatic run_interleave_rate();
      real lowest = 2.0;

      set_net_period(0.8);
      b_delay_min = 0;
      b_delay_max = 0;
      rate_case(2, 0, 180, 100, lowest);
      rate_case(2, 1, 182, 102, lowest);
      rate_case(16, 0, 190, 120, lowest);
      rate_case(16, 1, 210, 140, lowest);
      $display("FIGURE interleave_rx_beats_per_cycle %0.4f", lowest);
      set_net_period(1.28);
      drain();
      check_counters();
    endtask

    // Receive rate with many connections in turn, against the requirements' one beat per cycle.
    // Consecutive segments come from connections of opposite CID parity, so no two C2HData headers on
    // one context bank come within two cycles. The net side is faster than the core, so the receive
    // FIFO never runs empty in the window of 20,000 cycles.
    task automatic turn_case(string label, int count, int first_cid, int seg_min, int seg_max, int pdu_min,
                             int pdu_max, bit random_order, bit capsules, int total, inout real lowest);
      int sent = 0;
      int turn = 0;
      int parity = 0;

      for (int i = 0; i < count; i++) begin
        open_conn(i, capsules ? 1'b0 : chance(50), chance(50));
        issue(i, first_cid + i, 1 << 20);
      end
      wait_capsules(20000);
      while (sent < total) begin
        int conn;
        int length = rand_range(seg_min, seg_max);
        if (random_order) begin
          // a connection of the other parity than the last, picked at random
          conn = 2 * (($urandom % (count / 2))) + parity;
          parity = 1 - parity;
        end else begin
          conn = turn;
          turn = (turn + 1) % count;
        end
        while (streams[conn].size() < length) begin
          append(conn, next_c2h(first_cid + conn, rand_range(pdu_min, pdu_max)));
          if (capsules)
            append(conn, capsule_resp(rand_range(512, 65535), 0));
        end
        emit_segment(conn, length);
        sent += length;
      end

      wait_cycles(40);
      measure_ratio(label, C_RX_BEATS, C_RX_BUSY, 20000, 0.999, 0);
      $display("%s: %0.4f beat per busy cycle", label, measured_ratio);
      if (measured_ratio < lowest)
        lowest = measured_ratio;

      drain();

      // the connections stop inside their last PDU, and the next case opens them again
      for (int i = 0; i < count; i++)
        streams[i].delete();
    endtask

    // a: 64-byte segments (runs of two beats) of 8,000-byte PDUs, on connections picked at random
    task automatic run_turn_short();
      real lowest = 2.0;

      set_net_period(0.8);
      b_delay_min = 0;
      b_delay_max = 0;
      turn_case("receive rate of 64 connections at random, segments of 64 bytes", 64, 0, 64, 64, 8000, 8000,
                1, 0, 24000 * 32, lowest);
      turn_case("receive rate of 256 connections at random, segments of 64 bytes", 256, 256, 64, 64, 8000, 8000,
                1, 0, 24000 * 32, lowest);
      $display("FIGURE turn_short_rx_beats_per_cycle %0.4f", lowest);
      set_net_period(1.28);
      drain();
      check_counters();
    endtask

    // b: segments of 33 to 1,460 bytes of 1,000- to 8,000-byte PDUs, on 32 and on 256 connections in turn
    task automatic run_turn_wide();
      real lowest = 2.0;

      set_net_period(0.8);
      b_delay_min = 0;
      b_delay_max = 0;
      turn_case("receive rate of 32 connections in turn, segments of 33 to 1460 bytes", 32, 0, 33, 1460, 1000,
                8000, 0, 0, 24000 * 32, lowest);
      turn_case("receive rate of 256 connections in turn, segments of 33 to 1460 bytes", 256, 256, 33, 1460,
                1000, 8000, 0, 0, 24000 * 32, lowest);
      $display("FIGURE turn_wide_rx_beats_per_cycle %0.4f", lowest);
      set_net_period(1.28);
      drain();
      check_counters();
    endtask

    // c: 1,000- to 2,000-byte PDUs on 16 connections in turn, each followed by a 24-byte CapsuleResp
    // whose CID is 512 or more, in segments of 1,440 bytes and then of 64 bytes
    task automatic run_turn_cpl();
      real lowest = 2.0;

      set_net_period(0.8);
      b_delay_min = 0;
      b_delay_max = 0;
      turn_case("receive rate of 16 connections in turn with completions, segments of 1440 bytes", 16, 0, 1440,
                1440, 1000, 2000, 0, 1, 24000 * 32, lowest);
      turn_case("receive rate of 16 connections in turn with completions, segments of 64 bytes", 16, 16, 64, 64,
                1000, 2000, 0, 1, 24000 * 32, lowest);
      $display("FIGURE turn_cpl_rx_beats_per_cycle %0.4f", lowest);
      set_net_period(1.28);
      drain();
      check_counters();
    endtask

    // ------------------------------------------------------------------------
    // Receive rate with two commands on each connection

    // Each C2HData goes on with one of its connection's two commands, picked at random, at that
    // command's next data offset, so the connection's next PDU usually lands in the other buffer.
    // Connection i carries commands i and count + i, both on bank i[0], and consecutive segments
    // alternate between even and odd connections.
    task automatic command_window(string label, int count, int pdu_min, int pdu_max, bit random_order,
                                  inout real lowest, inout real highest);
      int sent = 0;
      int turn = 0;
      int parity = 0;

      for (int i = 0; i < count; i++) begin
        open_conn(i, chance(50), chance(50));
        for (int k = 0; k < 2; k++) begin
          longint unsigned addr = allocate((1 << 20) + 32);
          if (addr[4:0] == 0)
            addr += rand_range(1, 31);
          issue_at(i, i + k * count, addr, 1 << 20);
        end
      end
      wait_capsules(20000);

      // 21,000 beats keep the receive FIFO full to the end of the window
      while (sent < 21000 * 32) begin
        int conn;
        if (random_order) begin
          conn = 2 * ($urandom % (count / 2)) + parity;
          parity = 1 - parity;
        end else begin
          conn = turn;
          turn = (turn + 1) % count;
        end
        while (streams[conn].size() < 64)
          append(conn, next_c2h(conn + count * rand_range(0, 1), rand_range(pdu_min, pdu_max)));
        emit_segment(conn, 64);
        sent += 64;
      end

      wait_cycles(40);
      measure_ratio(label, C_RX_BEATS, C_RX_BUSY, 20000, 0.0, 0);
      $display("%s: %0.4f beat per busy cycle", label, measured_ratio);
      if (measured_ratio < lowest)
        lowest = measured_ratio;
      if (measured_ratio > highest)
        highest = measured_ratio;
      drain();

      // the connections stop inside their last PDU, and the next window opens them again
      for (int i = 0; i < count; i++)
        streams[i].delete();
    endtask

    // Seven windows, each with its own seed, judged on the lowest
    task automatic command_rate(string figure, string traffic, int count, int pdu_min, int pdu_max,
                                bit random_order);
      real lowest = 2.0;
      real highest = 0.0;

      set_net_period(0.8);
      b_delay_min = 0;
      b_delay_max = 0;
      for (int window = 1; window <= 7; window++) begin
        int window_seed = 7 * seed + window - 1;
        void'($urandom(window_seed));
        command_window($sformatf("receive rate of %s, window %0d (seed %0d)", traffic, window, window_seed),
                       count, pdu_min, pdu_max, random_order, lowest, highest);
      end
      $display("%s: lowest %0.4f, highest %0.4f over 7 windows", figure, lowest, highest);
      $display("FIGURE %s %0.4f", figure, lowest);
      if (lowest < 0.9995)
        fail($sformatf("%s %0.5f, below 0.9995", figure, lowest));
      set_net_period(1.28);
      drain();
      check_counters();
    endtask

    // 64-byte segments of 8,000-byte PDUs on 64 connections picked at random
    task automatic run_turn_commands();
      command_rate("turn_commands_rx_beats_per_cycle",
                   "64 connections of two commands at random, segments of 64 bytes", 64, 8000, 8000, 1);
    endtask

    // 64-byte segments of 200- to 400-byte PDUs on two connections in turn
    task automatic run_turn_pair();
      command_rate("turn_pair_rx_beats_per_cycle", "2 connections of two commands in turn, segments of 64 bytes",
                   2, 200, 400, 0);
    endtask

    // ------------------------------------------------------------------------
    // First burst of a PDU whose run ends inside its first host word

    // Connection A's segment holds a C2HData header with 8 bytes of padding in its first beat and the
    // PDU's first 4 to 31 data bytes in its second, at lane 0 of an aligned buffer. A 1,440-byte
    // segment of B follows at once, and A's next segment comes 400 cycles later, so a first word
    // that waits for that segment shows as a latency of hundreds of cycles.
    task automatic run_first_burst();
      int conn = 124;
      int other = 125;
      int lowest = 1 << 30;
      int highest = -1;
      int over = 0;
      int read_lowest = 1 << 30;
      int read_highest = -1;
      int read_judged = 0;
      int other_datal;

      set_net_period(0.8);
      b_delay_min = 0;
      b_delay_max = 0;
      open_conn(conn, 0, 0);
      open_conn(other, chance(50), chance(50));
      other_datal = 1440 - 24 - (model.conn_hd[other] ? 4 : 0) - (model.conn_dd[other] ? 4 : 0);
      for (int lead = 4; lead <= 31; lead++) begin
        issue_at(conn, 2 * lead, (allocate(432) + 31) & ~64'd31, 400);
        issue(other, 2 * lead + 1, other_datal);
      end
      wait_capsules();
      watch_read_conn = conn;

      for (int lead = 4; lead <= 31; lead++) begin
        int cid = 2 * lead;
        int start;
        int latency;

        drain();
        probe_armed = 1;
        probe_time = -1.0;
        watch_aw_addr = cmd_addr[cid];
        watch_aw_edge = -1.0;
        watch_aw_armed = 1;
        watch_read_cycles = -1;

        append(conn, next_c2h(cid, 400, 1, 1, 8));
        emit_segment(conn, 32 + lead);
        append(other, next_c2h(cid + 1, other_datal, 1, 1));
        emit_segment(other, 1440);

        start = core_cycle;
        while (probe_time < 0 && core_cycle - start < 200)
          @(posedge core_clk);
        probe_armed = 0;
        wait_cycles(400);
        emit_segment(conn, streams[conn].size());
        drain();
        watch_aw_armed = 0;

        if (probe_time < 0 || watch_aw_edge < 0) begin
          fail($sformatf("first_burst with %0d data bytes in the first segment saw no write address at 0x%0h",
                         lead, cmd_addr[cid]));
          continue;
        end
        latency = int'((watch_aw_edge - probe_time) / core_period + 0.5);
        if (latency < lowest)
          lowest = latency;
        if (latency > highest)
          highest = latency;
        if (latency > RUN_END_LATENCY_LIMIT)
          over++;
        if (watch_read_cycles >= 0) begin
          read_judged++;
          if (watch_read_cycles < read_lowest)
            read_lowest = watch_read_cycles;
          if (watch_read_cycles > read_highest)
            read_highest = watch_read_cycles;
        end
        $display("first_burst: %0d data bytes in the first segment, first AW %0d core cycles after the net handshake%s",
                 lead, latency, !fifo_probe_bound ? "" : (watch_read_cycles >= 0) ?
                 $sformatf(", %0d after the FIFO read", watch_read_cycles) : ", FIFO read with contention");
      end

      $display("first_burst: %0d to %0d core cycles from the net handshake to the first AW (limit %0d)", lowest,
               highest, RUN_END_LATENCY_LIMIT);
      if (over > 0)
        fail($sformatf("first burst up to %0d core cycles after the net handshake, above %0d in %0d of the 28 cases",
                       highest, RUN_END_LATENCY_LIMIT, over));
      if (!fifo_probe_bound)
        $display("first_burst: latency from the FIFO read not measured, the build has no probe in the receive FIFO");
      else begin
        if (read_judged > 0)
          $display("first_burst: %0d to %0d core cycles from the FIFO read to the first AW in %0d cases (limit %0d)",
                   read_lowest, read_highest, read_judged, READ_LATENCY_LIMIT);
        if (read_judged < 28)
          fail($sformatf("the FIFO read latency was judged in %0d of the 28 cases, the others met contention",
                         read_judged));
      end
      watch_read_conn = -1;

      set_net_period(1.28);
      drain();
      check_counters();
    endtask

  endclass

  nto_bench bench = new;

  // Each domain drives its inputs at the falling edge and samples an eighth of a
  // period later. Port values are assigned here rather than inside the class,
  // because Verilator does not wake the design's combinational logic on a
  // variable written from a class method.
  always @(negedge core_clk) begin
    bench.core_drive();
    host_sqe_valid = host_sqe_valid_drive;
    host_sqe_data = host_sqe_data_drive;
    host_sqe_conn = host_sqe_conn_drive;
    host_sqe_first = host_sqe_first_drive;
    host_txd_valid = host_txd_valid_drive;
    host_txd_data = host_txd_data_drive;
    host_txd_bytes = host_txd_bytes_drive;
    host_txd_first = host_txd_first_drive;
    host_txd_last = host_txd_last_drive;
    host_awready = host_awready_drive;
    host_wready = host_wready_drive;
    host_bvalid = host_bvalid_drive;
    host_bresp = host_bresp_drive;
    host_cpl_ready = host_cpl_ready_drive;
    host_r2t_ready = host_r2t_ready_drive;
    csr_awvalid = csr_awvalid_drive;
    csr_awaddr = csr_awaddr_drive;
    csr_wvalid = csr_wvalid_drive;
    csr_wdata = csr_wdata_drive;
    csr_wstrb = csr_wstrb_drive;
    csr_bready = csr_bready_drive;
    csr_arvalid = csr_arvalid_drive;
    csr_araddr = csr_araddr_drive;
    csr_rready = csr_rready_drive;
    core_rst_n = core_rst_n_drive;
    cfg_rst_n = cfg_rst_n_drive;
    #(core_settle);
    bench.core_sample();
  end

  always @(negedge net_clk) begin
    bench.net_drive();
    net_rx_valid = net_rx_valid_drive;
    net_rx_data = net_rx_data_drive;
    net_rx_conn = net_rx_conn_drive;
    net_rx_bytes = net_rx_bytes_drive;
    net_rx_last = net_rx_last_drive;
    net_tx_ready = net_tx_ready_drive;
    net_rst_n = net_rst_n_drive;
    #(net_settle);
    bench.net_sample();
  end

  // A core reset inside a cycle, asserted here so that the design sees the change at once
  always @(negedge core_clk)
    if (core_reset_delay >= 0.0) begin
      #(core_reset_delay);
      core_rst_n = 1'b0;
      core_rst_n_drive = 1'b0;
      core_reset_delay = -1.0;
    end

  // Early stop
  always @(posedge core_clk)
    if (errors >= 12 && !finished)
      bench.finish_run();

  // Tests named together (+test=reset_core,reset_ports) run in turn. Each gets
  // a fresh bench and model and starts from the full reset, as if alone.
  task automatic next_test(real net_period_default);
    bench.retired = 1;
    checks_on = 0;
    scan_mode = 0;
    scan_en = 0;
    core_reset_delay = -1.0;
    net_period = net_period_default;
    net_settle = net_period / 8.0;
    model = new;
    bench = new;
  endtask

  initial begin
    string names;
    real   net_period_default;
    net_period_default = net_period;
    $timeformat(-9, 3, " ns", 0);
    void'($value$plusargs("test=%s", names));
    void'($value$plusargs("seed=%d", seed));
    verbose = $test$plusargs("verbose");
    if (names == "")
      names = test_name;
    begin
      automatic int start = 0;
      for (int i = 0; i <= names.len(); i++)
        if (i == names.len() || names[i] == ",") begin
          test_list.push_back(names.substr(start, i - 1));
          start = i + 1;
        end
    end
    bench.check_crc_vectors();
    bench.check_counter_rule();
    foreach (test_list[i]) begin
      if (i > 0)
        next_test(net_period_default);
      test_errors_base = errors;
      test_index = i;
      test_name = test_list[i];
      void'($urandom(seed));
      fork
        begin
          automatic int mine = i;
          #(200us);
          if (test_index == mine && !finished) begin
            bench.fail("watchdog expired");
            bench.finish_run();
          end
        end
      join_none
      bench.start_run();
      run_test();
      if (test_list.size() > 1)
        $display("test %s: %s, %0d errors, ends at core cycle %0d", test_name,
                 (errors == test_errors_base) ? "pass" : "fail", errors - test_errors_base, core_cycle);
      if (errors != test_errors_base)
        failed_tests = (failed_tests == "") ? test_name : {failed_tests, ",", test_name};
      test_errors_base = errors;
    end
    bench.finish_run();
  end

  task automatic run_test();
    case (test_name)
      "workload":    bench.run_workload();
      "returns":     bench.run_returns();
      "minpdu":      bench.run_minpdu();
      "mss":         bench.run_mss();
      "reset_core":  bench.run_reset_core();
      "reset_net":   bench.run_reset_net();
      "reset_cfg":   bench.run_reset_cfg();
      "pulses":      bench.run_pulses();
      "reset_replay": bench.run_reset_replay();
      "backpressure": bench.run_backpressure();
      "errors":      bench.run_errors();
      "overlap":     bench.run_overlap();
      "csr":         bench.run_csr();
      "random":      bench.run_random();
      "cpl_hold":    bench.run_cpl_hold();
      "cpl_held":    bench.run_cpl_held();
      "cccid_range": bench.run_cccid_range();
      "reset_handshake": bench.run_reset_handshake();
      "reset_ports": bench.run_reset_ports();
      "interleave_rate": bench.run_interleave_rate();
      "turn_short":  bench.run_turn_short();
      "turn_wide":   bench.run_turn_wide();
      "turn_cpl":    bench.run_turn_cpl();
      "next_fail":   bench.run_next_fail();
      "turn_commands": bench.run_turn_commands();
      "turn_pair":   bench.run_turn_pair();
      "first_burst": bench.run_first_burst();
      default:       bench.fail($sformatf("unknown test %s", test_name));
    endcase
  endtask

endmodule

