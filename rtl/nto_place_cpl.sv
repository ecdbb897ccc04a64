// Completion queue: an entry leaves once every burst closed before it has its B response.
//
// Burst marks and done_count are 7-bit counts, so a waiting entry's mark may fall at most 63 bursts
// behind the bursts closed: mark_room goes low once the oldest waiting entry is 48 to 63 behind,
// which holds placement until that entry leaves.
//
// Entry: [156:153] status, [152:25] data, [24:17] connection, [16:10] burst mark, [9:1] CCCID,
// [0] the entry completes a command, so a write error of the command changes its status.
module nto_place_cpl #(
  parameter int DEPTH = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   port_rst_n,

  input  logic [1:0]             push_count,
  input  logic [156:0]           push_data0,
  input  logic [156:0]           push_data1,
  output logic                   room,

  input  logic [6:0]             done_count,
  input  logic [6:0]             closed_count,
  output logic                   mark_room,

  output logic [8:0]             error_query_cccid,
  input  logic                   error_query_flag,

  output logic                   host_cpl_valid,
  input  logic                   host_cpl_ready,
  output logic [127:0]           host_cpl_data,
  output logic [7:0]             host_cpl_conn,
  output logic [3:0]             host_cpl_status,

  output logic                   cnt_cpl
);

  logic          head_valid;
  logic [156:0]  head;
  logic          take;
  logic          next_valid_q;
  logic [156:0]  next_q;
  logic [6:0]    waiting;
  logic          next_ready;
  logic          load;
  logic [3:0]    status;
  logic          oldest_valid;
  logic [6:0]    oldest_mark;
  logic [6:0]    oldest_lag;
  logic          mark_room_q;

  logic          valid_q;
  logic [127:0]  data_q;
  logic [7:0]    conn_q;
  logic [3:0]    status_q;

  nto_place_queue #(
    .WIDTH  (157),
    .DEPTH  (DEPTH),
    .ROOM   (2),
    .BYPASS (1'b0),
    .EAGER  (1'b1),
    .LATE_POP (1'b1)
  ) u_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .flush      (1'b0),
    .push_count (push_count),
    .push_data0 (push_data0),
    .push_data1 (push_data1),
    .head_valid (head_valid),
    .head_data  (head),
    .head_stored(),
    .stored_data(),
    .pop        (take),
    .mark       (1'b0),
    .free       (),
    .room       (room)
  );

  // The next entry waits in a register, so that its burst mark and write-error lookup start from flops.
  assign take = head_valid && (!next_valid_q || load);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_valid_q <= 1'b0;
    end else if (take) begin
      next_valid_q <= 1'b1;
    end else if (load) begin
      next_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      next_q <= head;
    end
  end

  // bursts still owed to the next entry
  assign waiting = next_q[16:10] - done_count;
  assign next_ready = waiting == 7'd0 || waiting[6];

  assign load = next_valid_q && next_ready && (!valid_q || host_cpl_ready);

  // The oldest entry that has not left is in next_q, else at the queue's head. Placement closes at
  // most two bursts a cycle, so with the flag a cycle late the lag stays below 53.
  assign oldest_valid = next_valid_q || head_valid;
  assign oldest_mark = next_valid_q ? next_q[16:10] : head[16:10];
  assign oldest_lag = closed_count - oldest_mark;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mark_room_q <= 1'b1;
    end else begin
      mark_room_q <= !(oldest_valid && oldest_lag[6:4] == 3'b011);
    end
  end

  assign mark_room = mark_room_q;

  // write error turns CQE into 9 and SUCCESS into 10
  assign error_query_cccid = next_q[9:1];

  always_comb begin
    status = next_q[156:153];
    if (next_q[0] && error_query_flag) begin
      status = next_q[156:153] == 4'd0 ? 4'd9 : 4'd10;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
    end else if (load) begin
      valid_q <= 1'b1;
    end else if (host_cpl_ready) begin
      valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      data_q <= next_q[152:25];
      conn_q <= next_q[24:17];
    end
  end

  // The status is reset, so that no port reads unknown after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_q <= 4'd0;
    end else if (load) begin
      status_q <= status;
    end
  end

  assign host_cpl_valid = valid_q & port_rst_n;
  assign host_cpl_data = data_q;
  assign host_cpl_conn = conn_q;
  assign host_cpl_status = status_q;

  // registered because host_cpl_ready arrives late in the cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cnt_cpl <= 1'b0;
    end else begin
      cnt_cpl <= valid_q && host_cpl_ready;
    end
  end

endmodule
