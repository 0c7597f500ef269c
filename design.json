{
  "top": "cioa",
  "files": [
    "rtl/macros/fakeregfile_128x64.v",
    "rtl/macros/fakeregfile_64x64.v",
    "rtl/cioa_axi_in.sv",
    "rtl/cioa_axi_out.sv",
    "rtl/cioa_clock_div.sv",
    "rtl/cioa_clock_gate.sv",
    "rtl/cioa_core.sv",
    "rtl/cioa_csr.sv",
    "rtl/cioa_ddr_out.sv",
    "rtl/cioa_first_set.sv",
    "rtl/cioa_hazard.sv",
    "rtl/cioa_hdr_queue.sv",
    "rtl/cioa_lane_align.sv",
    "rtl/cioa_link.sv",
    "rtl/cioa_ram_128x64.sv",
    "rtl/cioa_ram_64x64.sv",
    "rtl/cioa_rbuf.sv",
    "rtl/cioa_rx_lane.sv",
    "rtl/cioa_rx_unpack.sv",
    "rtl/cioa_snoop.sv",
    "rtl/cioa_sync.sv",
    "rtl/cioa_tx_fifo_ctrl.sv",
    "rtl/cioa_tx_lane.sv",
    "rtl/cioa_tx_pack.sv",
    "rtl/cioa_txn.sv",
    "rtl/cioa_wbuf.sv",
    "rtl/cioa.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.888,
      "target_ns": 0.888
    },
    {
      "port": "tx_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_clk[0]",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_clk[1]",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_clk[2]",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_clk[3]",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ctrl_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "tx_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cioa_tb",
    "files": [
      "model/cioa_model.sv",
      "tb/home_agent.sv",
      "tb/axi_master.sv",
      "tb/csr_master.sv",
      "tb/link_partner.sv",
      "tb/cioa_tests.sv",
      "tb/cioa_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 30,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=fast_home +core_phase_ns=0.833",
      "+test=hazards",
      "+test=snoops",
      "+test=writes",
      "+test=order+entries",
      "+test=credits+handshakes",
      "+test=linkreset+lookalike+lookalike_stream+lookalike_line",
      "+test=resets",
      "+test=csr+illegal",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/cioa_model.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/cioa_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tx_lane_clocks_per_line",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
