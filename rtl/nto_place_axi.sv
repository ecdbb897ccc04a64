// AXI4 write master: placed words and closed bursts in, AW, W and B on the host port registers.
//
// Every burst reaches the burst queue only after all its words are in the word queue, so W never
// waits for data once its AW is out. A burst's first W beat is loaded no earlier than its AW, W
// beats follow the AW order, and at most 16 bursts are out between AW and B. Bursts are numbered in
// the order they were closed, which is also their AW and B order; done_count tells the completion
// queue how many have their B response.
module nto_place_axi #(
  parameter int WORD_DEPTH  = 8,
  parameter int BURST_DEPTH = 4
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        port_rst_n,

  // placed words: data, strobes, last word of its burst
  input  logic [1:0]                  word_push_count,
  input  logic [288:0]                word_push_data0,
  input  logic [288:0]                word_push_data1,
  output logic                        word_room,
  input  logic                        word_mark_last,

  // closed bursts: word address, beats minus one, CCCID
  input  logic [1:0]                  burst_push_count,
  input  logic [69:0]                 burst_push_data0,
  input  logic [69:0]                 burst_push_data1,
  output logic                        burst_room,

  output logic [6:0]                  done_count,
  output logic                        idle,

  // write-error flag of the burst's command
  output logic                        error_set_valid,
  output logic [8:0]                  error_set_cccid,

  output logic                        host_awvalid,
  input  logic                        host_awready,
  output logic [63:0]                 host_awaddr,
  output logic [7:0]                  host_awlen,
  output logic [2:0]                  host_awsize,
  output logic [1:0]                  host_awburst,

  output logic                        host_wvalid,
  input  logic                        host_wready,
  output logic [255:0]                host_wdata,
  output logic [31:0]                 host_wstrb,
  output logic                        host_wlast,

  input  logic                        host_bvalid,
  output logic                        host_bready,
  input  logic [1:0]                  host_bresp,

  output logic                        cnt_axi_bursts,
  output logic                        cnt_axi_write_err
);

  logic          word_head_valid;
  logic [288:0]  word_head;
  logic          word_pop;
  logic          burst_head_valid;
  logic [69:0]   burst_head;
  logic          burst_pop;

  logic          awvalid_q;
  logic [58:0]   aw_word_addr_q;
  logic [1:0]    awlen_q;
  logic          wvalid_q;
  logic [255:0]  wdata_q;
  logic [31:0]   wstrb_q;
  logic          wlast_q;
  logic          bready_q;

  logic [4:0]    outstanding_q;
  logic [4:0]    outstanding_up;
  logic [4:0]    outstanding_down;
  logic [4:0]    aw_loaded_q;
  logic [4:0]    w_started_q;
  logic [4:0]    w_started_next;
  logic          w_in_burst_q;
  logic [3:0]    b_index_q;
  logic [6:0]    done_count_q;
  logic [15:0][8:0] burst_cccid_q;

  logic          aw_load;
  logic          aw_load_early;
  logic          w_load;
  logic          b_take;
  logic          b_take_q;

  nto_place_queue #(
    .WIDTH  (289),
    .DEPTH  (WORD_DEPTH),
    .ROOM   (2),
    .BYPASS (1'b0),
    .EAGER  (1'b1),
    .LATE_POP (1'b1)
  ) u_words (
    .clk        (clk),
    .rst_n      (rst_n),
    .flush      (1'b0),
    .push_count (word_push_count),
    .push_data0 (word_push_data0),
    .push_data1 (word_push_data1),
    .head_valid (word_head_valid),
    .head_data  (word_head),
    .head_stored(),
    .stored_data(),
    .pop        (word_pop),
    .mark       (word_mark_last),
    .free       (),
    .room       (word_room)
  );

  nto_place_queue #(
    .WIDTH  (70),
    .DEPTH  (BURST_DEPTH),
    .ROOM   (2),
    .BYPASS (1'b0),
    .EAGER  (1'b1),
    .LATE_POP (1'b1)
  ) u_bursts (
    .clk        (clk),
    .rst_n      (rst_n),
    .flush      (1'b0),
    .push_count (burst_push_count),
    .push_data0 (burst_push_data0),
    .push_data1 (burst_push_data1),
    .head_valid (burst_head_valid),
    .head_data  (burst_head),
    .head_stored(),
    .stored_data(),
    .pop        (burst_pop),
    .mark       (1'b0),
    .free       (),
    .room       (burst_room)
  );

  // write address
  assign outstanding_up = outstanding_q + 5'd1;
  assign outstanding_down = outstanding_q - 5'd1;
  assign aw_load = burst_head_valid && (!awvalid_q || host_awready) && outstanding_q < 5'd16;
  assign burst_pop = aw_load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      awvalid_q <= 1'b0;
    end else if (aw_load) begin
      awvalid_q <= 1'b1;
    end else if (host_awready) begin
      awvalid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (aw_load) begin
      aw_word_addr_q <= burst_head[69:11];
      awlen_q <= burst_head[10:9];
    end
  end

  // The slot of the next AW takes the head's CCCID every cycle while it is free, so that its
  // write waits for no awready.
  always_ff @(posedge clk) begin
    if (outstanding_q < 5'd16) begin
      burst_cccid_q[aw_loaded_q[3:0]] <= burst_head[8:0];
    end
  end

  // The port reset takes the valids and bready low as soon as it asserts
  assign host_awvalid = awvalid_q & port_rst_n;
  assign host_awaddr = {aw_word_addr_q, 5'd0};
  assign host_awlen = {6'd0, awlen_q};
  assign host_awsize = 3'd5;
  assign host_awburst = 2'd1;

  // write data
  assign w_started_next = w_started_q + 5'd1;
  // a burst's first beat may go with its AW when the AW register is free, which needs no awready
  assign aw_load_early = burst_head_valid && !awvalid_q && outstanding_q < 5'd16;
  assign w_load = word_head_valid && (!wvalid_q || host_wready)
                  && (w_in_burst_q || aw_loaded_q != w_started_q || aw_load_early);
  assign word_pop = w_load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wvalid_q <= 1'b0;
    end else if (w_load) begin
      wvalid_q <= 1'b1;
    end else if (host_wready) begin
      wvalid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (w_load) begin
      wdata_q <= word_head[288:33];
      wstrb_q <= word_head[32:1];
    end
  end

  // WLAST is reset, so that no port reads unknown after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wlast_q <= 1'b0;
    end else if (w_load) begin
      wlast_q <= word_head[0];
    end
  end

  assign host_wvalid = wvalid_q & port_rst_n;
  assign host_wdata = wdata_q;
  assign host_wstrb = wstrb_q;
  assign host_wlast = wlast_q;

  // burst bookkeeping
  assign b_take = host_bvalid && bready_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aw_loaded_q <= '0;
      w_started_q <= '0;
      w_in_burst_q <= 1'b0;
      outstanding_q <= '0;
      b_index_q <= '0;
      done_count_q <= '0;
      b_take_q <= 1'b0;
      bready_q <= 1'b0;
    end else begin
      bready_q <= 1'b1;
      aw_loaded_q <= aw_loaded_q + 5'(aw_load);
      // the late handshakes only pick between sums made beforehand
      if (aw_load && !b_take) begin
        outstanding_q <= outstanding_up;
      end else if (b_take && !aw_load) begin
        outstanding_q <= outstanding_down;
      end
      if (w_load) begin
        if (!w_in_burst_q) begin
          w_started_q <= w_started_next;
        end
        w_in_burst_q <= !word_head[0];
      end
      b_take_q <= b_take;
      if (b_take) begin
        b_index_q <= b_index_q + 4'd1;
      end
      // counted a cycle late, with the write-error flag it may set
      if (b_take_q) begin
        done_count_q <= done_count_q + 7'd1;
      end
    end
  end

  assign host_bready = bready_q & port_rst_n;

  // nothing queued, nothing on AW or W, every B back
  assign idle = !word_head_valid && !burst_head_valid && !awvalid_q && !wvalid_q && outstanding_q == 5'd0;
  assign done_count = done_count_q;

  // responses and counter pulses, registered because host inputs arrive late in the cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_set_valid <= 1'b0;
      cnt_axi_bursts <= 1'b0;
    end else begin
      error_set_valid <= b_take && host_bresp != 2'd0;
      cnt_axi_bursts <= awvalid_q && host_awready;
    end
  end

  always_ff @(posedge clk) begin
    error_set_cccid <= burst_cccid_q[b_index_q];
  end

  assign cnt_axi_write_err = error_set_valid;

endmodule
