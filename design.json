{
 "top": "tcc_top",
 "files": [
  "rtl/tcc_pkg.sv",
  "rtl/tcc_sync.sv",
  "rtl/tcc_clock_gate.sv",
  "rtl/tcc_sram_256x64.sv",
  "rtl/tcc_sram_256x128.sv",
  "rtl/tcc_bank_inq.sv",
  "rtl/tcc_preagg.sv",
  "rtl/tcc_rmw.sv",
  "rtl/tcc_bank_walkq.sv",
  "rtl/tcc_bank_expq.sv",
  "rtl/tcc_bank.sv",
  "rtl/tcc_sram_256x256.sv",
  "rtl/tcc_ingress.sv",
  "rtl/tcc_walker.sv",
  "rtl/tcc_export_arb.sv",
  "rtl/tcc_export_fifo.sv",
  "rtl/tcc_regs.sv",
  "rtl/tcc_regs_core.sv",
  "rtl/tcc_top.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 0.943,
   "target_ns": 0.943
  },
  {
   "port": "apb_clk",
   "period_ns": 10.0,
   "target_ns": 10.0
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
  "top": "tcc_tb",
  "files": [
   "tb/cells/ICGx2_ASAP7_75t_R.sv",
   "tb/tcc_tb_pkg.sv",
   "tb/tcc_ref_model.sv",
   "tb/tcc_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 10,
  "plusargs": [
   "+test=workload",
   "+test=reset_core",
   "+test=reset_apb",
   "+test=reset_both +verilator+rand+reset+2 +verilator+seed+5",
   "+test=reset_sweep",
   "+test=pipeline",
   "+test=backpressure",
   "+test=aging",
   "+test=saturate",
   "+test=flush_race",
   "+test=latency",
   "+test=counter"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "tb/tcc_ref_model.sv",
 "macros": [
  "fakeram_256x64",
  "fakeram_256x128",
  "fakeram7_256x256",
  "tcc_bank"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/top/top.mk",
  "sdc": [
   "constraints/tcc_top.sdc"
  ]
 },
 "goal": {
  "figure": "bench_update_mups",
  "claimed": 1060.0
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
