{
  "top": "stream_writer",
  "files": [
    "rtl/common/cabac_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/sram_128x64.sv",
    "rtl/common/sram_256x128.sv",
    "rtl/common/sram_256x32.sv",
    "rtl/common/sram_256x64.sv",
    "rtl/common/sram_64x28.sv",
    "rtl/common/sync_2ff.sv",
    "rtl/stream_writer/stream_writer.sv",
    "rtl/stream_writer/sw_axi_port.sv",
    "rtl/stream_writer/sw_completion.sv",
    "rtl/stream_writer/sw_entry_points.sv",
    "rtl/stream_writer/sw_funnel.sv",
    "rtl/stream_writer/sw_planner.sv",
    "rtl/stream_writer/sw_staging.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "spec": "doc/plan.rst",
  "model": "model/cabac_model/array.py",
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
      "constraints/stream_writer.sdc"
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
      "tests/cases"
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
      "rtl/row_encoder/re_arith_coder.sv",
      "rtl/row_encoder/re_back.sv",
      "rtl/row_encoder/re_bin_grouper.sv",
      "rtl/row_encoder/re_binarizer.sv",
      "rtl/row_encoder/re_byte_packer.sv",
      "rtl/row_encoder/re_bz_decode.sv",
      "rtl/row_encoder/re_bz_levels.sv",
      "rtl/row_encoder/re_bz_phase.sv",
      "rtl/row_encoder/re_bz_queue.sv",
      "rtl/row_encoder/re_bz_regular.sv",
      "rtl/row_encoder/re_bz_scan.sv",
      "rtl/row_encoder/re_ctx_file.sv",
      "rtl/row_encoder/re_ctx_init.sv",
      "rtl/row_encoder/re_init_rom.sv",
      "rtl/row_encoder/re_low_coder.sv",
      "rtl/row_encoder/re_lps_row.sv",
      "rtl/row_encoder/re_row_ctrl.sv",
      "rtl/row_encoder/re_se_fifo.sv",
      "rtl/row_encoder/re_stream_buffer.sv",
      "rtl/row_encoder/row_encoder.sv",
      "rtl/top/cabac_array.sv",
      "rtl/top/cfg_regs.sv",
      "rtl/top/dep_scoreboard.sv",
      "rtl/top/handoff_monitor.sv",
      "rtl/top/pipe_stage.sv",
      "rtl/top/reset_tree.sv",
      "rtl/top/ring_crossing.sv",
      "rtl/top/ring_node.sv",
      "rtl/top/row_queue.sv",
      "rtl/top/se_distributor.sv",
      "rtl/top/snapshot_store.sv",
      "rtl/top/status_queue.sv",
      "tb/cabac_array_tb.sv"
    ],
    "instance": "dut.u_stream_writer"
  }
}
