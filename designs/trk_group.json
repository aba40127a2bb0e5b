{
  "top": "trk_group",
  "files": [
    "rtl/trk_pkg.sv",
    "rtl/trk_sram_2p_256x32.sv",
    "rtl/grp_accum.sv",
    "rtl/grp_ca_gen.sv",
    "rtl/grp_carrier_nco.sv",
    "rtl/grp_chan_sets.sv",
    "rtl/grp_correlator.sv",
    "rtl/grp_p_gen.sv",
    "rtl/grp_rate_derive.sv",
    "rtl/grp_result_reader.sv",
    "rtl/grp_slot_ctrl.sv",
    "rtl/grp_window_square.sv",
    "rtl/trk_group.sv"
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
      "rtl/trk_sync.sv",
      "rtl/trk_clock_gate.sv",
      "rtl/trk_clock_mux.sv",
      "rtl/trk_sram_2p_512x32.sv",
      "rtl/trk_sram_1p_512x64.sv",
      "rtl/trk_capture.sv",
      "rtl/trk_cmd.sv",
      "rtl/trk_dump.sv",
      "rtl/trk_gate_enable.sv",
      "rtl/trk_loop_filter.sv",
      "rtl/trk_reset.sv",
      "rtl/trk_ring_reader.sv",
      "rtl/trk_sequencer.sv",
      "rtl/harebell_trk.sv",
      "tb/trk_model_pkg.sv",
      "tb/harebell_trk_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "instance": "dut.u_group0",
    "plusargs": [
      "+test=workload",
      "+test=cfg_offsets",
      "+test=write_phases",
      "+test=handshakes",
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
      "constraints/trk_group/shift.sdc",
      "constraints/trk_group/capture.sdc"
    ]
  },
  "inc": [],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "spec": "doc/interface.rst",
  "model": "model/engine.py",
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
