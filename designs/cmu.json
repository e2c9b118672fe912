{
 "top": "cmu",
 "files": [
  "rtl/cmu_pkg.sv",
  "rtl/cmu_clock_gate.sv",
  "rtl/cmu_lockup.sv",
  "rtl/cmu_tile.sv",
  "rtl/cmu_tile_export.sv",
  "rtl/cmu_tile_intake.sv",
  "rtl/cmu_tile_load.sv",
  "rtl/cmu_tile_network.sv",
  "rtl/cmu_tile_rounds.sv",
  "rtl/cmu_sync.sv",
  "rtl/cmu_reset_sync.sv",
  "rtl/cmu_desc_ram.sv",
  "rtl/cmu_parent_ram.sv",
  "rtl/cmu_root_flags.sv",
  "rtl/cmu_link_rx.sv",
  "rtl/cmu_arbiter.sv",
  "rtl/cmu_epoch.sv",
  "rtl/cmu_desc_writes.sv",
  "rtl/cmu_union.sv",
  "rtl/cmu_emitter.sv",
  "rtl/cmu_bist.sv",
  "rtl/cmu_apb_bridge.sv",
  "rtl/cmu_regs.sv",
  "rtl/cmu.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 1.0,
   "target_ns": 1.0
  },
  {
   "port": "pclk",
   "period_ns": 10.0,
   "target_ns": 10.0
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "presetn",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "cmu_tb",
  "files": [
   "tb/cmu_tb_scoreboard.sv",
   "tb/cmu_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=power_virus",
   "+test=directed",
   "+test=random1",
   "+test=random2",
   "+test=throughput",
   "+test=root_error",
   "+test=reset_core",
   "+test=reset_apb",
   "+test=reset_both",
   "+test=backpressure",
   "+test=bist",
   "+test=registers"
  ]
 },
 "spec": "doc/spec.rst",
 "model": "model/cmu_model.py",
 "macros": [
  "fakeram_256x64",
  "fakeram7_256x32",
  "cmu_tile"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/cmu/settings.tcl",
  "sdc": [
   "constraints/cmu.sdc"
  ]
 },
 "goal": null,
 "lineage": {
  "kind": "own",
  "documents": []
 }
}