// Goldfinch-MLRX top level

module mlrx_top (
  // clocks, resets and test
  input  logic         core_clk,
  input  logic         lclk0,
  input  logic         lclk1,
  input  logic         lclk2,
  input  logic         lclk3,
  input  logic         scan_clk,
  input  logic         core_rst_n,
  input  logic         lnk0_rst_n,
  input  logic         lnk1_rst_n,
  input  logic         lnk2_rst_n,
  input  logic         lnk3_rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  // Scan insertion connects scan_in[41:32] to the top's own chains
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [41:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [41:0]  scan_out,

  // link 0
  input  logic         lnk0_evt_valid,
  output logic         lnk0_evt_ready,
  input  logic [63:0]  lnk0_evt_data,
  output logic         lnk0_bmp_valid,
  input  logic         lnk0_bmp_ready,
  output logic [63:0]  lnk0_bmp_data,
  output logic         lnk0_bmp_last,

  // link 1
  input  logic         lnk1_evt_valid,
  output logic         lnk1_evt_ready,
  input  logic [63:0]  lnk1_evt_data,
  output logic         lnk1_bmp_valid,
  input  logic         lnk1_bmp_ready,
  output logic [63:0]  lnk1_bmp_data,
  output logic         lnk1_bmp_last,

  // link 2
  input  logic         lnk2_evt_valid,
  output logic         lnk2_evt_ready,
  input  logic [63:0]  lnk2_evt_data,
  output logic         lnk2_bmp_valid,
  input  logic         lnk2_bmp_ready,
  output logic [63:0]  lnk2_bmp_data,
  output logic         lnk2_bmp_last,

  // link 3
  input  logic         lnk3_evt_valid,
  output logic         lnk3_evt_ready,
  input  logic [63:0]  lnk3_evt_data,
  output logic         lnk3_bmp_valid,
  input  logic         lnk3_bmp_ready,
  output logic [63:0]  lnk3_bmp_data,
  output logic         lnk3_bmp_last,

  // job ports
  output logic         job_fft_valid,
  input  logic         job_fft_ready,
  output logic [63:0]  job_fft_desc,
  output logic         job_eq_valid,
  input  logic         job_eq_ready,
  output logic [63:0]  job_eq_desc,
  output logic         job_ldpc_valid,
  input  logic         job_ldpc_ready,
  output logic [63:0]  job_ldpc_desc,

  // decoded data ports
  input  logic         dec0_valid,
  input  logic [127:0] dec0_data,
  input  logic [7:0]   dec0_tag,
  input  logic         dec0_last,
  output logic [3:0]   dec0_credit,
  input  logic         dec1_valid,
  input  logic [127:0] dec1_data,
  input  logic [7:0]   dec1_tag,
  input  logic         dec1_last,
  output logic [3:0]   dec1_credit,

  // MPDU output
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic [127:0] m_axis_tdata,
  output logic [15:0]  m_axis_tkeep,
  output logic         m_axis_tlast,
  output logic [17:0]  m_axis_tuser,

  // register port
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata
);

  logic clk;
  logic rst_sync_n;
  logic rst_n;
  logic [3:0] link_rst_n;

  // partition south ports
  logic [3:0]        dw_valid;
  logic [3:0]        dw_ready;
  logic [3:0][127:0] dw_data;
  logic [3:0][5:0]   dw_tag;
  logic [3:0]        dw_last;
  logic [3:0]        dw_stored;
  logic [3:0][10:0]  dw_addr;
  logic [3:0]        pd_valid;
  logic [3:0]        pd_ready;
  logic [3:0][10:0]  pd_addr;
  logic [3:0][1:0]   pd_lane;
  logic [3:0][13:0]  pd_length;
  logic [3:0][11:0]  pd_sn;
  logic [3:0][3:0]   pd_tid;
  logic [3:0][2:0]   pd_verdict;
  logic [3:0]        jd_valid;
  logic [3:0]        jd_ready;
  logic [3:0][5:0]   jd_slot;
  logic [3:0][15:0]  jd_deadline;
  logic [3:0][47:0]  jd_param;
  logic [3:0]        cfg_req;
  logic [3:0]        cfg_write;
  logic [3:0][7:0]   cfg_addr;
  logic [3:0][31:0]  cfg_wdata;
  logic [3:0][3:0]   cfg_tid;
  logic [3:0][11:0]  cfg_ws;
  logic [3:0][11:0]  cfg_rel;
  logic [3:0][15:0]  time_base;
  logic [3:0]        st_active;
  logic [3:0]        st_ack;
  logic [3:0][31:0]  st_rdata;
  logic [3:0][6:0]   st_safe_page;
  logic [3:0]        st_safe_valid;

  // link state
  logic [3:0] link_active;
  logic [3:0] link_ready;
  logic [3:0] flushing;
  logic [3:0] issue;
  logic [3:0] close;
  logic [15:0] time_next;

  // reorder buffer
  logic [1:0]        cand_valid;
  logic [1:0][1:0]   cand_link;
  logic              cand_older;
  logic [1:0]        cand_take;
  logic [1:0]        cand_stored;
  logic [1:0][10:0]  cand_addr;
  logic [3:0][2:0]   link_bank;
  logic [3:0]        link_room;
  logic [7:0]        read_next;
  logic [1:0][127:0] cand_data;
  logic [3:0]        rob_pd_valid;
  logic [3:0]        rob_pd_ready;
  logic [3:0][10:0]  rob_pd_addr;
  logic [3:0][1:0]   rob_pd_lane;
  logic [3:0][13:0]  rob_pd_length;
  logic [3:0][11:0]  rob_pd_sn;
  logic [3:0][3:0]   rob_pd_tid;
  logic [3:0][2:0]   rob_pd_verdict;
  logic [3:0][6:0]   safe_page;
  logic [3:0]        safe_valid;
  logic [3:0]        agreement_tid;
  logic [19:0]       reorder_timeout;
  logic              bar_valid;
  logic [11:0]       bar_ssn;
  logic              bar_done;
  logic [11:0]       window_start;
  logic [11:0]       release_sn;
  logic [7:0]        free_pages;
  logic              count_released;
  logic              count_dropped;
  logic              count_hole_skip;
  logic [1:0]        count_unstored;
  logic [1:0]        count_flushed;

  // Select the core clock
  // The same trunk carries scan_clk to every flop of the core domain in the
  // test modes, the partitions included.
  mlrx_clock_mux u_core_clk_mux (
    .select  (test_mode),
    .clk_0   (core_clk),
    .clk_1   (scan_clk),
    .clk_out (clk)
  );

  // Synchronize the core reset
  mlrx_reset_sync u_core_rst_sync (
    .clk       (clk),
    .rst_n_in  (core_rst_n),
    .rst_n_out (rst_sync_n)
  );

  // Register one reset copy for the top and one for each partition
  always_ff @(posedge clk) begin
    rst_n      <= rst_sync_n;
    link_rst_n <= {4{rst_sync_n}};
  end

  // Link partition 0
  mlrx_link u_link0 (
    .lclk          (lclk0),
    .lnk_rst_n     (lnk0_rst_n),
    .lnk_evt_valid (lnk0_evt_valid),
    .lnk_evt_ready (lnk0_evt_ready),
    .lnk_evt_data  (lnk0_evt_data),
    .lnk_bmp_valid (lnk0_bmp_valid),
    .lnk_bmp_ready (lnk0_bmp_ready),
    .lnk_bmp_data  (lnk0_bmp_data),
    .lnk_bmp_last  (lnk0_bmp_last),
    .core_clk      (clk),
    .core_rst_n    (link_rst_n[0]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[7:0]),
    .scan_out      (scan_out[7:0]),
    .dw_valid      (dw_valid[0]),
    .dw_ready      (dw_ready[0]),
    .dw_data       (dw_data[0]),
    .dw_tag        (dw_tag[0]),
    .dw_last       (dw_last[0]),
    .dw_stored     (dw_stored[0]),
    .dw_addr       (dw_addr[0]),
    .pd_valid      (pd_valid[0]),
    .pd_ready      (pd_ready[0]),
    .pd_addr       (pd_addr[0]),
    .pd_lane       (pd_lane[0]),
    .pd_length     (pd_length[0]),
    .pd_sn         (pd_sn[0]),
    .pd_tid        (pd_tid[0]),
    .pd_verdict    (pd_verdict[0]),
    .jd_valid      (jd_valid[0]),
    .jd_ready      (jd_ready[0]),
    .jd_slot       (jd_slot[0]),
    .jd_deadline   (jd_deadline[0]),
    .jd_param      (jd_param[0]),
    .cfg_req       (cfg_req[0]),
    .cfg_write     (cfg_write[0]),
    .cfg_addr      (cfg_addr[0]),
    .cfg_wdata     (cfg_wdata[0]),
    .cfg_tid       (cfg_tid[0]),
    .cfg_ws        (cfg_ws[0]),
    .cfg_rel       (cfg_rel[0]),
    .time_base     (time_base[0]),
    .st_active     (st_active[0]),
    .st_ack        (st_ack[0]),
    .st_rdata      (st_rdata[0]),
    .st_safe_page  (st_safe_page[0]),
    .st_safe_valid (st_safe_valid[0])
  );

  // Link partition 1
  mlrx_link u_link1 (
    .lclk          (lclk1),
    .lnk_rst_n     (lnk1_rst_n),
    .lnk_evt_valid (lnk1_evt_valid),
    .lnk_evt_ready (lnk1_evt_ready),
    .lnk_evt_data  (lnk1_evt_data),
    .lnk_bmp_valid (lnk1_bmp_valid),
    .lnk_bmp_ready (lnk1_bmp_ready),
    .lnk_bmp_data  (lnk1_bmp_data),
    .lnk_bmp_last  (lnk1_bmp_last),
    .core_clk      (clk),
    .core_rst_n    (link_rst_n[1]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[15:8]),
    .scan_out      (scan_out[15:8]),
    .dw_valid      (dw_valid[1]),
    .dw_ready      (dw_ready[1]),
    .dw_data       (dw_data[1]),
    .dw_tag        (dw_tag[1]),
    .dw_last       (dw_last[1]),
    .dw_stored     (dw_stored[1]),
    .dw_addr       (dw_addr[1]),
    .pd_valid      (pd_valid[1]),
    .pd_ready      (pd_ready[1]),
    .pd_addr       (pd_addr[1]),
    .pd_lane       (pd_lane[1]),
    .pd_length     (pd_length[1]),
    .pd_sn         (pd_sn[1]),
    .pd_tid        (pd_tid[1]),
    .pd_verdict    (pd_verdict[1]),
    .jd_valid      (jd_valid[1]),
    .jd_ready      (jd_ready[1]),
    .jd_slot       (jd_slot[1]),
    .jd_deadline   (jd_deadline[1]),
    .jd_param      (jd_param[1]),
    .cfg_req       (cfg_req[1]),
    .cfg_write     (cfg_write[1]),
    .cfg_addr      (cfg_addr[1]),
    .cfg_wdata     (cfg_wdata[1]),
    .cfg_tid       (cfg_tid[1]),
    .cfg_ws        (cfg_ws[1]),
    .cfg_rel       (cfg_rel[1]),
    .time_base     (time_base[1]),
    .st_active     (st_active[1]),
    .st_ack        (st_ack[1]),
    .st_rdata      (st_rdata[1]),
    .st_safe_page  (st_safe_page[1]),
    .st_safe_valid (st_safe_valid[1])
  );

  // Link partition 2
  mlrx_link u_link2 (
    .lclk          (lclk2),
    .lnk_rst_n     (lnk2_rst_n),
    .lnk_evt_valid (lnk2_evt_valid),
    .lnk_evt_ready (lnk2_evt_ready),
    .lnk_evt_data  (lnk2_evt_data),
    .lnk_bmp_valid (lnk2_bmp_valid),
    .lnk_bmp_ready (lnk2_bmp_ready),
    .lnk_bmp_data  (lnk2_bmp_data),
    .lnk_bmp_last  (lnk2_bmp_last),
    .core_clk      (clk),
    .core_rst_n    (link_rst_n[2]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[23:16]),
    .scan_out      (scan_out[23:16]),
    .dw_valid      (dw_valid[2]),
    .dw_ready      (dw_ready[2]),
    .dw_data       (dw_data[2]),
    .dw_tag        (dw_tag[2]),
    .dw_last       (dw_last[2]),
    .dw_stored     (dw_stored[2]),
    .dw_addr       (dw_addr[2]),
    .pd_valid      (pd_valid[2]),
    .pd_ready      (pd_ready[2]),
    .pd_addr       (pd_addr[2]),
    .pd_lane       (pd_lane[2]),
    .pd_length     (pd_length[2]),
    .pd_sn         (pd_sn[2]),
    .pd_tid        (pd_tid[2]),
    .pd_verdict    (pd_verdict[2]),
    .jd_valid      (jd_valid[2]),
    .jd_ready      (jd_ready[2]),
    .jd_slot       (jd_slot[2]),
    .jd_deadline   (jd_deadline[2]),
    .jd_param      (jd_param[2]),
    .cfg_req       (cfg_req[2]),
    .cfg_write     (cfg_write[2]),
    .cfg_addr      (cfg_addr[2]),
    .cfg_wdata     (cfg_wdata[2]),
    .cfg_tid       (cfg_tid[2]),
    .cfg_ws        (cfg_ws[2]),
    .cfg_rel       (cfg_rel[2]),
    .time_base     (time_base[2]),
    .st_active     (st_active[2]),
    .st_ack        (st_ack[2]),
    .st_rdata      (st_rdata[2]),
    .st_safe_page  (st_safe_page[2]),
    .st_safe_valid (st_safe_valid[2])
  );

  // Link partition 3
  mlrx_link u_link3 (
    .lclk          (lclk3),
    .lnk_rst_n     (lnk3_rst_n),
    .lnk_evt_valid (lnk3_evt_valid),
    .lnk_evt_ready (lnk3_evt_ready),
    .lnk_evt_data  (lnk3_evt_data),
    .lnk_bmp_valid (lnk3_bmp_valid),
    .lnk_bmp_ready (lnk3_bmp_ready),
    .lnk_bmp_data  (lnk3_bmp_data),
    .lnk_bmp_last  (lnk3_bmp_last),
    .core_clk      (clk),
    .core_rst_n    (link_rst_n[3]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[31:24]),
    .scan_out      (scan_out[31:24]),
    .dw_valid      (dw_valid[3]),
    .dw_ready      (dw_ready[3]),
    .dw_data       (dw_data[3]),
    .dw_tag        (dw_tag[3]),
    .dw_last       (dw_last[3]),
    .dw_stored     (dw_stored[3]),
    .dw_addr       (dw_addr[3]),
    .pd_valid      (pd_valid[3]),
    .pd_ready      (pd_ready[3]),
    .pd_addr       (pd_addr[3]),
    .pd_lane       (pd_lane[3]),
    .pd_length     (pd_length[3]),
    .pd_sn         (pd_sn[3]),
    .pd_tid        (pd_tid[3]),
    .pd_verdict    (pd_verdict[3]),
    .jd_valid      (jd_valid[3]),
    .jd_ready      (jd_ready[3]),
    .jd_slot       (jd_slot[3]),
    .jd_deadline   (jd_deadline[3]),
    .jd_param      (jd_param[3]),
    .cfg_req       (cfg_req[3]),
    .cfg_write     (cfg_write[3]),
    .cfg_addr      (cfg_addr[3]),
    .cfg_wdata     (cfg_wdata[3]),
    .cfg_tid       (cfg_tid[3]),
    .cfg_ws        (cfg_ws[3]),
    .cfg_rel       (cfg_rel[3]),
    .time_base     (time_base[3]),
    .st_active     (st_active[3]),
    .st_ack        (st_ack[3]),
    .st_rdata      (st_rdata[3]),
    .st_safe_page  (st_safe_page[3]),
    .st_safe_valid (st_safe_valid[3])
  );

  // Leave the top's own chains to scan insertion
  assign scan_out[41:32] = '0;

  // Time base
  mlrx_timebase u_timebase (
    .clk       (clk),
    .rst_n     (rst_n),
    .time_next (time_next),
    .time_base (time_base)
  );

  // Link reset and flush state
  mlrx_link_state u_link_state (
    .clk         (clk),
    .rst_n       (rst_n),
    .st_active   (st_active),
    .dw_ready    (dw_ready),
    .issue       (issue),
    .close       (close),
    .link_active (link_active),
    .link_ready  (link_ready),
    .flushing    (flushing)
  );

  // Job dispatcher
  mlrx_dispatch u_dispatch (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .link_active    (link_active),
    .flushing       (flushing),
    .time_next      (time_next),
    .jd_valid       (jd_valid),
    .jd_ready       (jd_ready),
    .jd_slot        (jd_slot),
    .jd_deadline    (jd_deadline),
    .jd_param       (jd_param),
    .issue          (issue),
    .job_fft_valid  (job_fft_valid),
    .job_fft_ready  (job_fft_ready),
    .job_fft_desc   (job_fft_desc),
    .job_eq_valid   (job_eq_valid),
    .job_eq_ready   (job_eq_ready),
    .job_eq_desc    (job_eq_desc),
    .job_ldpc_valid (job_ldpc_valid),
    .job_ldpc_ready (job_ldpc_ready),
    .job_ldpc_desc  (job_ldpc_desc)
  );

  // Decoded data input
  mlrx_dec_in u_dec_in (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .dec_valid      ({dec1_valid, dec0_valid}),
    .dec_data       ({dec1_data, dec0_data}),
    .dec_tag        ({dec1_tag, dec0_tag}),
    .dec_last       ({dec1_last, dec0_last}),
    .dec_credit     ({dec1_credit, dec0_credit}),
    .link_active    (link_active),
    .link_ready     (link_ready),
    .flushing       (flushing),
    .cand_valid     (cand_valid),
    .cand_link      (cand_link),
    .cand_older     (cand_older),
    .cand_take      (cand_take),
    .cand_stored    (cand_stored),
    .cand_addr      (cand_addr),
    .link_bank      (link_bank),
    .link_room      (link_room),
    .read_next      (read_next),
    .cand_data      (cand_data),
    .dw_valid       (dw_valid),
    .dw_data        (dw_data),
    .dw_tag         (dw_tag),
    .dw_last        (dw_last),
    .dw_stored      (dw_stored),
    .dw_addr        (dw_addr),
    .close          (close),
    .count_flushed  (count_flushed)
  );

  // MPDU record input
  mlrx_record_in u_record_in (
    .clk            (clk),
    .rst_n          (rst_n),
    .pd_valid       (pd_valid),
    .pd_ready       (pd_ready),
    .pd_addr        (pd_addr),
    .pd_lane        (pd_lane),
    .pd_length      (pd_length),
    .pd_sn          (pd_sn),
    .pd_tid         (pd_tid),
    .pd_verdict     (pd_verdict),
    .st_safe_page   (st_safe_page),
    .st_safe_valid  (st_safe_valid),
    .rob_pd_valid   (rob_pd_valid),
    .rob_pd_ready   (rob_pd_ready),
    .rob_pd_addr    (rob_pd_addr),
    .rob_pd_lane    (rob_pd_lane),
    .rob_pd_length  (rob_pd_length),
    .rob_pd_sn      (rob_pd_sn),
    .rob_pd_tid     (rob_pd_tid),
    .rob_pd_verdict (rob_pd_verdict),
    .safe_page      (safe_page),
    .safe_valid     (safe_valid)
  );

  // Reorder buffer
  mlrx_rob u_rob (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .cand_valid      (cand_valid),
    .cand_link       (cand_link),
    .cand_older      (cand_older),
    .cand_take       (cand_take),
    .cand_stored     (cand_stored),
    .cand_addr       (cand_addr),
    .link_bank       (link_bank),
    .link_room       (link_room),
    .read_next       (read_next),
    .cand_data       (cand_data),
    .link_active     (link_active),
    .pd_valid        (rob_pd_valid),
    .pd_ready        (rob_pd_ready),
    .pd_addr         (rob_pd_addr),
    .pd_lane         (rob_pd_lane),
    .pd_length       (rob_pd_length),
    .pd_sn           (rob_pd_sn),
    .pd_tid          (rob_pd_tid),
    .pd_verdict      (rob_pd_verdict),
    .safe_page       (safe_page),
    .safe_valid      (safe_valid),
    .agreement_tid   (agreement_tid),
    .reorder_timeout (reorder_timeout),
    .bar_valid       (bar_valid),
    .bar_ssn         (bar_ssn),
    .bar_done        (bar_done),
    .window_start    (window_start),
    .release_sn      (release_sn),
    .free_pages      (free_pages),
    .count_released  (count_released),
    .count_dropped   (count_dropped),
    .count_unstored  (count_unstored),
    .count_hole_skip (count_hole_skip),
    .m_axis_tvalid   (m_axis_tvalid),
    .m_axis_tready   (m_axis_tready),
    .m_axis_tdata    (m_axis_tdata),
    .m_axis_tkeep    (m_axis_tkeep),
    .m_axis_tlast    (m_axis_tlast),
    .m_axis_tuser    (m_axis_tuser)
  );

  // Registers
  mlrx_regs u_regs (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .reg_req         (reg_req),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .cfg_req         (cfg_req),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_tid         (cfg_tid),
    .cfg_ws          (cfg_ws),
    .cfg_rel         (cfg_rel),
    .st_ack          (st_ack),
    .st_rdata        (st_rdata),
    .window_start    (window_start),
    .release_sn      (release_sn),
    .free_pages      (free_pages),
    .count_released  (count_released),
    .count_dropped   (count_dropped),
    .count_hole_skip (count_hole_skip),
    .count_unstored  (count_unstored),
    .count_flushed   (count_flushed),
    .agreement_tid   (agreement_tid),
    .reorder_timeout (reorder_timeout),
    .bar_valid       (bar_valid),
    .bar_ssn         (bar_ssn),
    .bar_done        (bar_done)
  );

endmodule
