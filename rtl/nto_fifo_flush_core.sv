// Core end of a two-clock FIFO's reset handshake.
// The core end leads every flush. When it is reset while running, or sees the
// net end raise net_reset, it raises core_flush and drops it once the net end
// answers with net_ack, and it runs again when net_ack falls. A reset that
// comes during a flush joins that flush rather than starting another, so that
// the net end never answers a new flush with the net_ack of the old one. A
// reset that comes while it releases is held as pending until net_ack has
// fallen, and then starts a flush of its own.
module nto_fifo_flush_core (
  input  logic clk,
  input  logic rst_n,
  input  logic net_reset,
  input  logic net_ack,
  output logic core_flush,
  output logic run,
  output logic run_next,
  output logic release_next
);

  logic       flush_q;
  logic       run_q;
  logic       pending_q;
  logic       flush_next;
  logic       pending_next;
  logic [1:0] net_flags;
  logic       net_reset_seen;
  logic       net_ack_seen;

  // The flags get no reset, because a false low after a reset would end a handshake early
  nto_sync #(
    .WIDTH (2)
  ) u_flag_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     ({net_reset, net_ack}),
    .q     (net_flags)
  );

  assign net_reset_seen = net_flags[1];
  assign net_ack_seen = net_flags[0];

  // Running, flushing or releasing. The unused code flushes.
  always_comb begin
    flush_next = 1'b1;
    run_next = 1'b0;
    pending_next = 1'b0;
    if (run_q && !flush_q) begin
      if (rst_n && !net_reset_seen) begin
        flush_next = 1'b0;
        run_next = 1'b1;
      end
    end else if (!run_q && !flush_q) begin
      flush_next = (net_reset_seen | ~rst_n | pending_q) & ~net_ack_seen;
      run_next = rst_n & ~pending_q & ~net_reset_seen & ~net_ack_seen;
      pending_next = (~rst_n | pending_q) & net_ack_seen;
    end else if (flush_q && !run_q && net_ack_seen) begin
      // Hold the flush through the whole reset, so the net end stays stopped
      // until the core end can take beats again.
      flush_next = ~rst_n;
    end
    // An ask without an acknowledgement flushes from every state, as the branches above already give.
    // Said once more on its own, it gives the handshake a known state after reset, while the net end asks.
    if (net_reset_seen && !net_ack_seen) begin
      flush_next = 1'b1;
      run_next = 1'b0;
      pending_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    flush_q <= flush_next;
    run_q <= run_next;
    pending_q <= pending_next;
  end

  assign core_flush = flush_q;
  assign run = run_q;
  assign release_next = ~flush_next & ~run_next;

endmodule
