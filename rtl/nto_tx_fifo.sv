// Transmit FIFO of 64 beats from core_clk to net_clk.
// The payload sits in four 64x64 register files and the sideband in flops.
// The net side reads the next beat from the macros a cycle ahead, so that the
// output register can send a beat on every net cycle while net_tx_ready is
// high. The pointer returned to the core side counts beats sent on the port,
// so the FIFO is only empty once the net side holds nothing. Resets are
// handled as in the receive FIFO.
module nto_tx_fifo (
  // core side
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         txf_push,
  output logic         txf_room,
  input  logic [255:0] txf_data,
  input  logic [7:0]   txf_conn,
  input  logic [5:0]   txf_bytes,
  input  logic         txf_last,
  output logic         txf_empty,
  output logic         net_down,

  // net side
  input  logic         net_clk,
  input  logic         net_rst_n,
  output logic         net_tx_valid,
  input  logic         net_tx_ready,
  output logic [255:0] net_tx_data,
  output logic [7:0]   net_tx_conn,
  output logic [5:0]   net_tx_bytes,
  output logic         net_tx_last
);

  // Sideband word: connection, byte count, last
  logic [14:0]  side_q [64];

  logic         net_reset;
  logic         net_ack;
  logic         core_flush;
  logic         net_run;
  logic         net_run_next;
  logic         core_run;
  logic         core_run_next;
  logic         core_release_next;

  logic [6:0]   wr_ptr_q;
  logic [6:0]   wr_ptr_inc;
  logic [6:0]   wr_gray_q;
  logic [6:0]   wr_gray_net;
  logic [6:0]   wr_ptr_net;
  logic [6:0]   sent_gray_core;
  logic [6:0]   sent_ptr_core;
  logic [6:0]   fill;
  logic         room_q;
  logic         empty_q;
  logic         push;

  logic [6:0]   head_ptr_q;
  logic [6:0]   head_ptr_inc_q;
  logic [5:0]   fetch_addr;
  logic [6:0]   sent_ptr_q;
  logic [6:0]   sent_ptr_inc;
  logic [6:0]   sent_gray_q;
  logic         fetch_valid_q;
  logic [14:0]  fetch_side_q;
  logic [255:0] fetch_data;
  logic         out_valid_q;
  logic [14:0]  out_side_q;
  logic [255:0] out_data_q;
  logic         send;
  logic         fetch;
  logic         load_out;
  logic         take;

  // Reset handshake
  nto_fifo_flush_core u_core_flush (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .net_reset    (net_reset),
    .net_ack      (net_ack),
    .core_flush   (core_flush),
    .run          (core_run),
    .run_next     (core_run_next),
    .release_next (core_release_next)
  );

  nto_fifo_flush_net u_net_flush (
    .clk        (net_clk),
    .rst_n      (net_rst_n),
    .core_flush (core_flush),
    .net_reset  (net_reset),
    .net_ack    (net_ack),
    .run        (net_run),
    .run_next   (net_run_next),
    .ack_next   ()
  );

  assign net_down = ~core_run;

  // Core side write
  nto_sync #(
    .WIDTH (7)
  ) u_sent_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (sent_gray_q),
    .q     (sent_gray_core)
  );

  always_comb begin
    for (int i = 0; i < 7; i++) begin
      sent_ptr_core[i] = ^(sent_gray_core >> i);
    end
  end

  assign push = txf_push & room_q;
  assign wr_ptr_inc = wr_ptr_q + 7'd1;
  assign fill = wr_ptr_q - sent_ptr_core;

  // The write pointer holds through a core reset and clears only once the net
  // end has acknowledged the flush, because a jump seen by a running reader
  // would show it beats that were never written.
  always_ff @(posedge core_clk) begin
    if (core_release_next) begin
      wr_ptr_q <= '0;
      wr_gray_q <= '0;
    end else if (core_run_next && push) begin
      wr_ptr_q <= wr_ptr_inc;
      wr_gray_q <= wr_ptr_inc ^ (wr_ptr_inc >> 1);
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_run_next) begin
      room_q <= 1'b0;
      empty_q <= 1'b1;
    end else begin
      room_q <= push ? (fill < 7'd63) : (fill < 7'd64);
      empty_q <= push ? (wr_ptr_inc == sent_ptr_core) : (wr_ptr_q == sent_ptr_core);
    end
  end

  always_ff @(posedge core_clk) begin
    if (push) begin
      side_q[wr_ptr_q[5:0]] <= {txf_conn, txf_bytes, txf_last};
    end
  end

  assign txf_room = room_q;
  assign txf_empty = empty_q;

  // Payload, 64 bits a bank
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    nto_regfile_64x64 u_ram (
      .wclk  (core_clk),
      .wen   (push),
      .waddr (wr_ptr_q[5:0]),
      .wdata (txf_data[64*bank +: 64]),
      .rclk  (net_clk),
      .ren   (fetch),
      .raddr (fetch_addr),
      .rdata (fetch_data[64*bank +: 64])
    );
  end

  // Net side read
  nto_sync #(
    .WIDTH (7)
  ) u_wr_sync (
    .clk   (net_clk),
    .rst_n (net_rst_n),
    .d     (wr_gray_q),
    .q     (wr_gray_net)
  );

  always_comb begin
    for (int i = 0; i < 7; i++) begin
      wr_ptr_net[i] = ^(wr_gray_net >> i);
    end
  end

  // The reset term takes valid down as soon as the synchronizer asserts
  assign net_tx_valid = out_valid_q & net_rst_n;
  assign send = net_tx_valid & net_tx_ready;

  // The macros are read a cycle ahead for the entry that the output register
  // takes next, and read again while the output stalls, so a beat can follow
  // on every net cycle without a skid register.
  assign load_out = ~out_valid_q | send;
  assign take = load_out & fetch_valid_q;
  assign fetch_addr = take ? head_ptr_inc_q[5:0] : head_ptr_q[5:0];
  assign fetch = net_run & (take ? (wr_ptr_net != head_ptr_inc_q) : (wr_ptr_net != head_ptr_q));
  assign sent_ptr_inc = sent_ptr_q + 7'd1;

  always_ff @(posedge net_clk) begin
    if (!net_run_next) begin
      head_ptr_q <= '0;
      head_ptr_inc_q <= 7'd1;
      sent_ptr_q <= '0;
      sent_gray_q <= '0;
      fetch_valid_q <= 1'b0;
      out_valid_q <= 1'b0;
    end else begin
      if (take) begin
        head_ptr_q <= head_ptr_inc_q;
        head_ptr_inc_q <= head_ptr_inc_q + 7'd1;
      end
      if (send) begin
        sent_ptr_q <= sent_ptr_inc;
        sent_gray_q <= sent_ptr_inc ^ (sent_ptr_inc >> 1);
      end
      fetch_valid_q <= fetch;
      if (load_out) begin
        out_valid_q <= fetch_valid_q;
      end
    end
  end

  // An entry that the synchronized pointer shows was written at least a net cycle earlier
  always_ff @(posedge net_clk) begin
    if (take) begin
      fetch_side_q <= side_q[head_ptr_inc_q[5:0]];
    end else begin
      fetch_side_q <= side_q[head_ptr_q[5:0]];
    end
  end

  always_ff @(posedge net_clk) begin
    if (take) begin
      out_side_q[14:1] <= fetch_side_q[14:1];
      out_data_q <= fetch_data;
    end
  end

  // The last flag is reset, so that no port reads unknown after reset
  always_ff @(posedge net_clk) begin
    if (!net_rst_n) begin
      out_side_q[0] <= 1'b0;
    end else if (take) begin
      out_side_q[0] <= fetch_side_q[0];
    end
  end

  assign net_tx_data = out_data_q;
  assign net_tx_conn = out_side_q[14:7];
  assign net_tx_bytes = out_side_q[6:1];
  assign net_tx_last = out_side_q[0];

endmodule
