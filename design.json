{
  "top": "asity_nto",
  "files": [
    "rtl/nto_crc_pkg.sv",
    "rtl/asity_nto.sv",
    "rtl/nto_clock_mux.sv",
    "rtl/nto_clocks.sv",
    "rtl/nto_csr.sv",
    "rtl/nto_ctx_table.sv",
    "rtl/nto_data_digest.sv",
    "rtl/nto_delineate.sv",
    "rtl/nto_delineate_check.sv",
    "rtl/nto_delineate_conn.sv",
    "rtl/nto_delineate_scan.sv",
    "rtl/nto_fifo_flush_core.sv",
    "rtl/nto_fifo_flush_net.sv",
    "rtl/nto_hdr_digest.sv",
    "rtl/nto_place.sv",
    "rtl/nto_place_axi.sv",
    "rtl/nto_place_cpl.sv",
    "rtl/nto_place_queue.sv",
    "rtl/nto_ram_256x128.sv",
    "rtl/nto_ram_256x256.sv",
    "rtl/nto_regfile_128x64.sv",
    "rtl/nto_regfile_64x64.sv",
    "rtl/nto_reset_sync.sv",
    "rtl/nto_rx_fifo.sv",
    "rtl/nto_sync.sv",
    "rtl/nto_tx_build.sv",
    "rtl/nto_tx_digest.sv",
    "rtl/nto_tx_fifo.sv",
    "rtl/nto_tx_skid.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.94118,
      "target_ns": 0.94118
    },
    {
      "port": "net_clk",
      "period_ns": 1.28,
      "target_ns": 1.28
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "net_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "asity_nto_tb",
    "files": [
      "tb/nto_ref_model.sv",
      "tb/nto_tb_traffic.sv",
      "tb/asity_nto_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/fixtures/crc32c_rfc3720.hex"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=returns,cccid_range,next_fail",
      "+test=minpdu,interleave_rate,turn_short,turn_wide,turn_cpl",
      "+test=mss,first_burst",
      "+test=reset_core,reset_ports",
      "+test=reset_net,reset_handshake",
      "+test=reset_cfg,cpl_held",
      "+test=pulses,reset_replay",
      "+test=backpressure,cpl_hold",
      "+test=errors,overlap",
      "+test=csr",
      "+test=random +seed=7"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/nto_ref_model.sv",
  "macros": [
    "fakeregfile_64x64",
    "fakeregfile_128x64",
    "fakeram7_256x256",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_rx_beats_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
