{
  "top": "ness_tf",
  "files": [
    "rtl/common/tf_clock_gate.sv",
    "rtl/common/tf_sync.sv",
    "rtl/tile/tf_classifier.sv",
    "rtl/tile/tf_edge_xchg.sv",
    "rtl/tile/tf_engine_lane.sv",
    "rtl/tile/tf_hit_buffer.sv",
    "rtl/tile/tf_hit_in.sv",
    "rtl/tile/tf_interp.sv",
    "rtl/tile/tf_peak_finder.sv",
    "rtl/tile/tf_receptor_mem.sv",
    "rtl/tile/tf_sequencer.sv",
    "rtl/tile/tf_sram_hit.sv",
    "rtl/tile/tf_sram_receptor.sv",
    "rtl/tile/tf_tile_cfg.sv",
    "rtl/tile/tf_track_out.sv",
    "rtl/tile/tf_tile.sv",
    "rtl/spine/tf_ahb_slave.sv",
    "rtl/spine/tf_cfg_cdc.sv",
    "rtl/spine/tf_cfg_master.sv",
    "rtl/spine/tf_dispatch.sv",
    "rtl/spine/tf_eoe_pair.sv",
    "rtl/spine/tf_link_rx.sv",
    "rtl/spine/tf_merge.sv",
    "rtl/spine/tf_reset_ctrl.sv",
    "rtl/spine/tf_spine_station.sv",
    "rtl/spine/tf_status.sv",
    "rtl/spine/tf_track_merge.sv",
    "rtl/spine/tf_window_match.sv",
    "rtl/ness_tf.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "hclk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "ness_tf_tb",
    "files": [
      "tb/ness_tf_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=reset_pulses",
      "+test=prompt_tracks",
      "+test=sparse_events",
      "+test=dropped_eoe",
      "+test=overflow",
      "+test=receptor_access",
      "+test=register_map",
      "+test=routing",
      "+test=last_event"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/ness_tf_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x256",
    "tf_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ness_tf/config.mk",
    "sdc": [
      "constraints/ness_tf/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_routed_hits_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Status report on Retina activities in Milano",
      "An optical network for accelerating real-time tracking with FPGAs"
    ]
  }
}
