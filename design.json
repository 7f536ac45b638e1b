{
 "top": "cmp_top",
 "files": [
  "rtl/common/cmp_pkg.sv",
  "rtl/common/cmp_clock_gate.sv",
  "rtl/common/cmp_sync.sv",
  "rtl/part/cmp_align_buffer.sv",
  "rtl/part/cmp_align_ram.sv",
  "rtl/part/cmp_chain_summary.sv",
  "rtl/part/cmp_count_ram.sv",
  "rtl/part/cmp_counter.sv",
  "rtl/part/cmp_part.sv",
  "rtl/top/cmp_accumulator.sv",
  "rtl/top/cmp_axi_slave.sv",
  "rtl/top/cmp_bin_queue.sv",
  "rtl/top/cmp_bin_ram.sv",
  "rtl/top/cmp_control.sv",
  "rtl/top/cmp_domain_split.sv",
  "rtl/top/cmp_event_log.sv",
  "rtl/top/cmp_first_fail.sv",
  "rtl/top/cmp_log_ram.sv",
  "rtl/top/cmp_part_stage.sv",
  "rtl/top/cmp_resets.sv",
  "rtl/top/cmp_summary_input.sv",
  "rtl/top/cmp_tag_line.sv",
  "rtl/top/cmp_top.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk_core",
   "period_ns": 1.0,
   "target_ns": 1.0
  },
  {
   "port": "clk_axi",
   "period_ns": 2.0,
   "target_ns": 2.0
  }
 ],
 "reset": {
  "port": "rst_core_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "rst_axi_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "cmp_tb",
  "files": [
   "tb/cmp_pins_if.sv",
   "tb/cmp_stream_pkg.sv",
   "tb/cmp_model_pkg.sv",
   "tb/cmp_driver_pkg.sv",
   "tb/cmp_bench_pkg.sv",
   "tb/cmp_axi_monitor.sv",
   "tb/cmp_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 20,
  "plusargs": [
   "+test=workload",
   "+test=counters +then=unloads",
   "+test=bins",
   "+test=log +then=log_lost",
   "+test=round_trip",
   "+test=control +then=overrun",
   "+test=reset_phase",
   "+test=axi_reset",
   "+test=reset_sweep +seed=1",
   "+test=reset_sweep +seed=2",
   "+test=reset_edge",
   "+test=random +seed=3"
  ],
  "timescale": "1ns/1ps"
 },
 "spec": "doc/interface.rst",
 "model": "tb/cmp_model_pkg.sv",
 "macros": [
  "fakeregfile_128x64",
  "fakeram7_64x256",
  "fakeram7_2048x39",
  "fakeram_256x64",
  "cmp_part"
 ],
 "platform": "asap7",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/cmp_top.sdc"
  ]
 },
 "goal": null,
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
