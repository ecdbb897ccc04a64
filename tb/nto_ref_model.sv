// Transaction-level reference model of Asity-NTO

package nto_ref_model;

  typedef bit [7:0] u8;

  // Completion statuses
  localparam int ST_CQE               = 0;
  localparam int ST_SUCCESS           = 1;
  localparam int ST_ICRESP            = 2;
  localparam int ST_TERMREQ           = 3;
  localparam int ST_UNKNOWN           = 4;
  localparam int ST_HDGST_ERR         = 5;
  localparam int ST_DDGST_ERR         = 6;
  localparam int ST_CTX_ERR           = 7;
  localparam int ST_FORMAT_ERR        = 8;
  localparam int ST_CQE_WRITE_ERR     = 9;
  localparam int ST_SUCCESS_WRITE_ERR = 10;

  // PDU types
  localparam u8 PDU_ICRESP       = 8'h01;
  localparam u8 PDU_TERMREQ      = 8'h03;
  localparam u8 PDU_CAPSULE_CMD  = 8'h04;
  localparam u8 PDU_CAPSULE_RESP = 8'h05;
  localparam u8 PDU_H2C_DATA     = 8'h06;
  localparam u8 PDU_C2H_DATA     = 8'h07;
  localparam u8 PDU_R2T          = 8'h09;

  // Register map
  localparam bit [11:0] REG_ID         = 12'h000;
  localparam bit [11:0] REG_CONFIG     = 12'h004;
  localparam bit [11:0] REG_STATUS     = 12'h008;
  localparam bit [11:0] REG_CONN_CMD   = 12'h010;
  localparam bit [11:0] REG_CONN_QUERY = 12'h014;
  localparam bit [11:0] REG_COUNTERS   = 12'h100;
  localparam bit [31:0] ID_VALUE       = 32'h4E544F01;

  // Counters, at REG_COUNTERS + 4 * index
  localparam int C_RX_BEATS       = 0;
  localparam int C_RX_BUSY        = 1;
  localparam int C_RX_PDUS        = 2;
  localparam int C_RX_HDGST_ERR   = 3;
  localparam int C_RX_DDGST_ERR   = 4;
  localparam int C_RX_PDU_ERR     = 5;
  localparam int C_RX_DROPPED     = 6;
  localparam int C_AXI_BURSTS     = 7;
  localparam int C_AXI_WRITE_ERR  = 8;
  localparam int C_CPL_COUNT      = 9;
  localparam int C_R2T_COUNT      = 10;
  localparam int C_TX_BEATS       = 11;
  localparam int C_TX_ROOM        = 12;
  localparam int C_TX_CAPSULES    = 13;
  localparam int C_TX_H2CDATA     = 14;
  localparam int C_TX_DISCARDED   = 15;
  localparam int C_TX_SQE_ERR     = 16;
  localparam int C_TX_FRAMING_ERR = 17;
  localparam int COUNTERS         = 18;

  localparam int CONNECTIONS = 256;
  localparam int CONTEXTS    = 512;
  localparam int MAX_PLEN    = 1048575;
  localparam int NEVER       = 32'h7FFFFFFF;

  // Receive parse phases
  localparam int PH_HEAD  = 0;
  localparam int PH_SKIP  = 1;
  localparam int PH_PAD   = 2;
  localparam int PH_DATA  = 3;
  localparam int PH_DDGST = 4;

  // Kinds of older byte values
  localparam bit [1:0] OLDER_PLAIN = 2'd0;
  localparam bit [1:0] OLDER_HELD  = 2'd1;
  localparam bit [1:0] OLDER_LOST  = 2'd2;
  localparam bit [1:0] OLDER_TAKEN = 2'd3;

  function automatic string counter_name(int index);
    string names[COUNTERS] = '{"RX_BEATS", "RX_BUSY", "RX_PDUS", "RX_HDGST_ERR", "RX_DDGST_ERR",
                               "RX_PDU_ERR", "RX_DROPPED", "AXI_BURSTS", "AXI_WRITE_ERR", "CPL_COUNT",
                               "R2T_COUNT", "TX_BEATS", "TX_ROOM", "TX_CAPSULES", "TX_H2CDATA",
                               "TX_DISCARDED", "TX_SQE_ERR", "TX_FRAMING_ERR"};
    return names[index];
  endfunction

  // The eight error counters stop at all ones, the other ten wrap
  function automatic bit saturates(int index);
    return index inside {C_RX_HDGST_ERR, C_RX_DDGST_ERR, C_RX_PDU_ERR, C_RX_DROPPED, C_AXI_WRITE_ERR,
                         C_TX_DISCARDED, C_TX_SQE_ERR, C_TX_FRAMING_ERR};
  endfunction

  function automatic bit [31:0] counted(int index, bit [31:0] value);
    return (saturates(index) && value == 32'hFFFF_FFFF) ? value : value + 32'd1;
  endfunction

  // CRC32C, reflected, one byte at a time
  function automatic bit [31:0] crc32c_next(bit [31:0] state, u8 value);
    bit [31:0] c;
    c = state ^ {24'd0, value};
    for (int i = 0; i < 8; i++)
      c = c[0] ? ((c >> 1) ^ 32'h82F63B78) : (c >> 1);
    return c;
  endfunction

  function automatic bit [31:0] crc32c(u8 bytes[$]);
    bit [31:0] c = 32'hFFFFFFFF;
    foreach (bytes[i])
      c = crc32c_next(c, bytes[i]);
    return ~c;
  endfunction

  // Little-endian field helpers
  function automatic void put16(ref u8 bytes[$], input int at, input bit [15:0] value);
    bytes[at]     = value[7:0];
    bytes[at + 1] = value[15:8];
  endfunction

  function automatic void put32(ref u8 bytes[$], input int at, input bit [31:0] value);
    for (int i = 0; i < 4; i++)
      bytes[at + i] = value[8*i +: 8];
  endfunction

  function automatic void append32(ref u8 bytes[$], input bit [31:0] value);
    for (int i = 0; i < 4; i++)
      bytes.push_back(value[8*i +: 8]);
  endfunction

  class cpl_entry;
    int          conn;
    int          status;
    bit [127:0]  data;
    int          cid = -1;
    int          lo;
    int          hi;
    longint      need;
    bit          optional = 0;
  endclass

  class r2t_entry;
    int          conn;
    bit [127:0]  data;
    int          lo;
    int          hi;
    bit          optional = 0;
  endclass

  // A placed C2HData: the beats of its header end and of its first data byte
  class c2h_start;
    int              conn;
    int              head_seq;
    int              data_seq = -1;
    longint unsigned first_addr;
  endclass

  class tx_pdu;
    int    conn;
    bit    capsule;
    u8     bytes[$];
    tx_pdu others[$];
  endclass

  class nto_model;

    // Connection table
    bit conn_open[CONNECTIONS];
    bit conn_hd[CONNECTIONS];
    bit conn_dd[CONNECTIONS];

    // Command contexts
    bit              ctx_valid[CONTEXTS];
    longint unsigned ctx_addr[CONTEXTS];
    longint unsigned ctx_len[CONTEXTS];
    int              ctx_owner[CONTEXTS];
    bit              ctx_write_err[CONTEXTS];
    longint          placed_total;
    longint          pdu_need[CONNECTIONS];

    // Receive parse state
    int              phase[CONNECTIONS];
    u8               head[CONNECTIONS][28];
    int              head_count[CONNECTIONS];
    int              window[CONNECTIONS];
    int              seq7[CONNECTIONS];
    int              seq15[CONNECTIONS];
    int              left[CONNECTIONS];
    int              pad_left[CONNECTIONS];
    bit [31:0]       data_crc[CONNECTIONS];
    bit [31:0]       digest_got[CONNECTIONS];
    int              digest_count[CONNECTIONS];
    bit              place_ok[CONNECTIONS];
    longint unsigned place_addr[CONNECTIONS];
    int              pdu_cid[CONNECTIONS];
    longint unsigned pdu_first[CONNECTIONS];
    c2h_start        open_start[CONNECTIONS];
    bit              beat_placed;
    longint unsigned beat_last_addr;
    bit              pdu_complete[CONNECTIONS];
    cpl_entry        open_report[CONNECTIONS];

    // Expected outputs
    cpl_entry cpl_q[$];
    r2t_entry r2t_q[$];
    tx_pdu    capsule_q[$];
    tx_pdu    h2c_q[$];

    // Counters the model can predict
    bit [31:0] counter[COUNTERS];

    // Expected host memory, by 32-byte line
    bit [255:0] line_data[longint unsigned];
    bit [31:0]  line_expect[longint unsigned];
    bit [31:0]  line_optional[longint unsigned];
    bit [31:0]  line_written[longint unsigned];
    bit [31:0][15:0] line_cid[longint unsigned];
    longint     pending_bytes;

    // Older values of bytes placed again before they were written, oldest first.
    // A held value may still be written after the newer ones, and is taken as
    // written once the newest is. A lost value is a held byte whose connection
    // closed or was reset.
    typedef struct packed {
      bit [15:0] cid;
      u8         value;
      bit [1:0]  kind;
      bit [7:0]  conn;
    } older_t;
    older_t     byte_older[longint unsigned][$];

    // Runs of beats and held words. When a run ends inside a C2HData's data,
    // the unwritten bytes of its partial last line may be held until the
    // connection's next beat. held_mask marks them per connection, line_lost
    // the bytes that a close or reset left unwritten, and line_was_held every
    // line that was ever held.
    int              run_conn;
    int              run_beats;
    longint unsigned held_line[CONNECTIONS];
    bit [31:0]       held_mask[CONNECTIONS];
    longint          held_total;
    longint          lost_total;
    bit [31:0]       line_held[longint unsigned];
    bit [31:0]       line_lost[longint unsigned];
    bit [31:0][7:0]  line_holder[longint unsigned];
    bit              line_was_held[longint unsigned];

    // Where a write burst may end early: a PDU's last data byte, the last data
    // byte of a PDU in a receive beat, and a PDU's first data byte
    bit [31:0]  line_pdu_end[longint unsigned];
    bit [31:0]  line_beat_end[longint unsigned];
    bit [31:0]  line_pdu_first[longint unsigned];
    c2h_start   start_at[longint unsigned];

    // Transmit source state
    bit         sqe_half;
    bit [255:0] sqe_low;
    int         sqe_conn;
    bit         txd_open;
    int         txd_conn;
    bit [255:0] txd_desc;
    bit         txd_hd;
    bit         txd_dd;
    bit         txd_known;
    u8          txd_bytes[$];

    function new();
      reset_all();
      pending_bytes = 0;
    endfunction

    // Resets

    function void reset_receive_state();
      for (int c = 0; c < CONNECTIONS; c++) begin
        conn_open[c] = 0;
        conn_hd[c] = 0;
        conn_dd[c] = 0;
        restart(c);
      end
      for (int i = 0; i < CONTEXTS; i++) begin
        ctx_valid[i] = 0;
        ctx_write_err[i] = 0;
      end
      placed_total = 0;
      held_total = 0;
      lost_total = 0;
      run_conn = -1;
      run_beats = 0;
    endfunction

    function void reset_transmit_state();
      sqe_half = 0;
      txd_open = 0;
      txd_bytes.delete();
      capsule_q.delete();
      h2c_q.delete();
    endfunction

    function void reset_all();
      reset_receive_state();
      reset_transmit_state();
      cpl_q.delete();
      r2t_q.delete();
      for (int i = 0; i < COUNTERS; i++)
        counter[i] = 0;
    endfunction

    // A core reset loses every queued entry and every byte not yet written.
    function void core_reset();
      reset_all();
      pending_bytes = 0;
      foreach (line_expect[line]) begin
        line_expect[line] &= line_written[line];
        line_optional[line] &= line_written[line];
        line_held[line] = '0;
        line_lost[line] = '0;
      end
      byte_older.delete();
    endfunction

    // A net reset lets queued entries and issued bursts finish, so what is
    // pending may or may not still come out.
    function void net_reset();
      reset_receive_state();
      reset_transmit_state();
      foreach (cpl_q[i])
        cpl_q[i].optional = 1;
      foreach (r2t_q[i])
        r2t_q[i].optional = 1;
      foreach (line_expect[line]) begin
        line_optional[line] |= line_expect[line] & ~line_written[line];
        line_beat_end[line] |= line_expect[line] & ~line_written[line];
        line_held[line] = '0;
        line_lost[line] = '0;
      end
      foreach (byte_older[addr])
        for (int i = 0; i < byte_older[addr].size(); i++)
          if (byte_older[addr][i].kind == OLDER_LOST)
            byte_older[addr][i].kind = OLDER_PLAIN;
      pending_bytes = 0;
    endfunction

    function void clear_counter(int index);
      counter[index] = 0;
    endfunction

    function void count(int index);
      counter[index] = counted(index, counter[index]);
    endfunction

    // Registers

    function void conn_cmd(bit [31:0] value);
      int c = value[7:0];
      if (value[8]) begin
        conn_open[c] = 1;
        conn_hd[c] = value[9];
        conn_dd[c] = value[10];
        restart(c);
      end else begin
        conn_open[c] = 0;
        restart(c);
      end
    endfunction

    function bit [31:0] conn_query(int c);
      return {21'd0, conn_dd[c], conn_hd[c], conn_open[c], c[7:0]};
    endfunction

    // Receive

    function void restart(int c);
      drop_word(c);
      phase[c] = PH_HEAD;
      head_count[c] = 0;
      open_report[c] = null;
      open_start[c] = null;
    endfunction

    // Held words

    // End of a run
    function void next_run(int c);
      if (c == run_conn) begin
        run_beats++;
        return;
      end
      if (run_conn >= 0 && run_beats >= 2)
        hold_word(run_conn);
      run_conn = c;
      run_beats = 1;
    endfunction

    // Possibly held bytes at a run's end. Older values of the same PDU that
    // the line held before and that later payload covered stay held with it.
    function void hold_word(int c);
      longint unsigned line = place_addr[c] >> 5;
      int              stop = place_addr[c][4:0];
      if (!conn_open[c] || phase[c] != PH_DATA || !place_ok[c] || stop == 0
          || ((pdu_first[c] >> 5) == line && pdu_first[c][4:0] != 5'd0))
        return;
      release_word(c);
      held_line[c] = line;
      for (int lane = 0; lane < stop; lane++) begin
        longint unsigned addr = (line << 5) + lane;
        if (line_cid[line][lane] == 16'(pdu_cid[c]) && !line_written[line][lane] && !line_optional[line][lane]) begin
          line_optional[line][lane] = 1;
          line_held[line][lane] = 1;
          line_holder[line][lane] = 8'(c);
          held_mask[c][lane] = 1;
          pending_bytes--;
        end else if (byte_older.exists(addr)) begin
          for (int i = 0; i < byte_older[addr].size(); i++)
            if (byte_older[addr][i].kind == OLDER_HELD && byte_older[addr][i].conn == c &&
                byte_older[addr][i].cid == 16'(pdu_cid[c]))
              held_mask[c][lane] = 1;
        end
      end
      held_total += $countones(held_mask[c]);
      if (held_mask[c] != 0)
        line_was_held[line] = 1;
    endfunction

    // Held bytes due again
    function void release_word(int c);
      longint unsigned line = held_line[c];
      if (held_mask[c] == 0)
        return;
      for (int lane = 0; lane < 32; lane++)
        if (held_mask[c][lane] && line_held[line][lane] && line_holder[line][lane] == c) begin
          line_held[line][lane] = 0;
          line_optional[line][lane] = 0;
          pending_bytes++;
        end
      held_total -= $countones(held_mask[c]);
      held_mask[c] = '0;
    endfunction

    // Held bytes lost to a close or reset
    function void drop_word(int c);
      longint unsigned line = held_line[c];
      if (held_mask[c] == 0)
        return;
      for (int lane = 0; lane < 32; lane++) begin
        longint unsigned addr = (line << 5) + lane;
        if (!held_mask[c][lane])
          continue;
        lost_total++;
        if (line_held[line][lane] && line_holder[line][lane] == c) begin
          line_held[line][lane] = 0;
          line_lost[line][lane] = 1;
        end else if (byte_older.exists(addr)) begin
          for (int i = byte_older[addr].size() - 1; i >= 0; i--)
            if (byte_older[addr][i].kind == OLDER_HELD && byte_older[addr][i].conn == c &&
                byte_older[addr][i].cid == 16'(pdu_cid[c])) begin
              byte_older[addr][i].kind = OLDER_LOST;
              break;
            end
        end
      end
      held_total -= $countones(held_mask[c]);
      held_mask[c] = '0;
    endfunction

    // Held byte written or passed over
    function void unhold(int c, longint unsigned line, int lane);
      if (held_mask[c][lane] && held_line[c] == line) begin
        held_mask[c][lane] = 0;
        held_total--;
      end
    endfunction

    // Bytes a completion of connection c need not wait for
    function longint held_elsewhere(int c);
      return held_total - $countones(held_mask[c]) + lost_total;
    endfunction

    function int field16(int c, int at);
      return {head[c][at + 1], head[c][at]};
    endfunction

    function longint unsigned field32(int c, int at);
      return {head[c][at + 3], head[c][at + 2], head[c][at + 1], head[c][at]};
    endfunction

    // Sixteen header bytes from first. A PDU shorter than 16 bytes reports
    // zeros past its end, though never within its 8-byte common header.
    function bit [127:0] head_bytes(int c, int first);
      bit [127:0]      value = '0;
      longint unsigned plen = field32(c, 4);
      longint unsigned valid = (plen < 8) ? 8 : plen;
      for (int i = 0; i < 16; i++)
        if (first + i < head_count[c] && first + i < valid)
          value[8*i +: 8] = head[c][first + i];
      return value;
    endfunction

    function bit digest_type(u8 kind);
      return kind == PDU_CAPSULE_RESP || kind == PDU_C2H_DATA || kind == PDU_R2T;
    endfunction

    function int head_window(int c);
      longint unsigned plen = field32(c, 4);
      if (digest_type(head[c][0]) && conn_hd[c])
        return 28;
      if (plen < 8)
        return 8;
      if (plen < 24)
        return int'(plen);
      return 24;
    endfunction

    function void push_cpl(int c, int status, bit [127:0] data, int cid, int lo, int hi);
      cpl_entry entry = new;
      entry.conn = c;
      entry.status = status;
      entry.data = data;
      entry.cid = cid;
      entry.lo = lo;
      entry.hi = hi;
      entry.need = (status == ST_SUCCESS) ? placed_total - held_elsewhere(c) : pdu_need[c];
      cpl_q.push_back(entry);
      if (hi == NEVER)
        open_report[c] = entry;
    endfunction

    function void fail_connection(int c);
      conn_open[c] = 0;
      restart(c);
    endfunction

    function void rx_beat(int c, bit [255:0] data, int bytes, int seq);
      count(C_RX_BEATS);
      next_run(c);
      if (!conn_open[c]) begin
        count(C_RX_DROPPED);
        return;
      end
      release_word(c);
      beat_placed = 0;
      for (int i = 0; i < bytes; i++) begin
        if (!conn_open[c])
          break;
        rx_byte(c, data[8*i +: 8], seq);
      end
      if (beat_placed)
        line_beat_end[beat_last_addr >> 5][beat_last_addr[4:0]] = 1;
    endfunction

    function void rx_byte(int c, u8 value, int seq);
      case (phase[c])
        PH_HEAD: begin
          if (head_count[c] == 0)
            pdu_need[c] = placed_total - held_elsewhere(c);
          head[c][head_count[c]] = value;
          if (head_count[c] == 7) begin
            seq7[c] = seq;
            window[c] = head_window(c);
          end
          if (head_count[c] == 15)
            seq15[c] = seq;
          head_count[c]++;
          if (head_count[c] >= 8 && head_count[c] == window[c])
            decide(c, seq);
        end
        PH_SKIP: begin
          left[c]--;
          if (left[c] == 0)
            end_skip(c, seq);
        end
        PH_PAD: begin
          pad_left[c]--;
          if (pad_left[c] == 0)
            phase[c] = (left[c] > 0) ? PH_DATA : PH_DDGST;
        end
        PH_DATA: begin
          if (place_ok[c]) begin
            longint unsigned addr = place_addr[c];
            expect_byte(addr, value, pdu_cid[c]);
            if (open_start[c] != null) begin
              open_start[c].data_seq = seq;
              line_pdu_first[addr >> 5][addr[4:0]] = 1;
              start_at[addr] = open_start[c];
              open_start[c] = null;
            end
            if (left[c] == 1)
              line_pdu_end[addr >> 5][addr[4:0]] = 1;
            beat_placed = 1;
            beat_last_addr = addr;
            place_addr[c]++;
            placed_total++;
          end
          data_crc[c] = crc32c_next(data_crc[c], value);
          left[c]--;
          if (left[c] == 0) begin
            if (conn_dd[c]) begin
              phase[c] = PH_DDGST;
              digest_count[c] = 0;
            end else
              end_data(c, seq, 0);
          end
        end
        PH_DDGST: begin
          digest_got[c][8*digest_count[c] +: 8] = value;
          digest_count[c]++;
          if (digest_count[c] == 4)
            end_data(c, seq, digest_got[c] != ~data_crc[c]);
        end
        default: ;
      endcase
    endfunction

    function void end_skip(int c, int seq);
      if (open_report[c] != null)
        open_report[c].hi = seq;
      restart(c);
    endfunction

    function void end_data(int c, int seq, bit digest_bad);
      int cid = pdu_cid[c];
      if (digest_bad) begin
        bit [127:0] report = '0;
        report[8:0] = cid[8:0];
        count(C_RX_DDGST_ERR);
        push_cpl(c, ST_DDGST_ERR, report, -1, seq, seq);
      end else if (place_ok[c] && pdu_complete[c]) begin
        bit [127:0] cqe = '0;
        cqe[111:96] = cid[15:0];
        push_cpl(c, ST_SUCCESS, cqe, cid, seq, seq);
        ctx_valid[cid] = 0;
      end
      restart(c);
    endfunction

    function void decide(int c, int seq);
      u8               kind   = head[c][0];
      u8               flags  = head[c][1];
      int              hlen   = head[c][2];
      int              pdo    = head[c][3];
      longint unsigned plen   = field32(c, 4);
      int              hd     = conn_hd[c] ? 4 : 0;
      int              dd     = conn_dd[c] ? 4 : 0;
      int              report_lo = (window[c] >= 16) ? seq15[c] : seq7[c];
      bit              bad;

      // Header digest, ahead of every other rule
      if (digest_type(kind) && conn_hd[c]) begin
        u8 covered[$];
        bit [31:0] got = field32(c, 24);
        for (int i = 0; i < 24; i++)
          covered.push_back(head[c][i]);
        if (crc32c(covered) != got) begin
          count(C_RX_HDGST_ERR);
          push_cpl(c, ST_HDGST_ERR, head_bytes(c, 0), -1, seq, seq);
          fail_connection(c);
          return;
        end
      end

      // Format rules
      bad = plen < 8 || plen > MAX_PLEN;
      if ((kind == PDU_TERMREQ || digest_type(kind)) && hlen != 24)
        bad = 1;
      if (kind == PDU_ICRESP && (hlen != 128 || plen != 128))
        bad = 1;
      if (digest_type(kind) && flags[0] != conn_hd[c])
        bad = 1;
      if (kind == PDU_C2H_DATA && flags[1] != conn_dd[c])
        bad = 1;
      if ((kind == PDU_CAPSULE_RESP || kind == PDU_R2T) && plen != 24 + hd)
        bad = 1;
      if (kind == PDU_C2H_DATA) begin
        longint unsigned datal = field32(c, 16);
        if (datal == 0 || pdo < 24 + hd || plen != pdo + datal + dd)
          bad = 1;
      end
      if (kind == PDU_TERMREQ && plen > 152)
        bad = 1;
      if (bad) begin
        count(C_RX_PDU_ERR);
        push_cpl(c, ST_FORMAT_ERR, head_bytes(c, 0), -1, report_lo, seq);
        fail_connection(c);
        return;
      end

      count(C_RX_PDUS);
      case (kind)
        PDU_CAPSULE_RESP: begin
          int cid = field16(c, 20);
          push_cpl(c, ST_CQE, head_bytes(c, 8), (cid < CONTEXTS) ? cid : -1, seq, seq);
          if (cid < CONTEXTS)
            ctx_valid[cid] = 0;
          restart(c);
        end
        PDU_R2T: begin
          r2t_entry entry = new;
          entry.conn = c;
          entry.data = head_bytes(c, 8);
          entry.lo = seq;
          entry.hi = seq;
          r2t_q.push_back(entry);
          restart(c);
        end
        PDU_C2H_DATA: begin
          int              cid   = field16(c, 8);
          longint unsigned datao = field32(c, 12);
          longint unsigned datal = field32(c, 16);
          place_ok[c] = cid < CONTEXTS && ctx_valid[cid] && ctx_owner[cid] == c &&
                        datao + datal <= ctx_len[cid];
          if (!place_ok[c]) begin
            count(C_RX_PDU_ERR);
            push_cpl(c, ST_CTX_ERR, head_bytes(c, 8), -1, seq, seq);
          end else begin
            place_addr[c] = ctx_addr[cid] + datao;
            pdu_first[c] = place_addr[c];
            open_start[c] = new;
            open_start[c].conn = c;
            open_start[c].head_seq = seq;
            open_start[c].first_addr = place_addr[c];
          end
          pdu_cid[c] = cid;
          pdu_complete[c] = flags[2] && flags[3];
          left[c] = int'(datal);
          pad_left[c] = pdo - window[c];
          data_crc[c] = 32'hFFFFFFFF;
          digest_count[c] = 0;
          phase[c] = (pad_left[c] > 0) ? PH_PAD : PH_DATA;
        end
        default: begin
          int status = (kind == PDU_ICRESP) ? ST_ICRESP : (kind == PDU_TERMREQ) ? ST_TERMREQ : ST_UNKNOWN;
          longint unsigned rest = plen - window[c];
          push_cpl(c, status, head_bytes(c, 0), -1, report_lo, (rest == 0) ? seq : NEVER);
          if (rest == 0)
            restart(c);
          else begin
            phase[c] = PH_SKIP;
            left[c] = int'(rest);
          end
        end
      endcase
    endfunction

    // Host memory expectation

    function void expect_byte(longint unsigned addr, u8 value, int cid);
      longint unsigned line = addr >> 5;
      int lane = addr[4:0];
      if (!line_expect.exists(line)) begin
        line_data[line] = '0;
        line_expect[line] = '0;
        line_optional[line] = '0;
        line_written[line] = '0;
        line_pdu_end[line] = '0;
        line_beat_end[line] = '0;
        line_pdu_first[line] = '0;
        line_cid[line] = '0;
        line_held[line] = '0;
        line_lost[line] = '0;
        line_holder[line] = '0;
      end
      if (line_expect[line][lane] && !line_written[line][lane]) begin
        bit [1:0] kind = line_held[line][lane] ? OLDER_HELD : line_lost[line][lane] ? OLDER_LOST : OLDER_PLAIN;
        byte_older[addr].push_back('{line_cid[line][lane], line_data[line][8*lane +: 8], kind,
                                     line_holder[line][lane]});
      end
      if (!(line_expect[line][lane] && !line_optional[line][lane] && !line_written[line][lane]))
        pending_bytes++;
      line_data[line][8*lane +: 8] = value;
      line_expect[line][lane] = 1;
      line_optional[line][lane] = 0;
      line_written[line][lane] = 0;
      line_held[line][lane] = 0;
      line_lost[line][lane] = 0;
      line_cid[line][lane] = 16'(cid);
    endfunction

    // Takes the written older value at index taken, or none past the end when
    // the newest is written, and drops the values ahead of it that can no
    // longer be written. Held values stay, since their order is free, and the
    // newest value counts them. Returns the count of values passed.
    function int pass_older(longint unsigned addr, int taken);
      older_t kept[$];
      int     passed = 0;
      if (!byte_older.exists(addr))
        return 0;
      for (int i = 0; i < byte_older[addr].size(); i++) begin
        older_t entry = byte_older[addr][i];
        if (i == taken)
          continue;
        if (i < taken && entry.kind inside {OLDER_PLAIN, OLDER_LOST}) begin
          passed++;
          if (entry.kind == OLDER_LOST)
            lost_total--;
          continue;
        end
        if (taken == NEVER && entry.kind == OLDER_HELD) begin
          passed++;
          unhold(entry.conn, addr >> 5, addr[4:0]);
          entry.kind = OLDER_TAKEN;
        end
        kept.push_back(entry);
      end
      if (kept.size() == 0)
        byte_older.delete(addr);
      else
        byte_older[addr] = kept;
      return passed;
    endfunction

    // Checks one write beat and returns an empty string or the fault. A byte
    // placed again before it was written may still get an older value, which
    // the newer one must then follow, so memory ends as in receive order.
    // Older values that are passed over are never written, so they count as
    // written bytes of this beat, which keeps the completions' byte counts.
    // A held older value may come before or after the newer ones.
    function string check_write(longint unsigned line, bit [255:0] data, bit [31:0] strobes,
                                output int cid, output int bytes);
      bit [31:0] latest = '0;
      bytes = $countones(strobes);
      cid = -1;
      if (strobes == 0)
        return "";
      if (!line_expect.exists(line))
        return $sformatf("write to 0x%0h strobes %h where no payload is due", line << 5, strobes);
      for (int lane = 0; lane < 32; lane++) begin
        longint unsigned addr = (line << 5) + lane;
        u8               value = data[8*lane +: 8];
        int              older = -1;
        int              owner;
        if (!strobes[lane])
          continue;
        if (!line_expect[line][lane])
          return $sformatf("write to 0x%0h (lane %0d) where no payload is due", addr, lane);
        if (!line_written[line][lane] && value == line_data[line][8*lane +: 8]) begin
          latest[lane] = 1;
          owner = line_cid[line][lane];
          if (line_held[line][lane])
            unhold(line_holder[line][lane], line, lane);
          if (line_lost[line][lane])
            lost_total--;
          line_held[line][lane] = 0;
          line_lost[line][lane] = 0;
          bytes += pass_older(addr, NEVER);
        end else begin
          older_t entry;
          if (byte_older.exists(addr))
            foreach (byte_older[addr][i])
              if (older < 0 && byte_older[addr][i].value == value)
                older = i;
          if (older < 0 && line_written[line][lane])
            return $sformatf("second write to 0x%0h", addr);
          if (older < 0)
            return $sformatf("write to 0x%0h wrote %02h, expected %02h", addr, value, line_data[line][8*lane +: 8]);
          entry = byte_older[addr][older];
          owner = entry.cid;
          if (entry.kind == OLDER_HELD)
            unhold(entry.conn, line, lane);
          if (entry.kind == OLDER_LOST)
            lost_total--;
          if (entry.kind == OLDER_TAKEN)
            bytes--;
          bytes += pass_older(addr, older);
        end
        if (cid >= 0 && owner != cid)
          return $sformatf("write to 0x%0h carries payload of commands %0d and %0d", line << 5, cid, owner);
        cid = owner;
      end
      pending_bytes -= $countones(latest & ~line_optional[line]);
      line_written[line] |= latest;
      return "";
    endfunction

    function longint missing_bytes(output longint unsigned first);
      longint count = 0;
      first = 0;
      foreach (line_expect[line]) begin
        bit [31:0] missing = line_expect[line] & ~line_optional[line] & ~line_written[line];
        if (missing != 0 && count == 0)
          for (int lane = 31; lane >= 0; lane--)
            if (missing[lane])
              first = (line << 5) + lane;
        count += $countones(missing);
      end
      return count;
    endfunction

    function void write_error(int cid);
      if (cid >= 0 && cid < CONTEXTS)
        ctx_write_err[cid] = 1;
    endfunction

    // Status of a CQE or SUCCESS entry when it is presented
    function int take_status(cpl_entry entry);
      int status = entry.status;
      if (entry.cid >= 0 && (status == ST_CQE || status == ST_SUCCESS) && ctx_write_err[entry.cid])
        status = (status == ST_CQE) ? ST_CQE_WRITE_ERR : ST_SUCCESS_WRITE_ERR;
      return status;
    endfunction

    // Transmit

    function void sqe_beat(bit [255:0] data, int conn, bit first);
      if (first) begin
        if (sqe_half)
          count(C_TX_DISCARDED);
        sqe_half = 1;
        sqe_low = data;
        sqe_conn = conn;
      end else if (!sqe_half) begin
        count(C_TX_DISCARDED);
      end else begin
        build_capsule({data, sqe_low});
        sqe_half = 0;
      end
    endfunction

    function tx_pdu capsule_pdu(bit [511:0] sqe, int c, bit hd);
      tx_pdu pdu = new;
      pdu.conn = c;
      pdu.capsule = 1;
      pdu.bytes = '{PDU_CAPSULE_CMD, {7'd0, hd}, 8'd72, 8'd0};
      append32(pdu.bytes, hd ? 76 : 72);
      for (int i = 0; i < 64; i++)
        pdu.bytes.push_back(sqe[8*i +: 8]);
      if (hd)
        append32(pdu.bytes, crc32c(pdu.bytes));
      return pdu;
    endfunction

    // The enables of a closed connection are left open, so either digest choice is taken
    function void build_capsule(bit [511:0] sqe);
      int              c = sqe_conn;
      int              cid = sqe[31:16];
      longint unsigned addr = sqe[255:192];
      longint unsigned len = sqe[287:256];
      tx_pdu           pdu = capsule_pdu(sqe, c, conn_hd[c]);

      if (!conn_open[c])
        pdu.others.push_back(capsule_pdu(sqe, c, !conn_hd[c]));
      capsule_q.push_back(pdu);
      count(C_TX_CAPSULES);

      if (cid >= CONTEXTS || len > 32'hFFFFFF) begin
        count(C_TX_SQE_ERR);
      end else begin
        ctx_valid[cid] = 1;
        ctx_addr[cid] = addr;
        ctx_len[cid] = len;
        ctx_owner[cid] = c;
        ctx_write_err[cid] = 0;
      end
    endfunction

    function void txd_beat(bit [255:0] data, int bytes, bit first, bit last);
      if (first) begin
        if (txd_open)
          finish_h2c();
        txd_open = 1;
        txd_desc = data;
        txd_conn = data[7:0];
        txd_hd = conn_hd[txd_conn];
        txd_dd = conn_dd[txd_conn];
        txd_known = conn_open[txd_conn];
        txd_bytes.delete();
      end else if (!txd_open) begin
        count(C_TX_DISCARDED);
      end else begin
        for (int i = 0; i < bytes; i++)
          txd_bytes.push_back(data[8*i +: 8]);
        if (last)
          finish_h2c();
      end
    endfunction

    function tx_pdu h2c_pdu(bit hd, bit dd);
      tx_pdu           pdu = new;
      longint unsigned datal = txd_desc[103:72];
      int              pdo = hd ? 28 : 24;

      pdu.conn = txd_conn;
      pdu.capsule = 0;
      pdu.bytes = '{PDU_H2C_DATA, {5'd0, txd_desc[104], dd, hd}, 8'd24, pdo[7:0]};
      append32(pdu.bytes, pdo + datal + (dd ? 4 : 0));
      pdu.bytes.push_back(txd_desc[15:8]);
      pdu.bytes.push_back(txd_desc[23:16]);
      pdu.bytes.push_back(txd_desc[31:24]);
      pdu.bytes.push_back(txd_desc[39:32]);
      append32(pdu.bytes, txd_desc[71:40]);
      append32(pdu.bytes, txd_desc[103:72]);
      append32(pdu.bytes, 0);
      if (hd)
        append32(pdu.bytes, crc32c(pdu.bytes));
      foreach (txd_bytes[i])
        pdu.bytes.push_back(txd_bytes[i]);
      if (dd)
        append32(pdu.bytes, crc32c(txd_bytes));
      return pdu;
    endfunction

    function void finish_h2c();
      longint unsigned datal = txd_desc[103:72];
      tx_pdu           pdu = h2c_pdu(txd_hd, txd_dd);

      if (!txd_known)
        for (int variant = 0; variant < 4; variant++)
          if (variant != {txd_hd, txd_dd})
            pdu.others.push_back(h2c_pdu(variant[1], variant[0]));
      h2c_q.push_back(pdu);
      count(C_TX_H2CDATA);
      if (txd_bytes.size() != datal)
        count(C_TX_FRAMING_ERR);
      txd_open = 0;
      txd_bytes.delete();
    endfunction

  endclass

endpackage
