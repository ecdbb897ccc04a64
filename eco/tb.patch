--- a/tb/asity_nto_tb.sv
+++ b/tb/asity_nto_tb.sv
@@ -303,6 +303,7 @@
     int        error_cids[int];
     int        error_resp_toggle = 0;
     bit        b_hold = 0;
+    bit [266:0] scan_frozen;
 
     // AXI bursts as the slave sees them
     burst_t    bursts[$];
@@ -319,7 +320,7 @@
     bit        w_last_shown;
     int        aw_count = 0;
     int        b_count = 0;
-    int        axi_err_count = 0;
+    bit [31:0] axi_err_count = 0;
     longint    confirmed_total = 0;
 
     // Completion and R2T sinks
@@ -431,6 +432,11 @@
 
     task automatic core_sample();
       core_cycle++;
+
+      // the core side has no clock in scan shift while scan_clk is held
+      if (scan_mode)
+        return;
+
       core_rst_samples = core_rst_n ? 0 : core_rst_samples + 1;
       net_rst_samples = net_rst_n ? 0 : net_rst_samples;
       core_run_samples = core_rst_n ? core_run_samples + 1 : 0;
@@ -803,7 +809,7 @@
       b_presenting = 0;
       b_count++;
       if (b_current.resp != 0) begin
-        axi_err_count++;
+        axi_err_count = counted(C_AXI_WRITE_ERR, axi_err_count);
         model.write_error(b_current.cid);
       end
       confirmed_total += b_current.bytes;
@@ -977,6 +983,14 @@
     task automatic net_sample();
       net_rst_samples = net_rst_n ? 0 : net_rst_samples + 1;
 
+      // scan_clk is held in scan shift, so no net-side register may move
+      if (scan_mode) begin
+        if ({net_rx_ready, net_tx_valid, net_tx_data, net_tx_conn, net_tx_last} !== scan_frozen)
+          fail($sformatf("net side moved in scan shift with scan_clk held: net_tx_valid %b net_tx_last %b",
+                         net_tx_valid, net_tx_last));
+        return;
+      end
+
       if (checks_on) begin
         if (!net_rst_n) begin
           if (net_rx_valid && net_rx_ready)
@@ -1355,7 +1369,7 @@
     // ------------------------------------------------------------------------
     // Counters
 
-    function automatic longint unsigned expected_counter(int index);
+    function automatic bit [31:0] expected_counter(int index);
       case (index)
         C_AXI_BURSTS:    return aw_count - aw_count_base;
         C_AXI_WRITE_ERR: return axi_err_count;
@@ -1376,10 +1390,10 @@
           busy = value;
         else if (i == C_TX_ROOM)
           room = value;
