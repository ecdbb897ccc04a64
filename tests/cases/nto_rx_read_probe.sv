// Receive FIFO read port for the testbench's latency check, added to RTL runs only
module nto_rx_read_probe (
  input logic         pop,
  input logic [7:0]   rxf_head_conn,
  input logic [5:0]   rxf_head_bytes,
  input logic [255:0] rxf_data
);

  import nto_tb_traffic::*;

  initial fifo_probe_bound = 1;

  // read by the bench at its own sample points, which no edge races
  always_comb begin
    fifo_pop = pop === 1'b1;
    fifo_head_conn = rxf_head_conn;
    fifo_head_bytes = rxf_head_bytes;
    fifo_data = rxf_data;
  end

endmodule

bind nto_rx_fifo nto_rx_read_probe u_read_probe (
  .pop            (pop),
  .rxf_head_conn  (rxf_head_conn),
  .rxf_head_bytes (rxf_head_bytes),
  .rxf_data       (rxf_data)
);
