include = "signoff/asity_nto.limits.toml"
design = "design.json"
# The block has about 160,000 cells after layout, so every tool of the sign-off run gets three times its time.
patience = 3

[files]
synth = "build/flow/synth/asity_nto.v"
def = "build/flow/results/asap7/asity_nto/base/6_final.def"
gds = "build/flow/results/asap7/asity_nto/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Macros: the kit's views, with models of the project's own
[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram7_256x256"
model = ["models/fakeram7_256x256.v"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

# Scan
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops, chains, lockup latches and scan_out gates are added after the floorplan and after global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches hold the scan data for half a cycle where a chain passes from one clock tree to another"

# Ports that the specification fixes or leaves unused
[[allow]]
what = "constant_output"
names = ["host_awaddr[0]", "host_awaddr[1]", "host_awaddr[2]", "host_awaddr[3]", "host_awaddr[4]",
         "host_awlen[2]", "host_awlen[3]", "host_awlen[4]", "host_awlen[5]", "host_awlen[6]", "host_awlen[7]",
         "host_awsize", "host_awburst"]
reason = "bursts are 32-byte aligned, of one to four beats, of size 5 (32 bytes) and INCR"

[[allow]]
what = "constant_output"
names = ["csr_bresp[0]", "csr_rresp[0]"]
reason = "the register interface answers only OKAY (0) and SLVERR (2)"

[[allow]]
what = "unread_input"
names = ["csr_wdata[11]", "csr_wdata[12]", "csr_wdata[13]", "csr_wdata[14]", "csr_wdata[15]", "csr_wdata[16]", "csr_wdata[17]",
         "csr_wdata[18]", "csr_wdata[19]", "csr_wdata[20]", "csr_wdata[21]", "csr_wdata[22]", "csr_wdata[23]", "csr_wdata[24]",
         "csr_wdata[25]", "csr_wdata[26]", "csr_wdata[27]", "csr_wdata[28]", "csr_wdata[29]", "csr_wdata[30]", "csr_wdata[31]",
         "csr_wstrb"]
reason = "write strobes are ignored, and no register has a writable bit above bit 10"

[[allow]]
what = "unread_input"
names = ["net_rx_last"]
reason = "segment ends need no action: every beat carries its own connection and byte count"

# Crossings between net_clk and core_clk, and the asynchronous resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "net_rst_n", "cfg_rst_n"]
to = ["u_clocks/u_core_reset/u_stage*", "u_clocks/u_core_port_reset/u_stage*", "u_clocks/u_net_reset/u_stage*",
      "u_clocks/u_cfg_reset/u_stage*"]
modes = ["func"]
reason = "outside pins that assert asynchronously, each into its reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_rx_fifo/wr_gray_q*", "u_rx_fifo/rd_gray_q*", "u_tx_fifo/wr_gray_q*", "u_tx_fifo/sent_gray_q*"]
reason = "Gray-coded FIFO pointers, one bit changing at a time, through two-stage synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_rx_fifo/u_net_flush/reset_q*", "u_rx_fifo/u_net_flush/ack_q*", "u_rx_fifo/u_core_flush/flush_q*",
        "u_tx_fifo/u_net_flush/reset_q*", "u_tx_fifo/u_net_flush/ack_q*", "u_tx_fifo/u_core_flush/flush_q*"]
reason = "level flags of the FIFO reset handshake, each held until the other side answers"

[[crossing]]
scheme = "qualified"
from = ["u_rx_fifo/side_q*", "u_tx_fifo/side_q*"]
reason = "FIFO sideband words, read only at entries that the synchronized write pointer has passed"
