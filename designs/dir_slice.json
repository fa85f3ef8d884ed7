{
  "top": "dir_slice",
  "files": [
    "rtl/common/anchoveta_pkg.sv",
    "rtl/slice/slice_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/sram_data.sv",
    "rtl/common/sram_dir.sv",
    "rtl/common/sram_tag.sv",
    "rtl/common/sync_2ff.sv",
    "rtl/slice/dir_slice.sv",
    "rtl/slice/slice_clear.sv",
    "rtl/slice/slice_data_array.sv",
    "rtl/slice/slice_ingress.sv",
    "rtl/slice/slice_inv_out.sv",
    "rtl/slice/slice_mem_out.sv",
    "rtl/slice/slice_pipeline.sv",
    "rtl/slice/slice_plru.sv",
    "rtl/slice/slice_round_robin.sv",
    "rtl/slice/slice_rsp_out.sv",
    "rtl/slice/slice_tracker.sv",
    "rtl/slice/slice_trackers.sv",
    "rtl/slice/slice_walker.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [],
  "bench": {
    "top": "anchoveta_dir_tb",
    "files": [
      "rtl/top/anchoveta_dir.sv",
      "rtl/top/async_fifo.sv",
      "rtl/top/config_unit.sv",
      "rtl/top/credit_counter.sv",
      "rtl/top/credit_grant.sv",
      "rtl/top/invalidation_buffer.sv",
      "rtl/top/invalidation_merge.sv",
      "rtl/top/link_dispatch.sv",
      "rtl/top/link_ingress.sv",
      "rtl/top/memory_bridge.sv",
      "rtl/top/memory_chain_stage.sv",
      "rtl/top/memory_port.sv",
      "rtl/top/range_table.sv",
      "rtl/top/reset_control.sv",
      "rtl/top/response_buffer.sv",
      "rtl/top/response_merge.sv",
      "rtl/top/round_robin_arbiter.sv",
      "rtl/top/sync_fifo.sv",
      "model/anchoveta_model_pkg.sv",
      "tb/anchoveta_tb_pkg.sv",
      "tb/anchoveta_dir_tb.sv"
    ],
    "inc": [
      "tb",
      "tests/cases"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=coherent",
      "+test=noncoherent",
      "+test=victims",
      "+test=resize",
      "+test=reset_core",
      "+test=reset_mem",
      "+test=directed",
      "+test=protocol",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ],
    "instance": "dut.g_slice[0].u_slice",
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/anchoveta_model_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/dir_slice_func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Runtime-Assisted Deactivation in Task Parallel Programs, sections III-C and III-D"
    ]
  }
}