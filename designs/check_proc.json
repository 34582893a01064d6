{
  "top": "check_proc",
  "files": [
    "rtl/sram_1r1w_128x64.sv",
    "rtl/gf_mul.sv",
    "rtl/gf_mul_const.sv",
    "rtl/gf_inv.sv",
    "rtl/cp_syndrome.sv",
    "rtl/cp_erasure.sv",
    "rtl/cp_kes.sv",
    "rtl/cp_chien.sv",
    "rtl/cp_commit.sv",
    "rtl/check_proc.sv"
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
  "bench": {
    "top": "gldpc_decoder_tb",
    "files": [
      "rtl/reset_sync.sv",
      "rtl/bit_sync.sv",
      "rtl/clock_gate.sv",
      "rtl/load_queue.sv",
      "rtl/load_unit.sv",
      "rtl/bank_arbiter.sv",
      "rtl/read_crossbar.sv",
      "rtl/symbol_store.sv",
      "rtl/toggle_receiver.sv",
      "rtl/request_receiver.sv",
      "rtl/control_regs.sv",
      "rtl/event_counter.sv",
      "rtl/input_stage.sv",
      "rtl/iteration_scheduler.sv",
      "rtl/status_unit.sv",
      "rtl/output_stage.sv",
      "rtl/gldpc_decoder.sv",
      "tb/port_checker.sv",
      "tb/gldpc_decoder_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_cp0",
    "plusargs": [
      "+test=workload",
      "+test=random",
      "+test=bank_conflict",
      "+test=erasures",
      "+test=zero_erasures",
      "+test=cut",
      "+test=pads +registers",
      "+test=backpressure",
      "+test=overflow",
      "+test=reset_core",
      "+test=reset_ctrl",
      "+test=wrap"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/",
  "macros": [
    {
      "name": "fakeregfile_128x64",
      "model": [
        "sim/fakeregfile_128x64.sv"
      ]
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/check_proc/settings.tcl",
    "sdc": [
      "constraints/check_proc.func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
