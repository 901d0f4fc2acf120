{
  "top": "tully_ptr",
  "files": [
    "rtl/sync_cell.sv",
    "rtl/sync_cell_set.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_mux.sv",
    "rtl/clock_gate.sv",
    "rtl/queue_ram.sv",
    "rtl/cal_ram.sv",
    "rtl/out_ram_32.sv",
    "rtl/out_ram_16.sv",
    "rtl/rx_link.sv",
    "rtl/word_fifo.sv",
    "rtl/hit_scheduler.sv",
    "rtl/calibrate.sv",
    "rtl/config_unit.sv",
    "rtl/clock_inverter.sv",
    "rtl/lane_pointers.sv",
    "rtl/lane_horizon.sv",
    "rtl/lane_retire.sv",
    "rtl/tully_lane.sv",
    "rtl/cluster_unit.sv",
    "rtl/out_queue.sv",
    "rtl/tx_link.sv",
    "rtl/tully_ptr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "rx_a_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "rx_b_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "tx_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "tully_ptr_tb",
    "files": [
      "tb/tully_ptr_tb.sv"
    ],
    "inc": [
      "tb",
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=registers",
      "+test=same_strip",
      "+test=ghosts,window_edges +seed=2",
      "+test=retire,retire_order,retire_wrap,free_cycle +seed=3",
      "+test=epoch,quiet_horizon",
      "+test=stall_pairs,stall,cluster_pause,later_head,later_head_reserved,later_head_read",
      "+test=link_reset,line_reuse",
      "+test=resets,reset_in_flight",
      "+test=mixed,mixed +seed=4",
      "+test=test_mode",
      "+test=config_order,slow_core +period_ns=25 +seed=7"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "tb/tully_model.svh",
  "macros": [
    "tully_lane",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/chip/config.mk",
    "sdc": [
      "flow/chip/tully_ptr.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sustained_mhits",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}