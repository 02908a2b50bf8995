{
  "top": "narok_irc",
  "files": [
    "build/stepping_b1/rtl/irc_pkg.sv",
    "build/stepping_b1/rtl/irc_solver_rom_pkg.sv",
    "build/stepping_b1/rtl/irc_average.sv",
    "build/stepping_b1/rtl/irc_average_update.sv",
    "build/stepping_b1/rtl/irc_clock_gate.sv",
    "build/stepping_b1/rtl/irc_combine.sv",
    "build/stepping_b1/rtl/irc_config.sv",
    "build/stepping_b1/rtl/irc_crc16.sv",
    "build/stepping_b1/rtl/irc_demap.sv",
    "build/stepping_b1/rtl/irc_event_queue.sv",
    "build/stepping_b1/rtl/irc_fabric_pipe.sv",
    "build/stepping_b1/rtl/irc_ingest.sv",
    "build/stepping_b1/rtl/irc_ingest_skid.sv",
    "build/stepping_b1/rtl/irc_lane.sv",
    "build/stepping_b1/rtl/irc_llr_banks.sv",
    "build/stepping_b1/rtl/irc_llr_calc.sv",
    "build/stepping_b1/rtl/irc_output_skid.sv",
    "build/stepping_b1/rtl/irc_packet_parser.sv",
    "build/stepping_b1/rtl/irc_pilot.sv",
    "build/stepping_b1/rtl/irc_pilot_mac.sv",
    "build/stepping_b1/rtl/irc_pilot_norm.sv",
    "build/stepping_b1/rtl/irc_pilot_recip.sv",
    "build/stepping_b1/rtl/irc_re_buffer.sv",
    "build/stepping_b1/rtl/irc_re_table.sv",
    "build/stepping_b1/rtl/irc_reset_sync.sv",
    "build/stepping_b1/rtl/irc_rsqrt_seed.sv",
    "build/stepping_b1/rtl/irc_solver.sv",
    "build/stepping_b1/rtl/irc_solver_csa.sv",
    "build/stepping_b1/rtl/irc_solver_loop.sv",
    "build/stepping_b1/rtl/irc_sram_256x32.sv",
    "build/stepping_b1/rtl/irc_sram_256x48.sv",
    "build/stepping_b1/rtl/irc_sram_64x64.sv",
    "build/stepping_b1/rtl/narok_irc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.142,
      "target_ns": 7.142
    },
    {
      "port": "clk_fab",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fab_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "narok_irc_tb",
    "files": [
      "tb/models/sg13g2_slgcp_1.v",
      "tb/narok_irc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases",
      "build/stepping_b1/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1 +cases=build/stepping_b1/tests/cases/stepping_b/",
      "+test=qpsk_stalls +seed=2 +cases=build/stepping_b1/tests/cases/stepping_b/",
      "+test=packets +seed=3 +cases=build/stepping_b1/tests/cases/stepping_b/",
      "+test=truncate +seed=4 +cases=build/stepping_b1/tests/cases/stepping_b/",
      "+test=groups +seed=5 +cases=build/stepping_b1/tests/cases/stepping_b/",
      "+test=codeword +seed=6 +cases=build/stepping_b1/tests/cases/stepping_b/",
      "+test=banks +seed=7 +cases=build/stepping_b1/tests/cases/stepping_b/",
      "+test=reset_core +seed=8 +cases=build/stepping_b1/tests/cases/stepping_b/",
      "+test=reset_fab +seed=9 +cases=build/stepping_b1/tests/cases/stepping_b/",
      "+test=reset_both +seed=10 +cases=build/stepping_b1/tests/cases/stepping_b/",
      "+test=symmetric_range +seed=11 +cases=build/stepping_b1/tests/cases/stepping_b/",
      "+test=backpressure +seed=12 +cases=build/stepping_b1/tests/cases/stepping_b/"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/irc_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/narok_irc.sdc"
    ]
  },
  "goal": {
    "figure": "bench_accumulate_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
