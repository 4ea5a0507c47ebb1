{
  "top": "honfleur_drb",
  "files": [
    "build/eco/src/rtl/secded_pkg.sv",
    "build/eco/src/rtl/sync_2ff.sv",
    "build/eco/src/rtl/clock_gate.sv",
    "build/eco/src/rtl/lockup_latch.sv",
    "build/eco/src/rtl/ring_bank_ram.sv",
    "build/eco/src/rtl/tap_ram.sv",
    "build/eco/src/rtl/ingest.sv",
    "build/eco/src/rtl/ing_to_core.sv",
    "build/eco/src/rtl/ring_bank.sv",
    "build/eco/src/rtl/ring_buffer.sv",
    "build/eco/src/rtl/trigger.sv",
    "build/eco/src/rtl/rewind.sv",
    "build/eco/src/rtl/tap_store.sv",
    "build/eco/src/rtl/fir_history.sv",
    "build/eco/src/rtl/fir_mac.sv",
    "build/eco/src/rtl/requantizer.sv",
    "build/eco/src/rtl/fir_scale_table.sv",
    "build/eco/src/rtl/fir.sv",
    "build/eco/src/rtl/out_packer.sv",
    "build/eco/src/rtl/out_fifo.sv",
    "build/eco/src/rtl/out_link.sv",
    "build/eco/src/rtl/honfleur_drb.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.888889,
      "target_ns": 0.888889
    },
    {
      "port": "ing_clk",
      "period_ns": 3.555556,
      "target_ns": 3.555556
    },
    {
      "port": "out_clk",
      "period_ns": 2.56,
      "target_ns": 2.56
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ing_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "out_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "honfleur_drb_tb",
    "files": [
      "tb/macros/fakeram7_2048x39.v",
      "tb/macros/fakeram_256x128.v",
      "build/eco/src/tb/honfleur_drb_capture.sv",
      "build/eco/src/tb/honfleur_drb_model.sv",
      "build/eco/src/tb/honfleur_drb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 8,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=reset_ing",
      "+test=reset_core",
      "+test=reset_out",
      "+test=credit_race",
      "+test=reset_load,load_cut,reset_rewind",
      "+test=reload",
      "+test=restart",
      "+test=catchup",
      "+test=window",
      "+test=secded,resync,triggers",
      "+test=random,ties,clips +seed=4"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/honfleur_drb_model.sv",
  "macros": [
    "fakeram7_2048x39",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/func.sdc",
      "constraints/shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_realtime_ratio",
    "claimed": 1.758
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
