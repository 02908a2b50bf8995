{
  "top": "narok_irc",
  "files": [
    "rtl/irc_pkg.sv",
    "rtl/irc_solver_rom_pkg.sv",
    "rtl/irc_average.sv",
    "rtl/irc_average_update.sv",
    "rtl/irc_clock_gate.sv",
    "rtl/irc_combine.sv",
    "rtl/irc_config.sv",
    "rtl/irc_crc16.sv",
    "rtl/irc_demap.sv",
    "rtl/irc_event_queue.sv",
    "rtl/irc_fabric_pipe.sv",
    "rtl/irc_ingest.sv",
    "rtl/irc_ingest_skid.sv",
    "rtl/irc_lane.sv",
    "rtl/irc_llr_banks.sv",
    "rtl/irc_llr_calc.sv",
    "rtl/irc_output_skid.sv",
    "rtl/irc_packet_parser.sv",
    "rtl/irc_pilot.sv",
    "rtl/irc_pilot_mac.sv",
    "rtl/irc_pilot_norm.sv",
    "rtl/irc_pilot_recip.sv",
    "rtl/irc_re_buffer.sv",
    "rtl/irc_re_table.sv",
    "rtl/irc_reset_sync.sv",
    "rtl/irc_rsqrt_seed.sv",
    "rtl/irc_solver.sv",
    "rtl/irc_solver_csa.sv",
    "rtl/irc_solver_loop.sv",
    "rtl/irc_sram_256x32.sv",
    "rtl/irc_sram_256x48.sv",
    "rtl/irc_sram_64x64.sv",
    "rtl/narok_irc.sv"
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
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=qpsk_stalls +seed=2",
      "+test=packets +seed=3",
      "+test=truncate +seed=4",
      "+test=groups +seed=5",
      "+test=codeword +seed=6",
      "+test=banks +seed=7",
      "+test=reset_core +seed=8",
      "+test=reset_fab +seed=9",
      "+test=reset_both +seed=10",
      "+test=gate_idle +seed=11",
      "+test=backpressure +seed=12"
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
