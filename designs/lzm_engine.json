{
  "top": "lzm_engine",
  "files": [
    "rtl/lzm_pkg.sv",
    "rtl/lzm_clock_gate.sv",
    "rtl/lzm_ram_1r1w_128x64.sv",
    "rtl/lzm_bank.sv",
    "rtl/lzm_bank_arbiter.sv",
    "rtl/lzm_dict_clear.sv",
    "rtl/lzm_hash.sv",
    "rtl/lzm_input_stage.sv",
    "rtl/lzm_qword_register.sv",
    "rtl/lzm_read_crossbar.sv",
    "rtl/lzm_scrubber.sv",
    "rtl/lzm_front.sv",
    "rtl/lzm_compare.sv",
    "rtl/lzm_select.sv",
    "rtl/lzm_prune.sv",
    "rtl/lzm_compactor.sv",
    "rtl/lzm_credit.sv",
    "rtl/lzm_token_fifo.sv",
    "rtl/lzm_engine_stats.sv",
    "rtl/lzm_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "macros": [
    "fakeregfile_128x64"
  ],
  "bench": {
    "top": "lzm_engine_tb",
    "files": [
      "tb/lzm_tb_pkg.sv",
      "tb/lzm_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/engine"
    ],
    "seconds": 2,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=lane7",
      "+test=lengths +seed=3",
      "+test=text_banks",
      "+test=same_reach",
      "+test=wrap_64k +seed=5",
      "+test=empty_last +seed=8",
      "+test=scrub_bank",
      "+test=scrub_cancel +seed=6",
      "+test=conflicts",
      "+test=reset"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/lzm_model.py",
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/lzm_engine_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
