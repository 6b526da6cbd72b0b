{
  "top": "acq_top",
  "files": [
    "rtl/acq_pkg.sv",
    "rtl/acq_sync.sv",
    "rtl/acq_reset_sync.sv",
    "rtl/acq_clock_gate.sv",
    "rtl/acq_sram_1p.sv",
    "rtl/acq_sram_2p.sv",
    "rtl/acq_mbist.sv",
    "rtl/acq_sample_buffer.sv",
    "rtl/acq_carrier_nco.sv",
    "rtl/acq_wipeoff.sv",
    "rtl/acq_replica.sv",
    "rtl/acq_adder_tree.sv",
    "rtl/acq_correlator.sv",
    "rtl/acq_win_if.sv",
    "rtl/acq_slot_seq.sv",
    "rtl/acq_coh_update.sv",
    "rtl/acq_dump.sv",
    "rtl/acq_noncoh_update.sv",
    "rtl/acq_peak_search.sv",
    "rtl/acq_slice.sv",
    "rtl/acq_sample_cdc.sv",
    "rtl/acq_sample_dist.sv",
    "rtl/acq_apb_slave.sv",
    "rtl/acq_metal_bit.sv",
    "rtl/acq_reg_file.sv",
    "rtl/acq_assist_port.sv",
    "rtl/acq_scheduler.sv",
    "rtl/acq_peak_sorter.sv",
    "rtl/acq_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "clk_smp",
      "period_ns": 48.87,
      "target_ns": 48.87
    },
    {
      "port": "clk_apb",
      "period_ns": 25.0,
      "target_ns": 25.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_smp_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_apb_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "acq_tb",
    "files": [
      "model/acq_model.sv",
      "model/acq_case.sv",
      "tb/acq_overrun_edge.sv",
      "tb/acq_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/smoke.case",
      "tests/cases/smoke.expected",
      "tests/cases/drift.case",
      "tests/cases/drift.expected",
      "tests/cases/drift_negative.case",
      "tests/cases/drift_negative.expected",
      "tests/cases/drift_far_start.case",
      "tests/cases/drift_far_start.expected",
      "tests/cases/drift_small_negative.case",
      "tests/cases/drift_small_negative.expected",
      "tests/cases/drift_early_carry.case",
      "tests/cases/drift_early_carry.expected",
      "tests/cases/full_code.case",
      "tests/cases/full_code.expected",
      "tests/cases/one_symbol_offset.case",
      "tests/cases/one_symbol_offset.expected",
      "tests/cases/two_satellites.case",
      "tests/cases/two_satellites.expected"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=smoke",
      "+test=workload",
      "+test=symbols +case=one_symbol_offset",
      "+test=saturate",
      "+test=drift +case=drift,drift_negative,drift_far_start,drift_small_negative,drift_early_carry",
      "+test=resets",
      "+test=mbist",
      "+test=two_slices +case=two_satellites",
      "+test=apb",
      "+test=reject",
      "+test=overrun +overrun_edge",
      "+test=full_code +case=full_code"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/acq_model.sv",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "acq_slice"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/acq_top/setup.tcl",
    "sdc": [
      "constraints/acq_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "hypotheses_per_width",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
