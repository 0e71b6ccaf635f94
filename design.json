{
  "top": "jadraque_tpa",
  "files": [
    "rtl/tpa_clock_gate.v",
    "rtl/tpa_sram.v",
    "rtl/tpa_bank_rows.v",
    "rtl/tpa_bank_queue.v",
    "rtl/tpa_bank_grant.v",
    "rtl/tpa_bank_return.v",
    "rtl/tpa_bank.v",
    "rtl/tpa_walker_queue.v",
    "rtl/tpa_walker_stepper.v",
    "rtl/tpa_walker_fetch.v",
    "rtl/tpa_walker_rob.v",
    "rtl/tpa_walker_step.v",
    "rtl/tpa_walker_skid.v",
    "rtl/tpa_walker.v",
    "rtl/tpa_reset_sync.v",
    "rtl/tpa_distributor_input.v",
    "rtl/tpa_distributor_decode.v",
    "rtl/tpa_distributor_free.v",
    "rtl/tpa_distributor_write.v",
    "rtl/tpa_distributor_dispatch.v",
    "rtl/tpa_distributor.v",
    "rtl/tpa_crossbar.v",
    "rtl/jadraque_tpa.v"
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
    "sync": false
  },
  "bench": {
    "top": "jadraque_tpa_tb",
    "files": [
      "tb/jadraque_tpa_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=backpressure +then=job_stall",
      "+test=stalls",
      "+test=config +then=config_gaps",
      "+test=reset +then=reset_async",
      "+test=degenerate",
      "+test=small",
      "+test=full",
      "+test=idle_bank",
      "+test=crowd",
      "+test=random +seed=7"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/tpa_model.py",
  "macros": [
    "fakeregfile_128x64",
    "tpa_bank"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/jadraque_tpa.func.sdc"
    ]
  },
  "goal": {
    "figure": "triangles_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
