{
  "top": "suva_tdf",
  "files": [
    "rtl/suva_pkg.sv",
    "rtl/suva_clock_gate.sv",
    "rtl/suva_sync.sv",
    "rtl/suva_sram_256x128.sv",
    "rtl/suva_sram_256x64.sv",
    "rtl/suva_sram_64x64_2p.sv",
    "rtl/link_rx_input.sv",
    "rtl/link_lock.sv",
    "rtl/link_deskew.sv",
    "rtl/link_gearbox.sv",
    "rtl/link_descrambler.sv",
    "rtl/link_front.sv",
    "rtl/link_decode.sv",
    "rtl/link_frame.sv",
    "rtl/link_crc.sv",
    "rtl/link_retry.sv",
    "rtl/link_capture.sv",
    "rtl/link_bank.sv",
    "rtl/link_csr.sv",
    "rtl/suva_link.sv",
    "rtl/suva_reset_sync.sv",
    "rtl/spine_reset.sv",
    "rtl/spine_apb.sv",
    "rtl/spine_csr.sv",
    "rtl/spine_xbar.sv",
    "rtl/spine_queues.sv",
    "rtl/spine_banks.sv",
    "rtl/spine_buffer.sv",
    "rtl/spine_drain.sv",
    "rtl/suva_tdf.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.64,
      "target_ns": 0.64
    },
    {
      "port": "apb_pclk",
      "period_ns": 10.0,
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
      "port": "apb_presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "suva_tdf_tb",
    "files": [
      "tb/suva_tdf_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=skew",
      "+test=errors",
      "+test=lock",
      "+test=resets +verilator+rand+reset+2",
      "+test=queues",
      "+test=short",
      "+test=backpressure",
      "+test=gap",
      "+test=room"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/suva_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeregfile_64x64",
    "suva_link"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/suva_tdf_func.sdc"
    ]
  },
  "goal": {
    "figure": "period_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
