{
  "top": "trk_group",
  "files": [
    "build/eco/source/rtl/trk_sram_2p_256x32.sv",
    "build/eco/source/rtl/grp_accum.sv",
    "build/eco/source/rtl/grp_ca_gen.sv",
    "build/eco/source/rtl/grp_carrier_nco.sv",
    "build/eco/source/rtl/grp_chan_sets.sv",
    "build/eco/source/rtl/grp_correlator.sv",
    "build/eco/source/rtl/grp_p_gen.sv",
    "build/eco/source/rtl/grp_rate_derive.sv",
    "build/eco/source/rtl/grp_result_reader.sv",
    "build/eco/source/rtl/grp_slot_ctrl.sv",
    "build/eco/source/rtl/grp_window_square.sv",
    "build/eco/source/rtl/trk_group.sv"
  ],
  "clocks": [
    {
      "port": "cclk",
      "period_ns": 8.333,
      "target_ns": 8.333
    }
  ],
  "bench": {
    "top": "harebell_trk_tb",
    "files": [
      "build/eco/source/rtl/trk_sync.sv",
      "build/eco/source/rtl/trk_clock_gate.sv",
      "build/eco/source/rtl/trk_clock_mux.sv",
      "build/eco/source/rtl/trk_sram_2p_512x32.sv",
      "build/eco/source/rtl/trk_sram_1p_512x64.sv",
      "build/eco/source/rtl/trk_capture.sv",
      "build/eco/source/rtl/trk_cmd.sv",
      "build/eco/source/rtl/trk_dump.sv",
      "build/eco/source/rtl/trk_gate_enable.sv",
      "build/eco/source/rtl/trk_loop_filter.sv",
      "build/eco/source/rtl/trk_reset.sv",
      "build/eco/source/rtl/trk_ring_reader.sv",
      "build/eco/source/rtl/trk_sequencer.sv",
      "build/eco/source/rtl/harebell_trk.sv",
      "build/eco/source/tb/trk_model_pkg.sv",
      "build/eco/source/tb/harebell_trk_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/source/tests/cases"
    ],
    "instance": "dut.u_group0",
    "plusargs": [
      "+test=workload",
      "+test=cfg_offsets",
      "+test=write_phases",
      "+test=reassign",
      "+test=sparse_masks",
      "+test=single_channel",
      "+test=coincident",
      "+test=rst_midtraffic",
      "+test=capture_reset",
      "+test=dump_full",
      "+test=regs",
      "+test=p_code"
    ]
  },
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/trk_group/func.sdc",
      "constraints/trk_group/shift.sdc"
    ]
  },
  "inc": [],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "spec": "doc/interface.rst",
  "model": "build/eco/source/model/engine.py",
  "platform": "ihp-sg13g2",
  "goal": {
    "figure": "bench_busy_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
