{
  "top": "fte",
  "files": [
    "rtl/fte_pkg.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/cdc_handshake.sv",
    "rtl/regfile_32x46.sv",
    "rtl/rx_front.sv",
    "rtl/rx_history.sv",
    "rtl/rx_tap_select.sv",
    "rtl/rx_canceler.sv",
    "rtl/rx_seq.sv",
    "rtl/corr_shift.sv",
    "rtl/corr_bank.sv",
    "rtl/place_mult.sv",
    "rtl/place_ctrl.sv",
    "rtl/tx_front.sv",
    "rtl/tx_history.sv",
    "rtl/tx_tap_select.sv",
    "rtl/tx_fir.sv",
    "rtl/pkt_port.sv",
    "rtl/cfg_regs.sv",
    "rtl/fte.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "rclk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "tclk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "mclk",
      "period_ns": 3.2,
      "target_ns": 3.2
    },
    {
      "port": "sclk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rrst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "mrst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fte_tb",
    "files": [
      "tb/fte_tb_pkg.sv",
      "tb/fte_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/bench"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=r1",
      "+test=r2",
      "+test=r3",
      "+test=r4",
      "+test=r5",
      "+test=r6",
      "+test=r7",
      "+test=r8",
      "+test=resets",
      "+test=review",
      "+test=packets"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/fte_model.py",
  "macros": [
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_rx_words_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
