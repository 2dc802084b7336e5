{
 "top": "noc_slice",
 "files": [
  "rtl/noc_pkg.sv",
  "rtl/noc_skid.sv",
  "rtl/noc_pipe.sv",
  "rtl/noc_fifo.sv",
  "rtl/noc_rr_arbiter.sv",
  "rtl/noc_sync.sv",
  "rtl/noc_reset_sync.sv",
  "rtl/noc_gate_sync.sv",
  "rtl/noc_sram_128x64.sv",
  "rtl/noc_apb_bridge.sv",
  "rtl/noc_regs.sv",
  "rtl/noc_port.sv",
  "rtl/noc_reorder.sv",
  "rtl/noc_qos_arbiter.sv",
  "rtl/noc_egress.sv",
  "rtl/noc_switch.sv",
  "rtl/noc_slice.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "noc_clk",
   "period_ns": 0.943,
   "target_ns": 0.943
  },
  {
   "port": "apb_clk",
   "period_ns": 10,
   "target_ns": 10
  }
 ],
 "reset": {
  "port": "noc_rst_n",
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
  "top": "noc_slice_tb",
  "files": [
   "tb/noc_tb_pkg.sv",
   "tb/noc_tb_monitor.sv",
   "tb/noc_tb_master.sv",
   "tb/noc_tb_controller.sv",
   "tb/noc_tb_apb.sv",
   "tb/noc_ref_model.sv",
   "tb/noc_slice_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 6,
  "timescale": "1ns/1ps",
  "plusargs": [
   "+test=workload",
   "+test=latency",
   "+test=order",
   "+test=sameline",
   "+test=exhaust",
   "+test=errors",
   "+test=wstall",
   "+test=qos",
   "+test=reset +verilator+rand+reset+2 +verilator+seed+21",
   "+test=apb +verilator+rand+reset+2 +verilator+seed+23",
   "+test=random +seed=1 +verilator+rand+reset+2 +verilator+seed+26",
   "+test=random +seed=2 +verilator+rand+reset+2 +verilator+seed+29"
  ]
 },
 "spec": "doc/spec.rst",
 "model": "tb/noc_ref_model.sv",
 "macros": [
  "fakeregfile_128x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/noc_slice/setup.tcl",
  "sdc": [
   "constraints/noc_slice_func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_mixed_beats_per_kcycle",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
