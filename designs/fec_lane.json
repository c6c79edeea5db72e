{
  "top": "fec_lane",
  "files": [
    "rtl/fec_lane.v",
    "rtl/fec_clock_gate.v",
    "rtl/fec_reset_sync.v",
    "rtl/fec_sync.v",
    "rtl/lane_clamp.v",
    "rtl/lane_elastic_buffer.v",
    "rtl/lane_framer.v",
    "rtl/chase_decision.v",
    "rtl/chase_decoder.v",
    "rtl/chase_fetch.v",
    "rtl/chase_group_sort.v",
    "rtl/chase_input.v",
    "rtl/chase_merge.v",
    "rtl/chase_metric.v",
    "rtl/chase_minimum.v",
    "rtl/chase_output.v",
    "rtl/chase_pair_syndrome.v",
    "rtl/chase_pattern_syndrome.v",
    "rtl/chase_slot_match.v",
    "rtl/chase_soft.v",
    "rtl/chase_syndrome.v",
    "rtl/decision_buffer.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "lane_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "lane_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "santiam_fec_tb",
    "files": [
      "rtl/ahb_regs.v",
      "rtl/ahb_snapshot_crossing.v",
      "rtl/bank_array.v",
      "rtl/fec_bank.v",
      "rtl/fec_payload_ram.v",
      "rtl/fec_release_flag.v",
      "rtl/fill_bank_writer.v",
      "rtl/fill_control.v",
      "rtl/iteration_sequencer.v",
      "rtl/payload_output.v",
      "rtl/payload_writer.v",
      "rtl/read_rotator.v",
      "rtl/santiam_fec.v",
      "rtl/write_rotator.v",
      "tb/santiam_fec_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_lane0",
    "plusargs": [
      "+test=smoke",
      "+test=workload",
      "+test=noisy",
      "+test=reset_alone",
      "+test=reset_min",
      "+test=degrade",
      "+test=lane_loss",
      "+test=skew",
      "+test=backpressure",
      "+test=registers",
      "+test=false_marker",
      "+test=weights"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/santiam_model/decoder.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/fec_lane.func.sdc"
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
