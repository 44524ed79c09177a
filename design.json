{
 "top": "cfm_top",
 "files": [
  "rtl/cfm_pkg.sv",
  "rtl/cfm_apb_regs.sv",
  "rtl/cfm_cdc.sv",
  "rtl/cfm_clock_gate.sv",
  "rtl/cfm_clock_mux.sv",
  "rtl/cfm_clock_reset.sv",
  "rtl/cfm_counters.sv",
  "rtl/cfm_dirty_fifo.sv",
  "rtl/cfm_dispatch.sv",
  "rtl/cfm_elastic_buffer.sv",
  "rtl/cfm_ingress.sv",
  "rtl/cfm_merge_buffer.sv",
  "rtl/cfm_regfile_128x64.sv",
  "rtl/cfm_slot_bank.sv",
  "rtl/cfm_splice.sv",
  "rtl/cfm_sram_2048x39.sv",
  "rtl/cfm_sram_256x128.sv",
  "rtl/cfm_sync.sv",
  "rtl/cfm_top.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 0.941,
   "target_ns": 0.941
  },
  {
   "port": "apb_clk",
   "period_ns": 10,
   "target_ns": 10
  },
  {
   "port": "scan_clk",
   "period_ns": 10,
   "target_ns": 10
  }
 ],
 "reset": {
  "port": "core_rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "apb_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "cfm_tb",
  "files": [
   "model/cfm_ref_pkg.sv",
   "tb/cfm_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=alternate",
   "+test=hot",
   "+test=single_bank",
   "+test=seq_jump",
   "+test=malformed",
   "+test=registers",
   "+test=stalls",
   "+test=long_episode",
   "+test=resets",
   "+test=reset_sweep",
   "+test=model_cases"
  ],
  "timescale": "1ns/1ps"
 },
 "spec": "doc/specification.rst",
 "model": "model/cfm_ref_pkg.sv",
 "macros": [
  "fakeram_256x128",
  "fakeregfile_128x64",
  "fakeram7_2048x39"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/config.mk",
  "sdc": [
   "constraints/cfm_top.func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_accept_per_cycle",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
