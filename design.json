{
  "top": "ime",
  "files": [
    "rtl/ime.sv",
    "rtl/ime_aes_key_step.sv",
    "rtl/ime_aes_round.sv",
    "rtl/ime_aes_sbox.sv",
    "rtl/ime_aes_sub_bytes.sv",
    "rtl/ime_aes_sub_word.sv",
    "rtl/ime_apb_bridge.sv",
    "rtl/ime_clock_gate.sv",
    "rtl/ime_core_ctrl.sv",
    "rtl/ime_fill_fifo.sv",
    "rtl/ime_lookup.sv",
    "rtl/ime_mbist.sv",
    "rtl/ime_mbist_march.sv",
    "rtl/ime_miss_ctrl.sv",
    "rtl/ime_pad_gen.sv",
    "rtl/ime_pad_store.sv",
    "rtl/ime_read_north.sv",
    "rtl/ime_read_path.sv",
    "rtl/ime_read_prefetch.sv",
    "rtl/ime_read_tracker.sv",
    "rtl/ime_regs.sv",
    "rtl/ime_req_in.sv",
    "rtl/ime_req_out.sv",
    "rtl/ime_reset_sync.sv",
    "rtl/ime_sram_buf.sv",
    "rtl/ime_sram_pad.sv",
    "rtl/ime_sram_tag.sv",
    "rtl/ime_sync.sv",
    "rtl/ime_tag_store.sv",
    "rtl/ime_test_ctrl.sv",
    "rtl/ime_write_path.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.694,
      "target_ns": 0.694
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
    "top": "ime_tb",
    "files": [
      "build/src/tb/ime_tb_pkg.sv",
      "build/src/tb/ime_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=ordering",
      "+test=rdata_stall",
      "+test=rotate",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=bist +mem_fault0=u_pad_store.g_macro[5].u_sram.u_macro,17,3,0 +mem_fault1=u_pad_store.g_macro[22].u_sram.u_macro,255,127,1 +mem_fault2=u_pad_store.g_macro[22].u_sram.u_macro,40,5,0 +mem_fault3=u_pad_store.g_macro[31].u_sram.u_macro,0,64,0 +mem_fault4=u_tag_store.g_macro[6].u_sram.u_macro,100,31,1 +mem_fault5=u_write_path.g_buffer[1].u_sram.u_macro,77,10,0 +mem_fault6=u_read_path.g_buffer[0].u_sram.u_macro,127,0,1",
      "+test=bist_entry",
      "+test=test_mode",
      "+test=random +seed=1",
      "+test=resets_together"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/ime_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/ime_func.sdc"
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