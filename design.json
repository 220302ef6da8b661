{
 "top": "cfp_top",
 "files": [
  "rtl/cfp_pkg.sv",
  "rtl/cfp_ahb_regs.sv",
  "rtl/cfp_axial_fir.sv",
  "rtl/cfp_clock_gate.sv",
  "rtl/cfp_config_receiver.sv",
  "rtl/cfp_config_sync.sv",
  "rtl/cfp_frame_fifo.sv",
  "rtl/cfp_input_align.sv",
  "rtl/cfp_line_address.sv",
  "rtl/cfp_lateral_filter.sv",
  "rtl/cfp_line_buffer.sv",
  "rtl/cfp_persistence.sv",
  "rtl/cfp_reset_sync.sv",
  "rtl/cfp_sram_512x32.sv",
  "rtl/cfp_stream_slice.sv",
  "rtl/cfp_sync.sv",
  "rtl/cfp_threshold.sv",
  "rtl/cfp_top.sv",
  "rtl/cfp_velocity_variance.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 12.5,
   "target_ns": 12.5
  },
  {
   "port": "hclk",
   "period_ns": 20.0,
   "target_ns": 20.0
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "hresetn",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "cfp_tb",
  "files": [
   "tb/cfp_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=gaps",
   "+test=random +seed=1",
   "+test=random +seed=2",
   "+test=starve",
   "+test=framing",
   "+test=ahb",
   "+test=commit",
   "+test=reset,gates",
   "+test=handshake +verilator+rand+reset+2 +verilator+seed+3",
   "+test=persist,realign",
   "+test=align"
  ]
 },
 "spec": "doc/interface.rst",
 "model": "model/cfp_model.py",
 "macros": [
  "sky130_sram_2kbyte_1rw1r_32x512_8"
 ],
 "platform": "sky130hd",
 "flow": {
  "config": "flow/config.mk",
  "sdc": [
   "constraints/cfp.sdc"
  ]
 },
 "goal": {
  "figure": "bench_pixels_per_cycle",
  "claimed": 1.0
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}