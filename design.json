{
  "top": "honfleur_drb",
  "files": [
    "rtl/secded_pkg.sv",
    "rtl/sync_2ff.sv",
    "rtl/clock_gate.sv",
    "rtl/lockup_latch.sv",
    "rtl/ring_bank_ram.sv",
    "rtl/tap_ram.sv",
    "rtl/ingest.sv",
    "rtl/ing_to_core.sv",
    "rtl/ring_bank.sv",
    "rtl/ring_buffer.sv",
    "rtl/trigger.sv",
    "rtl/rewind.sv",
    "rtl/tap_store.sv",
    "rtl/fir_history.sv",
    "rtl/fir_mac.sv",
    "rtl/requantizer.sv",
    "rtl/fir_scale_table.sv",
    "rtl/fir.sv",
    "rtl/out_packer.sv",
    "rtl/out_fifo.sv",
    "rtl/out_link.sv",
    "rtl/honfleur_drb.sv"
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
      "tb/honfleur_drb_capture.sv",
      "tb/honfleur_drb_model.sv",
      "tb/honfleur_drb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 8,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=reset_ing",
      "+test=reset_core,reset_handshake,reset_mask,reset_mask_payload,reset_mask_first_word",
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
