{
 "top": "reloc",
 "files": [
  "rtl/reloc_pkg.sv",
  "rtl/reloc.sv",
  "rtl/reloc_apb.sv",
  "rtl/reloc_clock_gate.sv",
  "rtl/reloc_copy_engine.sv",
  "rtl/reloc_decoder.sv",
  "rtl/reloc_dir_bank.sv",
  "rtl/reloc_directory.sv",
  "rtl/reloc_host_port.sv",
  "rtl/reloc_mark_compare.sv",
  "rtl/reloc_media_port.sv",
  "rtl/reloc_regs.sv",
  "rtl/reloc_reset_sync.sv",
  "rtl/reloc_secded_decode.sv",
  "rtl/reloc_secded_encode.sv",
  "rtl/reloc_sram_128x64_2p.sv",
  "rtl/reloc_sram_256x64.sv",
  "rtl/reloc_sync.sv",
  "rtl/reloc_tracker.sv",
  "rtl/reloc_tracker_arbiter.sv",
  "rtl/reloc_tracker_encode.sv",
  "rtl/reloc_tracker_entry.sv",
  "rtl/reloc_tracker_lowest.sv",
  "rtl/reloc_xbar.sv",
  "rtl/reloc_xbar_queue.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 0.909,
   "target_ns": 0.909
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
  "top": "reloc_tb",
  "files": [
   "tb/models/ICGx1_ASAP7_75t_L.v",
   "tb/models/INVx1_ASAP7_75t_R.v",
   "tb/models/AO21x1_ASAP7_75t_R.v",
   "tb/models/AND2x2_ASAP7_75t_R.v",
   "tb/models/fakeram_256x64.v",
   "tb/models/fakeregfile_128x64.v",
   "tb/reloc_tb_pkg.sv",
   "tb/reloc_tb_host.sv",
   "tb/reloc_tb_media.sv",
   "tb/reloc_tb_apb.sv",
   "tb/reloc_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 20,
  "plusargs": [
   "+test=workload",
   "+test=core_reset +map_rotate=1",
   "+test=apb_reset +map_rotate=3",
   "+test=random_start +verilator+rand+reset+2 +verilator+seed+7 +map_rotate=2",
   "+test=move",
   "+test=commit +map_rotate=2",
   "+test=tracker_full +map_rotate=2",
   "+test=eviction +map_rotate=3",
   "+test=dir_errors +map_rotate=1",
   "+test=coherence +map_rotate=3",
   "+test=random +seed=1",
   "+test=random +seed=2 +map_rotate=2"
  ],
  "timescale": "1ns/1ps"
 },
 "spec": "doc/specification.rst",
 "model": "tb/reloc_tb_pkg.sv",
 "macros": [
  "fakeram_256x64",
  "fakeregfile_128x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/settings.tcl",
  "sdc": [
   "constraints/reloc_func.sdc"
  ]
 },
 "goal": {
  "figure": null,
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": [
   "Techniques for the Realization of Ultrareliable Spaceborne Computers, Interim Scientific Report 4"
  ]
 }
}
