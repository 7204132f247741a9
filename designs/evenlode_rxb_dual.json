{
  "top": "evenlode_rxb_dual",
  "files": [
    "rtl/rxb_sync.sv",
    "rtl/rxb_reset_sync.sv",
    "rtl/rxb_clock_gate.sv",
    "rtl/rxb_sram_sp512x64.sv",
    "rtl/rxb_sram_dp512x16.sv",
    "rtl/rxb_acs.sv",
    "rtl/rxb_carrier.sv",
    "rtl/rxb_chipmf.sv",
    "rtl/rxb_corr.sv",
    "rtl/rxb_corr_clock.sv",
    "rtl/rxb_corr_component.sv",
    "rtl/rxb_engine.sv",
    "rtl/rxb_engine_control.sv",
    "rtl/rxb_engine_fetch.sv",
    "rtl/rxb_engine_load.sv",
    "rtl/rxb_engine_readout.sv",
    "rtl/rxb_interleaver.sv",
    "rtl/rxb_loader.sv",
    "rtl/rxb_loader_frame.sv",
    "rtl/rxb_loader_marker.sv",
    "rtl/rxb_maxstar.sv",
    "rtl/rxb_maxstar_table.sv",
    "rtl/rxb_out.sv",
    "rtl/rxb_regen.sv",
    "rtl/rxb_ring.sv",
    "rtl/rxb_ring_config.sv",
    "rtl/rxb_ring_node.sv",
    "rtl/rxb_ring_registers.sv",
    "rtl/rxb_ring_status.sv",
    "rtl/rxb_sincos_table.sv",
    "rtl/rxb_siso.sv",
    "rtl/rxb_siso_alpha_store.sv",
    "rtl/rxb_siso_output.sv",
    "rtl/rxb_siso_recursion.sv",
    "rtl/rxb_siso_window.sv",
    "rtl/rxb_timing_loop.sv",
    "rtl/evenlode_rxb.sv",
    "rtl/evenlode_rxb_dual.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.843,
      "target_ns": 7.843
    },
    {
      "port": "ring_clk",
      "period_ns": 50.0,
      "target_ns": 50.0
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
    "top": "evenlode_rxb_tb",
    "files": [
      "tb/rxb_tb_pkg.sv",
      "tb/rxb_tb_ring.sv",
      "tb/rxb_tb_stream_check.sv",
      "tb/evenlode_rxb_tb.sv"
    ],
    "inc": [],
    "defines": {
      "RXB_TB_DUAL": 1
    },
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=dispatch_order",
      "+test=engine_mask",
      "+test=core_reset +busy",
      "+test=ring_reset +busy",
      "+test=registers",
      "+test=backpressure +seed=1",
      "+test=sync",
      "+test=corr",
      "+test=low_snr",
      "+test=tracking",
      "+test=one_engine"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/receiver.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/levels/evenlode_rxb_dual.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_frame_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