-        else if (value !== 32'(expected_counter(i)))
+        else if (value !== expected_counter(i))
           fail($sformatf("counter %s reads %0d, expected %0d", counter_name(i), value, expected_counter(i)));
       end
-      if (sanity && busy < 32'(model.counter[C_RX_BEATS]))
+      if (sanity && busy < model.counter[C_RX_BEATS])
         fail($sformatf("RX_BUSY %0d below RX_BEATS %0d", busy, model.counter[C_RX_BEATS]));
       if (sanity && room < 32'(tx_beat_count))
         fail($sformatf("TX_ROOM %0d below TX_BEATS %0d", room, tx_beat_count));
@@ -1719,6 +1733,22 @@
       end
     endtask
 
+    // Counter rule of the model against the register map
+
+    task automatic check_counter_rule();
+      for (int i = 0; i < COUNTERS; i++) begin
+        bit [11:0] addr = REG_COUNTERS + 4 * i;
+        bit        error = addr inside {12'h10C, 12'h110, 12'h114, 12'h118, 12'h120, 12'h13C, 12'h140, 12'h144};
+        bit [31:0] top = error ? 32'hFFFF_FFFF : 32'h0;
+        bit [31:0] value = counted(i, counted(i, 32'hFFFF_FFFE));
+        if (counted(i, 32'h0) != 32'h1)
+          fail($sformatf("counter %s does not count up from 0 in the model", counter_name(i)));
+        if (value != top)
+          fail($sformatf("counter %s goes from 0xfffffffe to 0x%08h in two events in the model, expected 0x%08h",
+                         counter_name(i), value, top));
+      end
+    endtask
+
     // Appends a command's remaining buffer as C2HData PDUs of the given size
     function automatic void fill_command(int cid, int size, bit success, bit with_r2t = 0);
       int conn = cmd_conn[cid];
@@ -2081,6 +2111,29 @@
       int b = 61;
       int lengths[3] = '{10, 1, 3};
 
+      // a completion still owed its write response is lost with the reset
+      open_conn(a, 0, 0);
+      issue(a, 290, 4096);
+      wait_capsules();
+      b_hold = 1;
+      append(a, next_c2h(290, 64, 1, 1));
+      emit_segment(a, 4096);
+      begin
+        int start = core_cycle;
+        while (b_queue.size() == 0 && core_cycle - start < 500)
+          @(posedge core_clk);
+        if (b_queue.size() == 0)
+          fail("write of command 290 did not close");
+      end
+      wait_cycles(20);
+      hold_sources(1);
+      assert_core_reset();
+      b_hold = 0;
+      repeat (4) @(negedge core_clk);
+      release_core_reset();
+      hold_sources(0);
+      drain();
+
       foreach (lengths[round]) begin
         int cid = 300 + 40 * round;
 
@@ -2141,6 +2194,38 @@
         drain();
         check_counters();
       end
+
+      // scan shift with scan_clk held, entered while a capsule waits at net_tx
+      net_tx_ready_pct = 0;
+      issue(a, 420, 4096);
+      begin
+        int start = core_cycle;
+        while (net_tx_valid !== 1'b1 && core_cycle - start < 500)
+          @(posedge core_clk);
+        if (net_tx_valid !== 1'b1)
+          fail("capsule of command 420 did not reach net_tx");
+      end
+      wait_cycles(40);
+      hold_sources(1);
+
+      // Both clock legs must be low when scan_mode changes, to avoid an edge on either root. Scan shift
+      // is left under a core reset, because cfg_clk can rise there and the reset holds the cfg side.
+      do @(negedge core_clk); while (net_clk !== 1'b0);
+      scan_frozen = {net_rx_ready, net_tx_valid, net_tx_data, net_tx_conn, net_tx_last};
+      scan_mode = 1;
+      net_tx_ready_pct = 100;
+      repeat (24) @(negedge net_clk);
+      net_tx_ready_pct = 0;
+      @(negedge net_clk);
+      assert_core_reset();
+      while (net_clk !== 1'b0)
+        @(negedge core_clk);
+      scan_mode = 0;
+      repeat (4) @(negedge core_clk);
+      release_core_reset();
+      hold_sources(0);
+      drain();
+      expect_reg(REG_STATUS, 32'hE);
     endtask
 
     // ------------------------------------------------------------------------
@@ -2541,9 +2626,10 @@
         interleave(24, 24);
         drain();
       end
-      check_conn(first);
-      check_conn(first + 5);
-      check_conn(140);
+
+      // whole connection table after the faults
+      for (int c = 0; c < CONNECTIONS; c++)
+        check_conn(c);
       open_conn(first, 0, 0);
       append(first, r2t(77, 0));
       emit_segment(first, 64);
@@ -2588,6 +2674,52 @@
       interleave(32, 700);
       drain();
 
+      // two context faults in one beat, which RX_PDU_ERR counts in one cycle
+      open_conn(133, 0, 0);
+      append(133, c2h_data(300, 0, random_bytes(17), 0, 0));
+      append(133, c2h_data(301, 0, random_bytes(1), 0, 0));
+      append(133, c2h_data(302, 0, random_bytes(1), 0, 0));
+      emit_segment(133, streams[133].size());
+      drain();
+
+      // an open command restarts the stream even where the connection stopped inside a header
+      open_conn(185, 0, 0);
+      begin
+        bytes_t cut = capsule_resp(700, 0);
+        cut = cut[0:15];
+        append(185, cut);
+      end
+      emit_segment(185, 16);
+      drain();
+      open_conn(185, 0, 0);
+      append(185, capsule_resp(701, 0));
+      append(185, capsule_resp(702, 0));
+      emit_segment(185, 48);
+      drain();
+
+      // Replayed beats of two connections with different data digests, one beat each in turn. One
+      // beat between the two halves shifts them by one place in the four-entry replay queue.
+      open_conn(134, 0, 1);
+      open_conn(135, 0, 0);
+      issue(134, 48, 512);
+      wait_capsules();
+      fill_command(48, 4, 1);
+      for (int i = 0; i < 64; i++) begin
+        append(135, skipped_pdu(8'h0C, rand_range(8, 23)));
+        append(135, capsule_resp(rand_range(512, 9999), 0));
+      end
+      for (int half = 0; half < 2; half++) begin
+        for (int i = 0; i < 32; i++) begin
+          emit_segment(134, 32);
+          emit_segment(135, 32);
+        end
+        if (half == 0)
+          emit_segment(134, 32);
+      end
+      emit_segment(134, streams[134].size());
+      emit_segment(135, streams[135].size());
+      drain();
+
       // submission and H2C data faults
       push_sqe(130, sqe(600, allocate(512), 512));
       sqe_queue.push_back(sqe_queue[$]);
@@ -2895,6 +3027,7 @@
       end
     join_none
     bench.check_crc_vectors();
+    bench.check_counter_rule();
     bench.start_run();
     case (test_name)
       "workload":    bench.run_workload();
--- a/tb/nto_ref_model.sv
+++ b/tb/nto_ref_model.sv
@@ -76,6 +76,16 @@
     return names[index];
   endfunction
 
+  // The eight error counters stop at all ones, the other ten wrap
+  function automatic bit saturates(int index);
+    return index inside {C_RX_HDGST_ERR, C_RX_DDGST_ERR, C_RX_PDU_ERR, C_RX_DROPPED, C_AXI_WRITE_ERR,
+                         C_TX_DISCARDED, C_TX_SQE_ERR, C_TX_FRAMING_ERR};
+  endfunction
+
+  function automatic bit [31:0] counted(int index, bit [31:0] value);
+    return (saturates(index) && value == 32'hFFFF_FFFF) ? value : value + 32'd1;
+  endfunction
+
   // CRC32C, reflected, one byte at a time
   function automatic bit [31:0] crc32c_next(bit [31:0] state, u8 value);
     bit [31:0] c;
@@ -186,7 +196,7 @@
     tx_pdu    h2c_q[$];
 
     // Counters the model can predict
-    longint unsigned counter[COUNTERS];
+    bit [31:0] counter[COUNTERS];
 
     // Expected host memory, by 32-byte line
     bit [255:0] line_data[longint unsigned];
@@ -283,6 +293,10 @@
       counter[index] = 0;
     endfunction
 
+    function void count(int index);
+      counter[index] = counted(index, counter[index]);
+    endfunction
+
     // Registers
 
     function void conn_cmd(bit [31:0] value);
@@ -366,9 +380,9 @@
     endfunction
 
     function void rx_beat(int c, bit [255:0] data, int bytes, int seq);
-      counter[C_RX_BEATS]++;
+      count(C_RX_BEATS);
       if (!conn_open[c]) begin
-        counter[C_RX_DROPPED]++;
+        count(C_RX_DROPPED);
         return;
       end
       beat_placed = 0;
@@ -455,7 +469,7 @@
       if (digest_bad) begin
         bit [127:0] report = '0;
         report[8:0] = cid[8:0];
-        counter[C_RX_DDGST_ERR]++;
+        count(C_RX_DDGST_ERR);
         push_cpl(c, ST_DDGST_ERR, report, -1, seq, seq);
       end else if (place_ok[c] && pdu_complete[c]) begin
         bit [127:0] cqe = '0;
@@ -484,7 +498,7 @@
         for (int i = 0; i < 24; i++)
           covered.push_back(head[c][i]);
         if (crc32c(covered) != got) begin
-          counter[C_RX_HDGST_ERR]++;
+          count(C_RX_HDGST_ERR);
           push_cpl(c, ST_HDGST_ERR, head_bytes(c, 0), -1, seq, seq);
           fail_connection(c);
           return;
@@ -511,13 +525,13 @@
       if (kind == PDU_TERMREQ && plen > 152)
         bad = 1;
       if (bad) begin
-        counter[C_RX_PDU_ERR]++;
+        count(C_RX_PDU_ERR);
         push_cpl(c, ST_FORMAT_ERR, head_bytes(c, 0), -1, report_lo, seq);
         fail_connection(c);
         return;
       end
 
-      counter[C_RX_PDUS]++;
+      count(C_RX_PDUS);
       case (kind)
         PDU_CAPSULE_RESP: begin
           int cid = field16(c, 20);
@@ -542,7 +556,7 @@
           place_ok[c] = cid < CONTEXTS && ctx_valid[cid] && ctx_owner[cid] == c &&
                         datao + datal <= ctx_len[cid];
           if (!place_ok[c]) begin
-            counter[C_RX_PDU_ERR]++;
+            count(C_RX_PDU_ERR);
             push_cpl(c, ST_CTX_ERR, head_bytes(c, 8), -1, seq, seq);
           end else begin
             place_addr[c] = ctx_addr[cid] + datao;
@@ -654,12 +668,12 @@
     function void sqe_beat(bit [255:0] data, int conn, bit first);
       if (first) begin
         if (sqe_half)
-          counter[C_TX_DISCARDED]++;
+          count(C_TX_DISCARDED);
         sqe_half = 1;
         sqe_low = data;
         sqe_conn = conn;
       end else if (!sqe_half) begin
-        counter[C_TX_DISCARDED]++;
+        count(C_TX_DISCARDED);
       end else begin
         build_capsule({data, sqe_low});
         sqe_half = 0;
@@ -690,10 +704,10 @@
       if (!conn_open[c])
         pdu.others.push_back(capsule_pdu(sqe, c, !conn_hd[c]));
       capsule_q.push_back(pdu);
-      counter[C_TX_CAPSULES]++;
+      count(C_TX_CAPSULES);
 
       if (cid >= CONTEXTS || len > 32'hFFFFFF) begin
-        counter[C_TX_SQE_ERR]++;
+        count(C_TX_SQE_ERR);
       end else begin
         ctx_valid[cid] = 1;
         ctx_addr[cid] = addr;
@@ -715,7 +729,7 @@
         txd_known = conn_open[txd_conn];
         txd_bytes.delete();
       end else if (!txd_open) begin
-        counter[C_TX_DISCARDED]++;
+        count(C_TX_DISCARDED);
       end else begin
         for (int i = 0; i < bytes; i++)
           txd_bytes.push_back(data[8*i +: 8]);
@@ -758,9 +772,9 @@
           if (variant != {txd_hd, txd_dd})
             pdu.others.push_back(h2c_pdu(variant[1], variant[0]));
       h2c_q.push_back(pdu);
-      counter[C_TX_H2CDATA]++;
+      count(C_TX_H2CDATA);
       if (txd_bytes.size() != datal)
-        counter[C_TX_FRAMING_ERR]++;
+        count(C_TX_FRAMING_ERR);
       txd_open = 0;
       txd_bytes.delete();
     endfunction
