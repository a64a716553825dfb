{
  "top": "belchen_enc",
  "files": [
    "rtl/belchen_enc.v",
    "rtl/enc_stream_slice.v",
    "rtl/enc_ring_node.v",
    "rtl/enc_cfg_writer.v",
    "rtl/enc_port_counters.v",
    "rtl/enc_sync.v",
    "rtl/enc_reset_sync.v",
    "rtl/enc_port.v",
    "rtl/enc_key_extract.v",
    "rtl/enc_hash.v",
    "rtl/enc_template_store.v",
    "rtl/enc_option_store.v",
    "rtl/enc_sram_256x128.v",
    "rtl/enc_sram_64x256.v",
    "rtl/enc_header_build.v",
    "rtl/enc_delay_line.v",
    "rtl/enc_aligner.v",
    "rtl/enc_clock_gate.v"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "belchen_enc_tb",
    "files": [
      "tb/belchen_enc_tb.sv"
    ],
    "inc": [
      "rtl"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 9,
    "plusargs": [
      "+test=workload",
      "+test=headers",
      "+test=backpressure +seed=1",
      "+test=config",
      "+test=collide",
      "+test=malformed",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=reset_both +seed=1",
      "+test=reset_both +seed=2",
      "+test=reset_both +seed=3",
      "+test=vectors"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/enc_model.py",
  "macros": [
    {
      "name": "enc_port"
    },
    {
      "name": "fakeram_256x128",
      "model": "rtl/models/fakeram_256x128.v"
    },
    {
      "name": "fakeram7_64x256",
      "model": "rtl/models/fakeram7_64x256.v"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/belchen_enc/setup.tcl",
    "sdc": [
      "constraints/belchen_enc.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_line_rate_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
