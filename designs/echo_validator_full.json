{
  "top": "echo_validator",
  "files": [
    "rtl/clock_gate.v",
    "rtl/sync_2ff.v",
    "rtl/reset_sync.v",
    "rtl/spectrum_bank.v",
    "rtl/passthrough.v",
    "rtl/pair_unit.v",
    "rtl/pair_array.v",
    "rtl/pair_selector.v",
    "rtl/multiplier.v",
    "rtl/recalibration.v",
    "rtl/peak_buffer.v",
    "rtl/spectrum_store.v",
    "rtl/reject_check.v",
    "rtl/record_output.v",
    "rtl/register_port.v",
    "rtl/echo_validator.v"
  ],
  "inc": [],
  "defines": {
    "ECHO_VALIDATOR_PEAKS": "20"
  },
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "cfg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "echo_validator_tb",
    "files": [
      "tb/echo_validator_tb.sv"
    ],
    "inc": [],
    "defines": {
      "ECHO_VALIDATOR_CASES_FULL": "1"
    },
    "data": [
      "tests/cases/full"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=matching",
      "+test=spec_framing",
      "+test=peak_framing",
      "+test=registers",
      "+test=active_sets",
      "+test=pairing",
      "+test=arithmetic",
      "+test=reset_clk",
      "+test=reset_cfg",
      "+test=reset_both",
      "+test=reset_handshake"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/echo_validator_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/echo_validator_full.mk",
    "sdc": [
      "constraints/func.sdc"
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