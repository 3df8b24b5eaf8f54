{
  "top": "mlrx_link",
  "files": [
    "rtl/common/mlrx_cdc_fifo.sv",
    "rtl/common/mlrx_clock_gate.sv",
    "rtl/common/mlrx_clock_mux.sv",
    "rtl/common/mlrx_reset_sync.sv",
    "rtl/common/mlrx_sram_desc.sv",
    "rtl/common/mlrx_sram_payload.sv",
    "rtl/common/mlrx_sync.sv",
    "rtl/link/mlrx_bitmap_output.sv",
    "rtl/link/mlrx_bitmap_readout.sv",
    "rtl/link/mlrx_block_ack.sv",
    "rtl/link/mlrx_crc32_word.sv",
    "rtl/link/mlrx_deframer.sv",
    "rtl/link/mlrx_delim_check.sv",
    "rtl/link/mlrx_event_counter.sv",
    "rtl/link/mlrx_fcs.sv",
    "rtl/link/mlrx_ingress.sv",
    "rtl/link/mlrx_job_seq.sv",
    "rtl/link/mlrx_link.sv",
    "rtl/link/mlrx_link_regs.sv",
    "rtl/link/mlrx_link_reset.sv",
    "rtl/link/mlrx_move_clear.sv",
    "rtl/link/mlrx_record_queue.sv",
    "rtl/link/mlrx_scoreboard_word.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "lclk",
      "period_ns": 1.5625,
      "target_ns": 1.5625
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "lnk_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mlrx_tb",
    "files": [
      "rtl/top/mlrx_dec_buffer.sv",
      "rtl/top/mlrx_dec_in.sv",
      "rtl/top/mlrx_dispatch.sv",
      "rtl/top/mlrx_first_set.sv",
      "rtl/top/mlrx_job_port.sv",
      "rtl/top/mlrx_job_queue.sv",
      "rtl/top/mlrx_link_state.sv",
      "rtl/top/mlrx_record_in.sv",
      "rtl/top/mlrx_reg_counter.sv",
      "rtl/top/mlrx_regs.sv",
      "rtl/top/mlrx_rob.sv",
      "rtl/top/mlrx_rob_axis.sv",
      "rtl/top/mlrx_rob_desc.sv",
      "rtl/top/mlrx_rob_intake.sv",
      "rtl/top/mlrx_rob_pages.sv",
      "rtl/top/mlrx_rob_payload.sv",
      "rtl/top/mlrx_rob_queue.sv",
      "rtl/top/mlrx_rob_release.sv",
      "rtl/top/mlrx_rob_select.sv",
      "rtl/top/mlrx_rob_window.sv",
      "rtl/top/mlrx_rob_write.sv",
      "rtl/top/mlrx_timebase.sv",
      "rtl/top/mlrx_top.sv",
      "tb/mlrx_model.sv",
      "tb/mlrx_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=errors",
      "+test=window",
      "+test=store_full,upper_pages",
      "+test=reset_core",
      "+test=reset_link",
      "+test=backpressure",
      "+test=short_mpdu"
    ],
    "instance": "dut.u_link0"
  },
  "spec": "doc/interface.rst",
  "model": "tb/mlrx_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/mlrx_link.tcl",
    "sdc": [
      "constraints/mlrx_link.func.sdc",
      "constraints/mlrx_link.shift.sdc",
      "constraints/mlrx_link.capture.sdc"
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
