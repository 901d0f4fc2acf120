{
  "top": "tully_lane",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/queue_ram.sv",
    "rtl/lane_pointers.sv",
    "rtl/lane_horizon.sv",
    "rtl/lane_retire.sv",
    "rtl/tully_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.333,
      "target_ns": 8.333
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
      "rtl/sync_cell.sv",
      "rtl/sync_cell_set.sv",
      "rtl/reset_sync.sv",
      "rtl/clock_mux.sv",
      "rtl/clock_inverter.sv",
      "rtl/cal_ram.sv",
      "rtl/out_ram_32.sv",
      "rtl/out_ram_16.sv",
      "rtl/rx_link.sv",
      "rtl/word_fifo.sv",
      "rtl/hit_scheduler.sv",
      "rtl/calibrate.sv",
      "rtl/config_unit.sv",
      "rtl/cluster_unit.sv",
      "rtl/out_queue.sv",
      "rtl/tx_link.sv",
      "rtl/tully_ptr.sv",
      "tb/tully_ptr_tb.sv"
    ],
    "inc": [
      "tb",
      "tests/cases"
    ],
    "instance": "dut.u_lane_0",
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=registers",
      "+test=same_strip",
      "+test=ghosts,window_edges +seed=2",
      "+test=retire,retire_order,retire_wrap,free_cycle +seed=3",
      "+test=epoch,quiet_horizon",
      "+test=stall,cluster_pause",
      "+test=link_reset,line_reuse",
      "+test=resets,reset_in_flight",
      "+test=mixed +seed=4",
      "+test=mixed +seed=5",
      "+test=test_mode"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "tb/tully_model.svh",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/lane/config.mk",
    "sdc": [
      "flow/lane/tully_lane.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}