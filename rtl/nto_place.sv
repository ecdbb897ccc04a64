// Placement of C2HData payload, completions and R2Ts from the parsed receive stream.
//
// Records wait in an elastic buffer and then pass three stages: S0 reads the command contexts, S1
// takes the context words (forwarding write-backs still in flight), checks them and computes host
// addresses, and S2 writes contexts back, rotates the beat onto host byte lanes, merges payload into
// 32-byte host words, closes bursts and queues completions and R2Ts. A run of
// payload of one connection keeps its context in a one-entry cache, so only a header or a return to
// a connection after other connections reads a bank. A run that stops mid-PDU, with another
// connection behind it, holds its partial last word: delineation keeps the connection's last 31
// stream bytes, the next run's first record brings them back, and that run writes the word whole.
// A partial word at a PDU's end likewise stays open for the command's next C2HData when that
// continues at the same host address, so n beats of payload take n W beats. Bursts are numbered
// as they close, and each completion waits for the B responses of the bursts closed before it.
module nto_place #(
  parameter int INPUT_DEPTH = 8,
  parameter int INPUT_SKID  = 7,
  parameter int WORD_DEPTH  = 8,
  parameter int BURST_DEPTH = 4,
  parameter int CPL_DEPTH   = 4,
  parameter int R2T_DEPTH   = 2
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  port_rst_n,
  input  logic                  net_down,

  // parsed stream
  input  logic                  ev_valid,
  input  logic [7:0]            ev_conn,
  input  logic [255:0]          ev_data,
  input  logic [247:0]          ev_prev,
  input  logic [4:0]            ev_saved,
  input  logic [1:0]            ev_hdr_valid,
  input  logic [1:0][191:0]     ev_hdr,
  input  logic [1:0][1:0]       ev_hdr_status,
  input  logic [1:0]            ev_seg_valid,
  input  logic [1:0][4:0]       ev_seg_first,
  input  logic [1:0][5:0]       ev_seg_count,
  input  logic [1:0][8:0]       ev_seg_cccid,
  input  logic [1:0]            ev_seg_range_err,
  input  logic [1:0][19:0]      ev_seg_left,
  input  logic [1:0]            ev_seg_last,
  input  logic [1:0]            ev_seg_fresh,
  input  logic [1:0]            ev_end_valid,
  input  logic [1:0]            ev_end_ddgst_ok,
  input  logic [1:0][8:0]       ev_end_cccid,
  output logic                  place_ready,

  // context table
  output logic [1:0]            ctx_rd_want,
  output logic [1:0]            ctx_rd_valid,
  output logic [1:0][8:0]       ctx_rd_cccid,
  input  logic [1:0][127:0]     ctx_rd_data,
  output logic [1:0]            ctx_wb_valid,
  output logic [1:0][8:0]       ctx_wb_cccid,
  output logic [1:0][127:0]     ctx_wb_data,
  output logic [5:0]            ctx_pending_valid,
  output logic [5:0][8:0]       ctx_pending_cccid,
  output logic [1:0][8:0]       ctx_valid_query_cccid,
  input  logic [1:0]            ctx_valid_query_flag,
  output logic                  ctx_error_set_valid,
  output logic [8:0]            ctx_error_set_cccid,
  output logic [8:0]            ctx_error_query_cccid,
  input  logic                  ctx_error_query_flag,
  output logic [1:0]            ctx_release_valid,
  output logic [1:0][8:0]       ctx_release_cccid,

  // host write master
  output logic                  host_awvalid,
  input  logic                  host_awready,
  output logic [63:0]           host_awaddr,
  output logic [7:0]            host_awlen,
  output logic [2:0]            host_awsize,
  output logic [1:0]            host_awburst,
  output logic                  host_wvalid,
  input  logic                  host_wready,
  output logic [255:0]          host_wdata,
  output logic [31:0]           host_wstrb,
  output logic                  host_wlast,
  input  logic                  host_bvalid,
  output logic                  host_bready,
  input  logic [1:0]            host_bresp,

  // completions and R2Ts
  output logic                  host_cpl_valid,
  input  logic                  host_cpl_ready,
  output logic [127:0]          host_cpl_data,
  output logic [7:0]            host_cpl_conn,
  output logic [3:0]            host_cpl_status,
  output logic                  host_r2t_valid,
  input  logic                  host_r2t_ready,
  output logic [127:0]          host_r2t_data,
  output logic [7:0]            host_r2t_conn,

  // counter increments
  output logic [1:0]            cnt_rx_pdus,
  output logic [1:0]            cnt_rx_hdgst_err,
  output logic [1:0]            cnt_rx_ddgst_err,
  output logic [1:0]            cnt_rx_pdu_err,
  output logic                  cnt_axi_bursts,
  output logic                  cnt_axi_write_err,
  output logic                  cnt_cpl,
  output logic                  cnt_r2t,

  // write master idle, for STATUS[3]
  output logic                  wr_idle
);

  localparam logic [3:0] STATUS_CQE       = 4'd0;
  localparam logic [3:0] STATUS_SUCCESS   = 4'd1;
  localparam logic [3:0] STATUS_ICRESP    = 4'd2;
  localparam logic [3:0] STATUS_TERMREQ   = 4'd3;
  localparam logic [3:0] STATUS_UNKNOWN   = 4'd4;
  localparam logic [3:0] STATUS_HDGST_ERR = 4'd5;
  localparam logic [3:0] STATUS_DDGST_ERR = 4'd6;
  localparam logic [3:0] STATUS_CTX_ERR   = 4'd7;
  localparam logic [3:0] STATUS_FORMAT    = 4'd8;

  // One lane of a buffered record. Header bytes kept are PDU bytes 8 to 23 for the types we act
  // on and 0 to 15 for reports. Lane 0 keeps the CCCID of its header, segment or end; lane 1 always
  // has its own header and takes the CCCID from it.
  typedef struct packed {
    logic         hdr_valid;
    logic         hdr_c2h;
    logic         hdr_r2t;
    logic         hdr_capsule;
    logic         hdr_report;
    logic [3:0]   report_status;
    logic         flag_last;
    logic         flag_success;
    logic [127:0] hdr_bytes;
    logic         seg_valid;
    logic [4:0]   seg_first;
    logic [4:0]   seg_count_m1;
    logic [19:0]  seg_left;
    logic         seg_last;
    logic         seg_fresh;
    logic         end_valid;
    logic         end_ddgst_ok;
  } lane_t;

  // control decided on arrival: lane 0 continues the run, resumes after other connections, or
  // starts with its own header; which lanes read a bank
  typedef struct packed {
    logic [119:0]     prev_high;
    logic [4:0]       saved;
    logic [7:0]       conn;
    logic [255:0]     data;
    lane_t [1:0]      lane;
    logic [1:0]       range_err;
    logic [1:0]       bounds_bad;
    logic [1:0]       own;
    logic             cont0;
    logic             resume0;
    logic             shared;
    logic [1:0][8:0]  cccid;
  } record_t;

  // a buffered record and the lanes that read a bank, which are the bits that decide a pop
  typedef struct packed {
    record_t          rec;
    logic [1:0]       need;
  } entry_t;

  localparam int READ_BITS = 20;

  // completion entry: status, data, connection, burst mark, CCCID, releases a context
  typedef struct packed {
    logic [3:0]   status;
    logic [127:0] data;
    logic [7:0]   conn;
    logic [6:0]   mark;
    logic [8:0]   cccid;
    logic         release_ctx;
  } cpl_t;

  // placed word and closed burst
  typedef struct packed {
    logic [255:0] data;
    logic [31:0]  strobe;
    logic         last;
  } word_t;

  typedef struct packed {
    logic [58:0]  addr;
    logic [1:0]   len;
    logic [8:0]   cccid;
  } burst_t;

  // ---------------------------------------------------------------------------------------------
  // arrival

  record_t                      incoming;
  logic [1:0]                   arrival_need;
  entry_t                       head_entry;
  entry_t                       stored_entry;
  logic                         head_stored;
  record_t                      head;
  logic [1:0]                   head_need;
  logic                         head_valid;
  logic [$clog2(INPUT_DEPTH):0] input_free;
  logic                         input_push;
  logic                         s0_advance;
  logic                         arrival_run_valid_q;
  logic [7:0]                   arrival_run_conn_q;
  logic                         arrival_act0;
  logic [INPUT_SKID-1:0]        ready_history_q;
  logic                         place_ready_q;
  int                           ready_in_flight;

  always_comb begin
    incoming.prev_high = ev_prev[247:128];
    incoming.saved = ev_saved;
    incoming.conn = ev_conn;
    incoming.data = ev_data;
    for (int l = 0; l < 2; l++) begin
      incoming.lane[l].hdr_valid = ev_hdr_valid[l];
      incoming.lane[l].hdr_c2h = ev_hdr_valid[l] && ev_hdr_status[l] == 2'd0 && ev_hdr[l][7:0] == 8'h07;
      incoming.lane[l].hdr_r2t = ev_hdr_valid[l] && ev_hdr_status[l] == 2'd0 && ev_hdr[l][7:0] == 8'h09;
      incoming.lane[l].hdr_capsule = ev_hdr_valid[l] && ev_hdr_status[l] == 2'd0 && ev_hdr[l][7:0] == 8'h05;
      incoming.lane[l].hdr_report = ev_hdr_valid[l] && !incoming.lane[l].hdr_c2h && !incoming.lane[l].hdr_r2t
                                    && !incoming.lane[l].hdr_capsule;
      case (ev_hdr_status[l])
        2'd0: begin
          case (ev_hdr[l][7:0])
            8'h01: incoming.lane[l].report_status = STATUS_ICRESP;
            8'h03: incoming.lane[l].report_status = STATUS_TERMREQ;
            default: incoming.lane[l].report_status = STATUS_UNKNOWN;
          endcase
        end
        2'd1: incoming.lane[l].report_status = STATUS_HDGST_ERR;
        default: incoming.lane[l].report_status = STATUS_FORMAT;
      endcase
      incoming.lane[l].flag_last = ev_hdr[l][10];
      incoming.lane[l].flag_success = ev_hdr[l][11];
      incoming.lane[l].hdr_bytes = incoming.lane[l].hdr_report ? ev_hdr[l][127:0] : ev_hdr[l][191:64];
      if (l == 0 && !ev_hdr_valid[0]) begin
        incoming.lane[0].hdr_bytes = ev_prev[127:0];
      end
      incoming.lane[l].seg_valid = ev_seg_valid[l];
      incoming.lane[l].seg_first = ev_seg_first[l];
      incoming.lane[l].seg_count_m1 = 5'(ev_seg_count[l] - 6'd1);
      incoming.lane[l].seg_left = ev_seg_left[l];
      incoming.lane[l].seg_last = ev_seg_last[l];
      incoming.lane[l].seg_fresh = ev_seg_fresh[l];
      incoming.lane[l].end_valid = ev_end_valid[l];
      incoming.lane[l].end_ddgst_ok = ev_end_ddgst_ok[l];

      // DATAO and DATAL of a C2HData header must fit the 24-bit length
      incoming.bounds_bad[l] = ev_hdr[l][127:120] != 8'd0 || ev_hdr[l][159:152] != 8'd0;
    end

    incoming.own[0] = incoming.lane[0].hdr_c2h;
    incoming.own[1] = incoming.lane[1].hdr_c2h;
    arrival_act0 = ev_seg_valid[0] || ev_end_valid[0];
    incoming.cont0 = !ev_hdr_valid[0] && arrival_act0 && arrival_run_valid_q && arrival_run_conn_q == ev_conn;
    incoming.resume0 = !ev_hdr_valid[0] && arrival_act0 && !incoming.cont0;

    // lane 0 takes its CCCID from its header, else from its segment or end, and the range flag
    // comes with either
    if (incoming.own[0]) begin
      incoming.cccid[0] = ev_hdr[0][72:64];
      incoming.range_err[0] = ev_hdr[0][79:73] != 7'd0;
    end else if (ev_seg_valid[0]) begin
      incoming.cccid[0] = ev_seg_cccid[0];
      incoming.range_err[0] = ev_seg_range_err[0];
    end else begin
      incoming.cccid[0] = ev_end_cccid[0];
      incoming.range_err[0] = ev_seg_range_err[0];
    end
    incoming.cccid[1] = ev_hdr[1][72:64];
    incoming.range_err[1] = ev_hdr[1][79:73] != 7'd0;
    // lanes of one command share a read, as when a returning connection ends one PDU and starts the next
    arrival_need[0] = (incoming.own[0] || incoming.resume0) && !incoming.range_err[0];
    incoming.shared = arrival_need[0] && incoming.own[1] && incoming.cccid[1] == incoming.cccid[0];
    arrival_need[1] = incoming.own[1] && !incoming.range_err[1] && !incoming.shared;
  end

  assign input_push = ev_valid && !net_down;

  // last connection with C2HData activity, in arrival order
  always_ff @(posedge clk) begin
    if (!rst_n || net_down) begin
      arrival_run_valid_q <= 1'b0;
    end else if (input_push && (incoming.own[0] || arrival_act0 || incoming.own[1])) begin
      arrival_run_valid_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (input_push && (incoming.own[0] || arrival_act0 || incoming.own[1])) begin
      arrival_run_conn_q <= ev_conn;
    end
  end

  nto_place_queue #(
    .WIDTH  ($bits(entry_t)),
    .DEPTH  (INPUT_DEPTH),
    .ROOM   (0),
    .BYPASS (1'b1),
    .FAST   (READ_BITS)
  ) u_input (
    .clk        (clk),
    .rst_n      (rst_n),
    .flush      (net_down),
    .push_count ({1'b0, input_push}),
    .push_data0 ({incoming, arrival_need}),
    .push_data1 ({incoming, arrival_need}),
    .head_valid (head_valid),
    .head_data  (head_entry),
    .head_stored(head_stored),
    .stored_data(stored_entry),
    .pop        (s0_advance),
    .mark       (1'b0),
    .free       (input_free),
    .room       ()
  );

  assign head = head_entry.rec;
  assign head_need = head_entry.need;

  // Ready while the buffer has room for every record still in flight in delineation, counted as
  // the cycles of the last INPUT_SKID in which ready was high. A stall then costs one pop.
  always_comb begin
    ready_in_flight = 0;
    for (int i = 0; i < INPUT_SKID; i++) begin
      ready_in_flight = ready_in_flight + int'(ready_history_q[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || net_down) begin
      place_ready_q <= 1'b0;
      ready_history_q <= '0;
    end else begin
      place_ready_q <= int'(input_free) - int'(input_push) + int'(s0_advance)
                       > ready_in_flight - int'(ready_history_q[INPUT_SKID-1]) + int'(place_ready_q);
      ready_history_q <= {ready_history_q[INPUT_SKID-2:0], place_ready_q};
    end
  end

  assign place_ready = place_ready_q;

  // ---------------------------------------------------------------------------------------------
  // S0: context reads

  logic                pipe_advance;
  logic [1:0]          write_bank;
  logic [1:0]          wb_issue;
  logic [1:0]          s2_wb_valid_q;
  logic [1:0][8:0]     s2_wb_cccid_q;
  logic [1:0][58:0]    s2_wb_upper_q;
  logic [1:0][127:0]   s2_wb_data;
  logic                s2_valid_q;
  logic [1:0]          s2_hdr_release_q;
  logic [1:0][127:0]   s2_hdr_bytes_q;
  logic [1:0]          s2_end_cpl_q;
  logic [1:0]          s2_end_success_q;
  logic [1:0][8:0]     s2_cccid_q;
  logic                lane0_done_q;
  logic                issue0_q;
  logic                s0_advance_q;
  logic                early_pending;
  logic [127:0]        early_q;
  logic [8:0]          early_cccid_q;
  logic                issue0;
  logic                issue1;
  logic                lane0_ok;
  logic                s0_reads_free;

  // lane 0 reads first; a second read on the same bank waits a cycle
  assign issue0 = head_valid && head_need[0] && !lane0_done_q && pipe_advance && !write_bank[head.cccid[0][0]];
  assign lane0_ok = !head_need[0] || lane0_done_q || issue0;
  assign issue1 = head_valid && head_need[1] && pipe_advance && lane0_ok && !write_bank[head.cccid[1][0]]
                  && !(issue0 && head.cccid[0][0] == head.cccid[1][0]);
  // the same as lane0_ok and issue1 with pipe_advance, which comes late, taken out to the last gate
  assign s0_reads_free = (!head_need[0] || lane0_done_q || !write_bank[head.cccid[0][0]])
                         && (!head_need[1] || (!write_bank[head.cccid[1][0]]
                                               && !(head_need[0] && !lane0_done_q && head.cccid[0][0] == head.cccid[1][0])));
  assign s0_advance = head_valid && s0_reads_free && pipe_advance;

  // End offset DATAO + DATAL of each lane's header, summed beside the bypass so that the add does
  // not follow the header decode of an incoming record.
  logic [1:0][24:0]    s0_hdr_end;

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      s0_hdr_end[l] = head_stored ? {1'b0, stored_entry.rec.lane[l].hdr_bytes[55:32]} + {1'b0, stored_entry.rec.lane[l].hdr_bytes[87:64]}
                                  : {1'b0, ev_hdr[l][119:96]} + {1'b0, ev_hdr[l][151:128]};
    end
  end

  assign ctx_rd_want = {head_valid && head_need[1], head_valid && head_need[0] && !lane0_done_q};
  assign ctx_rd_valid = {issue1, issue0};
  assign ctx_rd_cccid = head.cccid;
  assign early_pending = issue0_q && !s0_advance_q;

  always_ff @(posedge clk) begin
    if (!rst_n || net_down) begin
      lane0_done_q <= 1'b0;
      issue0_q <= 1'b0;
      s0_advance_q <= 1'b0;
    end else begin
      issue0_q <= issue0;
      s0_advance_q <= s0_advance;
      if (s0_advance) begin
        lane0_done_q <= 1'b0;
      end else if (issue0) begin
        lane0_done_q <= 1'b1;
      end
    end
  end

  // A write-back after an early read must not be lost while the record waits in S0. Write-backs
  // change only the PDU state [122:96], so only those bits take the forward.
  always_ff @(posedge clk) begin
    if (issue0) begin
      early_cccid_q <= head.cccid[0];
    end
    if (early_pending) begin
      early_q <= ctx_rd_data[0];
    end
    for (int l = 0; l < 2; l++) begin
      if ((early_pending || lane0_done_q) && wb_issue[l] && s2_wb_cccid_q[l] == early_cccid_q) begin
        early_q[122:96] <= s2_wb_upper_q[l][58:32];
      end
    end
  end

  // ---------------------------------------------------------------------------------------------
  // S1: context words, forwarding, check and host address

  logic                s1_valid_q;
  record_t             s1_q;
  logic [1:0]          s1_macro_q;
  logic                s1_early_q;
  logic                s1_follows_q;
  logic [1:0][127:0]   s1_held_q;

  logic [1:0][127:0]   s1_raw;
  logic [1:0][24:0]    s1_hdr_end_q;
  logic [1:0]          s1_ctx_valid;
  logic [1:0][23:0]    s1_offset;
  logic [23:0]         s1_fwd_end;
  logic                s1_fwd_pass;
  logic                s1_fwd_last;
  logic                s1_fwd_success;
  logic [1:0][63:0]    s1_addr;
  logic [1:0][23:0]    s1_view_end;
  logic [1:0][4:0]     s1_low;
  logic [1:0][6:0]     s1_low_sum;
  logic [1:0]          s1_full;
  logic [1:0][4:0]     s1_rotate;
  logic [1:0]          s1_exact;
  logic [1:0]          s1_wb;
  logic [1:0]          s1_pass;
  logic [1:0]          s1_last;
  logic [1:0]          s1_success;
  logic [1:0]          s1_hdr_cpl;
  logic [1:0][3:0]     s1_hdr_status;
  logic [1:0]          s1_hdr_release;
  logic [1:0]          s1_end_cpl;
  logic [63:0]         cache_addr_q;
  logic [23:0]         cache_end_q;
  logic                cache_pass_q;
  logic                cache_last_q;
  logic                cache_success_q;
  logic [1:0]          last_wb_valid_q;
  logic [1:0][8:0]     last_wb_cccid_q;
  logic [1:0][26:0]    last_wb_state_q;

  // The context words come late from the macros, so each source is picked by a one-hot AND-OR with
  // selects from flops rather than by a chain of muxes.
  logic                s1_take_early;
  logic                s1_take_macro;
  logic                s1_take_held;

  always_comb begin
    s1_take_early = s1_early_q;
    s1_take_macro = !s1_early_q && s1_macro_q[0];
    s1_take_held = !s1_early_q && !s1_macro_q[0];
    s1_raw[0] = ({128{s1_take_macro}} & ctx_rd_data[0]) | ({128{s1_take_held}} & s1_held_q[0])
                | ({128{s1_take_early}} & early_q);
    s1_raw[1] = ({128{!s1_q.shared && s1_macro_q[1]}} & ctx_rd_data[1])
                | ({128{!s1_q.shared && !s1_macro_q[1]}} & s1_held_q[1])
                | ({128{s1_q.shared && s1_take_macro}} & ctx_rd_data[0])
                | ({128{s1_q.shared && s1_take_held}} & s1_held_q[0])
                | ({128{s1_q.shared && s1_take_early}} & early_q);

    // Contexts released by completions ahead in receive order are already invalid: those of the
    // record in S2, those queued last cycle, and for lane 1 a command completed in lane 0.
    for (int l = 0; l < 2; l++) begin
      s1_ctx_valid[l] = ctx_valid_query_flag[l];
      for (int k = 0; k < 2; k++) begin
        if (s2_valid_q && s2_hdr_release_q[k] && s2_hdr_bytes_q[k][104:96] == s1_q.cccid[l]) begin
          s1_ctx_valid[l] = 1'b0;
        end
        if (s2_valid_q && s2_end_cpl_q[k] && s2_end_success_q[k] && s2_cccid_q[k] == s1_q.cccid[l]) begin
          s1_ctx_valid[l] = 1'b0;
        end
        if (ctx_release_valid[k] && ctx_release_cccid[k] == s1_q.cccid[l]) begin
          s1_ctx_valid[l] = 1'b0;
        end
      end
    end
    if (s1_q.lane[0].hdr_capsule && s1_q.lane[0].hdr_bytes[111:96] == {7'd0, s1_q.cccid[1]}) begin
      s1_ctx_valid[1] = 1'b0;
    end

    // write-backs in flight, newest last: last cycle's writes, then S2
    s1_fwd_end = s1_raw[0][119:96];
    s1_fwd_pass = s1_raw[0][120];
    s1_fwd_last = s1_raw[0][121];
    s1_fwd_success = s1_raw[0][122];
    for (int l = 0; l < 2; l++) begin
      if (last_wb_valid_q[l] && last_wb_cccid_q[l] == s1_q.cccid[0]) begin
        {s1_fwd_success, s1_fwd_last, s1_fwd_pass, s1_fwd_end} = last_wb_state_q[l];
      end
    end
    for (int l = 0; l < 2; l++) begin
      if (s2_wb_valid_q[l] && s2_wb_cccid_q[l] == s1_q.cccid[0]) begin
        {s1_fwd_success, s1_fwd_last, s1_fwd_pass, s1_fwd_end} = s2_wb_upper_q[l][58:32];
      end
    end

    // each lane's PDU: host address, end offset, check and flags
    for (int l = 0; l < 2; l++) begin
      s1_addr[l] = s1_raw[l][63:0];
      s1_view_end[l] = s1_hdr_end_q[l][23:0];
      s1_wb[l] = s1_q.own[l] && s1_ctx_valid[l] && s1_raw[l][95:88] == s1_q.conn && !s1_q.range_err[l];
      s1_pass[l] = s1_wb[l] && !s1_q.bounds_bad[l] && {1'b0, s1_raw[l][87:64]} >= s1_hdr_end_q[l];
      s1_last[l] = s1_q.lane[l].flag_last;
      s1_success[l] = s1_q.lane[l].flag_success;
    end
    if (s1_q.cont0) begin
      s1_addr[0] = cache_addr_q;
      s1_view_end[0] = cache_end_q;
      s1_pass[0] = cache_pass_q;
      s1_last[0] = cache_last_q;
      s1_success[0] = cache_success_q;
    end else if (s1_q.resume0) begin
      s1_view_end[0] = s1_fwd_end;
      s1_pass[0] = !s1_q.range_err[0] && s1_ctx_valid[0] && s1_raw[0][95:88] == s1_q.conn && s1_fwd_pass;
      s1_last[0] = s1_fwd_last;
      s1_success[0] = s1_fwd_success;
    end

    for (int l = 0; l < 2; l++) begin
      // Offset of the segment in the PDU's data (end - left, which is DATAO for the first segment),
      // and the low bits of its host address. S2 adds the rest.
      s1_offset[l] = s1_q.own[l] ? s1_q.lane[l].hdr_bytes[55:32] : s1_view_end[l] - {4'd0, s1_q.lane[l].seg_left};
      s1_low_sum[l] = s1_addr[l][6:0] + s1_offset[l][6:0];

      // Host lane of the segment's first byte. The segment reaches the end of that word, or ends
      // exactly there, when low + count >= 32 or == 32, compared as count - 1 against 31 - low.
      s1_low[l] = s1_low_sum[l][4:0];
      s1_full[l] = s1_q.lane[l].seg_count_m1 >= ~s1_low[l];
      s1_rotate[l] = s1_addr[l][4:0] + s1_offset[l][4:0] - s1_q.lane[l].seg_first;
      s1_exact[l] = s1_q.lane[l].seg_count_m1 == ~s1_low[l];

      // header completions
      s1_hdr_cpl[l] = s1_q.lane[l].hdr_report || s1_q.lane[l].hdr_capsule || (s1_q.lane[l].hdr_c2h && !s1_pass[l]);
      s1_hdr_status[l] = s1_q.lane[l].report_status;
      if (s1_q.lane[l].hdr_capsule) begin
        s1_hdr_status[l] = STATUS_CQE;
      end else if (s1_q.lane[l].hdr_c2h) begin
        s1_hdr_status[l] = STATUS_CTX_ERR;
      end
      s1_hdr_release[l] = s1_q.lane[l].hdr_capsule && s1_q.lane[l].hdr_bytes[111:105] == 7'd0;

      // end completions: DDGST_ERR, or SUCCESS of a placed PDU
      s1_end_cpl[l] = s1_q.lane[l].end_valid
                      && (!s1_q.lane[l].end_ddgst_ok || (s1_pass[l] && s1_last[l] && s1_success[l]));

      // a SUCCESS in lane 0 leaves no valid context for lane 1's header of the same command
      if (l == 0 && s1_q.lane[0].end_valid && s1_q.lane[0].end_ddgst_ok && s1_pass[0] && s1_last[0] && s1_success[0]
          && s1_q.cccid[0] == s1_q.cccid[1]) begin
        s1_wb[1] = 1'b0;
        s1_pass[1] = 1'b0;
      end
    end
  end

  assign ctx_valid_query_cccid = s1_q.cccid;

  always_ff @(posedge clk) begin
    if (!rst_n || net_down) begin
      s1_valid_q <= 1'b0;
    end else if (pipe_advance) begin
      s1_valid_q <= s0_advance;
    end
  end

  // An early lane 0 read stays in early_q, which no later read can take before this record leaves S1.
  always_ff @(posedge clk) begin
    if (pipe_advance) begin
      s1_q <= head;
      s1_hdr_end_q <= s0_hdr_end;
      s1_macro_q <= {issue1, issue0};
      s1_early_q <= lane0_done_q;
      s1_follows_q <= head.cont0 && head.lane[0].seg_valid && s1_valid_q && head.conn == s1_q.conn;
    end else begin
      s1_macro_q <= 2'b00;
    end

    // read data is valid for one cycle only
    for (int l = 0; l < 2; l++) begin
      if (s1_macro_q[l]) begin
        s1_held_q[l] <= ctx_rd_data[l];
      end
    end
  end

  // context of the last PDU with payload activity
  always_ff @(posedge clk) begin
    if (pipe_advance && s1_valid_q) begin
      for (int l = 0; l < 2; l++) begin
        if ((l == 1 && s1_q.own[1]) || (l == 0 && !s1_q.own[1] && (s1_q.own[0] || s1_q.resume0))) begin
          cache_addr_q <= s1_addr[l];
          cache_end_q <= s1_view_end[l];
          cache_pass_q <= s1_pass[l];
          cache_last_q <= s1_last[l];
          cache_success_q <= s1_success[l];
        end
      end
    end
  end

  // ---------------------------------------------------------------------------------------------
  // S2: write-back, word assembly, bursts, completions

  logic [7:0]          s2_conn_q;
  logic [255:0]        s2_data_q;
  logic [31:0][7:0]    s2_beat;
  logic [1:0]          s2_done_q;
  logic [1:0]          s2_wb_pending_q;
  logic [1:0]          s2_seg_ok_q;
  logic [1:0][63:0]    s2_addr_q;
  logic [1:0][23:0]    s2_offset_q;
  logic [1:0][23:0]    s2_end_q;
  logic [1:0][1:0]     s2_word_low_q;
  logic [1:0][58:0]    s2_word;
  logic [1:0][4:0]     s2_low_q;
  logic [1:0][4:0]     s2_rotate_q;
  logic [1:0][4:0]     s2_count_m1_q;
  logic [1:0]          s2_full_q;
  logic [1:0]          s2_exact_q;
  logic [1:0]          s2_full_data_q;
  logic [1:0]          s2_exact_data_q;
  logic [1:0]          s2_seg_last_q;
  logic [1:0]          s2_seg_fresh_q;
  logic [1:0]          s2_own_q;
  logic [1:0]          s2_hdr_cpl_q;
  logic [1:0][3:0]     s2_hdr_status_q;
  logic [1:0]          s2_r2t_q;
  logic [1:0]          s2_count_pdu_q;
  logic [1:0]          s2_count_hdgst_q;
  logic [1:0]          s2_count_ddgst_q;
  logic [1:0]          s2_count_pdu_err_q;

  // assembly word and open burst
  logic                asm_valid_q;
  logic [58:0]         asm_addr_q;
  logic [255:0]        asm_data_q;
  logic [31:0]         asm_strobe_q;
  logic                asm_first_q;
  logic [8:0]          asm_cccid_q;
  logic                burst_open_q;
  logic [58:0]         burst_addr_q;
  logic [1:0]          burst_len_q;
  logic [8:0]          burst_cccid_q;
  logic [6:0]          bursts_closed_q;

  logic                writes_done;
  logic                next_cont;
  logic [1:0]          end_run;

  // connections whose partial last word is held for their next run
  logic [255:0]        held_q;
  logic [119:0]        s2_prev_high_q;
  logic [4:0]          s2_saved_q;
  logic                s2_prefill_q;
  logic                s2_other_next;
  logic [1:0]          hold;
  logic                held_set;
  logic                held_clear;
  logic                held_lookup;
  logic                close_open;
  logic                keep_same;
  logic                keep_next;
  logic                flush_in;

  // write-backs: lane 0 first when both need one bank
  always_comb begin
    wb_issue[0] = s2_valid_q && s2_wb_pending_q[0];
    wb_issue[1] = s2_valid_q && s2_wb_pending_q[1] && !(wb_issue[0] && s2_wb_cccid_q[0][0] == s2_wb_cccid_q[1][0]);
    write_bank = 2'b00;
    for (int l = 0; l < 2; l++) begin
      if (wb_issue[l]) begin
        write_bank[s2_wb_cccid_q[l][0]] = 1'b1;
      end
    end
    writes_done = (!s2_wb_pending_q[0] || wb_issue[0]) && (!s2_wb_pending_q[1] || wb_issue[1]);
  end

  assign ctx_wb_valid = wb_issue;
  assign ctx_wb_cccid = s2_wb_cccid_q;

  // the write-back word takes its address from the one S2 keeps for the segment
  always_comb begin
    for (int l = 0; l < 2; l++) begin
      s2_wb_data[l] = {5'd0, s2_wb_upper_q[l], s2_addr_q[l]};
    end
  end

  assign ctx_wb_data = s2_wb_data;

  // contexts with a read-modify-write between S0 and S2
  always_comb begin
    ctx_pending_valid[0] = head_valid && head_need[0];
    ctx_pending_valid[1] = head_valid && head_need[1];
    ctx_pending_valid[2] = s1_valid_q && s1_q.own[0];
    ctx_pending_valid[3] = s1_valid_q && s1_q.own[1];
    ctx_pending_valid[4] = s2_valid_q && s2_wb_pending_q[0];
    ctx_pending_valid[5] = s2_valid_q && s2_wb_pending_q[1];
    ctx_pending_cccid[0] = head.cccid[0];
    ctx_pending_cccid[1] = head.cccid[1];
    ctx_pending_cccid[2] = s1_q.cccid[0];
    ctx_pending_cccid[3] = s1_q.cccid[1];
    ctx_pending_cccid[4] = s2_wb_cccid_q[0];
    ctx_pending_cccid[5] = s2_wb_cccid_q[1];
  end

  // the run goes on when the next record continues the last segment here
  assign next_cont = s1_valid_q && s1_follows_q;

  always_comb begin
    end_run[0] = s2_seg_last_q[0] || (!s2_seg_ok_q[1] && !next_cont);
    end_run[1] = s2_seg_last_q[1] || !next_cont;
  end

  assign s2_beat = s2_data_q;

  // word address of each segment's first byte and the next, with the increments side by side
  logic [1:0][58:0]    s2_word_next;

  // The offset is never negative, so the low 24 bits carry at most one into the high 40.
  always_comb begin
    for (int l = 0; l < 2; l++) begin
      logic [24:0] low_sum;
      logic [39:0] high_plus1;
      logic [39:0] high_plus2;
      logic [39:0] high;
      low_sum = {1'b0, s2_addr_q[l][23:0]} + {1'b0, s2_offset_q[l]};
      high_plus1 = s2_addr_q[l][63:24] + 40'd1;
      high_plus2 = s2_addr_q[l][63:24] + 40'd2;
      high = low_sum[24] ? high_plus1 : s2_addr_q[l][63:24];
      s2_word[l] = {high, low_sum[23:5]};
      if (&low_sum[23:5]) begin
        s2_word_next[l] = {low_sum[24] ? high_plus2 : high_plus1, 19'd0};
      end else begin
        s2_word_next[l] = {high, low_sum[23:5] + 19'd1};
      end
    end
  end

  // merge each lane's segment into host words
  logic [1:0]          lane_asm_out_valid;
  logic [1:0][58:0]    lane_asm_out_addr;
  logic [1:0][255:0]   lane_asm_out_data;
  logic [1:0][31:0]    lane_asm_out_strobe;
  logic [1:0]          lane_asm_out_first;

  // four word slots in order: lane 0 full word, lane 0 flush, lane 1 full word, lane 1 flush
  logic [3:0]          slot_valid;
  logic [3:0][58:0]    slot_addr;
  logic [3:0][1:0]     slot_low;
  logic [3:0][255:0]   slot_data;
  logic [3:0][31:0]    slot_strobe;
  logic [3:0]          slot_close;
  logic [3:0][8:0]     slot_cccid;

  // A held word comes back as the 31 stream bytes before the beat, which a lane 0 without a header
  // carries in its header bytes and prev_high. They are rotated like the beat, so that they land
  // on the host lanes below the segment's first byte.
  logic [255:0]        prev_word;
  logic [255:0]        prefill_data;
  logic [31:0]         prefill_strobe;

  assign prev_word = {s2_prev_high_q, s2_hdr_bytes_q[0], 8'd0};

  always_comb begin
    logic [255:0] value;
    value = prev_word;
    for (int k = 0; k < 5; k++) begin
      if (s2_rotate_q[0][k]) begin
        value = (value << (8 << k)) | (value >> (256 - (8 << k)));
      end
    end
    prefill_data = value;
    for (int i = 0; i < 32; i++) begin
      prefill_strobe[i] = i < int'(s2_low_q[0]);
    end
  end

  // The next record belongs to another connection: the one in S1, or the one in S0 when S1 is
  // empty. S1 fills only when S2 moves on, so that record still finds the held flag.
  assign s2_other_next = s1_valid_q ? s1_q.conn != s2_conn_q : head_valid && head.conn != s2_conn_q;

  // The command's next C2HData goes on at the host address where this one ends, in lane 1 or in the
  // next record of the connection, so lane 0's partial last word stays open for it.
  assign keep_same = s2_seg_ok_q[1] && s2_own_q[1] && s2_cccid_q[1] == s2_cccid_q[0]
                     && s2_offset_q[1] == s2_end_q[0];
  assign keep_next = !s2_own_q[1] && !s2_hdr_cpl_q[1] && !s2_r2t_q[1] && s1_valid_q && s1_q.conn == s2_conn_q
                     && s1_q.own[0] && s1_q.lane[0].seg_valid && !s1_q.range_err[0] && !s1_q.bounds_bad[0]
                     && s1_q.cccid[0] == s2_cccid_q[0] && s1_q.lane[0].hdr_bytes[55:32] == s2_end_q[0];

  // a word kept open for a C2HData whose context then fails is written alone
  assign flush_in = s2_own_q[0] && !s2_seg_ok_q[0] && asm_valid_q;

  for (genvar l = 0; l < 2; l++) begin : g_merge
    logic         in_valid;
    logic [58:0]  in_addr;
    logic [255:0] in_data;
    logic [31:0]  in_strobe;
    logic         in_first;
    logic [5:0]   last_lane;
    logic [31:0]  mask_low;
    logic [31:0]  mask_high;
    logic [31:0][7:0] rotated;
    logic [31:0]  merged_strobe;
    logic [255:0] merged_data;
    logic         merged_first;
    logic [58:0]  word_next;
    logic         rest_valid;
    logic [58:0]  rest_addr;
    logic [255:0] rest_data;
    logic [31:0]  rest_strobe;
    logic         rest_first;
    logic         flush_rest;
    logic         keep;
    logic [4:0]   held_bytes;

    // lane 1 continues from lane 0 when both go in one cycle
    if (l == 0) begin : g_from_register
      assign in_valid = asm_valid_q || s2_prefill_q;
      assign in_addr = s2_prefill_q ? s2_word[0] : asm_addr_q;
      assign in_data = s2_prefill_q ? prefill_data : asm_data_q;
      assign in_strobe = s2_prefill_q ? prefill_strobe : asm_strobe_q;
      assign in_first = !s2_prefill_q && asm_first_q;
    end else begin : g_from_lane0
      assign in_valid = s2_done_q[0] ? asm_valid_q : lane_asm_out_valid[0];
      assign in_addr = s2_done_q[0] ? asm_addr_q : lane_asm_out_addr[0];
      assign in_data = s2_done_q[0] ? asm_data_q : lane_asm_out_data[0];
      assign in_strobe = s2_done_q[0] ? asm_strobe_q : lane_asm_out_strobe[0];
      assign in_first = s2_done_q[0] ? asm_first_q : lane_asm_out_first[0];
    end

    always_comb begin
      // host lanes covered in the first word and the next
      last_lane = {1'b0, s2_low_q[l]} + {1'b0, s2_count_m1_q[l]};
      for (int i = 0; i < 32; i++) begin
        mask_low[i] = i >= int'(s2_low_q[l]) && i <= int'(last_lane);
        mask_high[i] = i + 32 <= int'(last_lane);
      end

      // beat byte i goes to host lane i + low - first
      for (int i = 0; i < 32; i++) begin
        rotated[i] = s2_beat[5'(i) - s2_rotate_q[l]];
      end

      merged_strobe = (in_valid ? in_strobe : 32'd0) | mask_low;
      merged_first = s2_own_q[l] || s2_seg_fresh_q[l] || (in_valid && in_first);
      for (int i = 0; i < 32; i++) begin
        merged_data[8*i +: 8] = mask_low[i] ? rotated[i] : in_data[8*i +: 8];
      end
      word_next = s2_word_next[l];

      // what stays in the assembly word
      if (s2_full_data_q[l] && !s2_exact_data_q[l]) begin
        rest_addr = word_next;
        rest_data = rotated;
        rest_strobe = mask_high;
      end else if (s2_exact_data_q[l]) begin
        rest_addr = word_next;
        rest_data = rotated;
        rest_strobe = 32'd0;
      end else begin
        rest_addr = s2_word[l];
        rest_data = merged_data;
        rest_strobe = merged_strobe;
      end
    end

    assign rest_valid = !s2_exact_q[l];
    assign rest_first = !s2_full_q[l] && merged_first;

    // full word
    assign slot_valid[2*l] = s2_seg_ok_q[l] && s2_full_q[l];
    assign slot_addr[2*l] = s2_word[l];
    assign slot_low[2*l] = s2_word_low_q[l];
    assign slot_data[2*l] = merged_data;
    assign slot_strobe[2*l] = merged_strobe;
    assign slot_close[2*l] = merged_first || (s2_exact_q[l] && end_run[l]) || hold[l];
    assign slot_cccid[2*l] = s2_cccid_q[l];

    // A run that stops inside the data, with the next record of another connection behind it (after
    // an empty S1 too), holds its partial last word when delineation has kept a tail for the
    // connection's next beat whose good bytes cover the word, and the word starts at lane 0 after
    // the PDU's first word. The next run then writes it whole.
    assign held_bytes = last_lane[4:0] + 5'd1;
    assign hold[l] = s2_seg_ok_q[l] && end_run[l] && !s2_seg_last_q[l] && s2_other_next && s2_saved_q != 5'd0
                     && held_bytes <= s2_saved_q && rest_valid && !rest_first && rest_strobe[0];

    if (l == 0) begin : g_keep
      assign keep = s2_seg_ok_q[0] && s2_seg_last_q[0] && !s2_end_cpl_q[0] && rest_valid && (keep_same || keep_next);
    end else begin : g_no_keep
      assign keep = 1'b0;
    end

    // Flush at the end of the run. A PDU's first word waits for one more record of its run at most,
    // so that the first burst is not held back by a trickle of short beats.
    assign flush_rest = (end_run[l] && !hold[l] && !keep) || (in_valid && in_first && !s2_full_q[l]);
    if (l == 0) begin : g_flush_in
      assign slot_valid[1] = (s2_seg_ok_q[0] && rest_valid && flush_rest) || flush_in;
      assign slot_addr[1] = flush_in ? asm_addr_q : rest_addr;
      assign slot_low[1] = flush_in ? asm_addr_q[1:0] : s2_word_low_q[0] + 2'(s2_full_q[0] && !s2_exact_q[0]);
      assign slot_data[1] = flush_in ? asm_data_q : rest_data;
      assign slot_strobe[1] = flush_in ? asm_strobe_q : rest_strobe;
    end else begin : g_flush
      assign slot_valid[3] = s2_seg_ok_q[1] && rest_valid && flush_rest;
      assign slot_addr[3] = rest_addr;
      assign slot_low[3] = s2_word_low_q[1] + 2'(s2_full_q[1] && !s2_exact_q[1]);
      assign slot_data[3] = rest_data;
      assign slot_strobe[3] = rest_strobe;
    end
    assign slot_close[2*l+1] = 1'b1;
    assign slot_cccid[2*l+1] = s2_cccid_q[l];

    assign lane_asm_out_valid[l] = s2_seg_ok_q[l] ? rest_valid && !flush_rest && !hold[l] : in_valid && !(l == 0 && flush_in);
    assign lane_asm_out_addr[l] = s2_seg_ok_q[l] ? rest_addr : in_addr;
    assign lane_asm_out_data[l] = s2_seg_ok_q[l] ? rest_data : in_data;
    assign lane_asm_out_strobe[l] = s2_seg_ok_q[l] ? rest_strobe : in_strobe;
    assign lane_asm_out_first[l] = s2_seg_ok_q[l] ? rest_first : in_first;
  end

  // Both lanes go in one cycle when two words, two completions and one R2T suffice, else lane 0
  // first. The queues are checked for the most a cycle can take, so the check needs no counts.
  logic [1:0][1:0]     lane_words;
  logic [1:0][1:0]     lane_cpls;
  logic                step_both;
  logic [1:0]          step_lane;
  logic                idle_flush;
  logic [3:0]          slot_take;
  logic [1:0][1:0]     pick;
  logic [1:0][58:0]    pick_addr;
  logic [1:0][1:0]     pick_low;
  logic [1:0][8:0]     pick_cccid;
  logic [1:0]          pick_last;
  logic [1:0][58:0]    burst_start;
  logic [1:0][1:0]     burst_start_low;
  logic [1:0][8:0]     burst_start_cccid;
  burst_t [1:0]        burst_end;

  logic [1:0]          word_count;
  word_t [1:0]         word_out;
  logic [1:0]          burst_count;
  burst_t [1:0]        burst_out;
  logic [1:0]          closes_lane0;
  logic                burst_open_next;
  logic [58:0]         burst_addr_next;
  logic [1:0]          burst_len_next;
  logic [8:0]          burst_cccid_next;

  logic [3:0]          cpl_valid;
  cpl_t [3:0]          cpl_entry;
  logic [1:0]          cpl_count;
  cpl_t [1:0]          cpl_out;
  cpl_t [1:0]          cpl_push;
  logic                r2t_push;
  logic [135:0]        r2t_out;

  logic [6:0]          done_count;
  logic                axi_idle;
  logic                wr_idle_q;
  logic                word_room;
  logic                burst_room;
  logic                cpl_room;
  logic                cpl_mark_room;
  logic                r2t_room;
  logic                room;
  logic                commit;
  logic [1:0]          done_after;
  logic                s2_complete;

  assign room = word_room && burst_room && cpl_room && cpl_mark_room && r2t_room;
  assign close_open = step_lane[0] && hold[0] && !slot_valid[0] && burst_open_q;

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      lane_words[l] = 2'(slot_valid[2*l]) + 2'(slot_valid[2*l+1]);
      lane_cpls[l] = 2'(s2_hdr_cpl_q[l]) + 2'(s2_end_cpl_q[l]);
    end
    step_both = 3'(lane_words[0]) + 3'(lane_words[1]) <= 3'd2 && 3'(lane_cpls[0]) + 3'(lane_cpls[1]) <= 3'd2
                && !(s2_r2t_q[0] && s2_r2t_q[1]);
    step_lane[0] = s2_valid_q && !s2_done_q[0];
    step_lane[1] = s2_valid_q && !s2_done_q[1] && (s2_done_q[0] || step_both);
    idle_flush = !s2_valid_q && (asm_valid_q || burst_open_q);
    commit = (s2_valid_q || idle_flush) && room;
    done_after[0] = s2_done_q[0] || (commit && step_lane[0]);
    done_after[1] = s2_done_q[1] || (commit && step_lane[1]);
    s2_complete = s2_valid_q && done_after[0] && done_after[1] && writes_done;
  end

  assign pipe_advance = !s2_valid_q || s2_complete;

  // A step takes at most two of the four slots: pick them in order, then close bursts. A word closes
  // its burst at a 128-byte boundary or when its slot says so.
  always_comb begin
    slot_take = {step_lane[1] & slot_valid[3], step_lane[1] & slot_valid[2],
                 step_lane[0] & slot_valid[1], step_lane[0] & slot_valid[0]};
    pick[0] = slot_take[0] ? 2'd0 : slot_take[1] ? 2'd1 : slot_take[2] ? 2'd2 : 2'd3;
    pick[1] = slot_take[0] ? (slot_take[1] ? 2'd1 : slot_take[2] ? 2'd2 : 2'd3)
              : slot_take[1] ? (slot_take[2] ? 2'd2 : 2'd3) : 2'd3;
    word_count = 2'(slot_take[0]) + 2'(slot_take[1]) + 2'(slot_take[2]) + 2'(slot_take[3]);

    for (int k = 0; k < 2; k++) begin
      pick_addr[k] = slot_addr[pick[k]];
      pick_cccid[k] = slot_cccid[pick[k]];
      pick_low[k] = slot_low[pick[k]];
      pick_last[k] = slot_close[pick[k]] || pick_low[k] == 2'd3;
      word_out[k].data = slot_data[pick[k]];
      word_out[k].strobe = slot_strobe[pick[k]];
      word_out[k].last = pick_last[k];
    end

    burst_start[0] = burst_open_q ? burst_addr_q : pick_addr[0];
    burst_start_cccid[0] = burst_open_q ? burst_cccid_q : pick_cccid[0];
    burst_start[1] = pick_last[0] ? pick_addr[1] : burst_start[0];
    burst_start_cccid[1] = pick_last[0] ? pick_cccid[1] : burst_start_cccid[0];
    burst_start_low[0] = burst_open_q ? burst_addr_q[1:0] : pick_low[0];
    burst_start_low[1] = pick_last[0] ? pick_low[1] : burst_start_low[0];
    for (int k = 0; k < 2; k++) begin
      burst_end[k].addr = burst_start[k];
      burst_end[k].len = pick_low[k] - burst_start_low[k];
      burst_end[k].cccid = burst_start_cccid[k];
    end

    // A first burst that runs on through the second word keeps its start, so only its length
    // depends on where it closes. A second burst holds the second word alone.
    burst_out[0].addr = burst_start[0];
    burst_out[0].cccid = burst_start_cccid[0];
    burst_out[0].len = (pick_last[0] ? pick_low[0] : pick_low[1]) - burst_start_low[0];
    burst_out[1].addr = pick_addr[1];
    burst_out[1].cccid = pick_cccid[1];
    burst_out[1].len = 2'd0;
    burst_count = 2'(word_count != 2'd0 && pick_last[0]) + 2'(word_count == 2'd2 && pick_last[1]);
    closes_lane0 = 2'(word_count != 2'd0 && pick_last[0] && !pick[0][1])
                   + 2'(word_count == 2'd2 && pick_last[1] && !pick[1][1]);

    burst_open_next = burst_open_q;
    burst_addr_next = burst_addr_q;
    burst_len_next = burst_len_q;
    burst_cccid_next = burst_cccid_q;
    if (word_count != 2'd0) begin
      burst_open_next = word_count == 2'd1 ? !pick_last[0] : !pick_last[1];
      burst_addr_next = word_count == 2'd1 ? burst_start[0] : burst_start[1];
      burst_len_next = word_count == 2'd1 ? burst_end[0].len : burst_end[1].len;
      burst_cccid_next = word_count == 2'd1 ? burst_start_cccid[0] : burst_start_cccid[1];
    end

    // A held word can leave the run with no word of its own, and then the open burst ends on the
    // word queued last.
    if (close_open) begin
      burst_out[0].addr = burst_addr_q;
      burst_out[0].len = burst_len_q;
      burst_out[0].cccid = burst_cccid_q;
      burst_count = 2'd1;
      burst_open_next = 1'b0;
    end

    // a run cut off by a drop ends with the assembly word, or an empty one
    if (idle_flush) begin
      word_out[0].data = asm_data_q;
      word_out[0].strobe = asm_valid_q ? asm_strobe_q : 32'd0;
      word_out[0].last = 1'b1;
      word_count = 2'd1;
      burst_out[0].addr = burst_open_q ? burst_addr_q : asm_addr_q;
      burst_out[0].len = burst_open_q ? burst_len_q + 2'd1 : 2'd0;
      burst_out[0].cccid = burst_open_q ? burst_cccid_q : asm_cccid_q;
      burst_count = 2'd1;
      burst_open_next = 1'b0;
    end
  end

  // completions in lane order, each after the bursts closed ahead of it
  always_comb begin
    cpl_valid = {step_lane[1] & s2_end_cpl_q[1], step_lane[1] & s2_hdr_cpl_q[1],
                 step_lane[0] & s2_end_cpl_q[0], step_lane[0] & s2_hdr_cpl_q[0]};
    for (int l = 0; l < 2; l++) begin
      cpl_entry[2*l].status = s2_hdr_status_q[l];
      cpl_entry[2*l].data = s2_hdr_bytes_q[l];
      cpl_entry[2*l].conn = s2_conn_q;
      cpl_entry[2*l].cccid = s2_hdr_bytes_q[l][104:96];
      cpl_entry[2*l].release_ctx = s2_hdr_release_q[l];
      cpl_entry[2*l+1].status = s2_end_success_q[l] ? STATUS_SUCCESS : STATUS_DDGST_ERR;
      cpl_entry[2*l+1].data = s2_end_success_q[l] ? {23'd0, s2_cccid_q[l], 96'd0} : {119'd0, s2_cccid_q[l]};
      cpl_entry[2*l+1].conn = s2_conn_q;
      cpl_entry[2*l+1].cccid = s2_cccid_q[l];
      cpl_entry[2*l+1].release_ctx = s2_end_success_q[l];
    end
    // Marks are offsets here, counted from the bursts closed before the step. A word kept open for
    // a C2HData whose context fails goes out in lane 0's step, ahead of that PDU's entry.
    cpl_entry[0].mark = flush_in ? 7'(closes_lane0) : 7'd0;
    cpl_entry[1].mark = 7'(closes_lane0);
    cpl_entry[2].mark = 7'(closes_lane0);
    cpl_entry[3].mark = 7'(burst_count);

    cpl_count = 2'd0;
    cpl_out = '0;
    for (int e = 0; e < 4; e++) begin
      if (cpl_valid[e]) begin
        cpl_out[cpl_count[0]] = cpl_entry[e];
        cpl_count = cpl_count + 2'd1;
      end
    end

    r2t_push = (step_lane[0] && s2_r2t_q[0]) || (step_lane[1] && s2_r2t_q[1]);
    r2t_out = {s2_conn_q, (step_lane[0] && s2_r2t_q[0]) ? s2_hdr_bytes_q[0] : s2_hdr_bytes_q[1]};
  end

  always_ff @(posedge clk) begin
    if (!rst_n || net_down) begin
      s2_valid_q <= 1'b0;
      s2_prefill_q <= 1'b0;
      s2_done_q <= 2'b00;
      s2_wb_pending_q <= 2'b00;
      s2_wb_valid_q <= 2'b00;
    end else begin
      if (pipe_advance) begin
        s2_valid_q <= s1_valid_q;
        s2_prefill_q <= s1_valid_q && held_lookup && !s1_q.own[0] && s1_q.lane[0].seg_valid && s1_pass[0]
                        && s1_q.lane[0].seg_first == 5'd0;
        s2_done_q <= 2'b00;
        s2_wb_pending_q <= s1_valid_q ? s1_wb : 2'b00;
        s2_wb_valid_q <= s1_valid_q ? s1_wb : 2'b00;
      end else begin
        s2_done_q <= done_after;
        s2_wb_pending_q <= s2_wb_pending_q & ~wb_issue;
      end
    end
  end

  // held flags, cleared by every record of the connection and set again by a run that holds
  assign held_clear = commit && step_lane[0];
  assign held_set = commit && ((step_lane[0] && hold[0]) || (step_lane[1] && hold[1]));
  // A record of the connection in S2 clears its flag, and it holds only when S1 is of another
  // connection, so S1 finds no flag behind a record of its own connection.
  assign held_lookup = !(s2_valid_q && s2_conn_q == s1_q.conn) && held_q[s1_q.conn];

  always_ff @(posedge clk) begin
    if (!rst_n || net_down) begin
      held_q <= '0;
    end else begin
      if (held_clear) begin
        held_q[s2_conn_q] <= 1'b0;
      end
      if (held_set) begin
        held_q[s2_conn_q] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      asm_valid_q <= 1'b0;
      burst_open_q <= 1'b0;
      bursts_closed_q <= '0;
    end else if (commit) begin
      bursts_closed_q <= bursts_closed_q + 7'(burst_count);
      burst_open_q <= burst_open_next;
      if (idle_flush) begin
        asm_valid_q <= 1'b0;
      end else if (step_lane[1]) begin
        asm_valid_q <= lane_asm_out_valid[1];
      end else if (step_lane[0]) begin
        asm_valid_q <= lane_asm_out_valid[0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (commit) begin
      burst_addr_q <= burst_addr_next;
      burst_len_q <= burst_len_next;
      burst_cccid_q <= burst_cccid_next;
      if (step_lane[1]) begin
        asm_addr_q <= lane_asm_out_addr[1];
        asm_data_q <= lane_asm_out_data[1];
        asm_strobe_q <= lane_asm_out_strobe[1];
        asm_first_q <= lane_asm_out_first[1];
        asm_cccid_q <= s2_cccid_q[1];
      end else if (step_lane[0]) begin
        asm_addr_q <= lane_asm_out_addr[0];
        asm_data_q <= lane_asm_out_data[0];
        asm_strobe_q <= lane_asm_out_strobe[0];
        asm_first_q <= lane_asm_out_first[0];
        asm_cccid_q <= s2_cccid_q[0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_wb_valid_q <= 2'b00;
    end else begin
      last_wb_valid_q <= wb_issue;
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < 2; l++) begin
      last_wb_cccid_q[l] <= s2_wb_cccid_q[l];
      last_wb_state_q[l] <= s2_wb_upper_q[l][58:32];
    end
  end

  always_ff @(posedge clk) begin
    if (pipe_advance) begin
      s2_conn_q <= s1_q.conn;
      s2_data_q <= s1_q.data;
      s2_prev_high_q <= s1_q.prev_high;
      s2_saved_q <= s1_q.saved;
      for (int l = 0; l < 2; l++) begin
        s2_wb_cccid_q[l] <= s1_q.cccid[l];
        s2_wb_upper_q[l] <= {s1_success[l], s1_last[l], s1_pass[l], s1_hdr_end_q[l][23:0], s1_raw[l][95:64]};
        s2_seg_ok_q[l] <= s1_q.lane[l].seg_valid && s1_pass[l];
        s2_addr_q[l] <= s1_addr[l];
        s2_offset_q[l] <= s1_offset[l];
        s2_end_q[l] <= s1_view_end[l];
        s2_word_low_q[l] <= s1_low_sum[l][6:5];
        s2_low_q[l] <= s1_low[l];
        s2_rotate_q[l] <= s1_rotate[l];
        s2_count_m1_q[l] <= s1_q.lane[l].seg_count_m1;
        s2_full_q[l] <= s1_full[l];
        s2_exact_q[l] <= s1_exact[l];
        s2_full_data_q[l] <= s1_full[l];
        s2_exact_data_q[l] <= s1_exact[l];
        s2_seg_last_q[l] <= s1_q.lane[l].seg_last;
        s2_seg_fresh_q[l] <= s1_q.lane[l].seg_fresh;
        s2_own_q[l] <= s1_q.own[l];
        s2_cccid_q[l] <= s1_q.cccid[l];
        s2_hdr_cpl_q[l] <= s1_hdr_cpl[l];
        s2_hdr_status_q[l] <= s1_hdr_status[l];
        s2_hdr_release_q[l] <= s1_hdr_release[l];
        s2_hdr_bytes_q[l] <= s1_q.lane[l].hdr_bytes;
        s2_r2t_q[l] <= s1_q.lane[l].hdr_r2t;
        s2_end_cpl_q[l] <= s1_end_cpl[l];
        s2_end_success_q[l] <= s1_q.lane[l].end_ddgst_ok;
        s2_count_pdu_q[l] <= s1_q.lane[l].hdr_valid && s1_q.lane[l].report_status != STATUS_HDGST_ERR
                             && s1_q.lane[l].report_status != STATUS_FORMAT;
        s2_count_hdgst_q[l] <= s1_q.lane[l].hdr_valid && s1_q.lane[l].report_status == STATUS_HDGST_ERR;
        s2_count_ddgst_q[l] <= s1_q.lane[l].end_valid && !s1_q.lane[l].end_ddgst_ok;
        s2_count_pdu_err_q[l] <= s1_q.lane[l].hdr_valid && (s1_q.lane[l].report_status == STATUS_FORMAT
                                 || (s1_q.lane[l].hdr_c2h && !s1_pass[l]));
      end
    end
  end

  // completion marks count the bursts closed before each entry
  always_comb begin
    cpl_push = cpl_out;
    for (int e = 0; e < 2; e++) begin
      cpl_push[e].mark = bursts_closed_q + cpl_out[e].mark;
    end
  end

  // a completed command's context becomes invalid as its completion is queued
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctx_release_valid <= 2'b00;
    end else begin
      for (int e = 0; e < 2; e++) begin
        ctx_release_valid[e] <= commit && s2_valid_q && cpl_count > 2'(e) && cpl_out[e].release_ctx;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < 2; e++) begin
      ctx_release_cccid[e] <= cpl_out[e].cccid;
    end
  end

  // no payload in the write buffer and no burst without its B response
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_idle_q <= 1'b0;
    end else begin
      wr_idle_q <= axi_idle && !asm_valid_q && !burst_open_q;
    end
  end

  assign wr_idle = wr_idle_q;

  // ---------------------------------------------------------------------------------------------
  // counters

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cnt_rx_pdus <= 2'd0;
      cnt_rx_hdgst_err <= 2'd0;
      cnt_rx_ddgst_err <= 2'd0;
      cnt_rx_pdu_err <= 2'd0;
    end else begin
      cnt_rx_pdus <= 2'(commit && step_lane[0] && s2_count_pdu_q[0]) + 2'(commit && step_lane[1] && s2_count_pdu_q[1]);
      cnt_rx_hdgst_err <= 2'(commit && step_lane[0] && s2_count_hdgst_q[0])
                          + 2'(commit && step_lane[1] && s2_count_hdgst_q[1]);
      cnt_rx_ddgst_err <= 2'(commit && step_lane[0] && s2_count_ddgst_q[0])
                          + 2'(commit && step_lane[1] && s2_count_ddgst_q[1]);
      cnt_rx_pdu_err <= 2'(commit && step_lane[0] && s2_count_pdu_err_q[0])
                        + 2'(commit && step_lane[1] && s2_count_pdu_err_q[1]);
    end
  end

  // ---------------------------------------------------------------------------------------------
  // write master, completions, R2Ts

  nto_place_axi #(
    .WORD_DEPTH  (WORD_DEPTH),
    .BURST_DEPTH (BURST_DEPTH)
  ) u_axi (
    .clk               (clk),
    .rst_n             (rst_n),
    .port_rst_n        (port_rst_n),
    .word_push_count   (commit ? word_count : 2'd0),
    .word_push_data0   (word_out[0]),
    .word_push_data1   (word_out[1]),
    .word_room         (word_room),
    .word_mark_last    (commit && close_open),
    .burst_push_count  (commit ? burst_count : 2'd0),
    .burst_push_data0  (burst_out[0]),
    .burst_push_data1  (burst_out[1]),
    .burst_room        (burst_room),
    .done_count        (done_count),
    .idle              (axi_idle),
    .error_set_valid   (ctx_error_set_valid),
    .error_set_cccid   (ctx_error_set_cccid),
    .host_awvalid      (host_awvalid),
    .host_awready      (host_awready),
    .host_awaddr       (host_awaddr),
    .host_awlen        (host_awlen),
    .host_awsize       (host_awsize),
    .host_awburst      (host_awburst),
    .host_wvalid       (host_wvalid),
    .host_wready       (host_wready),
    .host_wdata        (host_wdata),
    .host_wstrb        (host_wstrb),
    .host_wlast        (host_wlast),
    .host_bvalid       (host_bvalid),
    .host_bready       (host_bready),
    .host_bresp        (host_bresp),
    .cnt_axi_bursts    (cnt_axi_bursts),
    .cnt_axi_write_err (cnt_axi_write_err)
  );

  nto_place_cpl #(
    .DEPTH (CPL_DEPTH)
  ) u_cpl (
    .clk               (clk),
    .rst_n             (rst_n),
    .port_rst_n        (port_rst_n),
    .push_count        (commit && s2_valid_q ? cpl_count : 2'd0),
    .push_data0        (cpl_push[0]),
    .push_data1        (cpl_push[1]),
    .room              (cpl_room),
    .done_count        (done_count),
    .closed_count      (bursts_closed_q),
    .mark_room         (cpl_mark_room),
    .error_query_cccid (ctx_error_query_cccid),
    .error_query_flag  (ctx_error_query_flag),
    .host_cpl_valid    (host_cpl_valid),
    .host_cpl_ready    (host_cpl_ready),
    .host_cpl_data     (host_cpl_data),
    .host_cpl_conn     (host_cpl_conn),
    .host_cpl_status   (host_cpl_status),
    .cnt_cpl           (cnt_cpl)
  );

  // R2T queue and port register
  logic          r2t_head_valid;
  logic [135:0]  r2t_head;
  logic          r2t_load;
  logic          r2t_valid_q;
  logic [135:0]  r2t_q;

  nto_place_queue #(
    .WIDTH  (136),
    .DEPTH  (R2T_DEPTH),
    .ROOM   (1),
    .BYPASS (1'b0),
    .EAGER  (1'b1),
    .LATE_POP (1'b1)
  ) u_r2t (
    .clk        (clk),
    .rst_n      (rst_n),
    .flush      (1'b0),
    .push_count ({1'b0, commit && r2t_push}),
    .push_data0 (r2t_out),
    .push_data1 (r2t_out),
    .head_valid (r2t_head_valid),
    .head_data  (r2t_head),
    .head_stored(),
    .stored_data(),
    .pop        (r2t_load),
    .mark       (1'b0),
    .free       (),
    .room       (r2t_room)
  );

  assign r2t_load = r2t_head_valid && (!r2t_valid_q || host_r2t_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r2t_valid_q <= 1'b0;
      cnt_r2t <= 1'b0;
    end else begin
      cnt_r2t <= r2t_valid_q && host_r2t_ready;
      if (r2t_load) begin
        r2t_valid_q <= 1'b1;
      end else if (host_r2t_ready) begin
        r2t_valid_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (r2t_load) begin
      r2t_q <= r2t_head;
    end
  end

  assign host_r2t_valid = r2t_valid_q & port_rst_n;
  assign host_r2t_data = r2t_q[127:0];
  assign host_r2t_conn = r2t_q[135:128];

endmodule
