// Flop queue taking up to two entries a cycle, with an optional fall-through head. room is a
// register, high when at least ROOM entries are free (no room flag when ROOM is zero). With LATE_POP
// a pop is registered and moves the read pointer and count in the next cycle, so that a late pop (a
// port ready) reaches only a few flops. mark sets bit 0 of the newest entry.
module nto_place_queue #(
  parameter int WIDTH  = 8,
  parameter int DEPTH  = 8,
  parameter int ROOM   = 2,
  parameter bit BYPASS = 1'b0,
  parameter int FAST   = 0,
  parameter bit EAGER  = 1'b0,
  parameter bit LATE_POP = 1'b0
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     flush,

  input  logic [1:0]               push_count,
  input  logic [WIDTH-1:0]         push_data0,
  input  logic [WIDTH-1:0]         push_data1,

  output logic                     head_valid,
  output logic [WIDTH-1:0]         head_data,
  output logic                     head_stored,
  output logic [WIDTH-1:0]         stored_data,
  input  logic                     pop,
  input  logic                     mark,

  output logic [$clog2(DEPTH):0]   free,
  output logic                     room
);

  localparam int PTR = $clog2(DEPTH);

  logic [DEPTH-1:0][WIDTH-1:0] entries_q;
  logic [PTR-1:0]              write_ptr_q;
  logic [PTR-1:0]              read_ptr_q;
  logic [PTR:0]                count_q;
  logic [PTR:0]                count_pushed;
  logic [PTR:0]                count_next;
  logic [PTR-1:0]              write_ptr_next;
  logic [PTR-1:0]              write_ptr_after;
  logic [PTR-1:0]              read_ptr_after;
  logic [PTR-1:0]              read_ptr_now;
  logic [PTR:0]                count_now;
  logic                        pop_now;

  // pointers wrap at DEPTH, which need not be a power of two
  function automatic logic [PTR-1:0] advance(input logic [PTR-1:0] ptr, input logic [1:0] steps);
    logic [PTR:0] sum;
    sum = (PTR + 1)'(ptr) + (PTR + 1)'(steps);
    if (sum >= (PTR + 1)'(DEPTH)) begin
      sum = sum - (PTR + 1)'(DEPTH);
    end
    return sum[PTR-1:0];
  endfunction

  assign write_ptr_next = advance(write_ptr_q, 2'd1);

  // newest entry, which a push in the same cycle never writes
  logic [PTR-1:0]              newest_ptr;

  assign newest_ptr = (write_ptr_q == '0) ? PTR'(DEPTH - 1) : write_ptr_q - PTR'(1);
  assign write_ptr_after = advance(write_ptr_q, push_count);
  assign read_ptr_after = advance(read_ptr_now, {1'b0, pop_now});

  // pop of the last cycle, retired now
  if (LATE_POP) begin : g_late_pop
    logic pop_q;

    always_ff @(posedge clk) begin
      if (!rst_n || flush) begin
        pop_q <= 1'b0;
      end else begin
        pop_q <= pop;
      end
    end

    assign read_ptr_now = advance(read_ptr_q, {1'b0, pop_q});
    assign count_now = count_q - (PTR + 1)'(pop_q);
    assign pop_now = 1'b0;
  end else begin : g_pop
    assign read_ptr_now = read_ptr_q;
    assign count_now = count_q;
    assign pop_now = pop;
  end

  // An eager queue writes the next two free entries every cycle and lets push_count move only the
  // pointers, so that a late push does not reach the wide write enables.
  if (EAGER) begin : g_eager
    logic one_free_q;
    logic two_free_q;

    always_ff @(posedge clk) begin
      if (!rst_n || flush) begin
        one_free_q <= 1'b1;
        two_free_q <= DEPTH >= 2;
      end else begin
        // pop comes late, so it picks between compares made beforehand
        one_free_q <= pop ? int'(count_pushed) <= DEPTH : int'(count_pushed) + 1 <= DEPTH;
        two_free_q <= pop ? int'(count_pushed) + 1 <= DEPTH : int'(count_pushed) + 2 <= DEPTH;
      end
    end

    always_ff @(posedge clk) begin
      if (one_free_q) begin
        entries_q[write_ptr_q] <= push_data0;
      end
      if (two_free_q) begin
        entries_q[write_ptr_next] <= push_data1;
      end
      if (mark) begin
        entries_q[newest_ptr][0] <= 1'b1;
      end
    end
  end else begin : g_enabled
    always_ff @(posedge clk) begin
      if (push_count != 2'd0) begin
        entries_q[write_ptr_q] <= push_data0;
      end
      if (push_count == 2'd2) begin
        entries_q[write_ptr_next] <= push_data1;
      end
      if (mark) begin
        entries_q[newest_ptr][0] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      write_ptr_q <= '0;
      read_ptr_q <= '0;
      count_q <= '0;
    end else begin
      write_ptr_q <= write_ptr_after;
      read_ptr_q <= read_ptr_after;
      count_q <= count_next;
    end
  end

  // pop comes late in the cycle, so it only picks between sums made beforehand
  assign count_pushed = count_now + (PTR + 1)'(push_count);
  assign count_next = pop_now ? count_pushed - (PTR + 1)'(1) : count_pushed;

  // room flag, left out when ROOM is zero
  if (ROOM > 0) begin : g_room
    logic room_q;

    always_ff @(posedge clk) begin
      if (!rst_n || flush) begin
        room_q <= 1'b0;
      end else begin
        // pop comes late, so it picks between compares made beforehand
        room_q <= pop ? int'(count_pushed) + ROOM <= DEPTH + 1 : int'(count_pushed) + ROOM <= DEPTH;
      end
    end
    assign room = room_q;
  end else begin : g_no_room
    assign room = 1'b0;
  end

  // head
  if (BYPASS) begin : g_bypass
    logic stored_q;

    always_ff @(posedge clk) begin
      if (!rst_n || flush) begin
        stored_q <= 1'b0;
      end else begin
        stored_q <= pop ? count_pushed > (PTR + 1)'(1) : count_pushed != '0;
      end
    end

    assign head_data[WIDTH-1:FAST] = stored_q ? entries_q[read_ptr_q][WIDTH-1:FAST] : push_data0[WIDTH-1:FAST];
    assign head_stored = stored_q;

    // The low FAST bits of the head take their own copies of the select and read pointer, so that
    // the few bits that decide a pop do not wait for the buffering of the wide ones.
    if (FAST > 0) begin : g_fast
      logic           stored_fast_q;
      logic [PTR-1:0] read_ptr_fast_q;

      always_ff @(posedge clk) begin
        if (!rst_n || flush) begin
          stored_fast_q <= 1'b0;
          read_ptr_fast_q <= '0;
        end else begin
          stored_fast_q <= pop ? count_pushed > (PTR + 1)'(1) : count_pushed != '0;
          read_ptr_fast_q <= read_ptr_after;
        end
      end

      assign head_valid = stored_fast_q || push_count != 2'd0;
      assign head_data[FAST-1:0] = stored_fast_q ? entries_q[read_ptr_fast_q][FAST-1:0] : push_data0[FAST-1:0];
    end else begin : g_single
      assign head_valid = stored_q || push_count != 2'd0;
    end
  end else begin : g_plain
    assign head_valid = count_now != '0;
    assign head_data = entries_q[read_ptr_now];
    assign head_stored = 1'b1;
  end

  assign stored_data = entries_q[read_ptr_now];
  assign free = (PTR + 1)'(DEPTH) - count_now;

endmodule
