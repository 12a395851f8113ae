{
  "top": "demmin_rx",
  "files": [
    "rtl/demmin_pkg.sv",
    "rtl/fec_pkg.sv",
    "rtl/crc32_pkg.sv",
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_mux.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_64x64.sv",
    "rtl/test_clocks.sv",
    "rtl/fec_searcher.sv",
    "rtl/burst_locator.sv",
    "rtl/lane_front_end.sv",
    "rtl/bank_channel.sv",
    "rtl/frame_buffer.sv",
    "rtl/sf_queue.sv",
    "rtl/lane_readout.sv",
    "rtl/rx_lane.sv",
    "rtl/lane_aligner.sv",
    "rtl/crc32_advance.sv",
    "rtl/crc32_block_term.sv",
    "rtl/splice_block_decode.sv",
    "rtl/splice_queue.sv",
    "rtl/splice_pack.sv",
    "rtl/splice_emit.sv",
    "rtl/skid_buffer.sv",
    "rtl/splice.sv",
    "rtl/mbist.sv",
    "rtl/ring_node.sv",
    "rtl/register_file.sv",
    "rtl/config_sync.sv",
    "rtl/status_sync.sv",
    "rtl/event_counters.sv",
    "rtl/demmin_rx.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 7.757, "target_ns": 7.757},
    {"port": "ring_clk", "period_ns": 50.0, "target_ns": 50.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "ring_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "demmin_rx_tb",
    "files": ["tb/line_pkg.sv", "tb/bench_pkg.sv", "tb/demmin_rx_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=skew_late_lane1,long_stop_late_lane1,two_stops_late_lane1",
      "+test=skew_late_lane0,long_stop_late_lane0,two_stops_late_lane0",
      "+test=bursts,random_ready_stop,drop_runs_late_lane1",
      "+test=uncorrectable,unpaired_drops,drop_runs_late_lane0",
      "+test=core_held_after_power_up,core_reset,core_reset_snapshot +verilator+rand+reset+2 +verilator+seed+2",
      "+test=ring_reset,bist_ring_reset",
      "+test=registers",
      "+test=bist",
      "+test=short_packets,early_lane_gap,early_lane_gaps_stop",
      "+test=markers,slot_zero_marker,bad_markers_three,bad_markers_four,late_pairing",
      "+test=cases"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/demmin_model.py",
  "macros": ["RM_IHPSG13_1P_64x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_max_latency_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
