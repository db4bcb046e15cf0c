{
 "top": "fcal_port",
 "files": [
  "rtl/fcal_pkg.sv",
  "rtl/sync_bit.sv",
  "rtl/reset_sync.sv",
  "rtl/clock_gate.sv",
  "rtl/async_fifo.sv",
  "rtl/sram_256x32.sv",
  "rtl/rx_word.sv",
  "rtl/elastic_buffer.sv",
  "rtl/ordered_set_decoder.sv",
  "rtl/credit_control.sv",
  "rtl/loop_init.sv",
  "rtl/loop_port.sv",
  "rtl/tx_word_select.sv",
  "rtl/rx_crc.sv",
  "rtl/rx_framer.sv",
  "rtl/rx_buffer_control.sv",
  "rtl/rx_read.sv",
  "rtl/tx_crc.sv",
  "rtl/tx_buffer_control.sv",
  "rtl/tx_framer.sv",
  "rtl/table_access.sv",
  "rtl/exchange_cache.sv",
  "rtl/exchange_engine.sv",
  "rtl/reg_port.sv",
  "rtl/reg_file.sv",
  "rtl/fcal_port.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 12.549,
   "target_ns": 12.549
  },
  {
   "port": "pcs_clk",
   "period_ns": 18.823,
   "target_ns": 18.823
  },
  {
   "port": "reg_clk",
   "period_ns": 15.151,
   "target_ns": 15.151
  }
 ],
 "reset": {
  "port": "core_rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "pcs_rst_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "reg_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "fcal_port_tb",
  "files": [
   "tb/fcal_ref.sv",
   "tb/fcal_loop.sv",
   "tb/fcal_port_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=init",
   "+test=arbitration",
   "+test=credit",
   "+test=exchange",
   "+test=errors",
   "+test=repeat_fast",
   "+test=repeat_slow",
   "+test=open_slow",
   "+test=tables",
   "+test=resets",
   "+test=registers"
  ]
 },
 "spec": "doc/plan.rst",
 "model": "tb/fcal_ref.sv",
 "macros": [
  "sky130_sram_1kbyte_1rw1r_32x256_8"
 ],
 "platform": "sky130hd",
 "flow": {
  "config": "flow/config.mk",
  "sdc": [
   "flow/sdc/func.sdc"
  ]
 },
 "goal": null,
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
