{
 "top": "tcc_bank",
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
  "rtl/tcc_bank.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 0.943,
   "target_ns": 0.943
  }
 ],
 "reset": {
  "port": "core_rst_n",
  "active": "low",
  "sync": true
 },
 "bench": {
  "top": "tcc_tb",
  "files": [
   "rtl/tcc_sram_256x256.sv",
   "rtl/tcc_ingress.sv",
   "rtl/tcc_walker.sv",
   "rtl/tcc_export_arb.sv",
   "rtl/tcc_export_fifo.sv",
   "rtl/tcc_regs.sv",
   "rtl/tcc_regs_core.sv",
   "rtl/tcc_top.sv",
   "tb/cells/ICGx2_ASAP7_75t_R.sv",
   "tb/tcc_tb_pkg.sv",
   "tb/tcc_ref_model.sv",
   "tb/tcc_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 10,
  "instance": "dut.u_bank0",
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
  "fakeram_256x128"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/bank/bank.mk",
  "sdc": [
   "constraints/tcc_bank.sdc"
  ]
 },
 "goal": {
  "figure": "cells",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
