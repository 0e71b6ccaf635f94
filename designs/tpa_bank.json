{
  "top": "tpa_bank",
  "files": [
    "rtl/tpa_clock_gate.v",
    "rtl/tpa_sram.v",
    "rtl/tpa_bank_rows.v",
    "rtl/tpa_bank_queue.v",
    "rtl/tpa_bank_grant.v",
    "rtl/tpa_bank_return.v",
    "rtl/tpa_bank.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "tpa_bank_tb",
    "files": [
      "tb/tpa_bank_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=collide",
      "+test=first_write",
      "+test=queue_full",
      "+test=fairness",
      "+test=latency",
      "+test=free_pointer",
      "+test=reset",
      "+test=random +seed=3"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/tpa_model.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/tpa_bank.func.sdc"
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
