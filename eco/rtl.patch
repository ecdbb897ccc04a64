--- a/rtl/nto_csr.sv
+++ b/rtl/nto_csr.sv
@@ -74,6 +74,11 @@
 
   localparam int COUNTERS = 18;
 
+  // Error counters stop at 0xFFFFFFFF; the others wrap (release 1.1). Bit i is counter i, at
+  // 0x100 + 4 * i: RX_HDGST_ERR, RX_DDGST_ERR, RX_PDU_ERR, RX_DROPPED, AXI_WRITE_ERR,
+  // TX_DISCARDED, TX_SQE_ERR and TX_FRAMING_ERR.
+  localparam logic [COUNTERS-1:0] SATURATES = 18'b11_1000_0001_0111_1000;
+
   localparam logic [31:0] ID_VALUE = 32'h4E544F01;
 
   // read selects, counters follow from READ_COUNTER on
@@ -117,12 +122,15 @@
   logic                apply;
   logic [COUNTERS-1:0][31:0] count_q;
   logic [COUNTERS-1:0][1:0]  increment;
+  logic [COUNTERS-1:0][32:0] count_sum;
   logic [7:0]          query_conn_q;
   logic [READS-1:0][31:0]    read_value;
   logic [31:0]         read_word;
   logic [1:0]          read_increment;
   logic [31:0]         read_word_q;
   logic [1:0]          read_increment_q;
+  logic [32:0]         read_sum;
+  logic                read_saturates;
 
   // address decode
 
@@ -220,14 +228,18 @@
     end
   end
 
-  // Core value and its increment arrive as registers, so the add is the whole crossing path
+  // Core value and its increment arrive as registers, so the add is the whole crossing path. A
+  // saturating counter reads at most 0xFFFFFFFF, as it will hold in the following cycle.
+  assign read_sum = {1'b0, read_word_q} + {31'd0, read_increment_q};
+  assign read_saturates = |(read_select_q[READ_COUNTER +: COUNTERS] & SATURATES);
+
   always_ff @(posedge cfg_clk) begin
     if (csr_arvalid && csr_arready) begin
       read_select_q <= ar_select;
       read_mapped_q <= ar_mapped;
     end
     if (ar_full_q) begin
-      rdata_q <= read_word_q + {30'd0, read_increment_q};
+      rdata_q <= (read_saturates && read_sum[32]) ? 32'hFFFF_FFFF : read_sum[31:0];
     end
   end
 
@@ -290,7 +302,14 @@
     increment[17] = {1'b0, cnt_tx_framing_err};
   end
 
-  // A write clears the count, and the events of the same cycle are still added
+  always_comb begin
+    for (int i = 0; i < COUNTERS; i++) begin
+      count_sum[i] = {1'b0, count_q[i]} + {31'd0, increment[i]};
+    end
+  end
+
+  // A write clears the count, and the events of the same cycle are still added. A saturating
+  // counter whose sum carries out holds 0xFFFFFFFF.
   always_ff @(posedge core_clk) begin
     if (!core_rst_n) begin
       count_q <= '0;
@@ -298,8 +317,10 @@
       for (int i = 0; i < COUNTERS; i++) begin
         if (apply && write_select_q[WRITE_COUNTER + i]) begin
           count_q[i] <= {30'd0, increment[i]};
+        end else if (SATURATES[i] && count_sum[i][32]) begin
+          count_q[i] <= 32'hFFFF_FFFF;
         end else begin
-          count_q[i] <= count_q[i] + {30'd0, increment[i]};
+          count_q[i] <= count_sum[i][31:0];
         end
       end
     end
