// Net end of a two-clock FIFO's reset handshake.
// When it is reset while running, the net end raises net_reset until the core
// end answers with core_flush. While core_flush is high it holds net_ack, and
// it runs again once core_flush has fallen and its own reset has ended.
module nto_fifo_flush_net (
  input  logic clk,
  input  logic rst_n,
  input  logic core_flush,
  output logic net_reset,
  output logic net_ack,
  output logic run,
  output logic run_next,
  output logic ack_next
);

  logic reset_q;
  logic ack_q;
  logic run_q;
  logic reset_next;
  logic core_flush_seen;

  // The flag gets no reset, because a false low after a reset would end a handshake early
  nto_sync #(
    .WIDTH (1)
  ) u_flag_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (core_flush),
    .q     (core_flush_seen)
  );

  // Acknowledging, running or asking. The unused codes ask.
  always_comb begin
    reset_next = 1'b0;
    ack_next = 1'b0;
    run_next = 1'b0;
    if (ack_q && !run_q && !reset_q) begin
      if (rst_n && !core_flush_seen) begin
        run_next = 1'b1;
      end else begin
        ack_next = 1'b1;
      end
    end else if (core_flush_seen) begin
      ack_next = 1'b1;
    end else if (run_q && !ack_q && !reset_q && rst_n) begin
      run_next = 1'b1;
    end else begin
      reset_next = 1'b1;
    end
    // While its own reset lasts the net end asks, and it answers a flush only once that reset has
    // ended. The core end then starts a fresh flush for it from any state, and a stale acknowledgement
    // can't end that flush, since the core end leaves its releasing state for a flush only when it sees
    // the ask without the acknowledgement. This also gives the handshake a known state after reset.
    if (!rst_n) begin
      reset_next = 1'b1;
      ack_next = 1'b0;
      run_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    reset_q <= reset_next;
    ack_q <= ack_next;
    run_q <= run_next;
  end

  assign net_reset = reset_q;
  assign net_ack = ack_q;
  assign run = run_q;

endmodule
