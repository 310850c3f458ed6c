{
  "top": "stream_writer",
  "files": [
    "build/d/src/rtl/common/cabac_pkg.sv",
    "build/d/src/rtl/common/clock_gate.sv",
    "build/d/src/rtl/common/sram_128x64.sv",
    "build/d/src/rtl/common/sram_256x128.sv",
    "build/d/src/rtl/common/sram_256x32.sv",
    "build/d/src/rtl/common/sram_256x64.sv",
    "build/d/src/rtl/common/sram_64x28.sv",
    "build/d/src/rtl/common/sync_2ff.sv",
    "build/d/src/rtl/stream_writer/stream_writer.sv",
    "build/d/src/rtl/stream_writer/sw_axi_port.sv",
    "build/d/src/rtl/stream_writer/sw_completion.sv",
    "build/d/src/rtl/stream_writer/sw_entry_points.sv",
    "build/d/src/rtl/stream_writer/sw_funnel.sv",
    "build/d/src/rtl/stream_writer/sw_planner.sv",
    "build/d/src/rtl/stream_writer/sw_staging.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "spec": "build/d/src/doc/plan.rst",
  "model": "build/d/src/model/cabac_model/array.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeram_256x128",
    "fakeram7_128x64",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/Makefile",
    "sdc": [
      "constraints/stream_writer.sdc",
      "constraints/b_stepping.sdc",
      "constraints/grade_900.sdc"
    ]
  },
  "goal": {
    "figure": "bench_bins_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "bench": {
    "top": "cabac_array_tb",
    "inc": [],
    "data": [
      "build/d/src/tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=smoke +seed=2",
      "+test=slices +seed=3",
      "+test=residual +seed=4",
      "+test=slice_order +seed=5",
      "+test=order +seed=6",
      "+test=write_errors +seed=7",
      "+test=stalls +seed=8",
      "+test=core_reset +seed=9",
      "+test=ring_reset +seed=10",
      "+test=noc_reset +seed=11 +verilator+rand+reset+2",
      "+test=reset_min +seed=12 +verilator+rand+reset+2"
    ],
    "files": [
      "build/d/src/rtl/row_encoder/re_arith_coder.sv",
      "build/d/src/rtl/row_encoder/re_back.sv",
      "build/d/src/rtl/row_encoder/re_bin_grouper.sv",
      "build/d/src/rtl/row_encoder/re_binarizer.sv",
      "build/d/src/rtl/row_encoder/re_byte_packer.sv",
      "build/d/src/rtl/row_encoder/re_bz_decode.sv",
      "build/d/src/rtl/row_encoder/re_bz_levels.sv",
      "build/d/src/rtl/row_encoder/re_bz_phase.sv",
      "build/d/src/rtl/row_encoder/re_bz_queue.sv",
      "build/d/src/rtl/row_encoder/re_bz_regular.sv",
      "build/d/src/rtl/row_encoder/re_bz_scan.sv",
      "build/d/src/rtl/row_encoder/re_ctx_file.sv",
      "build/d/src/rtl/row_encoder/re_ctx_init.sv",
      "build/d/src/rtl/row_encoder/re_init_rom.sv",
      "build/d/src/rtl/row_encoder/re_low_coder.sv",
      "build/d/src/rtl/row_encoder/re_lps_row.sv",
      "build/d/src/rtl/row_encoder/re_row_ctrl.sv",
      "build/d/src/rtl/row_encoder/re_se_fifo.sv",
      "build/d/src/rtl/row_encoder/re_stream_buffer.sv",
      "build/d/src/rtl/row_encoder/row_encoder.sv",
      "build/d/src/rtl/top/cabac_array.sv",
      "build/d/src/rtl/top/cfg_regs.sv",
      "build/d/src/rtl/top/dep_scoreboard.sv",
      "build/d/src/rtl/top/handoff_monitor.sv",
      "build/d/src/rtl/top/pipe_stage.sv",
      "build/d/src/rtl/top/reset_tree.sv",
      "build/d/src/rtl/top/ring_crossing.sv",
      "build/d/src/rtl/top/ring_node.sv",
      "build/d/src/rtl/top/row_queue.sv",
      "build/d/src/rtl/top/se_distributor.sv",
      "build/d/src/rtl/top/snapshot_store.sv",
      "build/d/src/rtl/top/status_queue.sv",
      "build/d/src/tb/cabac_array_tb.sv"
    ],
    "instance": "dut.u_stream_writer",
    "defines": [
      "CASES=\"build/d/src/tests/cases/\""
    ]
  }
}
