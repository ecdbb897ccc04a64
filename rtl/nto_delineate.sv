// Receive delineation. Beats are read from the receive FIFO at one a cycle, and each connection's
// parse state (state banks) and last 31 stream bytes (slot RAM) are bypassed by the newest copy still
// in the pipeline. Each record carries the 31 bytes before its beat, from which placement finishes a
// host word that the connection's last run left partial. A one-cycle boundary loop finds up to two PDU starts a beat from PLEN values
// scanned a stage ahead; the stages behind it extract headers, check digests and format, and emit
// one record a pass, and a beat with more events than a pass can carry is passed again from a
// small replay queue.
module nto_delineate #(
  parameter int HDR_EXTRACTORS = 2
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                net_down,

  // connection table access
  input  logic                conn_cmd_valid,
  input  logic [7:0]          conn_cmd_conn,
  input  logic                conn_cmd_open,
  input  logic                conn_cmd_hdgst,
  input  logic                conn_cmd_ddgst,
  input  logic [7:0]          conn_query_conn,
  output logic                conn_query_open,
  output logic                conn_query_hdgst,
  output logic                conn_query_ddgst,
  input  logic [7:0]          tx_conn_sel,
  output logic                tx_conn_hdgst,
  output logic                tx_conn_ddgst,

  // receive FIFO head
  input  logic                rxf_head_valid,
  input  logic [7:0]          rxf_head_conn,
  input  logic [5:0]          rxf_head_bytes,
  output logic                rxf_pop,
  input  logic [255:0]        rxf_data,

  // parsed stream
  input  logic                place_ready,
  output logic                ev_valid,
  output logic [7:0]          ev_conn,
  output logic [255:0]        ev_data,
  output logic [247:0]        ev_prev,
  output logic [4:0]          ev_saved,
  output logic [1:0]          ev_hdr_valid,
  output logic [1:0][191:0]   ev_hdr,
  output logic [1:0][1:0]     ev_hdr_status,
  output logic [1:0]          ev_seg_valid,
  output logic [1:0][4:0]     ev_seg_first,
  output logic [1:0][5:0]     ev_seg_count,
  output logic [1:0][8:0]     ev_seg_cccid,
  output logic [1:0]          ev_seg_range_err,
  output logic [1:0][19:0]    ev_seg_left,
  output logic [1:0]          ev_seg_last,
  output logic [1:0]          ev_seg_fresh,
  output logic [1:0]          ev_end_valid,
  output logic [1:0]          ev_end_ddgst_ok,
  output logic [1:0][8:0]     ev_end_cccid,

  // counter increments
  output logic                cnt_rx_beats,
  output logic                cnt_rx_dropped
);

  // A 32-byte beat completes at most two 24-byte headers, so a third extractor would never be used:
  // three counts as two.
  localparam int EXTRACTORS = (HDR_EXTRACTORS >= 2) ? 2 : 1;

  // Parse state a beat leaves for the next beat of its connection. Positions count from that beat's
  // byte 0: next start (or a start whose PLEN is still incomplete, -7 to -1), start and end of a
  // header still pending, and data start of a C2HData.
  typedef struct packed {
    logic signed [20:0] next;
    logic               active;
    logic               pending;
    logic signed [5:0]  start;
    logic signed [6:0]  header_end;
    logic               c2h;
    logic signed [9:0]  data_start;
  } parse_t;

  localparam parse_t PARSE_INIT = '{next: '0, active: 1'b0, pending: 1'b0, start: '0, header_end: '0,
                                    c2h: 1'b0, data_start: -10'sd1};

  // Stored state word phases. The word keeps only CCCID[8:0], so a C2HData whose CCCID is 512 or more
  // is marked by phase codes of its own (and bit 42 of a pad word) until its end.
  localparam logic [2:0] PHASE_SKIP = 3'd0;
  localparam logic [2:0] PHASE_HEADER = 3'd1;
  localparam logic [2:0] PHASE_PAD = 3'd2;
  localparam logic [2:0] PHASE_DATA = 3'd3;
  localparam logic [2:0] PHASE_DATA_RANGE = 3'd4;
  localparam logic [2:0] PHASE_DIGEST = 3'd5;
  localparam logic [2:0] PHASE_DIGEST_RANGE = 3'd6;

  // ---------------------------------------------------------------------------------------------
  // Beat tracking, stage 1 to 11 (stages 8 to 11 only keep results for the bypass)

  logic [11:1]       track_live_q;
  logic [11:1]       track_drop_q;
  logic [11:1]       track_stale_q;
  logic [5:1]        track_resume_q;
  logic [11:1][7:0]  track_conn_q;
  logic [3:1]        track_issued_q;
  logic [11:0]       live;
  logic [11:0]       stale;
  logic [11:0][7:0]  conn;
  logic [5:0]        resume;

  logic              cancel;
  logic              error_close;
  logic [7:0]        error_conn;
  logic              state_write;
  logic [63:0]       state_word;

  // ---------------------------------------------------------------------------------------------
  // Replay queue: every issued beat keeps its data until it has passed the boundary loop

  logic [3:0][255:0] queue_data_q;
  logic [3:0][7:0]   queue_conn_q;
  logic [3:0][5:0]   queue_bytes_q;
  logic [3:0]        queue_stale_q;
  logic [3:0]        queue_hdgst_q;
  logic [3:0]        queue_ddgst_q;
  logic [1:0]        queue_head_q;
  logic [1:0]        queue_tail_q;
  logic [2:0]        queue_count_q;
  logic [1:0]        replay_ptr_q;
  logic [2:0]        replay_count_q;
  logic              replay_resume_q;

  // ---------------------------------------------------------------------------------------------
  // Stage 0: issue from the replay queue or the FIFO

  logic              replay;
  logic [7:0]        head_conn;
  logic [5:0]        head_bytes;
  logic              candidate;
  logic              head_open;
  logic              head_hdgst;
  logic              head_ddgst;
  logic              head_state_valid;
  logic              inflight_hit;
  logic              wbuf_hit;
  logic              slot_needed;
  logic              slot_blocked;
  logic              issue;
  logic              slot_read;
  logic              wbuf_drain;
  logic              wbuf_valid_q;
  logic [7:0]        wbuf_conn_q;
  logic [247:0]      wbuf_tail_q;
  logic              wb_slot_write;
  logic [1:0]        issue_index;
  logic              commit;
  logic              overflow_taken;

  assign replay = replay_count_q != 3'd0;
  assign head_conn = replay ? queue_conn_q[replay_ptr_q] : rxf_head_conn;
  assign head_bytes = replay ? queue_bytes_q[replay_ptr_q] : rxf_head_bytes;
  assign candidate = replay || (rxf_head_valid && queue_count_q != 3'd4);
  assign issue_index = replay ? replay_ptr_q : queue_tail_q;

  always_comb begin
    inflight_hit = 1'b0;
    for (int s = 1; s <= 4; s++) begin
      if (live[s] && stale[s] == stale[0] && conn[s] == head_conn) begin
        inflight_hit = 1'b1;
      end
    end
  end

  // The slot is read whenever no newer copy exists, also for a connection without held bytes, to
  // keep the connection table look-ups out of the issue path
  assign wbuf_hit = wbuf_valid_q && wbuf_conn_q == head_conn;
  assign slot_needed = !inflight_hit && !wbuf_hit;

  // The write buffer must drain in a cycle in which a slot write of another connection arrives, and
  // must still hold the tail it gives to the beat issued now
  assign slot_blocked = wb_slot_write && wbuf_valid_q && conn[4] != wbuf_conn_q && (slot_needed || wbuf_hit);
  assign issue = rst_n && !net_down && place_ready && candidate && !slot_blocked;
  assign rxf_pop = issue && !replay;
  assign slot_read = issue && slot_needed;
  assign wbuf_drain = wbuf_valid_q && !slot_read;


  nto_delineate_conn u_conn (
    .clk               (clk),
    .rst_n             (rst_n),
    .net_down          (net_down),
    .cmd_valid         (conn_cmd_valid),
    .cmd_conn          (conn_cmd_conn),
    .cmd_open          (conn_cmd_open),
    .cmd_hdgst         (conn_cmd_hdgst),
    .cmd_ddgst         (conn_cmd_ddgst),
    .error_close       (error_close),
    .error_conn        (error_conn),
    .state_write       (state_write),
    .state_conn        (conn[6]),
    .issue_conn        (head_conn),
    .issue_open        (head_open),
    .issue_hdgst       (head_hdgst),
    .issue_ddgst       (head_ddgst),
    .issue_state_valid (head_state_valid),
    .query_conn        (conn_query_conn),
    .query_open        (conn_query_open),
    .query_hdgst       (conn_query_hdgst),
    .query_ddgst       (conn_query_ddgst),
    .tx_conn           (tx_conn_sel),
    .tx_hdgst          (tx_conn_hdgst),
    .tx_ddgst          (tx_conn_ddgst)
  );

  // Queue pointers
  always_ff @(posedge clk) begin
    if (!rst_n || net_down) begin
      queue_head_q <= '0;
      queue_tail_q <= '0;
      queue_count_q <= '0;
      replay_ptr_q <= '0;
      replay_count_q <= '0;
      replay_resume_q <= 1'b0;
    end else begin
      logic [1:0] head_next;
      logic [1:0] tail_next;
      logic [2:0] count_next;
      head_next = queue_head_q + 2'(commit);
      tail_next = queue_tail_q + 2'(rxf_pop);
      count_next = queue_count_q + 3'(rxf_pop) - 3'(commit);
      queue_head_q <= head_next;
      queue_tail_q <= tail_next;
      queue_count_q <= count_next;
      if (overflow_taken) begin
        replay_ptr_q <= queue_head_q;
        replay_count_q <= count_next;
        replay_resume_q <= 1'b1;
      end else if (issue && replay) begin
        replay_ptr_q <= replay_ptr_q + 2'd1;
        replay_count_q <= replay_count_q - 3'd1;
        replay_resume_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rxf_pop) begin
      queue_conn_q[queue_tail_q] <= rxf_head_conn;
      queue_bytes_q[queue_tail_q] <= rxf_head_bytes;
      queue_hdgst_q[queue_tail_q] <= head_hdgst;
      queue_ddgst_q[queue_tail_q] <= head_ddgst;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_stale_q <= '0;
    end else begin
      for (int e = 0; e < 4; e++) begin
        if (rxf_pop && queue_tail_q == 2'(e)) begin
          queue_stale_q[e] <= conn_cmd_valid && conn_cmd_conn == rxf_head_conn;
        end else if (conn_cmd_valid && conn_cmd_conn == queue_conn_q[e]) begin
          queue_stale_q[e] <= 1'b1;
        end
      end
    end
  end

  // Stage 1 inputs
  logic [1:0]        p1_index_q;
  logic              p1_from_fifo_q;
  logic [5:0]        p1_bytes_q;
  logic              p1_hdgst_q;
  logic              p1_ddgst_q;
  logic              p1_state_valid_q;
  logic              p1_slot_read_q;

  always_ff @(posedge clk) begin
    p1_index_q <= issue_index;
    p1_from_fifo_q <= rxf_pop;
    p1_bytes_q <= head_bytes;
    p1_hdgst_q <= replay ? queue_hdgst_q[replay_ptr_q] : head_hdgst;
    p1_ddgst_q <= replay ? queue_ddgst_q[replay_ptr_q] : head_ddgst;
    p1_state_valid_q <= head_state_valid;
    p1_slot_read_q <= slot_read;
  end

  // ---------------------------------------------------------------------------------------------
  // State banks and slot RAM

  logic [1:0][63:0]  bank_rdata;
  logic [255:0]      slot_rdata;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    nto_regfile_128x64 u_state (
      .wclk  (clk),
      .wen   (state_write && conn[6][0] == 1'(b)),
      .waddr (conn[6][7:1]),
      .wdata (state_word),
      .rclk  (clk),
      .ren   (issue && head_conn[0] == 1'(b)),
      .raddr (head_conn[7:1]),
      .rdata (bank_rdata[b])
    );
  end

  nto_ram_256x256 u_slot (
    .clk   (clk),
    .ce    (slot_read || wbuf_drain),
    .we    (!slot_read),
    .addr  (slot_read ? head_conn : wbuf_conn_q),
    .wdata ({8'd0, wbuf_tail_q}),
    .rdata (slot_rdata)
  );

  // ---------------------------------------------------------------------------------------------
  // Stage 1: register the beat, its state word and its slot

  logic [255:0]      r1_data_q;
  logic [5:0]        r1_bytes_q;
  logic signed [6:0] r1_minus_bytes_q;
  logic              r1_hdgst_q;
  logic              r1_ddgst_q;
  parse_t            r1_parse_q;
  logic [31:0]       r1_digest_q;
  logic [9:0]        r1_cccid_q;
  logic [63:0]       bank_word;
  parse_t            bank_parse;
  logic [9:0]        bank_cccid;

  assign bank_word = bank_rdata[conn[1][0]];

  // Stored word: digest 32, remaining bytes 20, phase 3, held bytes or CCCID 9
  always_comb begin
    logic [19:0] remain;
    logic [2:0]  phase;
    logic [8:0]  aux;
    remain = bank_word[31:12];
    phase = bank_word[11:9];
    aux = bank_word[8:0];
    bank_parse = PARSE_INIT;
    bank_cccid = {phase == PHASE_DATA_RANGE || phase == PHASE_DIGEST_RANGE || (phase == PHASE_PAD && bank_word[42]),
                  aux};
    if (p1_state_valid_q) begin
      bank_parse.next = 21'(remain);
      case (phase)
        PHASE_HEADER: begin
          bank_parse.active = 1'b1;
          bank_parse.pending = 1'b1;
          bank_parse.start = -6'(aux[4:0]);
          bank_parse.header_end = bank_word[48:42];
          bank_parse.c2h = bank_word[49];
          bank_parse.data_start = bank_word[41:32];
          if (aux[4:3] == 2'b00) begin
            bank_parse.next = -21'(aux[2:0]);
          end
        end
        PHASE_PAD: begin
          bank_parse.active = 1'b1;
          bank_parse.c2h = 1'b1;
          bank_parse.data_start = bank_word[41:32];
        end
        PHASE_DATA, PHASE_DATA_RANGE, PHASE_DIGEST, PHASE_DIGEST_RANGE: begin
          bank_parse.active = 1'b1;
          bank_parse.c2h = 1'b1;
        end
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    r1_data_q <= p1_from_fifo_q ? rxf_data : queue_data_q[p1_index_q];
    r1_bytes_q <= p1_bytes_q;
    r1_minus_bytes_q <= -$signed({1'b0, p1_bytes_q});
    r1_hdgst_q <= p1_hdgst_q;
    r1_ddgst_q <= p1_ddgst_q;
    r1_parse_q <= bank_parse;
    r1_digest_q <= bank_word[63:32];
    r1_cccid_q <= bank_cccid;
  end

  always_ff @(posedge clk) begin
    if (p1_from_fifo_q) begin
      queue_data_q[p1_index_q] <= rxf_data;
    end
  end

  // ---------------------------------------------------------------------------------------------
  // Bypass selects. Each is resolved one cycle before its use, over the beats that will then be
  // 1 to 6 stages ahead; distance 1 is the loop's own register.

  function automatic logic match(input logic candidate_live, input logic candidate_stale,
                                 input logic [7:0] candidate_conn, input logic own_stale,
                                 input logic [7:0] own_conn);
    return candidate_live && candidate_stale == own_stale && candidate_conn == own_conn;
  endfunction

  // Tail for stage 2, chosen in stage 1. Tails are written to the slot RAM in stage 4, so only the
  // next three stages need a bypass. A tail keeps the last 31 stream bytes: the header scan uses
  // the last 28, and placement takes up to 31 to finish a host word that a run left partial.
  // Each tail also counts its last bytes that are known good, up to 31: the bytes of beats that
  // reached it through the bypass. A tail from the slot or the write buffer counts none, since a
  // run of one beat leaves the stored tail behind, and so does a pass that resumes a beat, whose
  // bypass gives the tail after that beat.
  logic [247:0]      r2_tail_after_q;
  logic [247:0]      r3_tail_q;
  logic [247:0]      r4_tail_q;
  logic              tail_self_q;
  logic [247:0]      tail_other_q;
  logic [4:0]        r2_good_after_q;
  logic [4:0]        r3_good_q;
  logic [4:0]        r4_good_q;
  logic [4:0]        good_other_q;

  always_ff @(posedge clk) begin
    logic [4:0] count;
    logic       found;
    count = 5'd0;
    found = 1'b0;
    for (int d = 2; d <= 4; d++) begin
      if (!found && match(live[d + 1], stale[d + 1], conn[d + 1], stale[1], conn[1])) begin
        found = 1'b1;
        case (d)
          2: count = r2_good_after_q;
          3: count = r3_good_q;
          default: count = r4_good_q;
        endcase
      end
    end
    good_other_q <= count;
  end

  always_ff @(posedge clk) begin
    logic [247:0] value;
    logic         found;
    value = r1_slot_next();
    found = 1'b0;
    tail_self_q <= match(live[2], stale[2], conn[2], stale[1], conn[1]);
    for (int d = 2; d <= 4; d++) begin
      if (!found && match(live[d + 1], stale[d + 1], conn[d + 1], stale[1], conn[1])) begin
        found = 1'b1;
        case (d)
          2: value = r2_tail_after_q;
          3: value = r3_tail_q;
          default: value = r4_tail_q;
        endcase
      end
    end
    tail_other_q <= value;
  end

  function automatic logic [247:0] r1_slot_next();
    return p1_slot_read_q ? slot_rdata[247:0] : wbuf_tail_q;
  endfunction

  // ---------------------------------------------------------------------------------------------
  // Stage 2: join the tail, scan every start position

  logic [247:0]      tail_full_before;
  logic [247:0]      tail_full_after;
  logic [4:0]        good_before;
  logic [5:0]        good_sum;
  logic [4:0]        good_after;
  logic [223:0]      tail_before;
  logic [223:0]      tail_after;
  logic [39:0]       scan_c2h;
  logic [39:0][20:0] scan_next;
  logic [39:0]       scan_stop;
  logic [39:0][4:0]  scan_jump;
  logic [39:0]       scan_pending;
  logic [39:0][9:0]  scan_data_next;
  logic [39:0][6:0]  scan_header_next;
  logic [39:0]       scan_short;
  logic [39:0]       scan_plen_large;
  logic [39:0]       scan_ends;

  assign tail_full_before = tail_self_q ? r2_tail_after_q : tail_other_q;
  assign tail_full_after = 248'({r1_data_q, tail_full_before} >> {r1_bytes_q, 3'd0});
  assign tail_before = tail_full_before[247:24];
  assign good_before = resume[2] ? 5'd0 : tail_self_q ? r2_good_after_q : good_other_q;
  assign good_sum = {1'b0, good_before} + r1_bytes_q;
  assign good_after = (good_sum >= 6'd31) ? 5'd31 : good_sum[4:0];
  assign tail_after = tail_full_after[247:24];

  nto_delineate_scan u_scan (
    .data        (r1_data_q),
    .tail        (tail_before),
    .bytes       (r1_bytes_q),
    .minus_bytes (r1_minus_bytes_q),
    .hdgst       (r1_hdgst_q),
    .c2h         (scan_c2h),
    .next        (scan_next),
    .stop        (scan_stop),
    .jump        (scan_jump),
    .pending     (scan_pending),
    .data_next   (scan_data_next),
    .header_next (scan_header_next),
    .short_pdu   (scan_short),
    .plen_large  (scan_plen_large),
    .ends        (scan_ends)
  );

  logic [255:0]      r2_data_q;
  logic [5:0]        r2_bytes_q;
  logic              r2_hdgst_q;
  logic              r2_ddgst_q;
  logic [247:0]      r2_tail_before_q;
  logic [39:0]       r2_c2h_q;
  logic [39:0][20:0] r2_next_q;
  logic [39:0]       r2_stop_q;
  logic [39:0][4:0]  r2_jump_q;
  logic [39:0]       r2_pending_q;
  logic [39:0][9:0]  r2_data_next_q;
  logic [39:0][6:0]  r2_header_next_q;
  logic [39:0]       r2_short_q;
  logic [39:0]       r2_plen_large_q;
  logic [39:0]       r2_ends_q;
  logic [31:0]       r2_digest_q;
  logic [9:0]        r2_cccid_q;

  always_ff @(posedge clk) begin
    r2_data_q <= r1_data_q;
    r2_bytes_q <= r1_bytes_q;
    r2_hdgst_q <= r1_hdgst_q;
    r2_ddgst_q <= r1_ddgst_q;
    r2_tail_before_q <= tail_full_before;
    r2_tail_after_q <= tail_full_after;
    r2_good_after_q <= good_after;
    r2_c2h_q <= scan_c2h;
    r2_next_q <= scan_next;
    r2_stop_q <= scan_stop;
    r2_jump_q <= scan_jump;
    r2_pending_q <= scan_pending;
    r2_data_next_q <= scan_data_next;
    r2_header_next_q <= scan_header_next;
    r2_short_q <= scan_short;
    r2_plen_large_q <= scan_plen_large;
    r2_ends_q <= scan_ends;
    r2_digest_q <= r1_digest_q;
    r2_cccid_q <= r1_cccid_q;
  end

  // Parse state for stage 3, chosen in stage 2
  parse_t            r3_parse_q;
  parse_t            r4_parse_q;
  parse_t            r5_parse_q;
  parse_t            r6_parse_q;
  parse_t            h1_parse_q;
  logic [1:0]        parse_self_q;
  logic [1:0]        lane_self_q;
  parse_t            parse_other_q;
  parse_t            r3_parse_copy_q;

  always_ff @(posedge clk) begin
    parse_t value;
    logic   found;
    value = r1_parse_q;
    found = 1'b0;
    parse_self_q <= {2{match(live[3], stale[3], conn[3], stale[2], conn[2])}};
    lane_self_q <= {2{match(live[3], stale[3], conn[3], stale[2], conn[2])}};
    for (int d = 2; d <= 6; d++) begin
      if (!found && match(live[d + 2], stale[d + 2], conn[d + 2], stale[2], conn[2])) begin
        found = 1'b1;
        case (d)
          2: value = r3_parse_copy_q;
          3: value = r4_parse_q;
          4: value = r5_parse_q;
          5: value = r6_parse_q;
          default: value = h1_parse_q;
        endcase
      end
    end
    parse_other_q <= value;
  end

  // ---------------------------------------------------------------------------------------------
  // Stage 3: PDU boundary loop and the events of the pass

  parse_t            parse_in;
  logic signed [20:0] here;
  logic signed [6:0] beat_bytes;
  logic              beyond;
  logic [5:0]        first_index;
  logic [5:0]        second_index;
  logic [5:0]        first_start_next;
  logic [5:0]        second_start_next;
  parse_t            parse_next;

  // The next-start field has a select of its own, because it starts the loop's longest path
  always_comb begin
    parse_in = parse_self_q[1] ? r3_parse_q : parse_other_q;
    parse_in.next = parse_self_q[0] ? r3_parse_q.next : parse_other_q.next;
  end
  assign here = parse_in.next;
  assign beat_bytes = 7'(r2_bytes_q);
  assign beyond = here >= 21'(beat_bytes);
  assign first_index = here[5] ? {3'b100, here[2:0]} : {1'b0, here[4:0]};
  assign second_index = {1'b0, r2_jump_q[first_index]};

  // Start of the chosen PDU seen from the next beat (position less beat bytes, modulo 64)
  assign first_start_next = here[5:0] - r2_bytes_q;
  assign second_start_next = second_index - r2_bytes_q;

  // Boundary loop
  always_comb begin
    parse_next = parse_in;
    if (beyond) begin
      parse_next.next = here - 21'(beat_bytes);
      parse_next.pending = parse_in.pending && parse_in.header_end > beat_bytes;
      parse_next.start = parse_in.start - 6'(beat_bytes);
      parse_next.header_end = parse_in.header_end - beat_bytes;
      parse_next.data_start = parse_in.data_start - 10'(beat_bytes);
      if (parse_next.data_start[9]) begin
        parse_next.data_start = -10'sd1;
      end
    end else if (r2_stop_q[first_index]) begin
      parse_next.next = r2_next_q[first_index];
      parse_next.pending = r2_pending_q[first_index];
      parse_next.start = first_start_next;
      parse_next.header_end = r2_header_next_q[first_index];
      parse_next.c2h = r2_c2h_q[first_index];
      parse_next.data_start = r2_data_next_q[first_index];
    end else begin
      parse_next.next = r2_next_q[second_index];
      parse_next.pending = r2_pending_q[second_index];
      parse_next.start = second_start_next;
      parse_next.header_end = r2_header_next_q[second_index];
      parse_next.c2h = r2_c2h_q[second_index];
      parse_next.data_start = r2_data_next_q[second_index];
    end
    parse_next.active = parse_next.next != 21'sd0 && (parse_next.pending || parse_next.c2h);
  end

  // Events of the PDU in progress (A) and of a PDU starting at the first start (B). The lanes work on
  // their own copy of the parse state, so that the boundary loop drives only its own look-ups.
  parse_t            lane_in;
  logic signed [20:0] lane_here;
  logic              lane_beyond;
  logic              lane_behind;
  logic [5:0]        lane_index;
  logic              a_exists;
  logic              a_pending;
  logic signed [6:0] a_start;
  logic              a_header;
  logic              b_exists;
  logic              b_header;
  logic              overflow;
  logic              second_start;

  always_comb begin
    lane_in = lane_self_q[1] ? r3_parse_copy_q : parse_other_q;
    lane_in.next = lane_self_q[0] ? r3_parse_copy_q.next : parse_other_q.next;
  end
  assign lane_here = lane_in.next;
  assign lane_beyond = lane_here >= 21'(beat_bytes);
  assign lane_behind = lane_here[20];
  assign lane_index = lane_here[5] ? {3'b100, lane_here[2:0]} : {1'b0, lane_here[4:0]};

  // Data runs and ends, in widths that only resolve positions near the beat
  typedef struct packed {
    logic               data;
    logic [5:0]         first;
    logic [5:0]         last_end;
    logic [5:0]         shift;
    logic               last;
    logic               final_run;
    logic               digest_on;
    logic [6:0]         digest_pos;
    logic               ends;
    logic               fresh;
    logic               loop_after;
    logic signed [20:0] after;
  } run_t;

  function automatic run_t pdu_run(input logic c2h, input logic done, input logic [5:0] first,
                                   input logic signed [7:0] data_end, input logic ends,
                                   input logic fresh, input logic loop_after,
                                   input logic signed [20:0] after, input logic [5:0] bytes,
                                   input logic ddgst);
    run_t              run;
    logic signed [7:0] count;
    logic              past;
    count = {2'b00, bytes};
    past = data_end > count;
    run.data = c2h && done && first < bytes && (past || $signed({2'b00, first}) < data_end);
    run.first = run.data ? first : 6'd32;
    run.last_end = run.data ? (past ? bytes : data_end[5:0]) : 6'd32;
    run.shift = past ? 6'd32 - bytes : 6'(8'sd32 - data_end);
    run.last = !past;
    run.final_run = run.data && !past;
    run.digest_on = c2h && done && ddgst && data_end < count && data_end > -8'sd4;
    run.digest_pos = data_end[6:0];
    run.ends = c2h && done && ends;
    run.fresh = fresh;
    run.loop_after = loop_after;
    run.after = after;
    return run;
  endfunction

  // Data bounds of a C2HData starting at the lane's position, from its PDO and PLEN bytes. Only this
  // one position needs them, so they are formed here and not at every position of the scan.
  logic [47:0][7:0]  lane_window;
  logic [39:0][7:0]  start_pdo;
  logic [39:0][6:0]  start_plen;
  logic signed [6:0] lane_position;
  logic [6:0]        lane_plen;
  logic signed [8:0] lane_end_near;
  logic signed [9:0] lane_first_near;
  logic signed [7:0] lane_data_end;
  logic [5:0]        lane_data_first;
  logic signed [6:0] lane_after_near;

  assign lane_window = {64'd0, r2_data_q, r2_tail_before_q[247:184]};

  for (genvar i = 0; i < 40; i++) begin : g_lane_byte
    localparam int POSITION = (i < 32) ? i : i - 40;

    assign start_pdo[i] = lane_window[POSITION + 11];
    assign start_plen[i] = lane_window[POSITION + 12][6:0];
  end

  assign lane_position = lane_here[5] ? {4'b1111, lane_here[2:0]} : {2'b00, lane_here[4:0]};
  assign lane_plen = (!r2_plen_large_q[lane_index] && start_plen[lane_index][6:3] == 4'd0)
                     ? 7'd8 : start_plen[lane_index];
  assign lane_end_near = {{2{lane_position[6]}}, lane_position} + $signed({2'b00, lane_plen})
                         - (r2_ddgst_q ? 9'sd4 : 9'sd0);
  assign lane_first_near = {{3{lane_position[6]}}, lane_position} + $signed({2'b00, start_pdo[lane_index]});
  assign lane_data_end = (r2_plen_large_q[lane_index] || lane_end_near > 9'sd127) ? 8'sd127
                                                                                  : lane_end_near[7:0];
  assign lane_data_first = lane_first_near[9] ? 6'd0
                         : (lane_first_near[8:6] != 3'd0 ? 6'd63 : lane_first_near[5:0]);

  // State after the lane's PDU, for its remaining length. Where that PDU reaches its end in the beat,
  // the next start is jump less the beat bytes; otherwise the loop has chosen the same look-up, and
  // stage 4 takes it from the loop's register.
  assign lane_after_near = $signed({2'b00, r2_jump_q[lane_index]}) - $signed({1'b0, r2_bytes_q});

  run_t              a_run;
  run_t              b_run;

  always_comb begin
    logic              a_c2h;
    logic              a_done;
    logic [5:0]        x_first;
    logic signed [7:0] x_end;
    logic signed [20:0] x_after;
    a_exists = lane_behind || (lane_in.active && lane_here >= 0);
    a_pending = lane_behind || lane_in.pending;
    a_start = lane_behind ? 7'(lane_here) : 7'(lane_in.start);
    a_c2h = lane_behind ? r2_c2h_q[lane_index] : lane_in.c2h;
    a_header = lane_behind ? !r2_pending_q[lane_index]
                           : lane_in.pending && lane_in.header_end <= beat_bytes;
    a_done = !a_pending || a_header;
    x_after = lane_here - 21'(beat_bytes);
    x_end = (lane_here[20:7] != 14'd0) ? 8'sd127 : $signed(lane_here[7:0]) - (r2_ddgst_q ? 8'sd4 : 8'sd0);
    x_first = lane_in.data_start[9] ? 6'd0 : (lane_in.data_start[8:6] != 3'd0 ? 6'd63 : lane_in.data_start[5:0]);
    if (lane_behind) begin
      a_run = pdu_run(a_c2h, a_done, lane_data_first, lane_data_end, r2_ends_q[lane_index], 1'b1,
                      r2_stop_q[lane_index], 21'(lane_after_near), r2_bytes_q, r2_ddgst_q);
    end else begin
      a_run = pdu_run(a_c2h, a_done, x_first, x_end, x_after <= 0, !lane_in.data_start[9], 1'b0, x_after,
                      r2_bytes_q, r2_ddgst_q);
    end
    b_exists = !lane_behind && !lane_beyond;
    b_header = !r2_pending_q[lane_index];
    b_run = pdu_run(r2_c2h_q[lane_index], b_header, lane_data_first, lane_data_end, r2_ends_q[lane_index],
                    1'b1, r2_stop_q[lane_index], 21'(lane_after_near), r2_bytes_q, r2_ddgst_q);
  end

  assign second_start = !lane_beyond && !r2_stop_q[lane_index];

  // PDUs shorter than 24 bytes, and two headers with one extractor, need another pass of the beat.
  // An overflow pass takes only the first PDU: A when it exists, else B.
  assign overflow = live[3] && !lane_beyond && !(error_close && conn[3] == error_conn && !stale[3])
                  && ((second_start && (r2_short_q[lane_index] || r2_short_q[{1'b0, r2_jump_q[lane_index]}]))
                      || (EXTRACTORS == 1 && a_exists && a_header && b_exists && b_header));

  logic signed [20:0] replay_next;

  assign replay_next = (a_exists && !lane_behind) ? lane_here : 21'(r2_jump_q[lane_index]);

  // Extractor 0 takes A's header when A's header is pending, else B's; extractor 1 takes B's
  logic              a_held;
  logic [1:0]        y_source;

  assign a_held = a_exists && a_pending;

  // Header source of the continuing PDU: 0 the stored CCCID, 1 extractor 0, 2 extractor 1
  always_comb begin
    y_source = 2'd0;
    if (lane_beyond) begin
      y_source = a_header ? 2'd1 : 2'd0;
    end else if (r2_stop_q[lane_index]) begin
      y_source = (!lane_behind && a_held) ? 2'd2 : 2'd1;
    end
  end

  // Stage 3 registers
  logic [255:0]      r3_data_q;
  logic [5:0]        r3_bytes_q;
  logic              r3_hdgst_q;
  logic              r3_ddgst_q;
  logic [247:0]      r3_tail_before_q;
  logic              r3_overflow_q;
  logic signed [20:0] r3_replay_next_q;
  logic              r3_a_exists_q;
  logic              r3_b_exists_q;
  logic              r3_a_header_q;
  logic              r3_b_header_q;
  logic signed [6:0] r3_header0_start_q;
  logic [4:0]        r3_header1_start_q;
  run_t              r3_a_run_q;
  run_t              r3_b_run_q;
  logic              r3_y_is_b_q;
  logic [1:0]        r3_y_source_q;
  logic [31:0]       r3_digest_q;
  logic [9:0]        r3_cccid_q;

  always_ff @(posedge clk) begin
    r3_parse_q <= parse_next;
    r3_parse_copy_q <= parse_next;
    r3_data_q <= r2_data_q;
    r3_bytes_q <= r2_bytes_q;
    r3_hdgst_q <= r2_hdgst_q;
    r3_ddgst_q <= r2_ddgst_q;
    r3_tail_before_q <= r2_tail_before_q;
    r3_tail_q <= r2_tail_after_q;
    r3_good_q <= r2_good_after_q;
    r3_overflow_q <= overflow;
    r3_replay_next_q <= replay_next;
    r3_a_exists_q <= a_exists;
    r3_b_exists_q <= b_exists;
    r3_a_header_q <= a_header;
    r3_b_header_q <= b_header;
    r3_header0_start_q <= a_held ? a_start : 7'(lane_here);
    r3_header1_start_q <= lane_here[4:0];
    r3_a_run_q <= a_run;
    r3_b_run_q <= b_run;
    r3_y_is_b_q <= !lane_beyond && !lane_behind && r2_stop_q[lane_index];
    r3_y_source_q <= y_source;
    r3_digest_q <= r2_digest_q;
    r3_cccid_q <= r2_cccid_q;
  end

  // ---------------------------------------------------------------------------------------------
  // Stage 4: header extraction, data terms

  logic [1:0][223:0] extracted;
  parse_t            parse_fixed;

  always_comb begin
    logic [479:0] window;
    window = {r3_data_q, r3_tail_before_q[247:24]};
    extracted[0] = 224'(window >> {6'(r3_header0_start_q + 7'sd28), 3'd0});
    extracted[1] = (EXTRACTORS == 2) ? 224'(r3_data_q >> {r3_header1_start_q, 3'd0}) : '0;
  end

  // Lanes: 0 is A when it has events, else B; 1 is B after A. An overflow pass takes one PDU.
  logic              a_events;
  logic              b_events;
  logic              handle_a;
  logic              handle_b;
  logic [1:0]        lane_valid;
  logic              lane0_is_b;
  logic [1:0]        lane_header;

  always_comb begin
    a_events = r3_a_exists_q && (r3_a_header_q || r3_a_run_q.data || r3_a_run_q.ends);
    b_events = r3_b_exists_q && (r3_b_header_q || r3_b_run_q.data || r3_b_run_q.ends);
    handle_a = r3_a_exists_q;
    handle_b = r3_b_exists_q && !(r3_overflow_q && r3_a_exists_q);
    lane_valid[0] = a_events || (handle_b && b_events);
    lane0_is_b = !a_events;
    lane_valid[1] = a_events && handle_b && b_events;
    lane_header[0] = lane0_is_b ? r3_b_header_q : r3_a_header_q;
    lane_header[1] = lane_valid[1] && r3_b_header_q;
  end

  function automatic logic [19:0] run_left(input run_t run, input logic [5:0] bytes, input logic ddgst,
                                           input logic signed [20:0] loop_next);
    logic signed [20:0] after;
    after = run.loop_after ? loop_next : run.after;
    return 20'(after + 21'(bytes) - (ddgst ? 21'sd4 : 21'sd0) - 21'(run.first));
  endfunction

  // After an overflow the same beat is passed again from the first PDU not yet taken
  always_comb begin
    parse_fixed = r3_parse_copy_q;
    if (r3_overflow_q) begin
      parse_fixed = PARSE_INIT;
      parse_fixed.next = r3_replay_next_q;
    end
  end

  // Run A continues the connection's value unless its data starts in this beat
  logic              digest_self_a_q;
  logic              digest_self_b_q;
  logic              digest_init_q;
  logic              digest_other_q;
  logic [31:0]       digest_other_value_q;
  logic              r4_y_is_b_q;
  logic              r5_y_is_b_q;
  logic [31:0]       value_a;
  logic [31:0]       value_b;
  logic [31:0]       r6_digest_q;
  logic [31:0]       h1_digest_q;
  logic [31:0]       h2_digest_q;
  logic [31:0]       h3_digest_q;

  always_ff @(posedge clk) begin
    logic [31:0] value;
    logic        found;
    logic        self;
    value = r3_digest_q;
    found = 1'b0;
    self = match(live[5], stale[5], conn[5], stale[4], conn[4]);
    for (int d = 2; d <= 6; d++) begin
      if (!found && match(live[d + 4], stale[d + 4], conn[d + 4], stale[4], conn[4])) begin
        found = 1'b1;
        case (d)
          2: value = r5_y_is_b_q ? value_b : value_a;
          3: value = r6_digest_q;
          4: value = h1_digest_q;
          5: value = h2_digest_q;
          default: value = h3_digest_q;
        endcase
      end
    end
    digest_init_q <= r3_a_run_q.fresh;
    digest_self_a_q <= !r3_a_run_q.fresh && self && !r4_y_is_b_q;
    digest_self_b_q <= !r3_a_run_q.fresh && self && r4_y_is_b_q;
    digest_other_q <= !r3_a_run_q.fresh && !self;
    digest_other_value_q <= value;
  end

  nto_data_digest u_data_digest (
    .clk            (clk),
    .data           (r3_data_q),
    .bytes          (r3_bytes_q),
    .a_shift        (r3_a_run_q.shift),
    .a_count        (handle_a ? r3_a_run_q.last_end - r3_a_run_q.first : 6'd0),
    .a_final        (handle_a && r3_a_run_q.final_run),
    .a_digest_on    (handle_a && r3_a_run_q.digest_on),
    .a_digest_pos   (r3_a_run_q.digest_pos),
    .b_shift        (r3_b_run_q.shift[2:0]),
    .b_count        (handle_b ? 4'(r3_b_run_q.last_end - r3_b_run_q.first) : 4'd0),
    .b_final        (handle_b && r3_b_run_q.final_run),
    .b_digest_on    (handle_b && r3_b_run_q.digest_on),
    .b_digest_pos   (r3_b_run_q.digest_pos),
    .select_value_a (digest_self_a_q),
    .select_value_b (digest_self_b_q),
    .select_init    (digest_init_q),
    .select_other   (digest_other_q),
    .other_value    (digest_other_value_q),
    .value_a        (value_a),
    .value_b        (value_b)
  );

  logic [255:0]      r4_data_q;
  logic [247:0]      r4_prev_q;
  logic [4:0]        r4_saved_q;
  logic              r4_hdgst_q;
  logic              r4_ddgst_q;
  logic [1:0][223:0] r4_header_q;
  logic [1:0]        r4_lane_valid_q;
  logic              r4_lane0_is_b_q;
  logic [1:0]        r4_has_header_q;
  run_t              r4_a_run_q;
  run_t              r4_b_run_q;
  logic [19:0]       r4_a_left_q;
  logic [19:0]       r4_b_left_q;
  logic [1:0]        r4_y_source_q;
  logic [9:0]        r4_cccid_q;

  always_ff @(posedge clk) begin
    r4_data_q <= r3_data_q;
    r4_prev_q <= r3_tail_before_q;
    r4_saved_q <= wb_slot_write ? r3_good_q : 5'd0;
    r4_hdgst_q <= r3_hdgst_q;
    r4_ddgst_q <= r3_ddgst_q;
    r4_header_q <= extracted;
    r4_lane_valid_q <= lane_valid;
    r4_lane0_is_b_q <= lane0_is_b;
    r4_has_header_q <= lane_header;
    r4_a_left_q <= run_left(r3_a_run_q, r3_bytes_q, r3_ddgst_q, r3_parse_copy_q.next);
    r4_b_left_q <= run_left(r3_b_run_q, r3_bytes_q, r3_ddgst_q, r3_parse_copy_q.next);
    r4_a_run_q <= r3_a_run_q;
    r4_b_run_q <= r3_b_run_q;
    r4_y_is_b_q <= r3_y_is_b_q;
    r4_y_source_q <= r3_y_source_q;
    r4_parse_q <= parse_fixed;
    r4_tail_q <= r3_tail_q;
    r4_good_q <= r3_good_q;
    r4_cccid_q <= r3_cccid_q;
  end

  // ---------------------------------------------------------------------------------------------
  // Stage 5: header digests, format rules, data digest loop

  logic [1:0][191:0] header_masked;
  logic [1:0]        header_has_digest;
  logic [1:0]        header_digest_bad;
  logic [1:0]        header_format_bad;

  for (genvar e = 0; e < 2; e++) begin : g_header
    logic [31:0] plen;

    assign plen = r4_header_q[e][63:32];

    // Bytes past PLEN are reported as zero
    always_comb begin
      header_masked[e] = r4_header_q[e][191:0];
      for (int j = 8; j < 24; j++) begin
        if (plen <= 32'(j)) begin
          header_masked[e][8*j +: 8] = 8'd0;
        end
      end
    end

    assign header_has_digest[e] = r4_hdgst_q && (r4_header_q[e][7:0] == 8'h05 || r4_header_q[e][7:0] == 8'h07
                                                 || r4_header_q[e][7:0] == 8'h09);

    nto_delineate_check u_check (
      .header       (header_masked[e]),
      .hdgst        (r4_hdgst_q),
      .ddgst        (r4_ddgst_q),
      .format_error (header_format_bad[e])
    );

    if (e < EXTRACTORS) begin : g_digest
      nto_hdr_digest u_hdr_digest (
        .clk      (clk),
        .header   (r4_header_q[e][191:0]),
        .digest   (r4_header_q[e][223:192]),
        .mismatch (header_digest_bad[e])
      );
    end else begin : g_no_digest
      assign header_digest_bad[e] = 1'b0;
    end
  end

  // CCCID for stage 6, chosen in stage 5
  logic [9:0]        x_cccid_q;
  logic [9:0]        y_cccid;
  logic [9:0]        r6_cccid_q;
  logic [9:0]        h1_cccid_q;
  logic [9:0]        h2_cccid_q;
  logic [9:0]        h3_cccid_q;
  logic [9:0]        h4_cccid_q;

  always_ff @(posedge clk) begin
    logic [9:0] value;
    logic       found;
    value = r4_cccid_q;
    found = 1'b0;
    for (int d = 1; d <= 6; d++) begin
      if (!found && match(live[d + 5], stale[d + 5], conn[d + 5], stale[5], conn[5])) begin
        found = 1'b1;
        case (d)
          1: value = y_cccid;
          2: value = r6_cccid_q;
          3: value = h1_cccid_q;
          4: value = h2_cccid_q;
          5: value = h3_cccid_q;
          default: value = h4_cccid_q;
        endcase
      end
    end
    x_cccid_q <= value;
  end

  logic [255:0]      r5_data_q;
  logic [247:0]      r5_prev_q;
  logic [4:0]        r5_saved_q;
  logic              r5_ddgst_q;
  logic [1:0][191:0] r5_header_q;
  logic [1:0]        r5_has_digest_q;
  logic [1:0]        r5_format_bad_q;
  logic [1:0]        r5_lane_valid_q;
  logic              r5_lane0_is_b_q;
  logic [1:0]        r5_has_header_q;
  run_t              r5_a_run_q;
  run_t              r5_b_run_q;
  logic [19:0]       r5_a_left_q;
  logic [19:0]       r5_b_left_q;
  logic [1:0]        r5_y_source_q;

  always_ff @(posedge clk) begin
    r5_data_q <= r4_data_q;
    r5_prev_q <= r4_prev_q;
    r5_saved_q <= r4_saved_q;
    r5_ddgst_q <= r4_ddgst_q;
    r5_header_q <= header_masked;
    r5_has_digest_q <= header_has_digest;
    r5_format_bad_q <= header_format_bad;
    r5_lane_valid_q <= r4_lane_valid_q;
    r5_lane0_is_b_q <= r4_lane0_is_b_q;
    r5_has_header_q <= r4_has_header_q;
    r5_a_run_q <= r4_a_run_q;
    r5_b_run_q <= r4_b_run_q;
    r5_a_left_q <= r4_a_left_q;
    r5_b_left_q <= r4_b_left_q;
    r5_y_is_b_q <= r4_y_is_b_q;
    r5_y_source_q <= r4_y_source_q;
    r5_parse_q <= r4_parse_q;
  end

  // ---------------------------------------------------------------------------------------------
  // Stage 6: status, records, write-back

  logic [1:0][1:0]   status;
  logic [1:0][9:0]   header_cccid;
  logic [1:0][191:0] lane_header_bytes;
  int                lane_extractor [2];

  // With one extractor, lane 1's header (always B's) comes from extractor 0
  assign lane_extractor[0] = 0;
  assign lane_extractor[1] = EXTRACTORS - 1;
  assign lane_header_bytes[0] = r5_header_q[0];
  assign lane_header_bytes[1] = r5_header_q[EXTRACTORS - 1];
  logic [1:0]        lane_b;
  logic [1:0]        lane_ok;
  logic              record;
  logic [1:0]        hdr_valid;
  logic [1:0]        seg_valid;
  logic [1:0][4:0]   seg_first;
  logic [1:0][5:0]   seg_count;
  logic [1:0][9:0]   seg_cccid;
  logic [1:0][19:0]  seg_left;
  logic [1:0]        seg_last;
  logic [1:0]        seg_fresh;
  logic [1:0]        end_valid;
  logic [1:0]        end_ok;

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      header_cccid[l] = {lane_header_bytes[l][79:73] != 7'd0, lane_header_bytes[l][72:64]};
      if (r5_has_digest_q[lane_extractor[l]] && header_digest_bad[lane_extractor[l]]) begin
        status[l] = 2'd1;
      end else if (r5_format_bad_q[lane_extractor[l]]) begin
        status[l] = 2'd2;
      end else begin
        status[l] = 2'd0;
      end
    end
  end

  assign y_cccid = (r5_y_source_q == 2'd1) ? header_cccid[0]
                 : (r5_y_source_q == 2'd2) ? header_cccid[EXTRACTORS - 1] : x_cccid_q;

  always_comb begin
    run_t run;
    lane_b[0] = r5_lane0_is_b_q;
    lane_b[1] = 1'b1;
    lane_ok[0] = r5_lane_valid_q[0] && !(r5_has_header_q[0] && status[0] != 2'd0);
    lane_ok[1] = r5_lane_valid_q[1] && lane_ok[0] && !(r5_has_header_q[1] && status[1] != 2'd0);
    for (int l = 0; l < 2; l++) begin
      run = lane_b[l] ? r5_b_run_q : r5_a_run_q;
      hdr_valid[l] = r5_lane_valid_q[l] && r5_has_header_q[l]
                     && (l == 0 || lane_ok[0]);
      seg_valid[l] = lane_ok[l] && run.data;
      seg_first[l] = run.first[4:0];
      seg_count[l] = run.last_end - run.first;
      seg_cccid[l] = r5_has_header_q[l] ? header_cccid[l] : x_cccid_q;
      seg_left[l] = lane_b[l] ? r5_b_left_q : r5_a_left_q;
      seg_last[l] = run.last;
      seg_fresh[l] = run.fresh;
      end_valid[l] = lane_ok[l] && run.ends;
      end_ok[l] = !r5_ddgst_q || (lane_b[l] ? value_b : value_a) == 32'd0;
    end
    record = live[6] && (hdr_valid != 2'b00 || seg_valid != 2'b00 || end_valid != 2'b00);
  end

  assign error_close = live[6] && !stale[6]
                       && ((hdr_valid[0] && status[0] != 2'd0) || (hdr_valid[1] && status[1] != 2'd0));
  assign error_conn = conn[6];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_valid <= 1'b0;
      cnt_rx_beats <= 1'b0;
      cnt_rx_dropped <= 1'b0;
    end else begin
      ev_valid <= record && !net_down;
      cnt_rx_beats <= rxf_pop;
      cnt_rx_dropped <= track_drop_q[6];
    end
  end

  always_ff @(posedge clk) begin
    ev_conn <= conn[6];
    ev_data <= r5_data_q;
    ev_prev <= r5_prev_q;
    ev_saved <= r5_saved_q;
    ev_hdr <= lane_header_bytes;
    for (int l = 0; l < 2; l++) begin
      ev_hdr_valid[l] <= hdr_valid[l];
      ev_hdr_status[l] <= status[l];
      ev_seg_valid[l] <= seg_valid[l];
      ev_seg_first[l] <= seg_first[l];
      ev_seg_count[l] <= seg_count[l];
      ev_seg_cccid[l] <= seg_cccid[l][8:0];
      ev_seg_range_err[l] <= seg_cccid[l][9];
      ev_seg_left[l] <= seg_left[l];
      ev_seg_last[l] <= seg_last[l];
      ev_seg_fresh[l] <= seg_fresh[l];
      ev_end_valid[l] <= end_valid[l];
      ev_end_ddgst_ok[l] <= end_ok[l];
      ev_end_cccid[l] <= seg_cccid[l][8:0];
    end
  end

  // State word of the continuing PDU
  logic [31:0]       y_digest;

  assign y_digest = r5_y_is_b_q ? value_b : value_a;

  always_comb begin
    logic [19:0] remain;
    logic [2:0]  phase;
    logic [8:0]  aux;
    logic [31:0] digest;
    remain = r5_parse_q.next[19:0];
    aux = y_cccid[8:0];
    digest = y_digest;
    if (!r5_parse_q.active) begin
      phase = PHASE_SKIP;
    end else if (r5_parse_q.pending) begin
      phase = PHASE_HEADER;
      aux = 9'(-r5_parse_q.start);
      digest = {14'd0, r5_parse_q.c2h, r5_parse_q.header_end, r5_parse_q.data_start};
    end else if (!r5_parse_q.data_start[9]) begin
      phase = PHASE_PAD;
      digest = {21'd0, y_cccid[9], r5_parse_q.data_start};
    end else if (r5_parse_q.next > (r5_ddgst_q ? 21'sd4 : 21'sd0)) begin
      phase = y_cccid[9] ? PHASE_DATA_RANGE : PHASE_DATA;
    end else begin
      phase = y_cccid[9] ? PHASE_DIGEST_RANGE : PHASE_DIGEST;
    end
    state_word = {digest, remain, phase, aux};
  end

  assign state_write = live[6] && !stale[6];
  // A tail is written where the connection's beats stop for now: after a pending header, and at the
  // end of a run of two beats or more, whose partial host word placement may hold for the next run.
  // A beat of the connection right behind carries the tail on through the bypass, so it writes
  // instead, and a run of one beat writes only a pending header, which keeps such runs to one slot
  // access a beat.
  logic              tail_follower;
  logic              tail_leader;
  logic              before_live_q;
  logic              before_stale_q;
  logic [7:0]        before_conn_q;

  // Runs follow the read order, so the beat ahead is the last one that left stage 4, however many
  // cycles ago. A resumed pass is not taken as the end of a run, because its first pass already was.
  always_ff @(posedge clk) begin
    if (!rst_n || net_down) begin
      before_live_q <= 1'b0;
    end else if (live[4] || track_drop_q[4]) begin
      before_live_q <= live[4];
    end
  end

  always_ff @(posedge clk) begin
    if (live[4] || track_drop_q[4]) begin
      before_conn_q <= conn[4];
      before_stale_q <= stale[4] || (conn_cmd_valid && conn_cmd_conn == conn[4]);
    end else if (conn_cmd_valid && conn_cmd_conn == before_conn_q) begin
      before_stale_q <= 1'b1;
    end
  end

  assign tail_follower = match(live[3], stale[3], conn[3], stale[4], conn[4]);
  assign tail_leader = !resume[4] && match(before_live_q, before_stale_q, before_conn_q, stale[4], conn[4]);
  assign wb_slot_write = live[4] && !stale[4] && !tail_follower
                         && ((parse_fixed.active && parse_fixed.pending) || tail_leader);

  always_ff @(posedge clk) begin
    if (!rst_n || net_down) begin
      wbuf_valid_q <= 1'b0;
    end else if (wb_slot_write) begin
      wbuf_valid_q <= 1'b1;
    end else if (wbuf_drain) begin
      wbuf_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (wb_slot_write) begin
      wbuf_conn_q <= conn[4];
      wbuf_tail_q <= r3_tail_q;
    end
  end

  // Results kept for the bypass after write-back
  always_ff @(posedge clk) begin
    r6_parse_q <= r5_parse_q;
    r6_digest_q <= y_digest;
    r6_cccid_q <= y_cccid;
    h1_parse_q <= r6_parse_q;
    h1_digest_q <= r6_digest_q;
    h2_digest_q <= h1_digest_q;
    h3_digest_q <= h2_digest_q;
    h1_cccid_q <= r6_cccid_q;
    h2_cccid_q <= h1_cccid_q;
    h3_cccid_q <= h2_cccid_q;
    h4_cccid_q <= h3_cccid_q;
  end

  // ---------------------------------------------------------------------------------------------
  // Tracking update

  // The pass of stage 4 overflowed last cycle: the beats behind it are cancelled and passed again
  assign cancel = r3_overflow_q;
  assign overflow_taken = overflow;
  assign commit = track_issued_q[3] && !cancel && !overflow;

  // A beat passed again keeps the connection epoch of its first read
  always_comb begin
    live[0] = issue && head_open;
    stale[0] = replay && queue_stale_q[replay_ptr_q];
    conn[0] = head_conn;
    for (int s = 1; s <= 11; s++) begin
      live[s] = track_live_q[s] && !(cancel && s <= 3);
      stale[s] = track_stale_q[s];
      conn[s] = track_conn_q[s];
    end
  end

  // The first beat passed again after an overflow resumes a beat whose earlier pass is still ahead
  always_comb begin
    resume[0] = issue && replay && replay_resume_q;
    for (int s = 1; s <= 5; s++) begin
      resume[s] = track_resume_q[s];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || net_down) begin
      track_live_q <= '0;
      track_drop_q <= '0;
      track_stale_q <= '0;
      track_resume_q <= '0;
      track_issued_q <= '0;
    end else begin
      for (int s = 1; s <= 11; s++) begin
        logic l;
        logic dr;
        logic st;
        l = live[s - 1];
        st = stale[s - 1];
        // A resumed pass is discarded but never counted. Its beat was partly parsed by the earlier
        // pass, or was already counted when that pass was dropped.
        if (s == 1) begin
          dr = issue && !head_open && !resume[0];
        end else begin
          dr = track_drop_q[s - 1] && !(cancel && s - 1 <= 3);
        end
        if (error_close && s - 1 <= 5 && conn[s - 1] == error_conn && l && !st) begin
          dr = !resume[s - 1];
          l = 1'b0;
        end
        if (conn_cmd_valid && conn[s - 1] == conn_cmd_conn) begin
          st = 1'b1;
        end
        track_live_q[s] <= l;
        track_drop_q[s] <= dr;
        track_stale_q[s] <= st;
      end
      for (int s = 1; s <= 5; s++) begin
        track_resume_q[s] <= resume[s - 1];
      end
      track_issued_q[1] <= issue;
      for (int s = 2; s <= 3; s++) begin
        track_issued_q[s] <= track_issued_q[s - 1] && !(cancel && s - 1 <= 3);
      end
    end
  end

  always_ff @(posedge clk) begin
    track_conn_q[1] <= head_conn;
    for (int s = 2; s <= 11; s++) begin
      track_conn_q[s] <= track_conn_q[s - 1];
    end
  end

endmodule
