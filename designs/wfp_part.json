{
  "top": "wfp_part",
  "files": [
    "rtl/wfp_aligner.v",
    "rtl/wfp_clock_gate.v",
    "rtl/wfp_desc_queue.v",
    "rtl/wfp_erb.v",
    "rtl/wfp_expander.v",
    "rtl/wfp_lrb.v",
    "rtl/wfp_march.v",
    "rtl/wfp_mask_decode.v",
    "rtl/wfp_part.v",
    "rtl/wfp_part_bist.v",
    "rtl/wfp_rf_128x64.v",
    "rtl/wfp_row_assembly.v",
    "rtl/wfp_slot_count.v",
    "rtl/wfp_sram_64x256.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.888889,
      "target_ns": 0.888889
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "wfp_tb",
    "files": [
      "rtl/wfp_apb_slave.v",
      "rtl/wfp_bist_ctrl.v",
      "rtl/wfp_cmd_queue.v",
      "rtl/wfp_merge.v",
      "rtl/wfp_ptr_buffer.v",
      "rtl/wfp_regs.v",
      "rtl/wfp_reset_sync.v",
      "rtl/wfp_slice_rsp.v",
      "rtl/wfp_sram_256x32.v",
      "rtl/wfp_sync.v",
      "rtl/wfp_top.v",
      "rtl/wfp_walk_alloc.v",
      "rtl/wfp_walk_decode.v",
      "rtl/wfp_walk_fetch.v",
      "rtl/wfp_walk_issue.v",
      "rtl/wfp_walker.v",
      "rtl/wfp_xbar.v",
      "rtl/wfp_xbar_arbiter.v",
      "tb/wfp_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=quarter_load",
      "+test=idle",
      "+test=formats",
      "+test=errors",
      "+test=stalls",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=bist +bist_macro=11 +mem_fault=u_part1.u_erb.g_macro[1] +mem_fault_addr=20 +mem_fault_bit=77 +mem_fault_value=1 +mem_fault1=u_part1.u_erb.g_macro[1] +mem_fault1_addr=45 +mem_fault1_bit=77 +mem_fault1_value=1",
      "+test=bist_fault +bist_macro=3 +bist_fail=00810108 +mem_fault=u_part0.u_lrb.g_macro[3] +mem_fault_addr=37 +mem_fault_bit=5 +mem_fault_value=1 +mem_fault1=u_part1.u_lrb.g_macro[2] +mem_fault1_addr=90 +mem_fault1_bit=63 +mem_fault1_value=0 +mem_fault2=u_part2.u_erb.g_macro[0] +mem_fault2_addr=0 +mem_fault2_bit=255 +mem_fault2_value=1 +mem_fault3=u_part3.u_erb.g_macro[1] +mem_fault3_addr=37 +mem_fault3_bit=200 +mem_fault3_value=1",
      "+test=bist_fault +bist_macro=1 +bist_fail=00010042 +mem_fault=u_part0.u_lrb.g_macro[1] +mem_fault_addr=37 +mem_fault_bit=20 +mem_fault_value=0 +mem_fault_aggressor=3 +mem_fault1=u_part1.u_lrb.g_macro[0] +mem_fault1_addr=100 +mem_fault1_bit=21 +mem_fault1_aggressor=3 +mem_fault1_kind=disturb +mem_fault2=u_part2.u_erb.g_macro[0] +mem_fault2_addr=0 +mem_fault2_bit=255 +mem_fault2_value=1 +mem_fault3=u_erb.g_macro[1] +mem_fault3_addr=50 +mem_fault3_bit=130 +mem_fault3_value=1 +mem_fault3_kind=disturb"
    ],
    "timescale": "1ns/1ps",
    "instance": "dut.u_part0"
  },
  "spec": "doc/interface.rst",
  "model": "model/ref/wfp.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/wfp_part/setup.tcl",
    "sdc": [
      "constraints/wfp_part.func.sdc"
    ]
  },
  "goal": {
    "figure": "tile_interval_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
