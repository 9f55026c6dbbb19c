{
  "top": "waal_fex_l64",
  "files": [
    "rtl/common/clock_gate.v",
    "rtl/top/candidate_sorter.v",
    "rtl/engine/candidate_output.v",
    "rtl/engine/cell_thresholds.v",
    "rtl/engine/cluster_growth.v",
    "rtl/engine/crossing_config.v",
    "rtl/engine/cut_products.v",
    "rtl/engine/depth_weighting.v",
    "rtl/engine/restoring_divider.v",
    "rtl/engine/divider_bank.v",
    "rtl/common/sync_2ff.v",
    "rtl/common/config_transfer.v",
    "rtl/common/engine_registers.v",
    "rtl/common/ring_node.v",
    "rtl/common/engine_ring.v",
    "rtl/engine/isolation_ring.v",
    "rtl/engine/layer_sums.v",
    "rtl/engine/window_capture.v",
    "rtl/engine/cluster_engine.v",
    "rtl/top/column_bus_launch.v",
    "rtl/top/config_apply.v",
    "rtl/top/link_fifo.v",
    "rtl/top/link_aligner.v",
    "rtl/top/link_input.v",
    "rtl/top/lock_window.v",
    "rtl/top/object_serializer.v",
    "rtl/top/peak_check.v",
    "rtl/top/readout_controller.v",
    "rtl/top/readout_path.v",
    "rtl/common/reset_sync.v",
    "rtl/common/sram_512x32.v",
    "rtl/top/status_counters.v",
    "rtl/common/status_transfer.v",
    "rtl/common/top_registers.v",
    "rtl/common/top_ring.v",
    "rtl/top/write_slot.v",
    "rtl/top/waal_fex.v",
    "rtl/l64/waal_fex_l64.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 12.5,
      "target_ns": 12.5
    },
    {
      "port": "ring_clk",
      "period_ns": 100,
      "target_ns": 100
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
  "defines": [
    "LATENCY_SRAM=sram_512x32"
  ],
  "bench": {
    "top": "waal_fex_l64_tb",
    "files": [
      "tb/sky130_sram_2kbyte_1rw1r_32x512_8.v",
      "tb/waal_fex_l64_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/l64"
    ],
    "seconds": 6,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=readout",
      "+test=ring +verilator+rand+reset+2 +verilator+seed+4",
      "+test=reset +verilator+rand+reset+2 +verilator+seed+3",
      "+test=cuts",
      "+test=presampler",
      "+test=plateau",
      "+test=latency",
      "+test=relock",
      "+test=wrap",
      "+test=readout_reset",
      "+test=count_limit"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/waal_fex.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "cluster_engine"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/waal_fex_l64/setup.tcl",
    "sdc": [
      "constraints/waal_fex_l64/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
