// Counter rule of the register block: next-state and read properties for every counter
module csr_saturate (
  input  logic        formal_clock,
  input  logic        core_rst_n,
  input  logic        cfg_rst_n,

  input  logic        csr_awvalid,
  input  logic [11:0] csr_awaddr,
  input  logic        csr_wvalid,
  input  logic [31:0] csr_wdata,
  input  logic [3:0]  csr_wstrb,
  input  logic        csr_bready,
  input  logic        csr_arvalid,
  input  logic [11:0] csr_araddr,
  input  logic        csr_rready,

  input  logic        conn_query_open,
  input  logic        conn_query_hdgst,
  input  logic        conn_query_ddgst,
  input  logic        net_down,
  input  logic        rx_fifo_empty,
  input  logic        tx_fifo_empty,
  input  logic        wr_idle,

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
  localparam int WRITE_COUNTER = 2;
  localparam logic [31:0] FULL = 32'hFFFF_FFFF;

  // RX_HDGST_ERR to RX_DROPPED, AXI_WRITE_ERR, TX_DISCARDED to TX_FRAMING_ERR
  localparam logic [COUNTERS-1:0] SATURATING = 18'h3_8178;
  localparam logic [COUNTERS-1:0] TWO_EVENTS = 18'h0_003C;

  // Next value of a counter
  function automatic logic [31:0] rule(input logic saturates, input logic [31:0] count,
                                       input logic [1:0] events, input logic cleared,
                                       input logic reset);
    logic [32:0] sum;
    sum = 33'(count) + 33'(events);
    if (reset) begin
      return '0;
    end
    if (cleared) begin
      return 32'(events);
    end
    if (saturates && sum > 33'(FULL)) begin
      return FULL;
    end
    return sum[31:0];
  endfunction

  // Clocks

  // The proof script makes phase step with the solver, so a solver step is half a core_clk period.
  // cfg_clk is core_clk divided by two and rises with it, and cfg_edge is high in the core cycle
  // that ends on a rising cfg_clk edge, as in the clock block.
  logic [1:0] phase;
  logic       core_clk;
  logic       cfg_clk;
  logic       cfg_edge;

  always_ff @(posedge formal_clock) begin
    phase <= phase + 2'd1;
  end

  assign core_clk = phase[0];
  assign cfg_clk = phase[0] ^ phase[1];
  assign cfg_edge = !cfg_clk;

  // Register block

  logic        csr_awready;
  logic        csr_wready;
  logic        csr_bvalid;
  logic [1:0]  csr_bresp;
  logic        csr_arready;
  logic        csr_rvalid;
  logic [31:0] csr_rdata;
  logic [1:0]  csr_rresp;
  logic        conn_cmd_valid;
  logic [7:0]  conn_cmd_conn;
  logic        conn_cmd_open;
  logic        conn_cmd_hdgst;
  logic        conn_cmd_ddgst;
  logic [7:0]  conn_query_conn;

  nto_csr u_csr (.*);

  // Events and clears of each core cycle

  logic [COUNTERS-1:0][1:0] events;
  logic [COUNTERS-1:0]      cleared;

  assign events = {
    {1'b0, cnt_tx_framing_err}, {1'b0, cnt_tx_sqe_err}, {1'b0, cnt_tx_discarded},
    {1'b0, cnt_tx_h2cdata}, {1'b0, cnt_tx_capsules}, {1'b0, cnt_tx_room}, {1'b0, cnt_tx_beats},
    {1'b0, cnt_r2t}, {1'b0, cnt_cpl}, {1'b0, cnt_axi_write_err}, {1'b0, cnt_axi_bursts},
    {1'b0, cnt_rx_dropped}, cnt_rx_pdu_err, cnt_rx_ddgst_err, cnt_rx_hdgst_err, cnt_rx_pdus,
    {1'b0, cnt_rx_busy}, {1'b0, cnt_rx_beats}
  };

  // The clear is the block's own decoded write, applied in the core cycle that ends on a cfg_clk edge
  always_comb begin
    for (int i = 0; i < COUNTERS; i++) begin
      cleared[i] = u_csr.apply && u_csr.write_select_q[WRITE_COUNTER + i];
    end
  end

  // Previous core cycle

  // Only the checker's own flags start at a known value. Every register of the block starts at any
  // value, so each property holds from any state, not only from those reached after a reset.
  logic                      stepped_q = 1'b0;
  logic                      reset_q;
  logic [COUNTERS-1:0][31:0] previous_q;
  logic [COUNTERS-1:0][1:0]  events_q;
  logic [COUNTERS-1:0]       cleared_q;
  logic [COUNTERS-1:0][31:0] expected;

  always_ff @(posedge core_clk) begin
    stepped_q <= 1'b1;
    reset_q <= !core_rst_n;
    for (int i = 0; i < COUNTERS; i++) begin
      previous_q[i] <= u_csr.count_q[i];
      events_q[i] <= events[i];
      cleared_q[i] <= cleared[i];
    end
  end

  always_comb begin
    for (int i = 0; i < COUNTERS; i++) begin
      expected[i] = rule(SATURATING[i], previous_q[i], events_q[i], cleared_q[i], reset_q);
    end
  end

  // Reads of a counter

  // A read is followed from its AR handshake, and its data must equal the rule's value in the core
  // cycle before RVALID rises. A read whose count is taken on a core edge in reset is not checked,
  // since the chip resets the cfg side with the core.
  logic        read_accepted_q = 1'b0;
  logic        read_is_counter_q;
  logic [4:0]  read_counter_q;
  logic        read_returned_q = 1'b0;
  logic [31:0] read_expected_q;
  logic [31:0] read_previous_q;
  logic [1:0]  read_events_q;
  logic        read_is_counter;
  logic [4:0]  read_counter;

  always_comb begin
    read_is_counter = 1'b0;
    read_counter = '0;
    for (int i = 0; i < COUNTERS; i++) begin
      if (csr_araddr == 12'(12'h100 + 4 * i)) begin
        read_is_counter = 1'b1;
        read_counter = 5'(i);
      end
    end
  end

  always_ff @(posedge cfg_clk) begin
    read_accepted_q <= csr_arvalid && csr_arready;
    if (csr_arvalid && csr_arready) begin
      read_is_counter_q <= read_is_counter;
      read_counter_q <= read_counter;
    end
    read_returned_q <= read_accepted_q && read_is_counter_q && cfg_rst_n && !reset_q;
    read_expected_q <= expected[read_counter_q];
    read_previous_q <= previous_q[read_counter_q];
    read_events_q <= events_q[read_counter_q];
  end

  // Properties and the cases they must be seen to reach

  for (genvar i = 0; i < COUNTERS; i++) begin : counter
    logic [31:0] count;
    logic [31:0] previous;
    logic [1:0]  added;
    logic        counted;
    logic        clearing;
    logic        read_full;
    logic        read_below;

    assign count = u_csr.count_q[i];
    assign previous = previous_q[i];
    assign added = events_q[i];
    assign counted = stepped_q && !reset_q && !cleared_q[i];
    assign clearing = stepped_q && !reset_q && cleared_q[i];
    assign read_full = read_returned_q && read_counter_q == i && read_previous_q == FULL;
    assign read_below = read_returned_q && read_counter_q == i && read_previous_q == FULL - 1;

    always_comb begin
      if (stepped_q) begin
        next_count: assert (count == expected[i]);
      end
      if (read_returned_q && read_counter_q == i) begin
        read_data: assert (csr_rdata == read_expected_q);
      end
    end

    if (SATURATING[i]) begin : saturating
      always_comb begin
        full_idle: cover (counted && previous == FULL && added == 0 && count == FULL);
        full_one: cover (counted && previous == FULL && added == 1 && count == FULL);
        below_idle: cover (counted && previous == FULL - 1 && added == 0 && count == FULL - 1);
        below_one: cover (counted && previous == FULL - 1 && added == 1 && count == FULL);
        clear_full_idle: cover (clearing && previous == FULL && added == 0 && count == 0);
        clear_full_one: cover (clearing && previous == FULL && added == 1 && count == 1);
        read_full_idle: cover (read_full && read_events_q == 0 && csr_rdata == FULL);
        read_full_one: cover (read_full && read_events_q == 1 && csr_rdata == FULL);
        read_below_one: cover (read_below && read_events_q == 1 && csr_rdata == FULL);
      end

      if (TWO_EVENTS[i]) begin : two
        always_comb begin
          full_two: cover (counted && previous == FULL && added == 2 && count == FULL);
          below_two: cover (counted && previous == FULL - 1 && added == 2 && count == FULL);
          reach_two: cover (counted && previous == FULL - 2 && added == 2 && count == FULL);
          clear_full_two: cover (clearing && previous == FULL && added == 2 && count == 2);
          read_full_two: cover (read_full && read_events_q == 2 && csr_rdata == FULL);
        end
      end
    end else begin : wrapping
      always_comb begin
        wrap_one: cover (counted && previous == FULL && added == 1 && count == 0);
        read_wrap_one: cover (read_full && read_events_q == 1 && csr_rdata == 0);
      end

      if (TWO_EVENTS[i]) begin : two
        always_comb begin
          wrap_two: cover (counted && previous == FULL && added == 2 && count == 1);
          read_wrap_two: cover (read_full && read_events_q == 2 && csr_rdata == 1);
        end
      end
    end
  end

endmodule
