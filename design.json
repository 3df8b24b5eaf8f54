{
  "top": "mlrx_top",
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
    "rtl/link/mlrx_scoreboard_word.sv",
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
    "rtl/top/mlrx_rob_payload_pair.sv",
    "rtl/top/mlrx_rob_queue.sv",
    "rtl/top/mlrx_rob_release.sv",
    "rtl/top/mlrx_rob_select.sv",
    "rtl/top/mlrx_rob_window.sv",
    "rtl/top/mlrx_rob_write.sv",
    "rtl/top/mlrx_timebase.sv",
    "rtl/top/mlrx_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "lclk0",
      "period_ns": 1.5625,
      "target_ns": 1.5625
    },
    {
      "port": "lclk1",
      "period_ns": 1.5625,
      "target_ns": 1.5625
    },
    {
      "port": "lclk2",
      "period_ns": 1.5625,
      "target_ns": 1.5625
    },
    {
      "port": "lclk3",
      "period_ns": 1.5625,
      "target_ns": 1.5625
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "lnk0_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lnk1_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lnk2_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lnk3_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mlrx_tb",
    "files": [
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
      "+test=store_full,nopage_bank,upper_pages,bank_step",
      "+test=reset_core",
      "+test=reset_link,hole_skip",
      "+test=backpressure,alt_release",
      "+test=short_mpdu",
      "+test=mac_stall,hol_latency,hol_record,hol_credit,hol_block,hol_three,hol_release +hol_release_cases=12",
      "+test=std_delim,port_move,port_fill",
      "+test=ack_drop,bar_ack,reg_cut",
      "+test=reg_reset,bar_race"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/mlrx_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32",
    "mlrx_link"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/mlrx_top.tcl",
    "sdc": [
      "constraints/mlrx_top.func.sdc",
      "constraints/mlrx_top.shift.sdc",
      "constraints/mlrx_top.capture.sdc"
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
