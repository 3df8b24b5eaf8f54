// Goldfinch-MLRX top-level testbench

module mlrx_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import mlrx_model_pkg::*;

  // ---------------------------------------------------------------- ports

  logic core_clk = 0;
  logic scan_clk = 0;
  logic [3:0] lclk = 4'h0;
  logic core_rst_n = 0;
  logic [3:0] lnk_rst_n = 4'h0;
  logic test_mode = 0;
  logic scan_en = 0;
  logic [41:0] scan_in = '0;
  logic [41:0] scan_out;

  logic [3:0] evt_valid = 4'h0;
  logic [3:0] evt_ready;
  logic [63:0] evt_data [4];
  logic [3:0] bmp_valid;
  logic [3:0] bmp_ready = 4'h0;
  logic [63:0] bmp_data [4];
  logic [3:0] bmp_last;

  logic [2:0] job_valid;
  logic [2:0] job_ready = 3'h0;
  logic [63:0] job_desc [3];

  logic [1:0] dec_valid = 2'h0;
  logic [127:0] dec_data [2];
  logic [7:0] dec_tag [2];
  logic [1:0] dec_last = 2'h0;
  logic [1:0][3:0] dec_credit;

  logic m_tvalid;
  logic m_tready = 0;
  logic [127:0] m_tdata;
  logic [15:0] m_tkeep;
  logic m_tlast;
  logic [17:0] m_tuser;

  logic reg_req = 0;
  logic reg_write = 0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;

  mlrx_top dut (
    .core_clk(core_clk),
    .lclk0(lclk[0]),
    .lclk1(lclk[1]),
    .lclk2(lclk[2]),
    .lclk3(lclk[3]),
    .scan_clk(scan_clk),
    .core_rst_n(core_rst_n),
    .lnk0_rst_n(lnk_rst_n[0]),
    .lnk1_rst_n(lnk_rst_n[1]),
    .lnk2_rst_n(lnk_rst_n[2]),
    .lnk3_rst_n(lnk_rst_n[3]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .lnk0_evt_valid(evt_valid[0]),
    .lnk0_evt_ready(evt_ready[0]),
    .lnk0_evt_data(evt_data[0]),
    .lnk0_bmp_valid(bmp_valid[0]),
    .lnk0_bmp_ready(bmp_ready[0]),
    .lnk0_bmp_data(bmp_data[0]),
    .lnk0_bmp_last(bmp_last[0]),
    .lnk1_evt_valid(evt_valid[1]),
    .lnk1_evt_ready(evt_ready[1]),
    .lnk1_evt_data(evt_data[1]),
    .lnk1_bmp_valid(bmp_valid[1]),
    .lnk1_bmp_ready(bmp_ready[1]),
    .lnk1_bmp_data(bmp_data[1]),
    .lnk1_bmp_last(bmp_last[1]),
    .lnk2_evt_valid(evt_valid[2]),
    .lnk2_evt_ready(evt_ready[2]),
    .lnk2_evt_data(evt_data[2]),
    .lnk2_bmp_valid(bmp_valid[2]),
    .lnk2_bmp_ready(bmp_ready[2]),
    .lnk2_bmp_data(bmp_data[2]),
    .lnk2_bmp_last(bmp_last[2]),
    .lnk3_evt_valid(evt_valid[3]),
    .lnk3_evt_ready(evt_ready[3]),
    .lnk3_evt_data(evt_data[3]),
    .lnk3_bmp_valid(bmp_valid[3]),
    .lnk3_bmp_ready(bmp_ready[3]),
    .lnk3_bmp_data(bmp_data[3]),
    .lnk3_bmp_last(bmp_last[3]),
    .job_fft_valid(job_valid[T_FFT]),
    .job_fft_ready(job_ready[T_FFT]),
    .job_fft_desc(job_desc[T_FFT]),
    .job_eq_valid(job_valid[T_EQ]),
    .job_eq_ready(job_ready[T_EQ]),
    .job_eq_desc(job_desc[T_EQ]),
    .job_ldpc_valid(job_valid[T_LDPC]),
    .job_ldpc_ready(job_ready[T_LDPC]),
    .job_ldpc_desc(job_desc[T_LDPC]),
    .dec0_valid(dec_valid[0]),
    .dec0_data(dec_data[0]),
    .dec0_tag(dec_tag[0]),
    .dec0_last(dec_last[0]),
    .dec0_credit(dec_credit[0]),
    .dec1_valid(dec_valid[1]),
    .dec1_data(dec_data[1]),
    .dec1_tag(dec_tag[1]),
    .dec1_last(dec_last[1]),
    .dec1_credit(dec_credit[1]),
    .m_axis_tvalid(m_tvalid),
    .m_axis_tready(m_tready),
    .m_axis_tdata(m_tdata),
    .m_axis_tkeep(m_tkeep),
    .m_axis_tlast(m_tlast),
    .m_axis_tuser(m_tuser),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata)
  );

  // ---------------------------------------------------------------- settings

  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_HOLD = 2;
  localparam int READY_DELAY = 3;

  string test_name = "workload";
  string test_names [$] = '{"workload", "errors", "window", "store_full", "reset_core", "reset_link", "backpressure", "short_mpdu",
                            "mac_stall", "hol_block", "bar_race", "std_delim", "link_powerup", "ack_drop", "hol_latency",
                            "bar_ack", "reg_reset", "hol_record", "hol_credit", "port_move", "reg_cut", "hole_skip",
                            "nopage_bank", "hol_release", "bank_step", "hol_three", "upper_pages", "alt_release",
                            "hol_rejoin", "port_fill"};
  string test_queue [$];
  string test_list = "workload";
  string start_label = "after power-up";
  int seed = 1;
  real core_period = 0.941;
  real core_high = 0.470;
  real lclk_period [4] = '{1.5630, 1.5620, 1.5640, 1.5610};
  // Longest period a link clock had before its last change back, and when
  // that change came, for PPDUs whose latency spans it
  real lclk_slow_period [4] = '{0.0, 0.0, 0.0, 0.0};
  real lclk_slow_until [4] = '{0.0, 0.0, 0.0, 0.0};
  real lclk_phase [4] = '{0.11, 0.53, 0.97, 1.31};
  bit [3:0] lclk_run = 4'hF;
  bit core_run = 1;
  bit scan_run = 0;
  real watchdog_ns = 100000.0;
  real watchdog_from = 0.0;

  Model model;
  RandomStream link_random [4];
  RandomStream core_random;
  RandomStream test_random;
  int jobs_param = 32;
  int job_limit [4];
  int timeout_value = 16'h4000;
  bit [31:0] scratch_value = 0;
  real latency_limit = 16.28;
  real worst_latency = 0.0;
  int latency_samples = 0;
  bit latency_waived = 0;
  bit [3:0] latency_waived_links = 4'h0;
  int waived_samples = 0;
  int link_latency_samples [4] = '{0, 0, 0, 0};
  real link_worst_latency [4] = '{0.0, 0.0, 0.0, 0.0};
  bit det_mode = 1;
  bit armed = 0;

  // traffic controls
  int phy_rate [4] = '{100, 100, 100, 100};
  bit [3:0] phy_enable = 4'hF;
  int bmp_mode [4] = '{READY_ALWAYS, READY_ALWAYS, READY_ALWAYS, READY_ALWAYS};
  int job_mode [3] = '{READY_ALWAYS, READY_ALWAYS, READY_ALWAYS};
  int axi_mode = READY_ALWAYS;
  int pool_rate = 100;
  int pool_stride = 0;
  int switch_pct = 10;
  bit [3:0] pool_hold = 4'h0;
  bit pool_stick = 0;

  // window bounds for bitmap checks
  int win_lo = 0;
  bit win_from_sends = 0;
  int win_span = 0;

  // ---------------------------------------------------------------- state

  longint cyc = 0;
  longint time_ref = 0;
  bit time_ref_pending = 0;

  EventList phy_q [4];
  Job job_by_id [int];
  JobList expq [12];
  JobList pool_q [4];
  Job open_slot [4][int];
  PpduList open_ppdu [4];
  int next_id = 1;

  localparam int LINK_CREDITS = 3;

  // Pool credits and credit returns of each port and link
  int credit [2][4];
  longint credit_returns [2][4] = '{'{0, 0, 0, 0}, '{0, 0, 0, 0}};
  Job drive_job [2];
  Job drive_last [2];
  int lport [4] = '{0, 1, 0, 1};
  int rr [2] = '{0, 0};

  TimeList ppdu_ends [4];
  real last_bitmap_done [4];
  real last_bmp_stall [4];
  int bmp_index [4];
  Bitmap bmp_cur [4];
  real bmp_present_t [4];
  bit bmp_was_waiting [4];
  bit [63:0] bmp_prev_data [4];
  bit bmp_prev_last [4];

  bit job_prev_waiting [3];
  bit [63:0] job_prev_desc [3];

  bit axi_prev_waiting = 0;
  bit [127:0] axi_prev_data;
  bit [15:0] axi_prev_keep;
  bit axi_prev_last;
  bit [17:0] axi_prev_user;
  byte unsigned axi_bytes [$];
  bit [17:0] axi_user;
  int axi_beats_in_packet = 0;

  // per-link expected counters, cleared by a link or core reset
  int ev_ok [4];
  int ev_bad [4];
  int jobs_issued [4];
  int jobs_retired [4];
  int late_min [4];
  int late_max [4];
  int bitmaps_seen [4];
  int order_errors [4];
  int exp_flushed = 0;
  int exp_unstored = 0;
  bit unstored_known = 1;
  bit hole_skips_known = 1;
  int hole_skips_base = 0;

  // totals over the run
  longint total_beats = 0;
  longint total_packets = 0;
  longint total_words = 0;
  longint total_descs = 0;
  longint total_events = 0;
  longint total_bitmaps = 0;
  longint total_reg = 0;

  // reset observation
  int core_low_cycles = 0;
  int link_low_edges [4];
  int core_low_edges [4];
  bit core_reset_active = 0;

  // measurement windows
  bit measure_on = 0;
  bit measure_now = 0;
  int wait_lead_cycles = 32;
  longint measure_cycles = 0;
  longint release_cycles = 0;
  longint measure_beats = 0;
  longint gap_between = 0;
  longint gap_within = 0;
  longint measure_words = 0;
  longint measure_link_words [4];

  // Arrival times of each link's words in each port buffer, matched in
  // order to that link's credits that come back
  bit wait_track = 0;
  TimeList word_arrival [2][4];
  real worst_word_wait = 0.0;

  // Port view of each link's credits since the last core reset, and the
  // fewest that the pool held once the first three had come back
  int port_credit [2][4] = '{'{0, 0, 0, 0}, '{0, 0, 0, 0}};
  longint port_returns [2][4] = '{'{0, 0, 0, 0}, '{0, 0, 0, 0}};
  int port_fewest [2][4] = '{'{3, 3, 3, 3}, '{3, 3, 3, 3}};

  bit reg_busy = 0;
  bit credit_on = 0;
  bit reg_poll_scan = 0;

  // ---------------------------------------------------------------- helpers

  function automatic longint now_time();
    return cyc - time_ref;
  endfunction

  function automatic int s16(longint value);
    bit [15:0] v = 16'(value);
    return int'($signed(v));
  endfunction

  function automatic void note(string msg);
    $display("[%0.3f ns] %s", $realtime, msg);
  endfunction

  // A wait that times out marks its phase broken, and the phase's remaining
  // waits return at once. The next phase starts from a core reset.
  bit phase_broken = 0;

  task automatic phase(string name);
    $display("PHASE %s at %0.3f ns (errors so far %0d)", name, $realtime, errors);
    if (phase_broken)
      recover();
  endtask

  function automatic void broken(string msg);
    fail(msg);
    phase_broken = 1;
  endfunction

  task automatic finish_run();
    $display("SUMMARY test=%s checks=%0d errors=%0d packets=%0d beats=%0d words=%0d descriptors=%0d events=%0d bitmaps=%0d register_accesses=%0d",
             test_list, checks, errors, total_packets, total_beats, total_words, total_descs, total_events,
             total_bitmaps, total_reg);
    if (errors > 0)
      $display("BENCH FAIL");
    else
      $display("BENCH PASS");
    $finish;
  endtask

  // ---------------------------------------------------------------- clocks

  // Each clock generator notes when it last woke and when it wakes next
  // (core_clk, lclk0 to lclk3, scan_clk). Two processes that wake in one
  // time step run in an order that the simulator chooses, and that order can
  // change between builds. The tests therefore change resets, test_mode and
  // the clock controls, and resume after a core_clk edge, only at times when
  // no generator wakes.
  real clock_woke [6] = '{-1.0, -1.0, -1.0, -1.0, -1.0, -1.0};
  real clock_wake [6] = '{-1.0, -1.0, -1.0, -1.0, -1.0, -1.0};

  task automatic clock_step(int index, real delay);
    clock_wake[index] = $realtime + delay;
    #(delay);
    clock_woke[index] = $realtime;
  endtask

  function automatic bit near_clock_edge();
    foreach (clock_wake[c])
      if ($realtime < clock_woke[c] + 0.0015 || ($realtime > clock_wake[c] - 0.0015 && $realtime < clock_wake[c] + 0.0015))
        return 1;
    return 0;
  endfunction

  task automatic off_edges();
    while (near_clock_edge())
      #0.001;
  endtask

  task automatic cycles(int n);
    repeat (n) @(posedge core_clk);
    off_edges();
  endtask

  initial begin
    core_clk = 0;
    clock_step(0, 0.25);
    forever begin
      if (core_run) begin
        core_clk = 1;
        clock_step(0, core_high);
        core_clk = 0;
        clock_step(0, core_period - core_high);
      end else begin
        clock_step(0, core_period);
      end
    end
  end

  for (genvar n = 0; n < 4; n++) begin : link_clock
    initial begin
      lclk[n] = 0;
      clock_step(1 + n, lclk_phase[n]);
      forever begin
        if (lclk_run[n]) begin
          lclk[n] = 1;
          clock_step(1 + n, lclk_period[n] / 2.0);
          lclk[n] = 0;
          clock_step(1 + n, lclk_period[n] - lclk_period[n] / 2.0);
        end else begin
          clock_step(1 + n, lclk_period[n]);
        end
      end
    end
  end

  initial begin
    scan_clk = 0;
    forever begin
      if (scan_run) begin
        scan_clk = 1;
        clock_step(5, 5.0);
        scan_clk = 0;
        clock_step(5, 5.0);
      end else begin
        clock_step(5, 10.0);
      end
    end
  end

  // Each test of a run has its own watchdog time
  initial begin
    forever begin
      #1000.0;
      if ($realtime > watchdog_from + watchdog_ns) begin
        fail($sformatf("watchdog: test %s did not finish within %0.0f ns", test_name, watchdog_ns));
        finish_run();
      end
    end
  end

  // ---------------------------------------------------------------- jobs and events

  function automatic int new_id();
    for (int tries = 0; tries < 4096; tries++) begin
      int id = next_id;
      next_id = next_id == 4095 ? 1 : next_id + 1;
      if (!job_by_id.exists(id) || job_by_id[id].closed || job_by_id[id].discarded)
        return id;
    end
    fail("bench: no free job identifier");
    return 1;
  endfunction

  function automatic bit [63:0] event_word(int kind, bit last, int budget, int id);
    return {4'(kind), last, 11'(budget), 4'h3, 12'(id), 4'h2, 12'(id), 4'h1, 12'(id)};
  endfunction

  // Split a PPDU into jobs and queue their events on the link's PHY
  function automatic void queue_ppdu(Ppdu p, int words_per_job, int budget = 2047);
    int total = p.words.size();
    int jobs = (total + words_per_job - 1) / words_per_job;
    int first = 0;
    for (int j = 0; j < jobs; j++) begin
      Job job = new;
      PhyEvent ev = new;
      int count = total / jobs + (j < total % jobs ? 1 : 0);
      job.id = new_id();
      job.link = p.link;
      job.ppdu = p;
      job.ppdu_id = p.id;
      job.first_word = first;
      job.words = count;
      job.ppdu_last = j == jobs - 1;
      job.budget = budget;
      job.event_word = event_word(1, job.ppdu_last, budget, job.id);
      first += count;
      job_by_id[job.id] = job;
      p.jobs.push_back(job);
      ev.word = job.event_word;
      ev.job = job;
      event_push(phy_q[p.link], ev);
    end
  endfunction

  function automatic void queue_raw_event(int link, bit [63:0] word);
    PhyEvent ev = new;
    ev.word = word;
    ev.job = null;
    event_push(phy_q[link], ev);
  endfunction

  function automatic Ppdu send(int link, Elem elems[$], int words_per_job = 16, int budget = 2047, int cut = CUT_NONE);
    Ppdu p = model.build(link, elems, cut);
    p.min_abs = -1;
    foreach (elems[i])
      if (elems[i].kind == E_MPDU && (p.min_abs < 0 || elems[i].abs_sn < p.min_abs))
        p.min_abs = elems[i].abs_sn;
    queue_ppdu(p, words_per_job, budget);
    ppdu_push(open_ppdu[link], p);
    return p;
  endfunction

  function automatic void on_event(int n, PhyEvent ev);
    int kind = ev.word[63:60];
    total_events++;
    if (kind == 1 && ev.job != null) begin
      Job job = ev.job;
      job.cycle_event = now_time();
      job.epoch = model.link_epoch[n];
      job_push(expq[n * 3], job);
      job_push(expq[n * 3 + 1], job);
      job_push(expq[n * 3 + 2], job);
      ev_ok[n]++;
    end else if (kind != 0) begin
      ev_bad[n]++;
    end
  endfunction

  function automatic bit earlier(Job a, Job b);
    int da = s16(a.deadline - now_time());
    int db = s16(b.deadline - now_time());
    if (da != db)
      return da < db;
    return a.link < b.link;
  endfunction

  // A descriptor appears on job port t
  function automatic Job on_offer(int t, bit [63:0] d);
    int link = d[63:62];
    int slot = d[61:56];
    int deadline = d[55:40];
    int dtype = d[39:38];
    int param = d[15:0];
    int id = param & 12'hFFF;
    Job job;
    string what = $sformatf("job port %0d descriptor 0x%016h", t, d);
    check(dtype == t, {what, ": type field does not match the port"});
    check(d[37:16] == 0, {what, ": reserved bits not 0"});
    check((param >> 12) == t + 1, {what, ": parameter is not the event's field for this type"});
    if (!job_by_id.exists(id)) begin
      fail({what, ": no such job was sent"});
      return null;
    end
    job = job_by_id[id];
    if (job.link != link) begin
      fail($sformatf("%s: link %0d, the job came from link %0d", what, link, job.link));
      return null;
    end
    if (job.discarded) begin
      fail($sformatf("%s: job %0d of link %0d should have been discarded by its link reset", what, id, link));
      return null;
    end
    if (job.cycle_event < 0) begin
      fail($sformatf("%s: job %0d issued before its event was accepted (replay)", what, id));
      return null;
    end
    if (job.accepted_type[t]) begin
      fail($sformatf("%s: job %0d issued twice on this port", what, id));
      return null;
    end
    if (expq[(link) * 3 + t].items.size() == 0 || expq[(link) * 3 + t].items[0] != job)
      fail($sformatf("%s: job %0d out of job order for link %0d (next expected %0s)", what, id, link,
                     expq[link * 3 + t].items.size() == 0 ? "none"
                     : $sformatf("job %0d, flush %0d", expq[link * 3 + t].items[0].id, expq[link * 3 + t].items[0].flush)));
    if (job.slot < 0) begin
      check(slot < jobs_param, $sformatf("%s: slot %0d not below JOBS %0d", what, slot, jobs_param));
      if (open_slot[link].exists(slot) && open_slot[link][slot] != job)
        fail($sformatf("%s: slot %0d of link %0d still held by job %0d", what, slot, link, open_slot[link][slot].id));
      open_slot[link][slot] = job;
      job.slot = slot;
    end else begin
      check(job.slot == slot, $sformatf("%s: slot %0d differs from %0d on the job's other descriptors", what, slot, job.slot));
    end
    if (job.deadline < 0) begin
      longint base = longint'(deadline) - 16 * job.budget;
      int offset = s16(base - job.cycle_event);
      int upper = int'(now_time() - job.cycle_event) + 4;
      check(offset >= -8 && offset <= upper,
            $sformatf("%s: deadline %0d is not the event's arrival time plus 16 x %0d (arrival offset %0d, expected -8 to %0d)",
                      what, deadline, job.budget, offset, upper));
      job.deadline = deadline;
      job.cycle_first_offer = now_time();
      if (job.epoch == model.link_epoch[link])
        jobs_issued[link]++;
    end else begin
      check(job.deadline == deadline, $sformatf("%s: deadline differs from the job's other descriptors", what));
    end
    job.offered_type[t] = 1;
    job.offered_desc[t] = d;

    // Earliest deadline first among the links' jobs already in the top
    for (int b = 0; b < 4; b++) begin
      Job other;
      if (b == link || expq[(b) * 3 + t].items.size() == 0)
        continue;
      other = expq[(b) * 3 + t].items[0];
      if (other.cycle_first_offer < 0 || other.cycle_first_offer + 4 > now_time() || other.discarded)
        continue;
      check(earlier(job, other),
            $sformatf("%s: link %0d deadline %0d issued ahead of link %0d deadline %0d (time %0d, job %0d of link %0d in the top since %0d)",
                      what, link, job.deadline, b, other.deadline, now_time(), other.id, b, other.cycle_first_offer));
    end
    return job;
  endfunction

  function automatic void on_accept(int t, Job job);
    total_descs++;
    job.accepted_type[t] = 1;
    if (expq[(job.link) * 3 + t].items.size() > 0 && expq[(job.link) * 3 + t].items[0] == job)
      void'(job_pop(expq[job.link * 3 + t]));
    if (t == T_LDPC)
      job_push(pool_q[job.link], job);
  endfunction

  function automatic void close_job(Job job);
    int margin;
    job.closed = 1;
    job.cycle_closed = now_time();
    if (open_slot[job.link].exists(job.slot) && open_slot[job.link][job.slot] == job)
      open_slot[job.link].delete(job.slot);
    if (job.flush || job.epoch != model.link_epoch[job.link])
      return;
    jobs_retired[job.link]++;
    margin = s16(job.cycle_closed - job.deadline);
    if (margin > 12) begin
      late_min[job.link]++;
      late_max[job.link]++;
    end else if (margin >= -12) begin
      late_max[job.link]++;
    end
    if (job.ppdu_last) begin
      Ppdu p = job.ppdu;
      model.deliver(p, p.words.size(), 1, det_mode);
      time_push(ppdu_ends[job.link], p.t_end);
      ppdu_remove(open_ppdu[job.link], p);
    end
  endfunction

  // ---------------------------------------------------------------- link side

  // A core reset reaches a link side within 6 core_clk and 4 lclk cycles, at
  // most 8 running lclk cycles, and a link reset within 4 lclk cycles through
  // its synchronizer, however short the pulse. An event accepted meanwhile is
  // discarded and a bitmap sent meanwhile is cut. A stopped lclk delays this
  // until it runs.
  int edges_after_core_fall [4] = '{100, 100, 100, 100};
  int edges_after_link_fall [4] = '{100, 100, 100, 100};

  always @(negedge core_rst_n)
    edges_after_core_fall = '{0, 0, 0, 0};

  for (genvar n = 0; n < 4; n++) begin : link_fall
    always @(negedge lnk_rst_n[n])
      edges_after_link_fall[n] = 0;
  end

  for (genvar n = 0; n < 4; n++) begin : link_side
    bit evt_driving = 0;
    bit quiet = 0;
    bit cut = 0;
    bit reacting = 0;
    bit reacted = 0;

    always @(posedge lclk[n]) begin
      // reset observation
      if (!lnk_rst_n[n])
        link_low_edges[n]++;
      else
        link_low_edges[n] = 0;
      if (!core_rst_n)
        core_low_edges[n]++;
      else
        core_low_edges[n] = 0;

      if (armed) begin
        if (edges_after_core_fall[n] < 100)
          edges_after_core_fall[n]++;
        if (edges_after_link_fall[n] < 100)
          edges_after_link_fall[n]++;
        cut = edges_after_core_fall[n] <= 8 || edges_after_link_fall[n] <= 4;
        quiet = (!lnk_rst_n[n] && link_low_edges[n] >= 5) || (!core_rst_n && !cut && core_low_edges[n] >= 1);
        if (quiet) begin
          check(!evt_ready[n], $sformatf("link %0d: event ready while the partition is in reset", n));
          check(!bmp_valid[n], $sformatf("link %0d: bitmap valid while the link side is in reset", n));
        end

        // event handshake
        if (evt_valid[n] && evt_ready[n]) begin
          if (!lnk_rst_n[n] || !core_rst_n || cut) begin
            if (quiet)
              fail($sformatf("link %0d: event accepted during reset", n));
          end else if (phy_q[n].items.size() > 0) begin
            on_event(n, event_pop(phy_q[n]));
          end
          evt_driving = 0;
        end

        // bitmap words
        reacting = !quiet && (!lnk_rst_n[n] || !core_rst_n || cut);
        if (quiet || (reacted && !reacting)) begin
          bmp_cur[n] = null;
          bmp_was_waiting[n] = 0;
          bmp_index[n] = 0;
          owed_at_reset[n] = 0;
        end else if (reacting) begin
          reaction_word(n);
        end else begin
          if (bmp_was_waiting[n]) begin
            check(bmp_valid[n], $sformatf("link %0d: bitmap valid withdrawn before the word was taken", n));
            check(bmp_data[n] == bmp_prev_data[n] && bmp_last[n] == bmp_prev_last[n],
                  $sformatf("link %0d: bitmap word changed before it was taken (0x%016h to 0x%016h)", n,
                            bmp_prev_data[n], bmp_data[n]));
          end
          if (bmp_valid[n]) begin
            if (!bmp_was_waiting[n])
              bmp_present_t[n] = $realtime;
            if (bmp_ready[n])
              bitmap_word(n, bmp_data[n], bmp_last[n], bmp_present_t[n]);
            bmp_was_waiting[n] = !bmp_ready[n];
            bmp_prev_data[n] = bmp_data[n];
            bmp_prev_last[n] = bmp_last[n];
          end else begin
            bmp_was_waiting[n] = 0;
          end
        end
        reacted = reacting;
        if (!bmp_ready[n])
          last_bmp_stall[n] = $realtime;
      end
    end

    int unsigned event_roll;
    int unsigned ready_roll;

    always @(negedge lclk[n]) begin
      // draw both rolls every cycle
      event_roll = link_random[n].below(100);
      ready_roll = link_random[n].below(100);

      // event driver
      if (!evt_driving) begin
        if (phy_q[n].items.size() > 0 && phy_enable[n] && event_roll < phy_rate[n]) begin
          evt_valid[n] <= 1;
          evt_data[n] <= phy_q[n].items[0].word;
          evt_driving = 1;
        end else begin
          evt_valid[n] <= 0;
        end
      end else if (phy_q[n].items.size() == 0) begin
        evt_valid[n] <= 0;
        evt_driving = 0;
      end else begin
        evt_data[n] <= phy_q[n].items[0].word;
      end

      // transmitter
      case (bmp_mode[n])
        READY_ALWAYS: bmp_ready[n] <= 1;
        READY_RANDOM: bmp_ready[n] <= ready_roll < 60;
        default: bmp_ready[n] <= 0;
      endcase
    end
  end

  // Until a reset reaches the link side, the bitmap port keeps its rules: a
  // word holds until taken unless valid falls, a header answers a PPDU end
  // owed before the reset, and each bitmap has its 17 words in order. The
  // reset may cut a bitmap, so its scoreboard bits are not judged, and CTRL
  // may clear first, so a header may carry TID 0.
  bit owed_at_reset [4] = '{0, 0, 0, 0};
  int tid_at_reset [4] = '{0, 0, 0, 0};

  function automatic void reaction_word(int n);
    string what = $sformatf("link %0d: bitmap word %0d while a reset reaches the link side", n, bmp_index[n]);
    if (bmp_was_waiting[n] && bmp_valid[n])
      check(bmp_data[n] == bmp_prev_data[n] && bmp_last[n] == bmp_prev_last[n],
            $sformatf("%s: changed before it was taken (0x%016h to 0x%016h)", what, bmp_prev_data[n], bmp_data[n]));
    if (bmp_valid[n] && bmp_ready[n]) begin
      check(bmp_last[n] == (bmp_index[n] == 16), $sformatf("%s: last = %0d", what, bmp_last[n]));
      if (bmp_index[n] == 0) begin
        check(owed_at_reset[n], $sformatf("%s: header 0x%016h without a PPDU end to answer", what, bmp_data[n]));
        check(bmp_data[n][63:28] == 0 && bmp_data[n][27:16] == (bmp_data[n][11:0] & 12'hFC0)
              && (bmp_data[n][15:12] == 4'(tid_at_reset[n]) || bmp_data[n][15:12] == 4'h0),
              $sformatf("%s: header 0x%016h is not a header of TID %0d or of the reset TID 0", what, bmp_data[n],
                        tid_at_reset[n]));
        owed_at_reset[n] = 0;
      end
      bmp_index[n] = bmp_last[n] ? 0 : bmp_index[n] + 1;
      if (bmp_index[n] > 16)
        bmp_index[n] = 0;
    end
    bmp_was_waiting[n] = bmp_valid[n] && !bmp_ready[n];
    bmp_prev_data[n] = bmp_data[n];
    bmp_prev_last[n] = bmp_last[n];
  endfunction

  function automatic void note_reset_owed(int l);
    owed_at_reset[l] = bitmap_owed(l);
    tid_at_reset[l] = model.tid;
  endfunction

  function automatic void bitmap_word(int n, bit [63:0] data, bit last, real t);
    int index = bmp_index[n];
    check(last == (index == 16), $sformatf("link %0d: bitmap word %0d has last = %0d", n, index, last));
    if (index == 0) begin
      Bitmap b = new;
      b.link = n;
      b.header = data;
      b.t_header = t;
      b.epoch = model.link_epoch[n];
      b.tid = model.tid;
      b.lo = win_lo;
      b.hi = win_from_sends ? win_lo : (model.ws > win_lo ? model.ws : win_lo) + win_span;
      b.hi_from_sends = win_from_sends;
      b.require_bits = require_enable && bmp_mode[n] == READY_ALWAYS && last_bmp_stall[n] < t - 60.0
                       && last_bitmap_done[n] < t - 40.0;
      bmp_cur[n] = b;
      bitmap_header(n, t);
    end else if (bmp_cur[n] != null) begin
      bmp_cur[n].words[index - 1] = data;
      bmp_cur[n].t_words[index - 1] = t;
    end
    if (last || index == 16) begin
      if (bmp_cur[n] != null) begin
        bmp_cur[n].t_done = $realtime;
        model.bitmaps.push_back(bmp_cur[n]);
      end
      bmp_cur[n] = null;
      bmp_index[n] = 0;
      last_bitmap_done[n] = $realtime;
      bitmaps_seen[n]++;
      total_bitmaps++;
    end else begin
      bmp_index[n] = index + 1;
    end
  endfunction

  // Match a bitmap header to the oldest PPDU end not yet answered. Requests that
  // meet a bitmap being sent may be merged, so an end can stay unmatched as long
  // as a later header covers it.
  real last_header_t [4] = '{0.0, 0.0, 0.0, 0.0};

  function automatic void bitmap_header(int n, real t);
    real first_end;
    real limit;
    if (ppdu_ends[n].items.size() == 0 || ppdu_ends[n].items[0] > t - 0.3) begin
      fail($sformatf("link %0d: bitmap header 0x%016h at %0.3f ns without a PPDU end to answer", n, bmp_cur[n].header, t));
      last_header_t[n] = t;
      return;
    end
    first_end = ppdu_ends[n].items[0];
    time_pop(ppdu_ends[n]);
    if (first_end > last_bitmap_done[n] && (latency_waived || latency_waived_links[n])) begin
      waived_samples++;
    end else if (first_end > last_bitmap_done[n]) begin
      real latency = t - first_end;
      latency_samples++;
      link_latency_samples[n]++;
      if (latency > link_worst_latency[n])
        link_worst_latency[n] = latency;
      if (latency > worst_latency && lclk_period[n] <= 2.0 && first_end >= lclk_slow_until[n])
        worst_latency = latency;
      limit = latency_limit;
      if (lclk_period[n] > 2.0)
        limit = 9.0 * core_period + 5.0 * lclk_period[n];
      if (first_end < lclk_slow_until[n] && lclk_slow_period[n] > 2.0)
        limit = 9.0 * core_period + 5.0 * lclk_slow_period[n];
      check(latency <= limit + 0.001,
            $sformatf("link %0d: ack latency %0.3f ns from the last decoded word at %0.3f ns, limit %0.3f ns",
                      n, latency, first_end, limit));
    end
    last_header_t[n] = t;
  endfunction

  function automatic bit bitmap_owed(int n);
    int size = ppdu_ends[n].items.size();
    return size > 0 && ppdu_ends[n].items[size - 1] > last_header_t[n] - 0.3;
  endfunction

  function automatic void forget_merged(int n);
    while (ppdu_ends[n].items.size() > 0 && ppdu_ends[n].items[0] < last_header_t[n] - 0.3)
      time_pop(ppdu_ends[n]);
  endfunction

  // ---------------------------------------------------------------- core side

  // A core reset acts within 4 core_clk cycles of its fall, however short the
  // pulse, so a packet, descriptor or credit seen meanwhile belongs to the
  // state that the reset abandons
  int cycles_after_core_fall = 100;
  bit core_cut = 0;

  always @(negedge core_rst_n)
    cycles_after_core_fall = 0;

  bit reg_ack_before = 0;
  int reg_req_low_cycles = 0;

  always @(posedge core_clk) begin
    reg_ack_before <= reg_ack;
    reg_req_low_cycles <= reg_req ? 0 : reg_req_low_cycles + 1;
  end

  always @(posedge core_clk) begin
    bit quiet;
    cyc++;
    if (time_ref_pending && core_rst_n) begin
      time_ref = cyc;
      time_ref_pending = 0;
    end
    if (!core_rst_n)
      core_low_cycles++;
    else
      core_low_cycles = 0;
    quiet = !core_rst_n && core_low_cycles >= 5;
    if (cycles_after_core_fall < 100)
      cycles_after_core_fall++;
    core_cut = cycles_after_core_fall <= 4;

    // credits
    if (core_rst_n && !core_reset_active && !core_cut && credit_on)
      for (int p = 0; p < 2; p++) begin
        if (dec_credit[p] != 0)
          check($onehot(dec_credit[p]),
                $sformatf("port dec%0d: credits 0x%01h in one cycle, at most one a cycle", p, dec_credit[p]));
        for (int l = 0; l < 4; l++)
          if (dec_credit[p][l]) begin
            credit[p][l]++;
            credit_returns[p][l]++;
            if (wait_track && word_arrival[p][l].items.size() > 0) begin
              if ($realtime - word_arrival[p][l].items[0] > worst_word_wait)
                worst_word_wait = $realtime - word_arrival[p][l].items[0];
              time_pop(word_arrival[p][l]);
            end
            check(credit[p][l] <= LINK_CREDITS,
                  $sformatf("port dec%0d: pool holds %0d credits of link %0d, above the link's %0d", p, credit[p][l], l,
                            LINK_CREDITS));
          end
      end

    // Count each link's credits from the port signals alone, apart from the
    // pool. A word of a link taken with none left would take a fourth entry.
    if (!core_rst_n || core_reset_active || core_cut || !credit_on) begin
      port_credit = '{'{0, 0, 0, 0}, '{0, 0, 0, 0}};
      port_returns = '{'{0, 0, 0, 0}, '{0, 0, 0, 0}};
    end else begin
      for (int p = 0; p < 2; p++) begin
        bit [3:0] moved;
        moved = dec_credit[p];
        for (int l = 0; l < 4; l++)
          if (dec_credit[p][l]) begin
            port_credit[p][l]++;
            port_returns[p][l]++;
          end
        if (dec_valid[p]) begin
          port_credit[p][dec_tag[p][7:6]]--;
          moved[dec_tag[p][7:6]] = 1;
        end
        for (int l = 0; l < 4; l++)
          if (moved[l]) begin
            check(port_credit[p][l] >= 0,
                  $sformatf("port dec%0d: word of link %0d taken with none of its credits left, %0d of its words not credited back, at most %0d",
                            p, l, LINK_CREDITS - port_credit[p][l], LINK_CREDITS));
            check(port_credit[p][l] <= LINK_CREDITS,
                  $sformatf("port dec%0d: %0d credits of link %0d returned and not spent, at most %0d", p, port_credit[p][l], l,
                            LINK_CREDITS));
            if (port_returns[p][l] >= LINK_CREDITS && port_credit[p][l] < port_fewest[p][l])
              port_fewest[p][l] = port_credit[p][l];
          end
      end
    end

    if (armed) begin
      if (quiet) begin
        check(job_valid == 0, "job port valid during core reset");
        check(!m_tvalid, "m_axis_tvalid during core reset");
        check(dec_credit == 0, $sformatf("decoded-data credits 0x%01h and 0x%01h returned during core reset", dec_credit[0],
                                         dec_credit[1]));
        // An acknowledge that rose before the reset stays until the block sees reg_req low
        check(!reg_ack || (reg_ack_before && reg_req_low_cycles <= 4), "reg_ack during core reset");
      end


      // decoded words taken at this edge
      for (int p = 0; p < 2; p++)
        if (dec_valid[p] && drive_job[p] != null) begin
          if (wait_track)
            time_push(word_arrival[p][drive_job[p].link], $realtime);
          word_taken(p);
        end

      measure_now = measure_on && mpdu_waiting();
      if (measure_now)
        release_cycles++;
      if (measure_now && !(m_tvalid && m_tready)) begin
        if (axi_beats_in_packet == 0)
          gap_between++;
        else
          gap_within++;
      end
      if (core_rst_n && !core_reset_active && !core_cut) begin
        sample_job_ports();
        sample_axi();
      end else begin
        job_prev_waiting = '{0, 0, 0};
        axi_prev_waiting = 0;
      end

      if (measure_on)
        measure_cycles++;
    end
  end

  // An MPDU waits for release while tready is 1 and the next SN in order has
  // been complete at the south edge for longer than its record takes to reach
  // the top
  function automatic bit mpdu_waiting();
    int next = model.any_agree_released ? model.last_agree_abs + 1 : model.ws;
    return m_tready && model.first_seen.exists(next)
           && model.first_seen[next] < $realtime - wait_lead_cycles * core_period;
  endfunction

  function automatic void word_taken(int p);
    Job job = drive_job[p];
    Ppdu pp = job.ppdu;
    total_words++;
    if (measure_on) begin
      measure_words++;
      measure_link_words[job.link]++;
    end
    job.sent++;
    if (job.flush) begin
      exp_flushed++;
    end else begin
      pp.word_time.push_back($realtime);
      if (job.epoch == model.link_epoch[job.link])
        model.word_arrived(pp, det_mode);
    end
    if (job.sent == job.words)
      close_job(job);
  endfunction

  function automatic void sample_job_ports();
    for (int t = 0; t < 3; t++) begin
      if (job_prev_waiting[t]) begin
        check(job_valid[t], $sformatf("job port %0d: valid withdrawn before the descriptor was accepted", t));
        check(job_desc[t] == job_prev_desc[t],
              $sformatf("job port %0d: descriptor changed from 0x%016h to 0x%016h before it was accepted", t,
                        job_prev_desc[t], job_desc[t]));
      end
      if (job_valid[t]) begin
        Job job = null;
        int id = job_desc[t][11:0];
        if (!job_prev_waiting[t])
          job = on_offer(t, job_desc[t]);
        else if (job_by_id.exists(id))
          job = job_by_id[id];
        if (job_ready[t] && job != null)
          on_accept(t, job);
        job_prev_waiting[t] = !job_ready[t];
        job_prev_desc[t] = job_desc[t];
      end else begin
        job_prev_waiting[t] = 0;
      end
    end
  endfunction

  function automatic void sample_axi();
    if (axi_prev_waiting) begin
      check(m_tvalid, "m_axis_tvalid withdrawn before the beat was taken");
      check(m_tdata == axi_prev_data && m_tkeep == axi_prev_keep && m_tlast == axi_prev_last && m_tuser == axi_prev_user,
            "AXI4-Stream beat changed before it was taken");
    end
    if (m_tvalid && m_tready) begin
      int count = 16;
      total_beats++;
      if (measure_now)
        measure_beats++;
      if (axi_beats_in_packet == 0)
        axi_user = m_tuser;
      else
        check(m_tuser == axi_user, $sformatf("tuser changed inside a packet (0x%05h to 0x%05h)", axi_user, m_tuser));
      if (!m_tlast) begin
        check(m_tkeep == 16'hFFFF, $sformatf("tkeep 0x%04h on a beat that is not the last", m_tkeep));
      end else begin
        count = 0;
        while (count < 16 && m_tkeep[count])
          count++;
        check(count >= 1 && m_tkeep == 16'((32'h1 << count) - 1), $sformatf("tkeep 0x%04h on the last beat", m_tkeep));
      end
      for (int b = 0; b < count; b++)
        axi_bytes.push_back(m_tdata[8*b +: 8]);
      axi_beats_in_packet++;
      if (m_tlast) begin
        total_packets++;
        model.check_packet(axi_user[17:16], axi_user[15:12], axi_user[11:0], axi_bytes);
        axi_bytes.delete();
        axi_beats_in_packet = 0;
      end
    end
    axi_prev_waiting = m_tvalid && !m_tready;
    axi_prev_data = m_tdata;
    axi_prev_keep = m_tkeep;
    axi_prev_last = m_tlast;
    axi_prev_user = m_tuser;
  endfunction

  // Pool, job consumers and MAC drive after the falling edge
  bit [3:0] link_busy = 4'h0;
  int sn_lead = 0;
  bit require_enable = 1;

  bit hold = 0;
  int held_id = 0;

  int unsigned job_roll [3];
  int unsigned axi_roll;
  int unsigned pool_roll [2];
  int job_age [3] = '{0, 0, 0};
  int job_delay [3] = '{1, 1, 1};

  always @(negedge core_clk) begin
    // draw every roll every cycle
    for (int t = 0; t < 3; t++)
      job_roll[t] = core_random.below(100);
    axi_roll = core_random.below(100);
    for (int q = 0; q < 2; q++)
      pool_roll[q] = core_random.below(100);

    link_busy = 4'h0;
    for (int t = 0; t < 3; t++) begin
      hold = 0;
      if (job_valid[t]) begin
        held_id = job_desc[t][11:0];
        if (job_by_id.exists(held_id) && job_by_id[held_id].hold_type[t])
          hold = 1;
      end

      // Count the cycles since the descriptor on the port appeared
      if (!job_valid[t])
        job_age[t] = 0;
      else if (job_age[t] == 0 || job_ready[t])
        job_age[t] = 1;
      else
        job_age[t]++;
      if (job_mode[t] == READY_DELAY && job_age[t] == 1)
        job_delay[t] = 1 + int'(core_random.below(3));

      case (job_mode[t])
        READY_ALWAYS: job_ready[t] <= !hold;
        READY_RANDOM: job_ready[t] <= !hold && job_roll[t] < 50;
        READY_DELAY: job_ready[t] <= !hold && job_age[t] >= job_delay[t];
        default: job_ready[t] <= 0;
      endcase
    end
    case (axi_mode)
      READY_ALWAYS: m_tready <= 1;
      READY_RANDOM: m_tready <= axi_roll < 55;
      default: m_tready <= 0;
    endcase

    for (int p = 0; p < 2; p++) begin
      dec_valid[p] <= 0;
      dec_last[p] <= 0;
      drive_job[p] = null;
    end
    if (!core_reset_active && core_rst_n)
      for (int q = 0; q < 2; q++) begin
        if (port_credits((cyc % 2 == 0) ? q : 1 - q) > 0 && pool_roll[q] < pool_rate)
          pool_send((cyc % 2 == 0) ? q : 1 - q);
      end
  end

  function automatic int port_credits(int p);
    return credit[p][0] + credit[p][1] + credit[p][2] + credit[p][3];
  endfunction

  function automatic string credit_text();
    return $sformatf("credits of links 0 to 3 on dec0 %0d %0d %0d %0d, on dec1 %0d %0d %0d %0d", credit[0][0], credit[0][1],
                     credit[0][2], credit[0][3], credit[1][0], credit[1][1], credit[1][2], credit[1][3]);
  endfunction

  // Words of link l in port p's buffer at most, by the port view
  function automatic int most_entries(int p, int l);
    return LINK_CREDITS - port_fewest[p][l];
  endfunction

  // Start the port view's record of the fewest credits again
  function automatic void clear_fewest();
    for (int p = 0; p < 2; p++)
      for (int l = 0; l < 4; l++)
        port_fewest[p][l] = LINK_CREDITS;
  endfunction

  // A link whose next word has no credit of its port, or no port yet and no credit of either
  function automatic bit link_out_of_credits(int l);
    Job job;
    if (pool_q[l].items.size() == 0)
      return 0;
    job = pool_q[l].items[0];
    if (job.port < 0)
      return credit[0][l] == 0 && credit[1][l] == 0;
    return credit[job.port][l] == 0;
  endfunction

  function automatic bit link_sendable(int l);
    Job job;
    if (pool_q[l].items.size() == 0)
      return 0;
    job = pool_q[l].items[0];
    return job.accepted_type[T_FFT] && job.accepted_type[T_EQ] && job.accepted_type[T_LDPC] && !job.pool_hold;
  endfunction

  function automatic void drive_word(int p, Job job);
    int l = job.link;
    dec_valid[p] <= 1;
    dec_data[p] <= job.ppdu.words[job.first_word + job.issued];
    dec_tag[p] <= {2'(l), 6'(job.slot)};
    dec_last[p] <= job.issued == job.words - 1;
    drive_job[p] = job;
    drive_last[p] = job;
    job.issued++;
    credit[p][l]--;
    link_busy[l] = 1;
    if (job.issued == job.words)
      void'(job_pop(pool_q[l]));
    rr[p] = (l + 1) % 4;
  endfunction

  function automatic void pool_send(int p);
    // Stay on the job of the port's last word while its link has a credit there
    if (pool_stick && drive_last[p] != null) begin
      Job job = drive_last[p];
      int l = job.link;
      if (!link_busy[l] && !pool_hold[l] && !job.pool_hold && credit[p][l] > 0 && pool_q[l].items.size() > 0
          && pool_q[l].items[0] == job) begin
        drive_word(p, job);
        return;
      end
    end
    for (int k = 0; k < 4; k++) begin
      int l = (rr[p] + k) % 4;
      Job job;
      if (link_busy[l] || pool_hold[l] || pool_q[l].items.size() == 0)
        continue;
      if (pool_stride > 0 && l % pool_stride != cyc % pool_stride)
        continue;
      job = pool_q[l].items[0];
      if (!(job.accepted_type[T_FFT] && job.accepted_type[T_EQ] && job.accepted_type[T_LDPC]) || job.pool_hold)
        continue;
      if (sn_lead > 0 && !job.flush && job.ppdu.min_abs > model.last_agree_abs + sn_lead)
        continue;
      if (job.port < 0) begin
        if (core_random.below(100) < switch_pct)
          lport[l] = 1 - lport[l];
        job.port = lport[l];
      end
      if (job.port != p || credit[p][l] == 0)
        continue;
      drive_word(p, job);
      return;
    end
  endfunction

  // ---------------------------------------------------------------- register port

  // One process performs every handshake, so the tests queue requests to it
  bit reg_cmd = 0;
  bit reg_cmd_done = 0;
  bit reg_lock = 0;
  bit reg_cmd_write = 0;
  bit [15:0] reg_cmd_addr = 0;
  bit [31:0] reg_cmd_wdata = 0;
  bit [31:0] reg_cmd_rdata = 0;

  task automatic reg_wait_edge();
    if (reg_poll_scan)
      @(negedge scan_clk);
    else
      @(negedge core_clk);
  endtask

  initial begin
    forever begin
      int waited;
      wait (reg_cmd);
      waited = 0;
      while (reg_ack && waited < 4000) begin
        reg_wait_edge();
        waited++;
      end
      #0.13;
      reg_write = reg_cmd_write;
      reg_addr = reg_cmd_addr;
      reg_wdata = reg_cmd_wdata;
      reg_req = 1;
      waited = 0;
      while (!reg_ack && waited < 4000) begin
        reg_wait_edge();
        waited++;
      end
      if (!reg_ack) begin
        fail($sformatf("register port: no acknowledge for %s of 0x%04h", reg_cmd_write ? "write" : "read", reg_cmd_addr));
        finish_run();
      end
      reg_cmd_rdata = reg_rdata;
      #0.21;
      reg_req = 0;
      waited = 0;
      while (reg_ack && waited < 4000) begin
        reg_wait_edge();
        waited++;
      end
      check(!reg_ack, $sformatf("register port: acknowledge stays high after the request fell (0x%04h)", reg_cmd_addr));
      total_reg++;
      reg_cmd_done = 1;
      wait (!reg_cmd);
      reg_cmd_done = 0;
    end
  end

  task automatic reg_access(bit write, bit [15:0] addr, bit [31:0] wdata, output bit [31:0] rdata);
    wait (!reg_lock);
    reg_lock = 1;
    reg_cmd_write = write;
    reg_cmd_addr = addr;
    reg_cmd_wdata = wdata;
    reg_cmd = 1;
    wait (reg_cmd_done);
    rdata = reg_cmd_rdata;
    reg_cmd = 0;
    wait (!reg_cmd_done);
    reg_lock = 0;
  endtask

  task automatic reg_write32(bit [15:0] addr, bit [31:0] value);
    bit [31:0] unused;
    reg_access(1, addr, value, unused);
  endtask

  task automatic reg_read32(bit [15:0] addr, output bit [31:0] value);
    reg_access(0, addr, 0, value);
  endtask

  function automatic void compare_reg(bit [15:0] addr, bit [31:0] value, bit [31:0] expected, bit [31:0] mask, string name);
    check((value & mask) == (expected & mask),
          $sformatf("register %s (0x%04h) reads 0x%08h, expected 0x%08h under mask 0x%08h", name, addr, value, expected, mask));
  endfunction

  task automatic reg_expect(bit [15:0] addr, bit [31:0] expected, bit [31:0] mask, string name);
    bit [31:0] value;
    reg_access(0, addr, 0, value);
    compare_reg(addr, value, expected, mask, name);
  endtask

  // Table of register expectations, read in one loop
  class RegCheck;
    bit [15:0] addr;
    bit [31:0] expected;
    bit [31:0] mask;
    int low;
    int high;
    bit range;
    string name;
    bit [31:0] value;
  endclass

  RegCheck reg_table [$];

  function automatic void expect_reg(bit [15:0] addr, bit [31:0] expected, bit [31:0] mask, string name);
    RegCheck r = new;
    r.addr = addr;
    r.expected = expected;
    r.mask = mask;
    r.range = 0;
    r.name = name;
    reg_table.push_back(r);
  endfunction

  function automatic void expect_reg_range(bit [15:0] addr, int low, int high, string name);
    RegCheck r = new;
    r.addr = addr;
    r.low = low;
    r.high = high;
    r.range = 1;
    r.name = name;
    reg_table.push_back(r);
  endfunction

  task automatic read_reg_table();
    foreach (reg_table[i]) begin
      bit [31:0] value;
      reg_access(0, reg_table[i].addr, 0, value);
      reg_table[i].value = value;
    end
  endtask

  function automatic void judge_reg_table();
    foreach (reg_table[i]) begin
      RegCheck r = reg_table[i];
      if (r.range)
        check(int'(r.value) >= r.low && int'(r.value) <= r.high,
              $sformatf("register %s (0x%04h) reads %0d, expected %0d to %0d", r.name, r.addr, r.value, r.low, r.high));
      else
        compare_reg(r.addr, r.value, r.expected, r.mask, r.name);
    end
    reg_table.delete();
  endfunction

  // Reset values of every register
  function automatic void table_reset_values();
    reg_table.delete();
    expect_reg(R_ID, ID_VALUE, 32'hFFFFFFFF, "ID");
    expect_reg(R_CTRL, 0, 32'hFFFFFFFF, "CTRL");
    expect_reg(R_TIMEOUT, 32'h4000, 32'hFFFFFFFF, "REORDER_TIMEOUT");
    expect_reg(R_BAR, 0, 32'hFFFFFFFF, "BAR");
    expect_reg(R_WINDOW, 0, 32'hFFFFFFFF, "WINDOW");
    expect_reg(R_FREE_PAGES, 128, 32'h000000FF, "FREE_PAGES");
    expect_reg(R_RELEASED, 0, 32'hFFFFFFFF, "RELEASED");
    expect_reg(R_DROPPED, 0, 32'hFFFFFFFF, "DROPPED");
    expect_reg(R_UNSTORED, 0, 32'hFFFFFFFF, "UNSTORED_WORDS");
    expect_reg(R_FLUSHED, 0, 32'hFFFFFFFF, "FLUSHED_WORDS");
    expect_reg(R_HOLE_SKIPS, 0, 32'hFFFFFFFF, "HOLE_SKIPS");
    expect_reg(R_SCRATCH, 0, 32'hFFFFFFFF, "SCRATCH");
    for (int l = 0; l < 4; l++) begin
      expect_reg_range(link_reg(l, L_JOB_LIMIT), 16, 48, $sformatf("link %0d JOB_LIMIT (JOBS)", l));
      expect_reg(link_reg(l, L_STATUS), 1, 32'h0FFF0001, $sformatf("link %0d LINK_STATUS", l));
      for (int r = 8; r <= 8'h34; r += 4)
        expect_reg(link_reg(l, 8'(r)), 0, 32'hFFFFFFFF, $sformatf("link %0d offset 0x%02h", l, r));
    end
  endfunction

  task automatic check_reset_values(string when);
    note({"register reset values ", when});
    table_reset_values();
    read_reg_table();
    jobs_param = reg_table[12].value[5:0];
    for (int l = 0; l < 4; l++) begin
      check(reg_table[12 + l * 14].value == jobs_param, $sformatf("link %0d JOB_LIMIT resets to %0d, link 0 to %0d", l,
                                                                 reg_table[12 + l * 14].value, jobs_param));
      job_limit[l] = jobs_param;
    end
    judge_reg_table();
  endtask

  // Every register against the model at a quiet point
  function automatic void table_registers();
    reg_table.delete();
    expect_reg(R_ID, ID_VALUE, 32'hFFFFFFFF, "ID");
    expect_reg(R_CTRL, model.tid, 32'h0000000F, "CTRL");
    expect_reg(R_TIMEOUT, timeout_value, 32'h000FFFFF, "REORDER_TIMEOUT");
    expect_reg(R_BAR, 0, 32'hFFFFFFFF, "BAR");
    expect_reg(R_WINDOW, 0, 32'h0, "WINDOW");
    expect_reg(R_FREE_PAGES, 0, 32'h0, "FREE_PAGES");
    expect_reg(R_RELEASED, total_packets_epoch(), 32'hFFFFFFFF, "RELEASED");
    expect_reg(R_DROPPED, model.exp_dropped, 32'hFFFFFFFF, "DROPPED");
    expect_reg(R_UNSTORED, exp_unstored, unstored_known ? 32'hFFFFFFFF : 32'h0, "UNSTORED_WORDS");
    expect_reg(R_FLUSHED, exp_flushed, 32'hFFFFFFFF, "FLUSHED_WORDS");
    expect_reg(R_HOLE_SKIPS, hole_skips_base + model.exp_hole_skips, hole_skips_known ? 32'hFFFFFFFF : 32'h0, "HOLE_SKIPS");
    expect_reg(R_SCRATCH, scratch_value, 32'hFFFFFFFF, "SCRATCH");
    for (int l = 0; l < 4; l++) begin
      string p = $sformatf("link %0d ", l);
      expect_reg(link_reg(l, L_STATUS), 1, 32'h00000001, {p, "LINK_STATUS"});
      expect_reg(link_reg(l, L_JOB_LIMIT), job_limit[l], 32'h0000003F, {p, "JOB_LIMIT"});
      expect_reg(link_reg(l, L_EVENTS), ev_ok[l], 32'hFFFFFFFF, {p, "EVENTS"});
      expect_reg(link_reg(l, L_EVENT_ERRORS), ev_bad[l], 32'hFFFFFFFF, {p, "EVENT_ERRORS"});
      expect_reg(link_reg(l, L_JOBS_ISSUED), jobs_issued[l], 32'hFFFFFFFF, {p, "JOBS_ISSUED"});
      expect_reg(link_reg(l, L_JOBS_RETIRED), jobs_retired[l], 32'hFFFFFFFF, {p, "JOBS_RETIRED"});
      expect_reg_range(link_reg(l, L_JOBS_LATE), late_min[l], late_max[l], {p, "JOBS_LATE"});
      expect_reg(link_reg(l, L_ORDER_ERRORS), order_errors[l], 32'hFFFFFFFF, {p, "ORDER_ERRORS"});
      expect_reg(link_reg(l, L_MPDUS), model.cnt_mpdus[l], 32'hFFFFFFFF, {p, "MPDUS"});
      expect_reg(link_reg(l, L_DELIM_ERRORS), model.cnt_delim[l], 32'hFFFFFFFF, {p, "DELIM_ERRORS"});
      expect_reg(link_reg(l, L_FCS_ERRORS), model.cnt_fcs[l], 32'hFFFFFFFF, {p, "FCS_ERRORS"});
      expect_reg(link_reg(l, L_SCORED), model.cnt_scored[l], 32'hFFFFFFFF, {p, "SCORED"});
      expect_reg(link_reg(l, L_BITMAPS), bitmaps_seen[l], 32'hFFFFFFFF, {p, "BITMAPS"});
      expect_reg(link_reg(l, L_JOBS_IN_FLIGHT), 0, 32'hFFFFFFFF, {p, "JOBS_IN_FLIGHT"});
    end
  endfunction

  // Window, free pages and counters whose value the bench adopts
  function automatic void judge_window(string when, bit window_exact);
    bit [31:0] value = reg_table[4].value;
    bit [31:0] pages = reg_table[5].value;
    if (window_exact) begin
      check(value[11:0] == 12'(model.ws) && value[27:16] == 12'(model.rel()),
            $sformatf("%s: WINDOW reads ws %0d rel %0d, expected ws %0d rel %0d", when, value[11:0], value[27:16],
                      model.ws & 12'hFFF, model.rel() & 12'hFFF));
    end else begin
      int ws_abs = sn_abs(value[11:0], window_reference());
      check(value[11:0] == value[27:16], $sformatf("%s: WINDOW reads ws %0d rel %0d after the drain", when, value[11:0],
                                                   value[27:16]));
      check(ws_abs >= model.ws, $sformatf("%s: WINDOW start %0d behind the last known start %0d", when, ws_abs, model.ws));
      model.resync(ws_abs);
    end
    if (model.stored_count() == 0 && model.pending_release.size() == 0)
      check(pages[7:0] >= 124 && pages[7:0] <= 128, $sformatf("%s: FREE_PAGES reads %0d with nothing stored", when, pages[7:0]));
    if (!unstored_known) begin
      check(reg_table[8].value >= exp_unstored, "UNSTORED_WORDS went down");
      exp_unstored = reg_table[8].value;
      unstored_known = 1;
    end
    if (!hole_skips_known) begin
      check(reg_table[10].value >= hole_skips_base + model.exp_hole_skips, "HOLE_SKIPS went down");
      hole_skips_base = reg_table[10].value - model.exp_hole_skips;
      hole_skips_known = 1;
    end
    for (int l = 0; l < 4; l++)
      check(reg_table[12 + 14 * l].value[27:16] == 12'(model.ws),
            $sformatf("%s: link %0d LINK_STATUS window start %0d, expected %0d", when, l,
                      reg_table[12 + 14 * l].value[27:16], model.ws & 12'hFFF));
  endfunction

  task automatic check_registers(string when, bit window_exact = 1);
    note({"register check ", when});
    table_registers();
    read_reg_table();
    judge_window(when, window_exact);
    judge_reg_table();
  endtask

  longint packets_at_core_reset = 0;

  function automatic int total_packets_epoch();
    return int'(total_packets - packets_at_core_reset);
  endfunction

  // ---------------------------------------------------------------- waiting

  function automatic bit traffic_pending(bit need_bitmaps);
    for (int l = 0; l < 4; l++) begin
      if (phy_q[l].items.size() > 0 || evt_valid[l] || pool_q[l].items.size() > 0)
        return 1;
      for (int t = 0; t < 3; t++)
        if (expq[(l) * 3 + t].items.size() > 0)
          return 1;
      if (need_bitmaps && (bitmap_owed(l) || bmp_index[l] != 0))
        return 1;
    end
    return dec_valid != 0;
  endfunction

  function automatic int releases_outstanding();
    int n = 0;
    for (int l = 0; l < 4; l++)
      foreach (model.copies[l].items[i])
        if (model.copies[l].items[i].outcome == 1 && !model.copies[l].items[i].released
            && (!model.copies[l].items[i].agreement || model.copies[l].items[i].abs_sn < model.ws))
          n++;
    return n;
  endfunction

  // Wait until the block has nothing left to do
  task automatic quiet_body(string what, int limit_cycles, bit need_releases, bit need_bitmaps, int idle_needed);
    int idle = 0;
    int waited = 0;
    longint beats = total_beats;
    longint bitmaps = total_bitmaps;
    longint words = total_words;
    while (idle < idle_needed) begin
      cycles(1);
      waited++;
      if (traffic_pending(need_bitmaps) || beats != total_beats || bitmaps != total_bitmaps || words != total_words
          || (m_tvalid && axi_mode != READY_HOLD) || (need_releases && waited % 64 == 0 && releases_outstanding() > 0))
        idle = 0;
      else
        idle++;
      beats = total_beats;
      bitmaps = total_bitmaps;
      words = total_words;
      if (phase_broken)
        return;
      if (waited > limit_cycles) begin
        broken($sformatf("%s: traffic did not finish within %0d cycles (descriptors owed %0d %0d %0d %0d, events queued %0d %0d %0d %0d, pool %0d %0d %0d %0d, releases outstanding %0d, bitmaps owed %0d %0d %0d %0d)",
                       what, limit_cycles, expq[0].items.size() + expq[1].items.size() + expq[2].items.size(),
                       expq[3].items.size() + expq[4].items.size() + expq[5].items.size(),
                       expq[6].items.size() + expq[7].items.size() + expq[8].items.size(),
                       expq[9].items.size() + expq[10].items.size() + expq[11].items.size(),
                       phy_q[0].items.size(), phy_q[1].items.size(), phy_q[2].items.size(), phy_q[3].items.size(),
                       pool_q[0].items.size(), pool_q[1].items.size(), pool_q[2].items.size(), pool_q[3].items.size(), releases_outstanding(),
                       ppdu_ends[0].items.size(), ppdu_ends[1].items.size(), ppdu_ends[2].items.size(), ppdu_ends[3].items.size()));
        return;
      end
    end
  endtask

  // Absolute SN near the window start after a phase whose moves were not predicted
  function automatic int window_reference();
    if (model.max_abs - 1024 > model.ws)
      return model.max_abs - 1024;
    return model.ws;
  endfunction

  // Move the window past MPDUs that the block may still hold behind a hole,
  // so that each MPDU is released or dropped before the counters are judged
  task automatic pass_held(string what);
    bit [31:0] value;
    int rel_abs;
    int held = 0;
    int beats = 0;
    int target;
    reg_read32(R_WINDOW, value);
    rel_abs = sn_abs(value[27:16], window_reference());
    for (int l = 0; l < 4; l++)
      foreach (model.copies[l].items[i]) begin
        Copy c = model.copies[l].items[i];
        if (c.outcome == -1 && !c.released && c.agreement && c.fcs_ok && !c.truncated && c.abs_sn >= rel_abs) begin
          held++;
          beats += c.length / 16 + 3;
        end
      end
    if (held == 0)
      return;
    target = model.max_abs + 1;
    if (target > rel_abs + 2047)
      target = rel_abs + 2047;
    note($sformatf("%s: %0d MPDUs undecided from rel %0d on, BAR to %0d", what, held, rel_abs, target));
    model.resync(sn_abs(value[11:0], window_reference()));
    bar(target, beats);
    quiet_body({what, " after the BAR"}, 20000, 1, 1, 150);
  endtask

  // Settle the model, check bitmaps and registers, and the pool's credits
  task automatic checkpoint_body(string what, bit window_exact, bit need_releases);
    quiet_body(what, 20000, need_releases, 1, 150);
    if (!window_exact && !phase_broken)
      pass_held(what);
    if (phase_broken)
      return;
    model.settle(what);
    model.check_bitmaps(latency_limit);
    forget_merged(0);
    forget_merged(1);
    forget_merged(2);
    forget_merged(3);
    if (need_releases)
      for (int p = 0; p < 2; p++)
        for (int l = 0; l < 4; l++)
          check(credit[p][l] == LINK_CREDITS,
                $sformatf("%s: pool holds %0d credits of link %0d on port dec%0d, expected all %0d", what, credit[p][l], l, p,
                          LINK_CREDITS));
    check_registers(what, window_exact);
    win_lo = model.ws;
  endtask

  // One process runs the waits and checkpoints, so the tests queue requests to it
  bit svc_cmd = 0;
  bit svc_done = 0;
  bit svc_lock = 0;
  int svc_kind = 0;
  string svc_what = "";
  int svc_limit = 0;
  bit svc_first = 0;
  bit svc_second = 0;
  int svc_idle = 0;

  initial begin
    forever begin
      wait (svc_cmd);
      if (svc_kind == 0)
        quiet_body(svc_what, svc_limit, svc_first, svc_second, svc_idle);
      else
        checkpoint_body(svc_what, svc_first, svc_second);
      svc_done = 1;
      wait (!svc_cmd);
      svc_done = 0;
    end
  end

  task automatic service(int kind, string what, int limit, bit first, bit second, int idle);
    if (phase_broken)
      return;
    wait (!svc_lock);
    svc_lock = 1;
    svc_kind = kind;
    svc_what = what;
    svc_limit = limit;
    svc_first = first;
    svc_second = second;
    svc_idle = idle;
    svc_cmd = 1;
    wait (svc_done);
    svc_cmd = 0;
    wait (!svc_done);
    svc_lock = 0;
  endtask

  task automatic wait_quiet(string what, int limit_cycles = 20000, bit need_releases = 1, bit need_bitmaps = 1,
                            int idle_needed = 150);
    service(0, what, limit_cycles, need_releases, need_bitmaps, idle_needed);
  endtask

  task automatic checkpoint(string what, bit window_exact = 1, bit need_releases = 1);
    service(1, what, 0, window_exact, need_releases, 0);
  endtask

  // ---------------------------------------------------------------- resets

  task automatic apply_initial_reset();
    off_edges();
    core_rst_n = 0;
    lnk_rst_n = 4'h0;
    #12.0;
    off_edges();
    lnk_rst_n = 4'hF;
    #0.37;
    credit = '{'{0, 0, 0, 0}, '{0, 0, 0, 0}};
    credit_on = 1;
    off_edges();
    core_rst_n = 1;
    time_ref_pending = 1;
    cycles(40);
    armed = 1;
  endtask

  function automatic void discard_jobs(JobList list);
    foreach (list.items[i])
      list.items[i].discarded = 1;
  endfunction

  function automatic void drop_discarded(JobList list);
    Job keep [$];
    foreach (list.items[i])
      if (!list.items[i].discarded)
        keep.push_back(list.items[i]);
    list.items = keep;
  endfunction

  // Clear what the bench expects of the core domain
  function automatic void forget_core();
    for (int l = 0; l < 4; l++)
      note_reset_owed(l);
    for (int l = 0; l < 4; l++) begin
      foreach (phy_q[l].items[i])
        if (phy_q[l].items[i].job != null)
          phy_q[l].items[i].job.discarded = 1;
      phy_q[l] = new;
      discard_jobs(expq[l * 3]);
      discard_jobs(expq[l * 3 + 1]);
      discard_jobs(expq[l * 3 + 2]);
      discard_jobs(pool_q[l]);
      expq[l * 3] = new;
      expq[l * 3 + 1] = new;
      expq[l * 3 + 2] = new;
      pool_q[l] = new;
      open_slot[l].delete();
      open_ppdu[l] = new;
      ppdu_ends[l] = new;
      clear_link_expect(l);
    end
    foreach (job_by_id[id])
      if (!job_by_id[id].closed)
        job_by_id[id].discarded = 1;
    drive_job = '{null, null};
    credit = '{'{0, 0, 0, 0}, '{0, 0, 0, 0}};
    axi_bytes.delete();
    axi_beats_in_packet = 0;
    exp_flushed = 0;
    exp_unstored = 0;
    unstored_known = 1;
    hole_skips_known = 1;
    hole_skips_base = 0;
    timeout_value = 16'h4000;
    scratch_value = 0;
    packets_at_core_reset = total_packets;
    model.check_bitmaps(latency_limit);
    model.core_reset();
    win_lo = 0;
  endfunction

  function automatic void clear_link_expect(int l);
    ev_ok[l] = 0;
    ev_bad[l] = 0;
    jobs_issued[l] = 0;
    jobs_retired[l] = 0;
    late_min[l] = 0;
    late_max[l] = 0;
    bitmaps_seen[l] = 0;
    order_errors[l] = 0;
    job_limit[l] = jobs_param;
  endfunction

  // Core reset in mid-traffic
  task automatic core_reset(real low_ns);
    note($sformatf("core reset for %0.3f ns", low_ns));
    off_edges();
    core_rst_n = 0;
    core_reset_active = 1;
    forget_core();
    #(low_ns);
    off_edges();
    core_rst_n = 1;
    time_ref_pending = 1;
    credit = '{'{0, 0, 0, 0}, '{0, 0, 0, 0}};
    cycles(1);
    core_reset_active = 0;
  endtask

  // Start again from a core reset after a broken phase
  task automatic recover();
    int tid = model.tid;
    note("core reset after the broken phase");
    phase_broken = 0;
    axi_mode = READY_ALWAYS;
    job_mode = '{READY_ALWAYS, READY_ALWAYS, READY_ALWAYS};
    bmp_mode = '{READY_ALWAYS, READY_ALWAYS, READY_ALWAYS, READY_ALWAYS};
    phy_rate = '{100, 100, 100, 100};
    phy_enable = 4'hF;
    off_edges();
    lclk_run = 4'hF;
    pool_hold = 4'h0;
    pool_rate = 100;
    pool_stride = 0;
    core_reset(8.0);
    cycles(60);
    set_tid(tid);
  endtask

  // Jobs with no descriptor accepted are discarded, the others flushed
  function automatic void forget_link(int l);
    note_reset_owed(l);
    foreach (phy_q[l].items[i])
      if (phy_q[l].items[i].job != null)
        phy_q[l].items[i].job.discarded = 1;
    phy_q[l] = new;
    foreach (job_by_id[id]) begin
      Job job = job_by_id[id];
      bit any;
      bit offered;
      if (job.link != l || job.closed || job.discarded || job.cycle_event < 0)
        continue;
      any = job.accepted_type[0] || job.accepted_type[1] || job.accepted_type[2];
      offered = 0;
      for (int t = 0; t < 3; t++)
        if (job_valid[t] && job_desc[t][11:0] == 12'(job.id) && job_desc[t][63:62] == 2'(l))
          offered = 1;
      if (any || offered) begin
        job.flush = 1;
      end else begin
        job.discarded = 1;
        if (open_slot[l].exists(job.slot) && open_slot[l][job.slot] == job)
          open_slot[l].delete(job.slot);
      end
    end
    drop_discarded(expq[l * 3]);
    drop_discarded(expq[l * 3 + 1]);
    drop_discarded(expq[l * 3 + 2]);
    foreach (open_ppdu[l].items[i]) begin
      Ppdu p = open_ppdu[l].items[i];
      if (p.word_time.size() > 0)
        model.deliver(p, p.word_time.size(), 0, det_mode);
    end
    open_ppdu[l] = new;
    ppdu_ends[l] = new;
    clear_link_expect(l);
    model.link_reset(l);
  endfunction

  // ---------------------------------------------------------------- traffic builders

  int next_abs = 0;

  function automatic int rand_range(int low, int high);
    return low + int'(test_random.below(high - low + 1));
  endfunction

  function automatic Elem good(int abs_sn, int length = 40);
    return mpdu_elem(abs_sn, model.tid, length);
  endfunction

  // A PPDU of agreement MPDUs with the given SNs
  function automatic Ppdu send_sns(int link, int sns[$], int length = 40, int words_per_job = 16);
    Elem elems [$];
    foreach (sns[i])
      elems.push_back(good(sns[i], length));
    return send(link, elems, words_per_job);
  endfunction

  function automatic Ppdu send_probe(int link);
    Elem elems [$];
    elems.push_back(other_elem(E_PAD));
    return send(link, elems, 4);
  endfunction

  // One round of PPDUs on the links in mask, SNs interleaved over the links
  function automatic void send_round(bit [3:0] mask, int per_link, int min_length, int max_length, int words_per_job,
                                     int budget_low = 2047, int budget_high = 2047);
    int links [$];
    for (int l = 0; l < 4; l++)
      if (mask[l])
        links.push_back(l);
    foreach (links[k]) begin
      Elem elems [$];
      elems.delete();
      for (int i = 0; i < per_link; i++)
        elems.push_back(good(next_abs + i * links.size() + k, rand_range(min_length, max_length)));
      void'(send(links[k], elems, words_per_job, rand_range(budget_low, budget_high)));
    end
    next_abs += per_link * links.size();
  endfunction

  function automatic int events_queued();
    return phy_q[0].items.size() + phy_q[1].items.size() + phy_q[2].items.size() + phy_q[3].items.size();
  endfunction

  task automatic set_tid(int tid);
    reg_write32(R_CTRL, tid);
    model.tid = tid;
  endtask

  task automatic set_timeout(int value);
    reg_write32(R_TIMEOUT, value);
    timeout_value = value;
  endtask

  // Write a BAR, then poll WINDOW until rel has caught up. Besides its stored
  // SNs, the walk passes a group of eight empty SNs per cycle.
  task automatic bar(int ssn, int extra_cycles = 0);
    bit [31:0] value;
    int distance = sn_diff(ssn, model.ws);
    int allowed;
    longint limit;
    reg_write32(R_BAR, ssn & 12'hFFF);
    model.bar(ssn & 12'hFFF);
    if (distance > 2047)
      distance = 0;
    foreach (model.pending_release[i])
      extra_cycles += 16;
    allowed = distance / 8 + extra_cycles + 200;
    limit = cyc + allowed;
    reg_read32(R_WINDOW, value);
    while (value[27:16] != value[11:0] && cyc < limit)
      reg_read32(R_WINDOW, value);
    check(value[27:16] == value[11:0],
          $sformatf("BAR to %0d: WINDOW reads ws %0d rel %0d after %0d cycles, walk of %0d SNs", ssn & 12'hFFF,
                    value[11:0], value[27:16], allowed, distance));
  endtask

  task automatic wait_releases(string what, int limit = 20000);
    int waited = 0;
    while (releases_outstanding() > 0 && !phase_broken) begin
      cycles(16);
      waited += 16;
      if (waited > limit)
        broken($sformatf("%s: %0d expected releases missing after %0d cycles", what, releases_outstanding(), limit));
    end
  endtask

  // ---------------------------------------------------------------- tests

  task automatic start(int tid);
    check_reset_values(start_label);
    set_tid(tid);
    set_timeout(0);
    win_lo = model.ws;
  endtask

  int stall_count = 0;

  task automatic stalled(string what);
    if (phase_broken)
      return;
    cycles(1);
    stall_count++;
    if (stall_count > 20000)
      broken({what, " within 20,000 cycles"});
  endtask

  task automatic wait_delivered(Ppdu p, string what, int limit = 20000);
    int waited = 0;
    while (p.t_end < 0 && !phase_broken) begin
      cycles(8);
      waited += 8;
      if (waited > limit)
        broken($sformatf("%s: PPDU %0d of link %0d not delivered after %0d cycles", what, p.id, p.link, limit));
    end
  endtask

  bit read_done = 0;

  task automatic wait_read_done(string what, int limit = 20000);
    int waited = 0;
    while (!read_done && !phase_broken) begin
      cycles(1);
      waited++;
      if (waited > limit)
        broken($sformatf("%s: not reached after %0d cycles", what, limit));
    end
  endtask

  // Whether a bitmap of link n, finished before time t, has the bit of an absolute SN set
  function automatic bit bitmap_acked(int n, int abs_sn, real t);
    foreach (model.bitmaps[i]) begin
      Bitmap b = model.bitmaps[i];
      int ws_abs;
      int index;
      if (b.link != n || b.t_done > t)
        continue;
      ws_abs = sn_abs(b.header[11:0], abs_sn);
      index = abs_sn - (ws_abs - (ws_abs & 63));
      if (abs_sn >= ws_abs && index < 1024 && b.words[index / 64][index % 64])
        return 1;
    end
    return 0;
  endfunction

  // Check each PPDU's ack latency, from its last word to the first later
  // header of its link, or to now while none has come, and return the worst
  function automatic real ppdu_ack_worst(string what, Ppdu list [$], output int answered);
    real worst = 0.0;
    answered = 0;
    foreach (list[i]) begin
      Ppdu p = list[i];
      real header = -1.0;
      real latency;
      if (p.t_end < 0)
        continue;
      foreach (model.bitmaps[b])
        if (model.bitmaps[b].link == p.link && model.bitmaps[b].t_header >= p.t_end + 0.3
            && (header < 0 || model.bitmaps[b].t_header < header))
          header = model.bitmaps[b].t_header;
      if (header < 0 && bmp_cur[p.link] != null && bmp_cur[p.link].t_header >= p.t_end + 0.3)
        header = bmp_cur[p.link].t_header;
      if (header >= 0)
        answered++;
      latency = (header >= 0 ? header : $realtime) - p.t_end;
      check(latency <= latency_limit + 0.001,
            $sformatf("%s: PPDU %0d of link %0d, last word at %0.3f ns, %s after %0.3f ns, limit %0.3f ns", what, p.id, p.link,
                      p.t_end, header >= 0 ? "acknowledged" : "no header", latency, latency_limit));
      if (latency > worst)
        worst = latency;
    end
    return worst;
  endfunction

  function automatic void require_count(string what, longint seen, longint minimum);
    check(seen >= minimum, $sformatf("%s: %0d seen, at least %0d expected", what, seen, minimum));
  endfunction

  // Sustained four-link workload
  task automatic test_workload();
    int rounds = 22;
    longint first_measure;
    real pct;
    phase("workload: reset values and setup");
    start(3);
    set_timeout(16'h4000);
    det_mode = 0;
    win_from_sends = 1;
    win_lo = model.ws;
    sn_lead = 12;
    pool_rate = 55;
    switch_pct = 10;
    next_abs = model.ws;

    phase("workload: four links, MPDUs of 200 to 1,600 bytes, deadlines 1,600 to 32,752 cycles");
    for (int r = 0; r < rounds; r++) begin
      while (events_queued() > 24)
        cycles(16);
      send_round(4'hF, 2, 200, 1600, 24, 100, 2047);
      if (!measure_on && total_beats > 1500) begin
        measure_on = 1;
        measure_cycles = 0;
        release_cycles = 0;
        measure_beats = 0;
        measure_words = 0;
        gap_between = 0;
        gap_within = 0;
        first_measure = total_beats;
        note("release-rate window opens");
      end
    end
    while (events_queued() > 8)
      cycles(16);
    measure_on = 0;
    note($sformatf("release-rate window closes after %0d cycles, %0d of them with an MPDU waiting, %0d beats",
                   measure_cycles, release_cycles, measure_beats));

    phase("workload: drain and check");
    pool_rate = 100;
    checkpoint("workload", 0);
    require_count("workload cycles with an MPDU waiting", release_cycles, 2000);
    pct = release_cycles > 0 ? 100.0 * measure_beats / release_cycles : 0.0;
    $display("FIGURE release_pct %0.1f", pct);
    $display("FIGURE workload_words_per_cycle %0.3f", measure_cycles > 0 ? 1.0 * measure_words / measure_cycles : 0.0);
    $display("FIGURE workload_waiting_pct %0.1f", measure_cycles > 0 ? 100.0 * release_cycles / measure_cycles : 0.0);
    $display("FIGURE workload_idle_cycles_between_packets %0d", gap_between);
    $display("FIGURE workload_idle_cycles_within_packets %0d", gap_within);
    $display("FIGURE ack_latency_ns %0.3f", worst_latency);
    check(pct >= 95.0, $sformatf("release rate %0.1f%% of core_clk cycles with tready high, below 95%%", pct));
    require_count("workload packets", total_packets, 170);
    require_count("workload bitmaps", total_bitmaps, 60);
    require_count("workload latency samples", latency_samples, 30);
  endtask

  // Delimiter, FCS and window errors, duplicates, holes, BAR
  task automatic test_errors();
    int w;
    Elem elems [$];
    Ppdu p;
    real t_end;
    real t_release;
    longint packets;
    int other;
    int held_rel;
    int last_index;
    Job swapped;
    bit [31:0] value;
    phase("errors: reset values and setup");
    start(6);
    other = 9;

    phase("errors: delimiter CRC-8, signature and length errors, padding, FCS errors, truncation");
    w = model.ws;
    win_lo = w;
    elems.push_back(other_elem(E_PAD));
    elems.push_back(good(w, 64));
    elems.push_back(other_elem(E_BAD_CRC, w + 1, model.tid, 60));
    elems.push_back(other_elem(E_PAD));
    elems.push_back(other_elem(E_PAD));
    elems.push_back(mpdu_elem(w + 1, model.tid, 90, 1));
    elems.push_back(other_elem(E_BAD_SIG, w + 1, model.tid, 50));
    elems.push_back(other_elem(E_BAD_LEN, 0, 0, 20));
    elems.push_back(other_elem(E_BAD_LEN, 0, 0, 11455));
    elems.push_back(good(w + 1, 100));
    elems.push_back(mpdu_elem(w + 700, other, 60));
    elems.push_back(mpdu_elem(w + 701, other, 70, 1));
    elems.push_back(good(w + 2, 300));
    p = send(0, elems, 8, 2047, CUT_MIDDLE);
    checkpoint("delimiter and FCS errors");

    phase("errors: PPDUs that end in or just after the word of their last delimiter");
    w = model.ws;
    win_lo = w;
    for (int l = 0; l < 4; l++) begin
      p = send(l, '{good(w + 6 * l, 40), good(w + 6 * l + 1, 100)}, 8, 2047, CUT_AT_DELIMITER);
      p = send(l, '{good(w + 6 * l + 2, 36), good(w + 6 * l + 3, 100)}, 8, 2047, CUT_AT_DELIMITER);
      p = send(l, '{good(w + 6 * l + 4, 40), good(w + 6 * l + 5, 100)}, 8, 2047, CUT_AFTER_DELIMITER);
    end
    wait_quiet("truncated at the last delimiter", 20000, 0);
    bar(w + 24);
    checkpoint("truncated at the last delimiter");
    check(model.cnt_delim[0] >= 5, $sformatf("errors: generator made only %0d delimiter errors", model.cnt_delim[0]));

    phase("errors: duplicates on one link and across links, and an old MPDU");
    w = model.ws;
    win_lo = w;
    p = send_sns(1, '{w + 1, w + 1});
    wait_quiet("duplicate on one link", 20000, 0);
    p = send_sns(2, '{w + 1});
    wait_quiet("duplicate across links", 20000, 0);
    p = send_sns(3, '{w});
    wait_quiet("hole filled", 20000, 1);
    p = send_sns(0, '{w + 1});
    checkpoint("duplicates");

    phase("errors: hole skipped after REORDER_TIMEOUT");
    set_timeout(300);
    w = model.ws;
    win_lo = w;
    packets = total_packets;
    p = send_sns(0, '{w + 2, w + 3});
    wait_delivered(p, "timeout");
    t_end = p.t_end;
    while (total_packets == packets && $realtime < t_end + 2000.0 * core_period)
      cycles(1);
    t_release = $realtime;
    check(total_packets > packets, "errors: the window did not move past the hole after REORDER_TIMEOUT");
    check(t_release - t_end >= 295.0 * core_period,
          $sformatf("errors: hole skipped %0.1f cycles after the later SN arrived, REORDER_TIMEOUT is 300",
                    (t_release - t_end) / core_period));
    check(t_release - t_end <= 500.0 * core_period,
          $sformatf("errors: hole skipped only %0.1f cycles after the later SN arrived, REORDER_TIMEOUT is 300",
                    (t_release - t_end) / core_period));
    model.skip_hole();
    win_lo = w;
    p = send_sns(1, '{w});
    checkpoint("timeout");

    phase("errors: hole skipped after REORDER_TIMEOUT past empty groups of eight");
    w = model.ws;
    win_lo = w;
    packets = total_packets;
    p = send_sns(0, '{w + 20});
    wait_delivered(p, "timeout past empty groups");
    t_end = p.t_end;
    while (total_packets == packets && $realtime < t_end + 2000.0 * core_period)
      cycles(1);
    t_release = $realtime;
    check(total_packets > packets, "errors: the window did not move past 20 missing SNs after REORDER_TIMEOUT");
    check(t_release - t_end >= 295.0 * core_period && t_release - t_end <= 500.0 * core_period,
          $sformatf("errors: 20 missing SNs skipped %0.1f cycles after the later SN arrived, REORDER_TIMEOUT is 300",
                    (t_release - t_end) / core_period));
    model.skip_hole();
    win_lo = w;
    p = send_sns(1, '{w + 3});
    checkpoint("timeout past empty groups");

    phase("errors: no timeout when REORDER_TIMEOUT is 0");
    set_timeout(0);
    w = model.ws;
    win_lo = w;
    packets = total_packets;
    p = send_sns(2, '{w + 1});
    wait_delivered(p, "no timeout");
    cycles(3000);
    check(total_packets == packets, "errors: an MPDU behind a hole was released with REORDER_TIMEOUT 0");
    p = send_sns(3, '{w});
    checkpoint("no timeout");

    phase("errors: MPDU beyond the window end moves the window and is dropped as far");
    w = model.ws;
    win_lo = w;
    p = send_sns(0, '{w + 3});
    wait_quiet("beyond end, stored MPDU", 20000, 0);
    p = send_sns(1, '{w + 1030});
    checkpoint("beyond the window end");

    phase("errors: MPDU 1,024 ahead of an SN waiting for release is dropped, the waiting one released (b)");
    axi_mode = READY_HOLD;
    w = model.ws;
    win_lo = w;
    p = send_sns(0, '{w, w + 1, w + 2, w + 3, w + 4, w + 5, w + 6, w + 7, w + 8, w + 9, w + 10, w + 11}, 300);
    wait_quiet("release held", 20000, 0);

    // Move ws past the held MPDUs with a BAR. The release engine cannot pass
    // twelve MPDUs of 19 beats while the stream is held, so rel stays behind
    // ws; how far it reads ahead is not fixed, so rel is taken from WINDOW.
    reg_write32(R_BAR, (w + 20) & 12'hFFF);
    model.bar((w + 20) & 12'hFFF);
    cycles(300);
    reg_read32(R_WINDOW, value);
    held_rel = sn_abs(value[27:16], w);
    check(value[11:0] == 12'(w + 20) && held_rel >= w && held_rel < w + 12,
          $sformatf("errors: WINDOW reads ws %0d rel %0d after a BAR to %0d with twelve MPDUs from %0d held on the AXI4-Stream",
                    value[11:0], value[27:16], (w + 20) & 12'hFFF, w & 12'hFFF));
    if (held_rel < w || held_rel >= w + 12)
      held_rel = w + 6;
    while (model.pending_release.size() > 0 && model.pending_release[0] < held_rel)
      void'(model.pending_release.pop_front());
    p = send_sns(1, '{held_rel + 1024});
    wait_quiet("1,024 ahead of rel", 20000, 0);
    p = send_sns(2, '{held_rel + 1023});
    wait_quiet("1,023 ahead of rel", 20000, 0);
    reg_expect(R_WINDOW, {4'h0, 12'(held_rel), 4'h0, 12'(w + 20)}, 32'h0FFF0FFF, "WINDOW while the release is held");
    axi_mode = READY_ALWAYS;
    wait_releases("release of the held MPDUs");
    bar(held_rel + 1023);
    checkpoint("1,024 ahead of rel");

    phase("errors: SNs 1,024 apart with a hole at the window start (review finding 4)");
    w = model.ws;
    win_lo = w;
    p = send_sns(0, '{w + 1, w + 2, w + 3}, 48);
    wait_quiet("stored behind the hole", 20000, 0);
    p = send_sns(1, '{w + 1025}, 52);
    checkpoint("SN 1,025 ahead");
    win_lo = model.ws;
    p = send_sns(2, '{w + 1025}, 56);
    wait_quiet("SN 1,025 stored", 20000, 0);
    bar(w + 1025);
    checkpoint("row reuse");

    phase("errors: BAR ahead of, at and behind the window start");
    w = model.ws;
    win_lo = w;
    p = send_sns(0, '{w + 5, w + 50});
    wait_quiet("stored for BAR", 20000, 0);
    bar(w + 100);
    wait_releases("BAR release");
    reg_expect(R_WINDOW, {4'h0, 12'(w + 100), 4'h0, 12'(w + 100)}, 32'h0FFF0FFF, "WINDOW after BAR");
    bar(w + 90);
    bar(w + 100);
    reg_expect(R_WINDOW, {4'h0, 12'(w + 100), 4'h0, 12'(w + 100)}, 32'h0FFF0FFF, "WINDOW after BAR not ahead");
    bar(w + 100 + 2047);
    reg_expect(R_WINDOW, {4'h0, 12'(w + 2147), 4'h0, 12'(w + 2147)}, 32'h0FFF0FFF, "WINDOW after BAR 2,047 ahead");
    bar(model.ws + 2048);
    reg_expect(R_WINDOW, {4'h0, 12'(w + 2147), 4'h0, 12'(w + 2147)}, 32'h0FFF0FFF, "WINDOW after BAR 2,048 ahead");
    win_lo = model.ws;
    checkpoint("BAR");

    phase("errors: other TIDs released in arrival order, agreement MPDUs in SN order");
    w = model.ws;
    win_lo = w;
    elems.delete();
    elems.push_back(mpdu_elem(5, other, 60));
    elems.push_back(good(w + 1, 44));
    elems.push_back(mpdu_elem(6, other + 1, 61));
    elems.push_back(mpdu_elem(5, other, 62));
    p = send(0, elems);
    elems.delete();
    elems.push_back(mpdu_elem(7, other, 63));
    elems.push_back(good(w, 45));
    p = send(1, elems);
    checkpoint("other TIDs");

    phase("errors: unknown and no-operation events, a job past its deadline");
    w = model.ws;
    win_lo = w;
    queue_raw_event(2, {4'h0, 60'h123456789ABCDEF});
    queue_raw_event(2, {4'h5, 60'h0});
    queue_raw_event(2, {4'hF, 60'hFFFFFFFFFFFFFFF});
    p = send(2, '{good(w, 80)}, 16, 0);
    p.jobs[0].pool_hold = 1;
    queue_raw_event(2, {4'h0, 60'h0});
    cycles(200);
    p.jobs[0].pool_hold = 0;
    checkpoint("events");
    check(late_min[2] == 1, $sformatf("errors: %0d jobs certain to be late on link 2, expected 1", late_min[2]));

    phase("errors: bursts of other-TID MPDUs on every link while the stream is held");
    axi_mode = READY_HOLD;
    cycles(20);
    for (int l = 0; l < 4; l++) begin
      elems.delete();
      for (int k = 0; k < 8; k++)
        elems.push_back(mpdu_elem(1000 + 16 * l + k, other, 30));
      p = send(l, elems, 64);
    end
    wait_quiet("other-TID bursts with the stream held", 20000, 0, 1, 100);
    axi_mode = READY_ALWAYS;
    checkpoint("other-TID bursts");

    phase("errors: a later job's words ahead of the oldest job's are order errors");
    w = model.ws;
    win_lo = w;
    pool_hold[0] = 1;
    p = send_sns(0, '{w}, 100);
    p = send_sns(0, '{w + 1}, 200);
    stall_count = 0;
    while (pool_q[0].items.size() < 2 && !phase_broken)
      stalled("errors: both jobs of link 0 not accepted by the pool");
    order_errors[0] = pool_q[0].items[1].words;
    pool_q[0].items = '{pool_q[0].items[1], pool_q[0].items[0]};
    pool_hold[0] = 0;
    checkpoint("order errors");

    // The pool returns the job in the last slot ahead of the job issued just
    // before it, so the last slot closes out of order and is freed only when
    // it becomes the oldest job.
    phase("errors: the job in the last slot closes ahead of the oldest job");
    w = model.ws;
    win_lo = w;
    pool_hold[0] = 1;
    for (int k = 0; k < jobs_param; k++)
      p = send_sns(0, '{w + k}, 40);
    stall_count = 0;
    while (pool_q[0].items.size() < jobs_param && !phase_broken)
      stalled("errors: link 0's full job table not accepted by the pool");
    last_index = -1;
    foreach (pool_q[0].items[i])
      if (pool_q[0].items[i].slot == jobs_param - 1)
        last_index = i;
    check(last_index > 0, $sformatf("errors: the job in slot %0d is at place %0d of link 0's %0d jobs, expected behind the oldest",
                                    jobs_param - 1, last_index, pool_q[0].items.size()));
    if (last_index > 0) begin
      order_errors[0] += pool_q[0].items[last_index].words;
      swapped = pool_q[0].items[last_index];
      pool_q[0].items[last_index] = pool_q[0].items[last_index - 1];
      pool_q[0].items[last_index - 1] = swapped;
    end
    pool_hold[0] = 0;
    checkpoint("last slot closed out of order");

    phase("errors: every job slot is taken again after the out-of-order close");
    w = model.ws;
    win_lo = w;
    pool_hold[0] = 1;
    for (int k = 0; k < jobs_param + 4; k++)
      p = send_sns(0, '{w + k}, 40);
    for (int c = 0; c < 2000 && pool_q[0].items.size() < jobs_param; c++)
      cycles(1);
    cycles(100);
    check(pool_q[0].items.size() == jobs_param,
          $sformatf("errors: %0d jobs of link 0 in the pool with its returns held, expected a full table of %0d",
                    pool_q[0].items.size(), jobs_param));
    check(open_slot[0].exists(jobs_param - 1), $sformatf("errors: no job of link 0 took slot %0d again", jobs_param - 1));
    reg_expect(link_reg(0, L_JOBS_IN_FLIGHT), jobs_param, 32'hFFFFFFFF, "link 0 JOBS_IN_FLIGHT with the table full again");
    pool_hold[0] = 0;
    checkpoint("full table after the out-of-order close");
    require_count("errors packets", total_packets, 15);
  endtask

  // Window moves that cut scoreboard words (review finding 6, case d)
  task automatic window_probe(string what);
    for (int l = 0; l < 4; l++)
      void'(send_probe(l));
    wait_quiet(what, 20000, 0);
    model.check_bitmaps(latency_limit);
  endtask

  task automatic test_window();
    int w;
    Ppdu p;
    int deltas [$] = '{1, 2, 31, 63, 64, 65, 100, 127, 128, 129, 300, 511, 700, 1000, 1022, 1023, 1024, 1025, 1100,
                       1500, 2000, 2047, 37, 90};
    phase("window: reset values and setup");
    start(2);

    phase("window: window at 10, SN 1223 cuts two scoreboard words (d)");
    bar(10);
    win_lo = model.ws;
    cycles(50);
    p = send_sns(0, '{11, 12, 63, 150, 192, 195, 199, 201, 255, 1024, 1033}, 40, 8);
    wait_quiet("scores at window 10", 20000, 0);
    window_probe("probe at window 10");
    win_lo = model.ws;
    p = send_sns(0, '{1223});
    wait_quiet("SN 1223", 20000, 0);
    check(model.ws == 200, $sformatf("window: model start %0d after SN 1223, expected 200", model.ws));
    win_lo = model.ws;
    window_probe("probe at window 200");
    reg_expect(R_WINDOW, {4'h0, 12'd200, 4'h0, 12'd200}, 32'h0FFF0FFF, "WINDOW after SN 1223");
    bar(1100);
    win_lo = model.ws;
    wait_releases("BAR to 1100");
    window_probe("probe at window 1100");
    checkpoint("case d");

    phase("window: moves by BAR and by MPDUs beyond the end, at every offset class");
    foreach (deltas[i]) begin
      int l = i % 4;
      int target;
      int scores [$];
      int candidates [$];
      scores.delete();
      w = model.ws;
      target = w + deltas[i];
      candidates = '{w + 1, w + 63 - (w % 64), w + 64 - (w % 64), target - 1, target, target + 1, w + 1023,
                     w + 960, w + 512 + (i * 7) % 64, w + (w % 64 == 0 ? 2 : 64 - (w % 64) + 1)};
      foreach (candidates[c]) begin
        int s = candidates[c];
        bit seen = 0;
        foreach (scores[k])
          if (scores[k] == s)
            seen = 1;
        if (s > w && s < w + 1024 && !seen)
          scores.push_back(s);
      end
      win_lo = w;
      p = send_sns(l, scores, 36, 8);
      wait_quiet("scores before the move", 20000, 0);
      if (i % 3 == 2 && deltas[i] <= 1024) begin
        note($sformatf("window: start %0d, MPDU %0d beyond the end moves it by %0d", w, target + 1023, deltas[i]));
        p = send_sns(l, '{target + 1023});
        wait_quiet("move by MPDU", 20000, 0);
      end else begin
        note($sformatf("window: start %0d, BAR moves it by %0d", w, deltas[i]));
        bar(target);
      end
      wait_releases("releases of the move");
      win_lo = model.ws;
      window_probe($sformatf("probe after move %0d", i));
      if (i % 6 == 5)
        checkpoint($sformatf("window moves to %0d", i));
    end
    win_lo = model.ws;
    bar(model.ws + 1024);
    wait_releases("final release");
    win_lo = model.ws;
    checkpoint("window moves");
    scoreboard_slices();
    move_inside_word();
    require_count("window bitmaps", total_bitmaps, 90);
  endtask

  // Send the same SNs on link 0, then as duplicates on links 1 to 3, so that
  // only link 0's pages hold stored MPDUs and the stored copy is known
  task automatic score_everywhere(int sns[$], string what);
    Ppdu p;
    p = send_sns(0, sns, 30, 32);
    wait_quiet({what, " on link 0"}, 20000, 0, 1, 60);
    for (int l = 1; l < 4; l++)
      p = send_sns(l, sns, 30, 32);
    wait_quiet({what, " on links 1 to 3"}, 20000, 0, 1, 60);
  endtask

  // Every scoreboard bit but four, on every link
  task automatic scoreboard_slices();
    int first;
    int sns [$];
    phase("window: every scoreboard bit set on every link, 255 SNs at a time behind a hole");
    det_mode = 1;
    win_from_sends = 0;
    win_span = 0;
    first = ((model.ws + 64) / 64) * 64;
    for (int j = 0; j < 4; j++) begin
      int hole = first + 256 * j;
      bar(hole);
      wait_releases($sformatf("release before slice %0d", j));
      win_lo = model.ws;
      sns.delete();
      for (int k = 1; k <= 255; k++)
        sns.push_back(hole + k);
      score_everywhere(sns, $sformatf("slice %0d", j));
      window_probe($sformatf("probe of slice %0d", j));
    end
    bar(first + 1024);
    wait_releases("release of the last slice");
    win_lo = model.ws;
    checkpoint("scoreboard slices");
  endtask

  // Moves inside one scoreboard word clear only the bits that leave. Two
  // words are scored with holes at bits 10 and 40 of the first and bit 2 of
  // the second, and the window steps through them by BAR and in-order
  // release. Each probe needs every scored bit still in the window, and once
  // a word sits at the top of the window it must read 0.
  task automatic move_inside_word();
    int start;
    int sns [$];
    int stops [$];
    phase("window: moves inside one scoreboard word clear exactly the bits that leave");
    start = ((model.ws + 63) / 64) * 64;
    bar(start);
    wait_releases("release before the moves inside one word");
    win_lo = model.ws;
    for (int k = 1; k < 128; k++)
      if (k != 10 && k != 40 && k != 66)
        sns.push_back(start + k);
    score_everywhere(sns, "two words");
    window_probe("probe before the moves inside one word");
    stops = '{1, 40, 65, 130};
    foreach (stops[i]) begin
      bar(start + stops[i]);
      wait_releases($sformatf("release up to bit %0d", stops[i]));
      win_lo = model.ws;
      window_probe($sformatf("probe with the window at bit %0d of the first word", model.ws - start));
    end
    checkpoint("moves inside one word");
  endtask

  // Full job table and full payload store (review findings 1 and 2)
  task automatic test_store_full();
    int w;
    Ppdu p;
    Ppdu longs [$];
    bit [31:0] value;
    int accepted;
    int released_long;
    int long_words;
    phase("store: reset values and setup");
    start(4);

    phase("store: JOB_LIMIT clamps and a full job table");
    reg_write32(link_reg(0, L_JOB_LIMIT), 0);
    reg_expect(link_reg(0, L_JOB_LIMIT), 1, 32'h3F, "JOB_LIMIT after writing 0");
    reg_write32(link_reg(0, L_JOB_LIMIT), 63);
    reg_expect(link_reg(0, L_JOB_LIMIT), jobs_param, 32'h3F, "JOB_LIMIT after writing 63");
    reg_write32(link_reg(0, L_JOB_LIMIT), 4);
    job_limit[0] = 4;
    reg_expect(link_reg(0, L_JOB_LIMIT), 4, 32'h3F, "JOB_LIMIT after writing 4");
    job_mode = '{READY_HOLD, READY_HOLD, READY_HOLD};
    w = model.ws;
    win_lo = w;
    for (int k = 0; k < 20; k++)
      p = send_sns(0, '{w + k}, 40, 4);
    for (int k = 0; k < jobs_param + 14; k++)
      p = send_sns(1, '{w + 20 + k}, 40, 4);
    cycles(400);
    check(ev_ok[0] >= 12 && ev_ok[0] <= 15,
          $sformatf("store: link 0 with JOB_LIMIT 4 accepted %0d events, expected 4 in the table and 8 in the FIFO", ev_ok[0]));
    check(!evt_ready[0], "store: link 0 event ready with the job table and event FIFO full");
    check(ev_ok[1] >= jobs_param + 8 && ev_ok[1] <= jobs_param + 11,
          $sformatf("store: link 1 accepted %0d events with a full table of %0d", ev_ok[1], jobs_param));
    reg_expect(link_reg(0, L_JOBS_IN_FLIGHT), 4, 32'hFFFFFFFF, "link 0 JOBS_IN_FLIGHT with the table full");
    reg_expect(link_reg(1, L_JOBS_IN_FLIGHT), jobs_param, 32'hFFFFFFFF, "link 1 JOBS_IN_FLIGHT with the table full");
    job_mode = '{READY_ALWAYS, READY_ALWAYS, READY_ALWAYS};
    checkpoint("full job table");
    reg_write32(link_reg(0, L_JOB_LIMIT), jobs_param);
    job_limit[0] = jobs_param;

    for (int links = 3; links <= 4; links++) begin
      phase($sformatf("store: 11,454-byte MPDUs on %0d links behind a hole fill the payload store", links));
      det_mode = 0;
      require_enable = 0;
      win_from_sends = 0;
      w = model.ws;
      win_lo = w;
      win_span = 2047;
      longs.delete();

      // Send the links' words in turn, one word per cycle, so that the store
      // fills before any long MPDU is complete and words must go unstored.
      hole_skips_known = 0;
      pool_stride = links;
      pool_hold = 4'hF;
      long_words = 0;
      for (int l = 0; l < links; l++) begin
        p = send_sns(l, '{w + 1 + l}, MAX_MPDU, 48);
        longs.push_back(p);
        long_words += p.words.size();
      end
      stall_count = 0;
      foreach (longs[i])
        while (!(longs[i].jobs[0].accepted_type[T_FFT] && longs[i].jobs[0].accepted_type[T_EQ]
                 && longs[i].jobs[0].accepted_type[T_LDPC]) && !phase_broken)
          stalled("store: first jobs of the long MPDUs not issued");
      pool_hold = 4'h0;
      foreach (longs[i])
        wait_delivered(longs[i], "long MPDU", 20000);
      pool_stride = 0;
      p = send_sns(links % 4, '{w}, 60);
      wait_quiet("store drain", 20000, 0);
      pass_held("store drain");
      model.settle("full store");
      released_long = 0;
      foreach (longs[i])
        foreach (longs[i].copies[c])
          if (longs[i].copies[c].released)
            released_long++;
      note($sformatf("store: %0d of %0d long MPDUs released", released_long, links));
      check(released_long < links, "store: every long MPDU was released although they need more than 128 pages");
      reg_read32(R_UNSTORED, value);
      note($sformatf("store: UNSTORED_WORDS went up by %0d, %0d words of long MPDUs sent", value - exp_unstored, long_words));
      check(int'(value - exp_unstored) >= 1 && int'(value - exp_unstored) <= long_words,
            $sformatf("store: UNSTORED_WORDS went up by %0d, expected 1 to %0d", value - exp_unstored, long_words));
      exp_unstored = value;
      checkpoint($sformatf("store full on %0d links", links), 0, 0);

      phase("store: the store drains and every link still delivers");
      det_mode = 1;
      require_enable = 1;
      win_span = 0;
      w = model.ws;
      win_lo = w;
      for (int l = 0; l < 4; l++)
        p = send_sns(l, '{w + l}, 200);
      checkpoint("after the full store");
    end
    require_count("store packets", total_packets, 60);
  endtask

  // Core reset alone in mid-traffic (review finding 8, case f)
  task automatic core_reset_setup(int l);
    Ppdu p;
    bmp_mode[l] = READY_HOLD;
    for (int k = 0; k < 3; k++)
      p = send_probe(l);
    cycles(300);
    pool_hold[l] = 1;
    reg_write32(link_reg(l, L_JOB_LIMIT), 2);
    job_limit[l] = 2;
    for (int k = 0; k < 12; k++)
      p = send_probe(l);
    cycles(300);
    check(!evt_ready[l] || !lclk_run[l], $sformatf("reset: link %0d event FIFO not full before the reset", l));
  endtask

  task automatic core_reset_after(bit [3:0] links);
    Ppdu p;
    for (int l = 0; l < 4; l++) begin
      pool_hold[l] = 0;
      bmp_mode[l] = READY_ALWAYS;
    end
    det_mode = 1;
    require_enable = 1;
    win_from_sends = 0;
    win_lo = 0;
    for (int l = 0; l < 4; l++)
      if (links[l])
        p = send_sns(l, '{l}, 100);
  endtask

  // Random core resets, and link resets of a link whose returns are held, in
  // traffic with random bitmap backpressure. The held returns are flushed
  // after the link reset, and a later core reset must clear their count.
  task automatic reset_storm(int rounds);
    int tid = model.tid;
    for (int k = 0; k < rounds; k++) begin
      int l = rand_range(0, 3);
      real offset = 0.01 * rand_range(0, 150);
      det_mode = 0;
      win_from_sends = 1;
      win_lo = model.ws;
      next_abs = model.ws;
      sn_lead = 60;
      bmp_mode = '{READY_RANDOM, READY_RANDOM, READY_RANDOM, READY_RANDOM};
      if (k % 3 == 2)
        pool_hold[l] = 1;
      send_round(4'hF, 2, 60, 400, 4);
      cycles(rand_range(150, 700));
      if (k % 3 == 2) begin
        int edges = rand_range(3, 8);
        note($sformatf("reset storm %0d: link %0d reset for %0d lclk cycles with its returns held", k, l, edges));
        #(offset);
        off_edges();
        lnk_rst_n[l] = 0;
        forget_link(l);
        #(edges * lclk_period[l] + 0.05);
        off_edges();
        lnk_rst_n[l] = 1;
        pool_hold[l] = 0;
      end else begin
        int length = rand_range(3, 12);
        note($sformatf("reset storm %0d: core reset for %0d core_clk cycles", k, length));
        #(offset);
        core_reset(length * core_period + 0.05);
        set_tid(tid);
      end
    end

    // A long core reset, and link 0 resets that meet the end of a core reset's handshake
    send_round(4'hF, 2, 60, 400, 4);
    cycles(300);
    note("reset storm: core reset for 60 ns");
    core_reset(60.0);
    set_tid(tid);
    for (int d = 0; d < 4; d++) begin
      send_round(4'hF, 1, 60, 200, 4);
      cycles(300);
      note($sformatf("reset storm: link 0 reset from %0.1f ns after the rise of a core reset", 3.0 * d - 4.0));
      fork
        core_reset(6.0 * core_period + 0.05);
        begin
          #(6.0 * core_period + 3.0 * d - 4.0);
          off_edges();
          lnk_rst_n[0] = 0;
          forget_link(0);
          #(4.0 * lclk_period[0] + 0.05);
          off_edges();
          lnk_rst_n[0] = 1;
        end
      join
      set_tid(tid);
    end
    bmp_mode = '{READY_ALWAYS, READY_ALWAYS, READY_ALWAYS, READY_ALWAYS};
    checkpoint("random resets", 0);
  endtask

  task automatic test_reset_core();
    Ppdu p;
    bit [31:0] value;
    phase("reset_core: reset values and setup");
    start(1);
    det_mode = 0;
    win_from_sends = 1;
    sn_lead = 60;
    axi_mode = READY_RANDOM;
    next_abs = model.ws;

    phase("reset_core: traffic on every link, bitmaps held on link 1, a full event FIFO on link 2");
    for (int r = 0; r < 4; r++)
      send_round(4'hF, 2, 100, 900, 16);
    cycles(600);
    core_reset_setup(1);
    bmp_mode[1] = READY_HOLD;
    pool_hold[2] = 1;
    reg_write32(link_reg(2, L_JOB_LIMIT), 2);
    for (int r = 0; r < 3; r++)
      send_round(4'hF, 2, 100, 900, 16);
    cycles(200);

    phase("reset_core: core reset in mid-traffic with a register read held through it");
    read_done = 0;
    fork
      begin
        #1.3;
        reg_read32(R_WINDOW, value);
        read_done = 1;
      end
    join_none
    #0.7;
    off_edges();
    core_rst_n = 0;
    core_reset_active = 1;
    forget_core();
    axi_mode = READY_ALWAYS;
    core_reset_after(4'hF);
    #8.0;
    off_edges();
    core_rst_n = 1;
    time_ref_pending = 1;
    credit = '{'{0, 0, 0, 0}, '{0, 0, 0, 0}};
    cycles(1);
    core_reset_active = 0;
    wait_read_done("register read held through the core reset");
    check(value == 0, $sformatf("reset_core: WINDOW read through the reset gives 0x%08h, expected 0", value));
    set_tid(1);
    checkpoint("core reset");

    phase("reset_core: core reset pulse shorter than an lclk3 period (f)");
    core_reset_setup(3);
    off_edges();
    lclk_period[3] = 10.0;
    #40.0;
    @(negedge core_clk);
    core_reset(3.0 * core_period + 0.05);
    core_reset_after(4'hF);
    #200.0;
    off_edges();
    lclk_slow_period[3] = lclk_period[3];
    lclk_slow_until[3] = $realtime;
    lclk_period[3] = 1.5610;
    checkpoint("short core reset");
    set_tid(1);

    phase("reset_core: core reset while lclk2 is stopped (f)");
    core_reset_setup(2);
    off_edges();
    lclk_run[2] = 0;
    phy_enable[2] = 0;
    #30.0;
    core_reset(8.0);
    core_reset_after(4'hB);
    cycles(100);
    reg_expect(link_reg(2, L_STATUS), 0, 32'h00000001, "LINK_STATUS of link 2 while lclk2 is stopped after a core reset");
    cycles(300);
    reg_expect(link_reg(2, L_STATUS), 0, 32'h00000001, "LINK_STATUS of link 2 still stopped");
    off_edges();
    lclk_run[2] = 1;
    #80.0;
    reg_expect(link_reg(2, L_STATUS), 1, 32'h00000001, "LINK_STATUS of link 2 after lclk2 restarts");
    phy_enable[2] = 1;
    p = send_sns(2, '{2}, 100);
    checkpoint("core reset with lclk2 stopped");

    phase("reset_core: link register read held through a core reset");
    reg_write32(link_reg(3, L_JOB_LIMIT), 3);
    reg_expect(link_reg(3, L_JOB_LIMIT), 3, 32'h3F, "link 3 JOB_LIMIT before the core reset");
    read_done = 0;
    fork
      begin
        reg_read32(link_reg(3, L_JOB_LIMIT), value);
        read_done = 1;
      end
    join_none
    #0.1;
    core_reset(6.0);
    wait_read_done("link register read held through the core reset");
    check(value == 32'(jobs_param),
          $sformatf("reset_core: link 3 JOB_LIMIT read through a core reset gives 0x%08h, expected its reset value %0d",
                    value, jobs_param));
    set_tid(1);

    phase("reset_core: random core and link resets with bitmaps and events in flight");
    reset_storm(12);

    phase("reset_core: traffic after the resets");
    det_mode = 0;
    win_from_sends = 1;
    win_lo = model.ws;
    next_abs = model.ws;
    for (int r = 0; r < 4; r++)
      send_round(4'hF, 2, 100, 900, 16);
    checkpoint("traffic after core resets", 0);
    require_count("reset_core packets", total_packets, 40);
    $display("FIGURE reset_core_ack_latency_ns %0.3f", worst_latency);
  endtask

  // Each link reset alone with jobs in flight and a descriptor held (review finding 7, case c)
  task automatic test_reset_link();
    for (int n = 0; n < 4; n++)
      one_link_reset(n);
    require_count("reset_link packets", total_packets, 40);
  endtask

  task automatic one_link_reset(int n);
    int m = (n + 1) % 4;
    int b1 = (n + 2) % 4;
    int b2 = (n + 3) % 4;
    int w;
    int other;
    Ppdu pa;
    Ppdu pb;
    Ppdu p1;
    Ppdu p2;
    Ppdu pk;
    Ppdu p9;
    Ppdu pp;
    Job j0b;
    Job j1;
    Job j2;
    Job jk;
    Job j9;
    Ppdu dropped [$];
    bit [31:0] value;
    Elem elems [$];
    if (n == 0) begin
      phase("reset_link: reset values and setup");
      start(5);
    end
    other = model.tid + 1;
    w = model.ws;
    win_lo = w;

    phase($sformatf("reset_link %0d: background traffic of another TID on links %0d and %0d", n, b1, b2));
    for (int k = 0; k < 6; k++) begin
      elems.delete();
      elems.push_back(mpdu_elem(100 + k, other, rand_range(100, 500)));
      elems.push_back(mpdu_elem(200 + k, other, rand_range(100, 500)));
      pp = send(b1, elems, 6);
      elems.delete();
      elems.push_back(mpdu_elem(300 + k, other, rand_range(100, 500)));
      pp = send(b2, elems, 6);
    end

    phase($sformatf("reset_link %0d: a delivered MPDU, a partial MPDU, jobs in flight, held descriptors", n));
    pa = send_sns(n, '{w + 1}, 64);
    wait_delivered(pa, "delivered MPDU");
    pb = send_sns(n, '{w + 2}, 200, 7);
    j0b = pb.jobs[1];
    j0b.pool_hold = 1;
    stall_count = 0;
    while (!(pb.jobs[0].closed && j0b.accepted_type[T_FFT] && j0b.accepted_type[T_EQ] && j0b.accepted_type[T_LDPC])
           && !phase_broken)
      stalled("reset_link: first job of the cut PPDU not completed");
    p1 = send_sns(n, '{w + 3}, 40);
    j1 = p1.jobs[0];
    j1.hold_type[T_EQ] = 1;
    j1.hold_type[T_LDPC] = 1;
    p2 = send_sns(n, '{w + 4}, 40);
    j2 = p2.jobs[0];
    j2.hold_type[T_EQ] = 1;
    j2.hold_type[T_LDPC] = 1;
    stall_count = 0;
    while (!(j1.accepted_type[T_FFT] && j2.accepted_type[T_FFT] && j1.offered_type[T_EQ]) && !phase_broken)
      stalled("reset_link: FFT descriptors of the held jobs not issued");
    elems.delete();
    elems.push_back(mpdu_elem(400, other, 80));
    pk = send(m, elems, 16, 0);
    jk = pk.jobs[0];
    jk.hold_type[T_FFT] = 1;
    stall_count = 0;
    while (!jk.offered_type[T_FFT] && !phase_broken)
      stalled("reset_link: FFT descriptor of the early-deadline job not offered");
    for (int k = 0; k < 6; k++)
      dropped.push_back(send_sns(n, '{w + 5 + k}, 40));
    cycles(150);
    foreach (dropped[i])
      foreach (dropped[i].jobs[j])
        check(!dropped[i].jobs[j].offered_type[0] && !dropped[i].jobs[j].offered_type[1]
              && !dropped[i].jobs[j].offered_type[2], "reset_link: setup let a job through the held ports");

    phase($sformatf("reset_link %0d: link reset with an access in the first cycle after it", n));
    #(0.17 * (n + 1));
    off_edges();
    lnk_rst_n[n] = 0;
    forget_link(n);
    p9 = send_sns(n, '{w}, 72);
    j9 = p9.jobs[0];
    #10.0;
    @(negedge core_clk);
    #0.2;
    off_edges();
    lnk_rst_n[n] = 1;
    cycles(1);
    j0b.pool_hold = 0;
    read_done = 0;
    fork
      begin
        reg_read32(link_reg(n, L_STATUS), value);
        read_done = 1;
      end
    join_none
    cycles(30);
    j1.hold_type = '{0, 0, 0};
    j2.hold_type = '{0, 0, 0};
    jk.hold_type = '{0, 0, 0};
    wait_read_done("register read after the link reset");
    wait_delivered(p9, "first PPDU after the link reset");
    check(j0b.closed && j1.closed && j2.closed, "reset_link: jobs issued before the reset were not completed");
    check(j9.cycle_first_offer > j0b.cycle_closed && j9.cycle_first_offer > j1.cycle_closed
          && j9.cycle_first_offer > j2.cycle_closed,
          $sformatf("reset_link: new job of link %0d issued at %0d before the old jobs closed (%0d %0d %0d)", n,
                    j9.cycle_first_offer, j0b.cycle_closed, j1.cycle_closed, j2.cycle_closed));
    wait_quiet("after the link reset", 30000, 1);
    bar(w + 12);
    checkpoint($sformatf("link %0d reset", n));
  endtask

  // Random backpressure on every output, and the register map
  task automatic test_backpressure();
    bit [31:0] value;
    bit [31:0] last_released;
    bit [15:0] unmapped [$] = '{16'h0030, 16'h0034, 16'h00FC, 16'h0100, 16'h0FFC, 16'h1038, 16'h10FC, 16'h1138,
                                16'h1238, 16'h1338, 16'h1400, 16'h14FC, 16'h2000, 16'h8000, 16'hFFFC};
    phase("backpressure: reset values and setup");
    start(7);
    det_mode = 0;
    win_from_sends = 1;
    sn_lead = 60;
    next_abs = model.ws;
    axi_mode = READY_RANDOM;
    job_mode = '{READY_RANDOM, READY_RANDOM, READY_RANDOM};
    bmp_mode = '{READY_RANDOM, READY_RANDOM, READY_RANDOM, READY_RANDOM};
    pool_rate = 70;
    switch_pct = 30;
    phy_rate = '{60, 80, 50, 90};
    set_timeout(2000);

    phase("backpressure: traffic with random ready on every output, counters read meanwhile");
    last_released = 0;
    for (int r = 0; r < 10; r++) begin
      send_round(4'hF, 3, 60, 900, 12, 60, 2047);
      reg_read32(R_RELEASED, value);
      check(value >= last_released, "backpressure: RELEASED went down");
      last_released = value;
      reg_read32(R_FREE_PAGES, value);
      check(value <= 128, $sformatf("backpressure: FREE_PAGES reads %0d", value));
      while (events_queued() > 30)
        cycles(16);
    end
    unstored_known = 0;
    hole_skips_known = 0;
    checkpoint("backpressure", 0);
    axi_mode = READY_ALWAYS;
    job_mode = '{READY_ALWAYS, READY_ALWAYS, READY_ALWAYS};
    bmp_mode = '{READY_ALWAYS, READY_ALWAYS, READY_ALWAYS, READY_ALWAYS};
    pool_rate = 100;
    phy_rate = '{100, 100, 100, 100};

    phase("backpressure: every register, read-only writes and unmapped addresses");
    foreach (unmapped[i]) begin
      reg_write32(unmapped[i], 32'hFFFFFFFF);
      reg_expect(unmapped[i], 0, 32'hFFFFFFFF, $sformatf("unmapped 0x%04h", unmapped[i]));
    end
    for (int a = 0; a <= 8'h28; a += 4)
      if (a != 4 && a != 8 && a != 12)
        reg_write32(16'(a), 32'hFFFFFFFF);
    for (int l = 0; l < 4; l++)
      for (int r = 8; r <= 8'h34; r += 4)
        reg_write32(link_reg(l, 8'(r)), 32'hFFFFFFFF);
    reg_write32(link_reg(0, L_STATUS), 32'h0);
    reg_write32(R_SCRATCH, 32'hFFFFFFFF);
    reg_expect(R_SCRATCH, 32'hFFFFFFFF, 32'hFFFFFFFF, "SCRATCH");
    reg_write32(R_SCRATCH, 32'hA5A55A5A);
    reg_expect(R_SCRATCH, 32'hA5A55A5A, 32'hFFFFFFFF, "SCRATCH");
    reg_write32(R_SCRATCH, 32'h12345678);
    scratch_value = 32'h12345678;
    reg_write32(R_CTRL, 32'hFFFFFFF0 | 32'(model.tid ^ 4'hF));
    reg_expect(R_CTRL, model.tid ^ 4'hF, 32'h0000000F, "CTRL");
    set_tid(model.tid);
    reg_write32(R_TIMEOUT, 32'hFFFFFFFF);
    reg_expect(R_TIMEOUT, 32'h000FFFFF, 32'h000FFFFF, "REORDER_TIMEOUT");
    reg_write32(R_TIMEOUT, 32'h00012345);
    reg_expect(R_TIMEOUT, 32'h00012345, 32'h000FFFFF, "REORDER_TIMEOUT");
    set_timeout(0);
    for (int l = 0; l < 4; l++) begin
      reg_write32(link_reg(l, L_JOB_LIMIT), 0);
      reg_expect(link_reg(l, L_JOB_LIMIT), 1, 32'h3F, "JOB_LIMIT after 0");
      reg_write32(link_reg(l, L_JOB_LIMIT), 7 + l);
      reg_expect(link_reg(l, L_JOB_LIMIT), 7 + l, 32'h3F, "JOB_LIMIT");
      reg_write32(link_reg(l, L_JOB_LIMIT), 32'hFFFFFFFF);
      reg_expect(link_reg(l, L_JOB_LIMIT), jobs_param, 32'h3F, "JOB_LIMIT after all ones");
    end
    check_registers("after writes to read-only and unmapped registers", 1);

    phase("backpressure: traffic with JOB_LIMIT 1");
    for (int l = 0; l < 4; l++) begin
      reg_write32(link_reg(l, L_JOB_LIMIT), 1);
      job_limit[l] = 1;
    end
    det_mode = 0;
    win_from_sends = 1;
    win_lo = model.ws;
    next_abs = model.ws;
    for (int r = 0; r < 3; r++)
      send_round(4'hF, 2, 60, 600, 8);
    checkpoint("JOB_LIMIT 1", 0);

    phase("backpressure: capture mode, every domain on scan_clk (review finding 10)");
    armed = 0;
    off_edges();
    core_run = 0;
    lclk_run = 4'h0;
    #20.0;
    off_edges();
    test_mode = 1;
    scan_run = 1;
    reg_poll_scan = 1;
    off_edges();
    core_rst_n = 0;
    #45.0;
    off_edges();
    core_rst_n = 1;
    #300.0;
    reg_expect(R_ID, ID_VALUE, 32'hFFFFFFFF, "ID in capture mode");
    reg_write32(R_SCRATCH, 32'h5A5A0F0F);
    reg_expect(R_SCRATCH, 32'h5A5A0F0F, 32'hFFFFFFFF, "SCRATCH in capture mode");
    for (int l = 0; l < 4; l++)
      reg_expect(link_reg(l, L_STATUS), 1, 32'h00000001, $sformatf("LINK_STATUS%0d in capture mode with lclk stopped", l));
    shift_through_event_fifo();
    off_edges();
    scan_run = 0;
    #20.0;
    off_edges();
    test_mode = 0;
    reg_poll_scan = 0;
    off_edges();
    core_run = 1;
    lclk_run = 4'hF;
    core_rst_n = 0;
    forget_core();
    #10.0;
    off_edges();
    core_rst_n = 1;
    time_ref_pending = 1;
    cycles(40);
    $asserton;
    note("capture mode: assertions on after the core reset");
    armed = 1;
    check_reset_values("after leaving capture mode");

    phase("backpressure: traffic on every link after the shift and a core reset");
    set_tid(7);
    set_timeout(0);
    det_mode = 1;
    win_from_sends = 0;
    win_span = 0;
    win_lo = model.ws;
    next_abs = model.ws;
    send_round(4'hF, 3, 60, 300, 8);
    checkpoint("after the shift");
    require_count("packets after the shift", total_packets_epoch(), 12);
    require_count("backpressure packets", total_packets, 100);
  endtask

  // Shift with link 0's event FIFO full and a random pattern at every scan
  // input. Every clock gate has SE on scan_en, so on the RTL, which has no
  // chains, each entry, the port word and the hold word load the word at
  // the event port on every shift cycle, and the events queued before the
  // shift never come out. A level with chains (a netlist) shifts them
  // instead, so each of its scan outputs must carry the pattern after
  // at most 1,500 flops. The marker is judged only when no level has chains,
  // and otherwise the state is judged after the next reset. Ports are driven
  // and sampled at the falling edge of scan_clk, which clocks both sides in
  // the test modes.
  localparam int SHIFT_CYCLES = 1600;
  localparam int CHAIN_LIMIT = 1500;
  localparam int SCAN_BITS = 41;

  bit [SHIFT_CYCLES-1:0] scan_sent [SCAN_BITS];
  bit [SHIFT_CYCLES-1:0] scan_seen [SCAN_BITS];
  int chain_length [SCAN_BITS];
  bit chain_inverted [SCAN_BITS];

  // Scan bits 8N+7 to 8N belong to partition N, the rest to the top (level 4)
  function automatic int scan_level(int bit_index);
    return bit_index < 32 ? bit_index / 8 : 4;
  endfunction

  function automatic int scan_first(int level);
    return 8 * level;
  endfunction

  function automatic int scan_last(int level);
    return level == 4 ? SCAN_BITS - 1 : 8 * level + 7;
  endfunction

  // Find the scan input of the same level and the length that give output
  // o its pattern, either polarity
  function automatic bit find_chain(int o);
    bit [SHIFT_CYCLES-1:0] ones = '1;
    int group = scan_level(o);
    for (int s = 0; s < CHAIN_LIMIT; s++) begin
      bit [SHIFT_CYCLES-1:0] mask = ones >> s;
      bit [SHIFT_CYCLES-1:0] moved = scan_seen[o] >> s;
      for (int i = scan_first(group); i <= scan_last(group); i++) begin
        bit [SHIFT_CYCLES-1:0] diff = (moved ^ scan_sent[i]) & mask;
        if (diff == 0 || diff == mask) begin
          chain_length[o] = s + 1;
          chain_inverted[o] = diff != 0;
          return 1;
        end
      end
    end
    return 0;
  endfunction

  task automatic shift_through_event_fifo();
    int queued_ids [$];
    int taken = 0;
    int idle = 0;
    int marker_seen = 0;
    int stale_seen = 0;
    int chains = 0;
    int group_chains [5] = '{0, 0, 0, 0, 0};
    int shortest [5] = '{0, 0, 0, 0, 0};
    int longest [5] = '{0, 0, 0, 0, 0};
    bit ready_before = 0;
    bit [11:0] marker_id = 12'hABC;
    RandomStream pattern_random = new(seed, 7);

    // fill the FIFO behind one job
    note("shift: filling link 0's event FIFO with the job ports held");
    reg_write32(link_reg(0, L_JOB_LIMIT), 1);
    @(negedge scan_clk);
    job_ready <= 3'h0;
    while (taken < 16 && idle < 40) begin
      @(negedge scan_clk);
      if (evt_valid[0] && ready_before) begin
        if (taken > 0)
          queued_ids.push_back(12'h900 + taken);
        taken++;
        idle = 0;
      end else if (evt_valid[0]) begin
        idle++;
      end
      ready_before = evt_ready[0];
      evt_valid[0] <= 1;
      evt_data[0] <= event_word(1, 1, 2047, 12'h900 + taken);
    end
    @(negedge scan_clk);
    evt_valid[0] <= 0;
    check(queued_ids.size() >= 9 && !evt_ready[0],
          $sformatf("shift: link 0 took %0d events behind its one job, expected its FIFO of 8 to fill", queued_ids.size()));

    // shift the marker in and the pattern through
    // Turn assertions off for the shift, and until the next core reset when
    // a level has chains, because chains shift the pattern onto the partition
    // ports and the top's checks would judge values that mean nothing then.
    evt_data[0] <= event_word(1, 1, 2047, marker_id);
    $assertoff;
    note("shift: assertions off until the shift is over and, on a level with chains, until the next core reset");
    scan_en = 1;
    for (int k = 0; k < SHIFT_CYCLES; k++) begin
      bit [63:0] pattern = {pattern_random.next(), pattern_random.next()};
      for (int b = 0; b < SCAN_BITS; b++)
        scan_sent[b][k] = pattern[b];
      scan_in <= pattern[SCAN_BITS-1:0];
      @(negedge scan_clk);
      for (int b = 0; b < SCAN_BITS; b++)
        scan_seen[b][k] = scan_out[b];
    end
    scan_en = 0;
    scan_in <= '0;

    // learn from the scan outputs which levels have chains
    for (int o = 0; o < SCAN_BITS; o++) begin
      int level = scan_level(o);
      chain_length[o] = 0;
      chain_inverted[o] = 0;
      if (!find_chain(o))
        continue;
      chains++;
      group_chains[level]++;
      if (shortest[level] == 0 || chain_length[o] < shortest[level])
        shortest[level] = chain_length[o];
      if (chain_length[o] > longest[level])
        longest[level] = chain_length[o];
    end
    note($sformatf("shift: %0d shift cycles with event 0x%03h at the port, %0d events queued, %0d of %0d scan outputs carried the pattern",
                   SHIFT_CYCLES, marker_id, queued_ids.size(), chains, SCAN_BITS));
    @(negedge scan_clk);
    job_ready <= 3'h7;

    // a level has all its chains or none
    for (int g = 0; g < 5; g++) begin
      string level = g == 4 ? "top" : $sformatf("partition %0d", g);
      if (group_chains[g] > 0)
        note($sformatf("shift: %s has chains of %0d to %0d flops", level, shortest[g], longest[g]));
      for (int o = scan_first(g); o <= scan_last(g); o++)
        if (group_chains[g] > 0 && chain_length[o] == 0)
          fail($sformatf("shift: scan_out[%0d] of the %s did not carry the pattern of any scan input of its level within %0d flops",
                         o, level, CHAIN_LIMIT));
    end

    // resume checking at once when no level has chains
    if (chains == 0) begin
      $asserton;
      note("shift: assertions back on, because no level has chains");
    end

    if (chains > 0) begin
      if (group_chains[0] == 0)
        note("shift: the marker is not judged, because the top's chains have shifted the job queues between partition 0 and the job ports");
      return;
    end

    // drain and judge the FFT descriptors
    reg_write32(link_reg(0, L_JOB_LIMIT), jobs_param);
    repeat (400) begin
      @(negedge scan_clk);
      if (job_valid[T_FFT] && job_ready[T_FFT] && job_desc[T_FFT][63:62] == 0) begin
        int id = job_desc[T_FFT][11:0];
        if (id == marker_id)
          marker_seen++;
        foreach (queued_ids[i])
          if (queued_ids[i] == id) begin
            stale_seen++;
            fail($sformatf("shift: event 0x%03h, queued before the shift, came out after it (FFT descriptor 0x%016h)", id,
                           job_desc[T_FFT]));
          end
      end
    end
    note($sformatf("shift: %0d FFT descriptors of the marker, %0d of events queued before the shift", marker_seen, stale_seen));
    check(marker_seen >= queued_ids.size(),
          $sformatf("shift: %0d FFT descriptors of the marker event, expected one for each of the %0d queued events",
                    marker_seen, queued_ids.size()));
  endtask

  // Short MPDUs: write and release rates, port moves, an idle link (review findings 3 and 5, cases a and e)
  task automatic test_short_mpdu();
    int w;
    Ppdu p;
    longint start_words;
    real write_rate;
    real link_rate [2];
    real release_pct;
    int base;
    int target;
    phase("short: reset values and setup");
    start(8);

    phase("short: 72-byte MPDUs on two links, one per port, write and release rates");
    det_mode = 0;
    win_from_sends = 1;
    win_lo = model.ws;
    switch_pct = 0;
    lport = '{0, 1, 0, 1};
    next_abs = model.ws;
    for (int r = 0; r < 18; r++)
      send_round(4'h3, 10, 72, 72, 8);
    while (total_words < 200)
      cycles(1);
    measure_on = 1;
    measure_cycles = 0;
    measure_words = 0;
    measure_beats = 0;
    measure_link_words = '{0, 0, 0, 0};
    cycles(500);
    measure_on = 0;
    write_rate = 1.0 * measure_words / measure_cycles;
    link_rate[0] = 1.0 * measure_link_words[0] / measure_cycles;
    link_rate[1] = 1.0 * measure_link_words[1] / measure_cycles;
    measure_on = 1;
    measure_cycles = 0;
    release_cycles = 0;
    measure_beats = 0;
    gap_between = 0;
    gap_within = 0;
    cycles(800);
    measure_on = 0;
    release_pct = release_cycles > 0 ? 100.0 * measure_beats / release_cycles : 0.0;
    $display("FIGURE short_write_words_per_cycle %0.3f", write_rate);
    $display("FIGURE short_link0_words_per_cycle %0.3f", link_rate[0]);
    $display("FIGURE short_link1_words_per_cycle %0.3f", link_rate[1]);
    $display("FIGURE short_release_pct %0.1f", release_pct);
    $display("FIGURE short_idle_cycles_between_packets %0d", gap_between);
    $display("FIGURE short_idle_cycles_within_packets %0d", gap_within);
    check(write_rate >= 1.9, $sformatf("short: top took %0.3f decoded words per cycle, expected two", write_rate));
    check(link_rate[0] >= 0.95 && link_rate[1] >= 0.95,
          $sformatf("short: partitions took %0.3f and %0.3f words per cycle, expected one", link_rate[0], link_rate[1]));
    check(release_cycles >= 700, $sformatf("short: an MPDU waited in only %0d of 800 cycles", release_cycles));
    check(release_pct >= 85.0, $sformatf("short: release rate %0.1f%% with 72-byte MPDUs, below 85%%", release_pct));
    checkpoint("short MPDU rates", 0);

    phase("short: four links moving between the ports between jobs (e)");
    switch_pct = 50;
    win_lo = model.ws;
    next_abs = model.ws;
    for (int r = 0; r < 6; r++)
      send_round(4'hF, 4, 30, 120, 2);
    checkpoint("port moves", 0);
    switch_pct = 10;

    phase("short: link 3 idles while links 0 to 2 carry 4,296 SNs (a)");
    det_mode = 1;
    w = model.ws;
    win_lo = w;
    p = send_sns(3, '{w, w + 1, w + 2, w + 3, w + 4, w + 5, w + 6, w + 7, w + 8, w + 9}, 36);
    checkpoint("link 3 scores");
    det_mode = 0;
    win_lo = model.ws;
    next_abs = model.ws;
    sn_lead = 240;
    target = w + 4306;
    while (next_abs < target) begin
      while (events_queued() > 30)
        cycles(16);
      send_round(4'h7, 20, 30, 32, 16);
    end
    checkpoint("4,296 SNs on links 0 to 2", 0);
    sn_lead = 0;
    det_mode = 1;
    win_lo = model.ws;
    check(model.ws >= w + 4107 && model.ws <= w + 5120,
          $sformatf("short: window at %0d does not bring the old scores of link 3 back into view", model.ws));
    p = send_probe(3);
    wait_quiet("probe of link 3", 20000, 0);
    p = send_sns(3, '{model.ws});
    checkpoint("idle link");
    require_count("short packets", total_packets, 4000);
  endtask

  // A PPDU of MPDUs of other TIDs, 30 to 64 bytes unless given, with random SNs
  function automatic Ppdu send_other(int link, int count, int words_per_job = 8, int min_length = 30, int max_length = 64);
    Elem elems [$];
    for (int i = 0; i < count; i++)
      elems.push_back(mpdu_elem(rand_range(0, 4095), (model.tid + rand_range(1, 15)) % 16, rand_range(min_length, max_length)));
    return send(link, elems, words_per_job);
  endfunction

  // The MAC holds tready at 0 while MPDUs of other TIDs and MPDUs beyond the
  // window end arrive at full rate, so the records wait for the release
  // engine and the partitions must stop taking words
  task automatic test_mac_stall();
    int w;
    int far_step = 300;
    int stall_cycles = 5000;
    int idle_cycles = 0;
    int far_count = 8;
    int sns [$];
    longint words_at;
    longint packets_at;
    int dropped_at;
    Elem elems [$];
    Ppdu p;
    Ppdu moved;
    int quiet_returns;
    longint returns_at;
    int stopped_links;
    int moved_words;

    phase("mac_stall: reset values and setup");
    start(5);
    det_mode = 1;
    win_from_sends = 0;
    win_span = 0;
    sn_lead = 0;
    pool_rate = 100;
    phy_rate = '{100, 100, 100, 100};

    phase("mac_stall: agreement traffic on every link before the stall");
    win_lo = model.ws;
    next_abs = model.ws;
    for (int r = 0; r < 2; r++)
      send_round(4'hF, 4, 60, 200, 8);
    checkpoint("before the stall");

    phase("mac_stall: tready held at 0 while other-TID MPDUs and MPDUs beyond the window end arrive on every link");
    axi_mode = READY_HOLD;
    latency_waived = 1;
    cycles(4);
    packets_at = total_packets;
    dropped_at = model.exp_dropped;
    w = model.ws;
    win_lo = w;

    // store 24 SNs at the window start on link 0
    for (int j = 0; j < 24; j++)
      sns.push_back(w + j);
    p = send_sns(0, sns, 40, 8);

    // move the window in steps of 300 until it would pass rel by 2,048, with SNs stored inside it
    // while rel stays below 1,024 of them
    for (int k = 1; k <= far_count; k++) begin
      elems.push_back(good(w + far_step * k + 1023, 40));
      if (k <= 3)
        for (int j = 0; j < 10; j++)
          elems.push_back(good(w + far_step * k + j, 40));
    end
    p = send(0, elems, 8);

    // keep every link busy with MPDUs of other TIDs
    for (int r = 0; r < 10; r++)
      for (int l = 0; l < 4; l++)
        p = send_other(l, 12);

    // watch the pool run dry of credits
    words_at = total_words;
    for (int c = 0; c < stall_cycles; c++) begin
      cycles(1);
      if (total_words != words_at)
        idle_cycles = 0;
      else
        idle_cycles++;
      words_at = total_words;
    end
    note($sformatf("mac_stall: %0d cycles at tready 0, %0d words taken, none in the last %0d cycles, %s, jobs in the pool %0d %0d %0d %0d",
                   stall_cycles, total_words, idle_cycles, credit_text(), pool_q[0].items.size(),
                   pool_q[1].items.size(), pool_q[2].items.size(), pool_q[3].items.size()));
    check(total_packets == packets_at, "mac_stall: a packet left while tready was 0");
    check(traffic_pending(0), "mac_stall: every word went in during the stall, so the stall did not reach the pool");
    check(idle_cycles >= 1000,
          $sformatf("mac_stall: words still taken %0d cycles before the stall ended, expected the pool stopped by its credits",
                    idle_cycles));
    stopped_links = 0;
    for (int l = 0; l < 4; l++)
      if (link_sendable(l)) begin
        stopped_links++;
        check(link_out_of_credits(l),
              $sformatf("mac_stall: link %0d has a word for dec%0d and credits of it left, expected it stopped by its own credits (%s)",
                        l, pool_q[l].items[0].port, credit_text()));
      end
    check(stopped_links > 0, "mac_stall: no link has a word left in the pool, expected the links stopped by their credits");

    phase("mac_stall: tready at 1 again, every record drains and the partitions take words again");
    axi_mode = READY_ALWAYS;
    checkpoint("after the stall");
    note($sformatf("mac_stall: %0d packets and %0d dropped records since the stall began, %0d ack latencies not judged",
                   total_packets - packets_at, model.exp_dropped - dropped_at, waived_samples));
    check(model.exp_dropped - dropped_at == far_count,
          $sformatf("mac_stall: model expects %0d dropped records, the %0d MPDUs beyond the window end", model.exp_dropped - dropped_at,
                    far_count));
    check(model.ws == w + far_step * far_count,
          $sformatf("mac_stall: model window at %0d, expected %0d", model.ws, w + far_step * far_count));
    latency_waived = 0;

    phase("mac_stall: traffic on every link after the stall");
    win_lo = model.ws;
    next_abs = model.ws;
    for (int r = 0; r < 2; r++) begin
      send_round(4'hF, 4, 60, 200, 8);
      for (int l = 0; l < 4; l++)
        p = send_other(l, 4);
    end
    checkpoint("after the stall, with tready at 1");
    require_count("mac_stall packets", total_packets - packets_at, 24 + 30 + 480 + 64);

    // Link 2 sends other-TID MPDUs on port 0 with tready at 0 until its
    // partition stops taking words and its three credits of port 0 are
    // spent. Link 0 then sends one-word jobs on port 0 and port 1 by turns.
    // Its words in port 0 pass the held words, and each word in port 1
    // waits for the word of port 0 before it.
    phase("mac_stall: a link moves between the ports at every job while a held link's words stay in port 0");
    axi_mode = READY_HOLD;
    latency_waived = 1;
    cycles(4);
    w = model.ws;
    win_lo = w;
    pool_hold = 4'h1;
    for (int r = 0; r < 16; r++) begin
      p = send_other(2, 12);
      foreach (p.jobs[j])
        p.jobs[j].port = 0;
    end
    moved = send_sns(0, '{w}, 200, 1);
    foreach (moved.jobs[j])
      moved.jobs[j].port = j % 2;
    quiet_returns = 0;
    returns_at = credit_returns[0][2];
    for (int c = 0; c < 20000 && quiet_returns < 64; c++) begin
      cycles(1);
      if (credit_returns[0][2] == returns_at && credit[0][2] < LINK_CREDITS)
        quiet_returns++;
      else
        quiet_returns = 0;
      returns_at = credit_returns[0][2];
    end
    note($sformatf("mac_stall: port 0 returned no credit of link 2 for %0d cycles, %s, link 0 jobs in the pool %0d",
                   quiet_returns, credit_text(), pool_q[0].items.size()));
    check(quiet_returns >= 64, "mac_stall: link 2 was never held on port 0");
    check(credit[0][2] == 0, $sformatf("mac_stall: link 2 held with %0d of its credits of dec0 left, expected all spent", credit[0][2]));
    check(credit[0][0] == LINK_CREDITS && credit[1][0] == LINK_CREDITS,
          $sformatf("mac_stall: link 0 has %0d and %0d of its credits of dec0 and dec1, expected all %0d", credit[0][0],
                    credit[1][0], LINK_CREDITS));

    // Release link 0 and keep link 2 unheld, so that only its spent credits stop it
    pool_hold = 4'h0;
    cycles(300);
    moved_words = 0;
    foreach (moved.jobs[j])
      moved_words += moved.jobs[j].sent;
    note($sformatf("mac_stall: link 0 sent %0d of %0d words while link 2 was held", moved_words, moved.words.size()));
    check(moved_words == moved.words.size(),
          $sformatf("mac_stall: %0d of link 0's %0d one-word jobs on dec0 and dec1 by turns taken while link 2 was held, expected all",
                    moved_words, moved.words.size()));
    check(credit_returns[0][2] == returns_at && credit[0][2] == 0,
          $sformatf("mac_stall: link 2 got %0d credits of dec0 back while its partition was held", credit_returns[0][2] - returns_at));

    phase("mac_stall: tready at 1 again, link 0's words leave in their order");
    axi_mode = READY_ALWAYS;
    checkpoint("after the port move behind a held link");
    latency_waived = 0;
  endtask

  // Link 2 receives MPDUs of other TIDs faster than they can leave while
  // tready is 0, on both ports by turns, and links 0 and 1 carry agreement
  // PPDUs behind them on ports 0 and 1
  task automatic test_hol_block();
    int rounds = 16;
    int round_cycles = 250;
    int tail_cycles = 300;
    // A word of a ready link leaves its port buffer within a few cycles, so
    // a link that gets no credit of a port back for 100 cycles is held there
    int silence_limit = 100;
    int other_per_ppdu = 12;
    int silent [2][4] = '{'{0, 0, 0, 0}, '{0, 0, 0, 0}};
    int worst_silent [2][4] = '{'{0, 0, 0, 0}, '{0, 0, 0, 0}};
    int worst_ready = 0;
    longint returns_at [2][4];
    longint packets_at;
    int dropped_at;
    int other_sent = 0;
    int other_released = 0;
    int late_ppdus = 0;
    int answered;
    int held_port;
    int w;
    real ppdu_worst;
    bit [31:0] pages;
    Ppdu agreement [$];
    Ppdu other [$];
    Ppdu p;

    phase("hol_block: reset values and setup");
    start(5);
    det_mode = 1;
    win_from_sends = 0;
    win_span = 0;
    sn_lead = 0;
    pool_rate = 100;
    switch_pct = 0;
    lport = '{0, 1, 0, 1};

    phase("hol_block: agreement traffic on links 0 to 2 before the stall");
    win_lo = model.ws;
    next_abs = model.ws;
    send_round(4'h7, 2, 60, 200, 8);
    checkpoint("before the stall");

    phase("hol_block: tready held at 0 while link 2's other-TID MPDUs pile up ahead of links 0 and 1");
    axi_mode = READY_HOLD;
    model.other_may_drop = 1;
    clear_fewest();
    cycles(4);
    packets_at = total_packets;
    dropped_at = model.exp_dropped;
    w = model.ws;
    win_lo = w;
    returns_at = credit_returns;
    for (int r = 0; r < rounds; r++) begin
      // queue one round on links 0 to 2
      p = send_other(2, other_per_ppdu, 8);
      foreach (p.jobs[j])
        p.jobs[j].port = j % 2;
      other.push_back(p);
      other_sent += other_per_ppdu;
      p = send_sns(0, '{w + 4 * r, w + 4 * r + 2}, rand_range(60, 120), 8);
      foreach (p.jobs[j])
        p.jobs[j].port = 0;
      agreement.push_back(p);
      p = send_sns(1, '{w + 4 * r + 1, w + 4 * r + 3}, rand_range(60, 120), 8);
      foreach (p.jobs[j])
        p.jobs[j].port = 1;
      agreement.push_back(p);

      // watch each link's credit returns on each port
      for (int c = 0; c < round_cycles + (r == rounds - 1 ? tail_cycles : 0); c++) begin
        cycles(1);
        for (int q = 0; q < 2; q++)
          for (int l = 0; l < 4; l++) begin
            if (credit_returns[q][l] != returns_at[q][l] || credit[q][l] == LINK_CREDITS)
              silent[q][l] = 0;
            else
              silent[q][l]++;
            if (silent[q][l] > worst_silent[q][l])
              worst_silent[q][l] = silent[q][l];
            returns_at[q][l] = credit_returns[q][l];
          end

        // Judge link 2's ack latency until its partition holds its words
        if (silent[0][2] > silence_limit || silent[1][2] > silence_limit)
          latency_waived_links = 4'h4;
      end
    end
    reg_read32(R_FREE_PAGES, pages);
    for (int q = 0; q < 2; q++)
      for (int l = 0; l < 2; l++)
        if (worst_silent[q][l] > worst_ready)
          worst_ready = worst_silent[q][l];
    held_port = pool_q[2].items.size() > 0 && pool_q[2].items[0].port >= 0 ? pool_q[2].items[0].port : 0;
    note($sformatf("hol_block: %0d cycles at tready 0, longest credit silence of links 0 and 1 %0d cycles, of link 2 %0d on dec0 and %0d on dec1, %0d words taken, FREE_PAGES %0d",
                   rounds * round_cycles + tail_cycles, worst_ready, worst_silent[0][2], worst_silent[1][2], total_words,
                   pages[7:0]));
    note($sformatf("hol_block: %s; at most %0d and %0d words of link 2 in the dec0 and dec1 buffers", credit_text(),
                   most_entries(0, 2), most_entries(1, 2)));
    $display("FIGURE hol_block_ready_silence_cycles %0d", worst_ready);
    $display("FIGURE hol_block_held_entries %0d", most_entries(held_port, 2));
    check(total_packets == packets_at, "hol_block: a packet left while tready was 0");
    for (int q = 0; q < 2; q++)
      for (int l = 0; l < 2; l++)
        check(worst_silent[q][l] <= silence_limit,
              $sformatf("hol_block: port dec%0d returned no credit of link %0d for %0d cycles with its words in the buffer while tready was 0, limit %0d",
                        q, l, worst_silent[q][l], silence_limit));
    check(link_sendable(2) && link_out_of_credits(2) && most_entries(held_port, 2) == LINK_CREDITS
          && worst_silent[held_port][2] > 1000,
          $sformatf("hol_block: link 2 at the end of the stall with its next word for dec%0d, %s, at most %0d of its words in that buffer, %0d cycles without its credit, expected it held with its %0d credits spent",
                    held_port, credit_text(), most_entries(held_port, 2), worst_silent[held_port][2], LINK_CREDITS));
    foreach (agreement[i])
      if (agreement[i].t_end < 0)
        late_ppdus++;
    check(late_ppdus == 0,
          $sformatf("hol_block: %0d of %0d agreement PPDUs of links 0 and 1 not delivered by the end of the stall",
                    late_ppdus, agreement.size()));
    ppdu_worst = ppdu_ack_worst("hol_block: links 0 and 1 during the stall", agreement, answered);
    note($sformatf("hol_block: %0d of %0d agreement PPDUs of links 0 and 1 acknowledged, worst ack latency %0.3f ns, limit %0.3f ns",
                   answered, agreement.size(), ppdu_worst, latency_limit));
    $display("FIGURE hol_block_latency_ns %0.3f", ppdu_worst);
    require_count("hol_block: agreement PPDUs of links 0 and 1 acknowledged during the stall", answered, agreement.size());

    phase("hol_block: tready at 1 again, the queued other-TID MPDUs leave");
    axi_mode = READY_ALWAYS;
    checkpoint("after the stall");
    latency_waived_links = 4'h0;
    model.other_may_drop = 0;
    foreach (other[i])
      foreach (other[i].copies[c])
        if (other[i].copies[c].released)
          other_released++;
    note($sformatf("hol_block: %0d of %0d other-TID MPDUs of link 2 released, %0d dropped records counted since the stall began",
                   other_released, other_sent, model.exp_dropped - dropped_at));
    $display("FIGURE hol_other_released %0d", other_released);
    check(other_released == other_sent,
          $sformatf("hol_block: %0d of %0d other-TID MPDUs of link 2 not released after %0d cycles at tready 0",
                    other_sent - other_released, other_sent, rounds * round_cycles));
    check(model.exp_dropped - dropped_at == other_sent - other_released,
          $sformatf("hol_block: %0d dropped records expected since the stall began, %0d other-TID MPDUs not released",
                    model.exp_dropped - dropped_at, other_sent - other_released));

    phase("hol_block: traffic on every link after the stall");
    win_lo = model.ws;
    next_abs = model.ws;
    send_round(4'hF, 2, 60, 200, 8);
    for (int l = 0; l < 4; l++)
      p = send_other(l, 4);
    checkpoint("after the stall, with tready at 1");
  endtask

  // Link 0 scores and acknowledges the MPDU at the window start behind
  // MPDUs of other TIDs while tready is 0, and a BAR then moves the window
  // past it. Link 1 first fills the top with other-TID records, by a
  // different amount in each case.
  task automatic test_bar_race();
    int fills [$] = '{0, 4, 8, 16};
    int leads [$] = '{3, 7};
    int exercised = 0;
    int base;
    int bar_step = 10;
    real t_bar;
    Copy keep;
    Elem elems [$];
    Ppdu p;

    phase("bar_race: reset values and setup");
    start(4);
    det_mode = 1;
    win_from_sends = 0;
    win_span = 0;
    sn_lead = 0;
    pool_rate = 100;
    switch_pct = 0;
    lport = '{0, 1, 0, 1};
    bar(100);
    win_lo = model.ws;

    foreach (fills[f])
      foreach (leads[k]) begin
        phase($sformatf("bar_race: %0d other-TID MPDUs on link 1, then %0d on link 0 ahead of SN %0d, BAR to %0d with tready 0",
                        fills[f], leads[k], model.ws, model.ws + bar_step));
        axi_mode = READY_HOLD;
        model.other_may_drop = 1;
        cycles(4);
        base = model.ws;
        win_lo = base;

        // fill the top from link 1
        if (fills[f] > 0) begin
          elems.delete();
          for (int i = 0; i < fills[f]; i++)
            elems.push_back(mpdu_elem(rand_range(0, 4095), (model.tid + 1 + i % 15) % 16, 30));
          p = send(1, elems, 8);
          foreach (p.jobs[j])
            p.jobs[j].port = 1;
          cycles(300);
        end

        // send other-TID MPDUs and then the keep MPDU at the window start, in one PPDU
        elems.delete();
        for (int i = 0; i < leads[k]; i++)
          elems.push_back(mpdu_elem(rand_range(0, 4095), (model.tid + 1 + i % 15) % 16, 30));
        elems.push_back(good(base, 30));
        p = send(0, elems, 16);
        foreach (p.jobs[j])
          p.jobs[j].port = 0;
        keep = p.copies[p.copies.size() - 1];
        wait_delivered(p, "bar_race", 2000);
        cycles(60);

        // move the window past it
        t_bar = $realtime;
        check(bitmap_acked(0, base, t_bar),
              $sformatf("bar_race: SN %0d was not acknowledged in a bitmap of link 0 within 60 cycles of its PPDU's end", base));
        if (bitmap_acked(0, base, t_bar))
          exercised++;
        reg_write32(R_BAR, (base + bar_step) & 12'hFFF);
        model.bar((base + bar_step) & 12'hFFF);
        cycles(200);

        // release and judge the keep MPDU
        axi_mode = READY_ALWAYS;
        wait_quiet($sformatf("drain after the BAR past SN %0d", base), 5000, 0);
        check(keep.released,
              $sformatf("bar_race: SN %0d, acknowledged before the BAR to %0d at %0.3f ns, was never released", base,
                        base + bar_step, t_bar));

        // Count a lost keep MPDU as dropped, as the block does, so that the
        // next case is judged on its own
        if (!keep.released) begin
          keep.outcome = 0;
          model.exp_dropped++;
          foreach (model.pending_release[i])
            if (model.pending_release[i] == base) begin
              model.pending_release.delete(i);
              break;
            end
        end
        checkpoint($sformatf("BAR past SN %0d", base));
        model.other_may_drop = 0;
      end
    require_count("bar_race cases with the keep MPDU acknowledged before the BAR", exercised, 1);
  endtask

  // Read a link's DELIM_ERRORS and SCORED and see every MPDU of the PPDUs released
  task automatic delimiter_result(string what, int link, int scored, Ppdu ppdus[$]);
    reg_expect(link_reg(link, L_DELIM_ERRORS), 0, 32'hFFFFFFFF, $sformatf("%s: link %0d DELIM_ERRORS", what, link));
    reg_expect(link_reg(link, L_SCORED), scored, 32'hFFFFFFFF, $sformatf("%s: link %0d SCORED", what, link));
    foreach (ppdus[i])
      foreach (ppdus[i].copies[c]) begin
        Copy copy = ppdus[i].copies[c];
        check(copy.released, $sformatf("std_delim: %s: MPDU SN %0d of %0d bytes on link %0d never released", what, copy.sn,
                                       copy.length, link));
      end
  endtask

  // Delimiters as IEEE 802.11 writes them: the null delimiter, the two high
  // length bits, EOF set
  task automatic test_std_delim();
    int w;
    int scored [4] = '{0, 0, 0, 0};
    int lengths [$] = '{30, 255, 1024, 4095, 4096, 5000, 8191, 8192, 11454, 33, 3000, 6000};
    Ppdu p;
    PpduList sent [4];

    phase("std_delim: reset values and setup");
    start(2);
    foreach (sent[l])
      sent[l] = new;

    phase("std_delim: link 0, the null delimiter 00 00 14 4E and a 30-byte MPDU");
    w = model.ws;
    win_lo = w;
    p = send(0, '{other_elem(E_PAD), good(w, 30)});
    check(p.stream[0] == 8'h00 && p.stream[1] == 8'h00 && p.stream[2] == 8'h14 && p.stream[3] == 8'h4E,
          $sformatf("std_delim: stimulus begins %02h %02h %02h %02h, not the null delimiter", p.stream[0], p.stream[1],
                    p.stream[2], p.stream[3]));
    checkpoint("null delimiter and a 30-byte MPDU");
    delimiter_result("null delimiter and a 30-byte MPDU", 0, 1, '{p});
    scored[0] = 1;

    phase("std_delim: link 1, MPDUs of 100 and 4,200 bytes");
    w = model.ws;
    win_lo = w;
    p = send(1, '{good(w, 100), good(w + 1, 4200)});
    checkpoint("MPDUs of 100 and 4,200 bytes");
    delimiter_result("MPDUs of 100 and 4,200 bytes", 1, 2, '{p});
    scored[1] = 2;

    phase("std_delim: every link, lengths from 30 to 11,454 bytes, EOF set on some");
    w = model.ws;
    win_lo = w;
    // Let each PPDU drain before the next, because four long MPDUs at once
    // would overflow the 32 KiB payload store
    foreach (lengths[i]) begin
      Elem e = good(w + i, lengths[i]);
      e.eof = i % 3 == 2;
      ppdu_push(sent[i % 4], send(i % 4, '{e}, 64));
      scored[i % 4]++;
      wait_quiet($sformatf("MPDU of %0d bytes", lengths[i]), 20000, 1);
    end
    checkpoint("lengths over the whole field");
    for (int l = 0; l < 4; l++)
      delimiter_result("lengths over the whole field", l, scored[l], sent[l].items);
  endtask

  // Power-up values that the link side of a partition may take. Link-state
  // codes: 0 LINK_RUN, 1 LINK_REQUEST, 2 LINK_CLEAR, 3 LINK_SETTLE, 4 LINK_ACK.
  class StartState;
    string name;
    bit [2:0] link_state;
    bit acknowledge;
    bit link_side_rst_n;
    bit request;
    bit [1:0] hold_sync;
    bit [1:0] core_up_sync;
    bit [3:0] write_pointer;
    bit [63:0] entry_word;
    bit bitmap_valid;
    bit bitmap_last;
  endclass

  StartState start_states [$];

  localparam bit [63:0] JOB_ENTRY = {4'h1, 1'b1, 11'd100, 48'h0};
  localparam bit [63:0] BAD_ENTRY = {4'hF, 60'h0};

  function automatic void add_start_state(string name, bit [2:0] link_state, bit acknowledge, bit link_side_rst_n, bit request,
                                          bit [1:0] hold_sync, bit [1:0] core_up_sync, bit [3:0] write_pointer,
                                          bit [63:0] entry_word, bit bitmap_valid, bit bitmap_last);
    StartState state = new;
    state.name = name;
    state.link_state = link_state;
    state.acknowledge = acknowledge;
    state.link_side_rst_n = link_side_rst_n;
    state.request = request;
    state.hold_sync = hold_sync;
    state.core_up_sync = core_up_sync;
    state.write_pointer = write_pointer;
    state.entry_word = entry_word;
    state.bitmap_valid = bitmap_valid;
    state.bitmap_last = bitmap_last;
    start_states.push_back(state);
  endfunction

  // The start states, in one place: eight chosen and eight drawn
  function automatic void list_start_states();
    RandomStream draw = new(seed, 7);
    start_states.delete();
    add_start_state("LINK_RUN, acknowledge 1, write pointer 3, bitmap word valid", 3'd0, 1, 1, 0, 2'b00, 2'b11, 4'd3, JOB_ENTRY, 1, 1);
    add_start_state("LINK_ACK, acknowledge 1, write pointer 5", 3'd4, 1, 0, 0, 2'b00, 2'b00, 4'd5, BAD_ENTRY, 0, 0);
    add_start_state("LINK_RUN, acknowledge 0, write pointer 3, bitmap word valid", 3'd0, 0, 1, 0, 2'b00, 2'b11, 4'd3, JOB_ENTRY, 1, 0);
    add_start_state("LINK_RUN, acknowledge 1, hold seen, write pointer 3", 3'd0, 1, 1, 0, 2'b11, 2'b11, 4'd3, BAD_ENTRY, 1, 1);
    add_start_state("LINK_ACK, acknowledge 1, link side out of reset, write pointer 3", 3'd4, 1, 1, 0, 2'b00, 2'b11, 4'd3, JOB_ENTRY, 1, 0);
    add_start_state("LINK_REQUEST, request 1, write pointer 6", 3'd1, 0, 0, 1, 2'b01, 2'b10, 4'd6, BAD_ENTRY, 0, 0);
    add_start_state("all ones", 3'd7, 1, 1, 1, 2'b11, 2'b11, 4'd15, 64'hFFFFFFFFFFFFFFFF, 1, 1);
    add_start_state("LINK_SETTLE, acknowledge 0, write pointer 12", 3'd3, 0, 0, 0, 2'b10, 2'b01, 4'd12, JOB_ENTRY, 1, 1);
    for (int i = 0; i < 8; i++) begin
      bit [31:0] bits = draw.next();
      bit [63:0] entry = {draw.next(), draw.next()};
      add_start_state($sformatf("drawn state %0d (0x%08h)", i, bits), bits[2:0], bits[3], bits[4], bits[5], bits[7:6], bits[9:8],
                      bits[13:10], entry, bits[14], bits[15]);
    end
  endfunction

`ifdef MLRX_TB_DEPOSIT
  // Set a start state into a partition. These deposits reach inside the
  // design, so only the build with MLRX_TB_DEPOSIT holds them; the sign-off
  // bench also runs on netlists and is built without. A renamed signal stops
  // this build. The link reset's synchronizer starts released, since a link
  // reset would clear the link side by itself.
  `define MLRX_DEPOSIT_START(PARTITION, STATE) \
    begin \
      PARTITION.u_reset.link_state = STATE.link_state; \
      PARTITION.u_reset.acknowledge = STATE.acknowledge; \
      PARTITION.u_reset.link_side_rst_n = STATE.link_side_rst_n; \
      PARTITION.u_reset.request = STATE.request; \
      PARTITION.u_reset.u_hold_sync.stage1 = STATE.hold_sync[0]; \
      PARTITION.u_reset.u_hold_sync.stage2 = STATE.hold_sync[1]; \
      PARTITION.u_reset.u_core_up_sync.stage1 = STATE.core_up_sync[0]; \
      PARTITION.u_reset.u_core_up_sync.stage2 = STATE.core_up_sync[1]; \
      PARTITION.u_reset.u_link_rst_sync.stage1 = 1'b1; \
      PARTITION.u_reset.u_link_rst_sync.stage2 = 1'b1; \
      PARTITION.u_ingress.u_event_fifo.wr_binary = STATE.write_pointer; \
      PARTITION.u_ingress.u_event_fifo.wr_gray = STATE.write_pointer ^ (STATE.write_pointer >> 1); \
      PARTITION.u_ingress.u_event_fifo.g_entry[0].value = STATE.entry_word; \
      PARTITION.u_ingress.u_event_fifo.g_entry[1].value = STATE.entry_word; \
      PARTITION.u_ingress.u_event_fifo.g_entry[2].value = STATE.entry_word; \
      PARTITION.u_ingress.u_event_fifo.g_entry[3].value = STATE.entry_word; \
      PARTITION.u_ingress.u_event_fifo.g_entry[4].value = STATE.entry_word; \
      PARTITION.u_ingress.u_event_fifo.g_entry[5].value = STATE.entry_word; \
      PARTITION.u_ingress.u_event_fifo.g_entry[6].value = STATE.entry_word; \
      PARTITION.u_ingress.u_event_fifo.g_entry[7].value = STATE.entry_word; \
      PARTITION.u_block_ack.u_output.lnk_bmp_valid = STATE.bitmap_valid; \
      PARTITION.u_block_ack.u_output.lnk_bmp_last = STATE.bitmap_last; \
    end

  localparam bit DEPOSITS_BUILT = 1;

  task automatic deposit_start(int link, StartState state);
    case (link)
      0: `MLRX_DEPOSIT_START(dut.u_link0, state)
      1: `MLRX_DEPOSIT_START(dut.u_link1, state)
      2: `MLRX_DEPOSIT_START(dut.u_link2, state)
      default: `MLRX_DEPOSIT_START(dut.u_link3, state)
    endcase
  endtask
`else
  localparam bit DEPOSITS_BUILT = 0;

  task automatic deposit_start(int link, StartState state);
    fail($sformatf("link_powerup: start state '%s' of link %0d not set: this build has no deposits (MLRX_TB_DEPOSIT)",
                   state.name, link));
  endtask
`endif

  // Edges of each lclk since it started after a power-up
  int powerup_edges [4] = '{-1, -1, -1, -1};

  for (genvar n = 0; n < 4; n++) begin : powerup_watch
    always @(posedge lclk[n])
      if (powerup_edges[n] >= 0) begin
        powerup_edges[n]++;
        if (powerup_edges[n] >= 5 && powerup_edges[n] <= 200)
          check(!bmp_valid[n], $sformatf("link %0d: bitmap valid at lclk%0d edge %0d after the clock started, with no PPDU sent",
                                         n, n, powerup_edges[n]));
      end
  end

  int offers_seen = 0;
  bit [63:0] first_offer = 0;

  function automatic void early_offers();
    for (int t = 0; t < 3; t++)
      if (job_valid[t]) begin
        if (offers_seen == 0)
          first_offer = job_desc[t];
        offers_seen++;
      end
  endfunction

  // From a power-up, or a stop of the link clocks in links with their start
  // states set: core_rst_n low for 10 cycles, the clocks start 200 ns later
  task automatic stopped_powerup(bit [3:0] links, int first_state, string what);
    bit [31:0] value;
    real t_rise;
    phase($sformatf("link_powerup: %s", what));
    off_edges();
    lclk_run = lclk_run & ~links;
    phy_enable = phy_enable & ~links;
    for (int l = 0; l < 4; l++)
      if (links[l])
        bmp_mode[l] = READY_HOLD;
    if (armed) begin
      #(4.0 * 1.6);

      // The transmitter's ready changes on lclk edges, so lower it here
      for (int l = 0; l < 4; l++)
        if (links[l])
          bmp_ready[l] = 0;
      off_edges();
      core_rst_n = 0;
      core_reset_active = 1;
      forget_core();
    end else begin
      lnk_rst_n = 4'hF;
      armed = 1;
    end
    edges_after_core_fall = '{0, 0, 0, 0};
    for (int l = 0; l < 4; l++)
      if (links[l]) begin
        StartState state = start_states[(first_state + l) % start_states.size()];
        note($sformatf("link_powerup: link %0d starts from %s", l, state.name));
        deposit_start(l, state);
      end
    repeat (10) @(posedge core_clk);
    #0.37;
    credit = '{'{0, 0, 0, 0}, '{0, 0, 0, 0}};
    credit_on = 1;
    off_edges();
    core_rst_n = 1;
    time_ref_pending = 1;
    t_rise = $realtime;
    offers_seen = 0;
    cycles(1);
    core_reset_active = 0;

    // Nothing may leave a stopped link, and its core side waits
    cycles(60);
    for (int l = 0; l < 4; l++)
      if (links[l]) begin
        reg_read32(link_reg(l, L_STATUS), value);
        check(value[0] == 0, $sformatf("link_powerup: link %0d LINK_STATUS reads 0x%08h with lclk%0d stopped since power-up, expected bit 0 at 0",
                                       l, value, l));
      end
    while ($realtime < t_rise + 200.0) begin
      cycles(1);
      early_offers();
    end

    // Start the clocks; the transmitter takes words from the fifth edge or the sixth
    off_edges();
    for (int l = 0; l < 4; l++)
      if (links[l])
        powerup_edges[l] = 0;
    lclk_run = 4'hF;
    for (int c = 0; c < 160; c++) begin
      cycles(1);
      for (int l = 0; l < 4; l++)
        if (links[l] && powerup_edges[l] >= 4)
          bmp_mode[l] = READY_ALWAYS;
      early_offers();
    end
    check(offers_seen == 0, $sformatf("link_powerup: %0d descriptors offered before any PHY sent an event, the first 0x%016h",
                                      offers_seen, first_offer));
    for (int l = 0; l < 4; l++)
      if (links[l]) begin
        string p = $sformatf("link_powerup: link %0d after lclk%0d started", l, l);
        check(evt_ready[l], {p, ": event ready low with no event offered"});
        reg_expect(link_reg(l, L_EVENT_ERRORS), 0, 32'hFFFFFFFF, {p, ": EVENT_ERRORS"});
        reg_expect(link_reg(l, L_EVENTS), 0, 32'hFFFFFFFF, {p, ": EVENTS"});
        reg_expect(link_reg(l, L_JOBS_ISSUED), 0, 32'hFFFFFFFF, {p, ": JOBS_ISSUED"});
        reg_expect(link_reg(l, L_JOBS_IN_FLIGHT), 0, 32'hFFFFFFFF, {p, ": JOBS_IN_FLIGHT"});
        reg_expect(link_reg(l, L_BITMAPS), 0, 32'hFFFFFFFF, {p, ": BITMAPS"});
        reg_expect(link_reg(l, L_STATUS), 1, 32'h00000001, {p, ": LINK_STATUS"});
      end
    powerup_edges = '{-1, -1, -1, -1};
    phy_enable = 4'hF;

    // Each link then works
    start(1);
    for (int l = 0; l < 4; l++)
      void'(send_sns(l, '{model.ws + l}, 60));
    checkpoint($sformatf("traffic after %s", what));
  endtask

  // A link clock stopped at power-up: the partition must clear its link side
  // before its core side runs, from any start state
  task automatic test_link_powerup();
    list_start_states();
    if (!DEPOSITS_BUILT)
      fail("link_powerup: this build has no start-state deposits; build the bench with +define+MLRX_TB_DEPOSIT");
    stopped_powerup(4'hF, 0, "power-up with lclk0 to lclk3 stopped");
    stopped_powerup(4'hF, 4, "link sides of every partition from four more start states");
    stopped_powerup(4'hF, 8, "link sides of every partition from four drawn start states");
    stopped_powerup(4'hF, 12, "link sides of every partition from four more drawn start states");
    stopped_powerup(4'h5, 1, "links 0 and 2 from two more start states, links 1 and 3 running");
  endtask

  // Wait until dec0 returns no credit of link n for 64 cycles with its words
  // in the buffer, and the pool has spent the link's three credits of dec0
  task automatic wait_port0_held(int n, string what);
    int quiet_returns = 0;
    longint returns_at = credit_returns[0][n];
    for (int c = 0; c < 20000 && quiet_returns < 64 && !phase_broken; c++) begin
      cycles(1);
      if (credit_returns[0][n] == returns_at && credit[0][n] < LINK_CREDITS)
        quiet_returns++;
      else
        quiet_returns = 0;
      returns_at = credit_returns[0][n];
    end
    note($sformatf("%s: dec0 returned no credit of link %0d for %0d cycles, %s, %0d words taken", what, n, quiet_returns,
                   credit_text(), total_words));
    check(quiet_returns >= 64, $sformatf("%s: link %0d's partition never held its words on dec0", what, n));
    check(credit[0][n] == 0, $sformatf("%s: link %0d held with %0d of its credits of dec0 left, expected all spent", what, n,
                                       credit[0][n]));
  endtask

  // One move of the window past SNs that link 0 acknowledged while their keep
  // records wait in partition 0 behind other-TID records (tready 0)
  task automatic ack_drop_case(int move, string name);
    int count = 24;
    int base;
    int acked = 0;
    int lost = 0;
    int target;
    real t_move;
    bit move_done = 1;
    bit [31:0] value;
    Elem elems [$];
    Ppdu p;
    Copy keeps [$];

    phase($sformatf("ack_drop (%s): tready 0, link 0 sends an other-TID and an agreement MPDU in each PPDU until its partition holds",
                    name));
    det_mode = 1;
    win_from_sends = 0;
    win_span = 0;
    sn_lead = 0;
    pool_rate = 100;
    switch_pct = 0;
    lport = '{0, 1, 0, 1};
    axi_mode = READY_HOLD;
    model.other_may_drop = 1;
    latency_waived_links = 4'h1;
    cycles(4);
    base = model.ws;
    win_lo = base;
    for (int i = 1; i <= count; i++) begin
      elems.delete();
      elems.push_back(mpdu_elem(rand_range(0, 4095), (model.tid + 1 + i % 15) % 16, 30));
      elems.push_back(good(base + i, 30));
      p = send(0, elems, 8);
      foreach (p.jobs[j])
        p.jobs[j].port = 0;
      keeps.push_back(p.copies[1]);
    end
    wait_port0_held(0, $sformatf("ack_drop (%s)", name));
    cycles(100);
    while (acked < count && bitmap_acked(0, base + acked + 1, $realtime))
      acked++;
    note($sformatf("ack_drop (%s): link 0's bitmaps acknowledge SNs %0d to %0d", name, base + 1, base + acked));
    check(acked >= 1, $sformatf("ack_drop (%s): no SN of link 0 acknowledged before the move", name));

    phase($sformatf("ack_drop (%s): the window moves past SN %0d", name, base + acked));
    t_move = $realtime;
    target = base + acked + 1;
    case (move)
      0: begin
        move_done = 0;
        fork
          begin
            reg_write32(R_BAR, target & 12'hFFF);
            move_done = 1;
          end
        join_none
        model.bar(target & 12'hFFF);
      end
      1: begin
        p = send_sns(1, '{target + 1023}, 40);
        foreach (p.jobs[j])
          p.jobs[j].port = 1;
        wait_delivered(p, $sformatf("ack_drop (%s)", name), 2000);
      end
      default: begin
        hole_skips_known = 0;
        p = send_sns(1, '{base + count + 1}, 40);
        foreach (p.jobs[j])
          p.jobs[j].port = 1;
        wait_delivered(p, $sformatf("ack_drop (%s)", name), 2000);
        set_timeout(200);
        model.skip_hole();
        cycles(1500);
        set_timeout(0);
      end
    endcase
    cycles(200);
    if (move_done) begin
      reg_read32(R_WINDOW, value);
      note($sformatf("ack_drop (%s): WINDOW reads ws %0d rel %0d before tready returns to 1", name, value[11:0], value[27:16]));
    end else begin
      note($sformatf("ack_drop (%s): the BAR is not acknowledged before tready returns to 1", name));
    end

    phase($sformatf("ack_drop (%s): tready at 1 again, every acknowledged MPDU is released", name));
    axi_mode = READY_ALWAYS;
    pool_hold[0] = 0;
    for (int c = 0; c < 6000 && !move_done; c++)
      cycles(1);
    check(move_done, $sformatf("ack_drop (%s): the BAR not acknowledged within 6,000 cycles of tready returning to 1", name));
    wait_quiet($sformatf("ack_drop (%s): drain", name), 20000, 0);
    for (int i = 0; i < acked; i++)
      if (!keeps[i].released) begin
        lost++;
        fail($sformatf("ack_drop (%s): SN %0d, acknowledged by link 0's bitmap before the move at %0.3f ns, never released",
                       name, base + i + 1, t_move));
      end
    note($sformatf("ack_drop (%s): %0d of %0d acknowledged SNs released", name, acked - lost, acked));

    // Count a lost MPDU as dropped, as the block did, so that the checkpoint
    // judges the rest
    foreach (keeps[i])
      if (!keeps[i].released && keeps[i].outcome == 1 && keeps[i].abs_sn < model.ws) begin
        keeps[i].outcome = 0;
        model.exp_dropped++;
        foreach (model.pending_release[k])
          if (model.pending_release[k] == keeps[i].abs_sn) begin
            model.pending_release.delete(k);
            break;
          end
      end
    checkpoint($sformatf("ack_drop (%s)", name));
    model.other_may_drop = 0;
    latency_waived_links = 4'h0;
  endtask

  // Acknowledged MPDUs whose records wait in their partition, and every kind of window move
  task automatic test_ack_drop();
    phase("ack_drop: reset values and setup");
    start(7);
    ack_drop_case(0, "BAR");
    fresh_start(7);
    ack_drop_case(1, "far MPDU of link 1");
    fresh_start(7);
    ack_drop_case(2, "hole timeout");
  endtask

  // Send one agreement MPDU per PPDU on a link and port, and give its bitmap time
  task automatic latency_probe(int link, int port, int sn, ref Ppdu sent [$]);
    Ppdu p = send_sns(link, '{sn}, 60, 8);
    foreach (p.jobs[j])
      p.jobs[j].port = port;
    sent.push_back(p);
  endtask

  // Link 1's ack latency while link 0 holds words on the same port, and both
  // ports with link 0 on each
  task automatic test_hol_latency();
    int w;
    int undelivered = 0;
    Ppdu p;
    Ppdu sent [$];
    Job next_job;

    phase("hol_latency: reset values and setup");
    start(5);
    det_mode = 1;
    win_from_sends = 0;
    win_span = 0;
    sn_lead = 0;
    pool_rate = 100;
    switch_pct = 0;
    lport = '{0, 0, 1, 1};

    phase("hol_latency: tready 0, link 0 sends other-TID MPDUs on dec0 until its partition holds");
    axi_mode = READY_HOLD;
    model.other_may_drop = 1;
    latency_waived_links = 4'h1;
    cycles(4);
    w = model.ws;
    win_lo = w;
    for (int r = 0; r < 8; r++) begin
      p = send_other(0, 12, 1);
      foreach (p.jobs[j])
        p.jobs[j].port = 0;
    end
    wait_port0_held(0, "hol_latency");

    phase("hol_latency: link 1 sends one agreement MPDU per PPDU on dec0 behind link 0's held words");
    for (int k = 0; k < 12; k++) begin
      latency_probe(1, 0, w + k, sent);
      cycles(60);
    end

    phase("hol_latency: link 0's next job moves to dec1, links 1 and 2 send on dec0 and dec1");
    next_job = pool_q[0].items.size() > 0 ? pool_q[0].items[0] : null;
    check(next_job != null && next_job.issued == 0, "hol_latency: link 0 has no whole job left for dec1");
    if (next_job != null && next_job.issued == 0) begin
      next_job.port = 1;
      for (int c = 0; c < 200 && next_job.issued == 0; c++)
        cycles(1);
      check(next_job.issued == next_job.words, "hol_latency: link 0's job for dec1 not sent");
    end
    for (int k = 0; k < 8; k++) begin
      latency_probe(1, 0, w + 12 + 2 * k, sent);
      latency_probe(2, 1, w + 13 + 2 * k, sent);
      cycles(60);
    end
    cycles(100);
    foreach (sent[i])
      if (sent[i].t_end < 0)
        undelivered++;
    check(undelivered == 0, $sformatf("hol_latency: %0d of %0d PPDUs of links 1 and 2 not taken in while link 0 was held",
                                      undelivered, sent.size()));
    for (int l = 1; l < 3; l++)
      check(ppdu_ends[l].items.size() == 0, $sformatf("hol_latency: link %0d has %0d PPDU ends without a bitmap", l,
                                                     ppdu_ends[l].items.size()));
    note($sformatf("hol_latency: worst ack latency %0.3f ns on link 1 (%0d judged), %0.3f ns on link 2 (%0d judged), limit %0.3f ns",
                   link_worst_latency[1], link_latency_samples[1], link_worst_latency[2], link_latency_samples[2], latency_limit));
    $display("FIGURE hol_latency_ns %0.3f", link_worst_latency[1] > link_worst_latency[2] ? link_worst_latency[1]
                                                                                         : link_worst_latency[2]);
    require_count("hol_latency ack latencies judged on link 1", link_latency_samples[1], 16);
    require_count("hol_latency ack latencies judged on link 2", link_latency_samples[2], 6);

    phase("hol_latency: tready at 1 again");
    axi_mode = READY_ALWAYS;
    pool_hold[0] = 0;
    checkpoint("after the hold");
    model.other_may_drop = 0;
    latency_waived_links = 4'h0;
  endtask

  // Poll WINDOW until ws reads target or limit cycles have passed
  task automatic expect_window_start(int target, int limit, string what);
    bit [31:0] value;
    longint deadline = cyc + limit;
    reg_read32(R_WINDOW, value);
    while (value[11:0] != 12'(target) && cyc < deadline)
      reg_read32(R_WINDOW, value);
    note($sformatf("%s: WINDOW reads ws %0d rel %0d", what, value[11:0], value[27:16]));
    check(value[11:0] == 12'(target),
          $sformatf("%s: WINDOW ws %0d, expected %0d within %0d cycles", what, value[11:0], target & 12'hFFF, limit));
  endtask

  // A BAR that would leave ws 2,048 or more ahead of rel, a second BAR behind
  // it, and a far MPDU once ws has run 2,400 SNs past the previous far SN
  task automatic test_bar_ack();
    int w;
    int waited = 0;
    bit first_done = 0;
    bit [31:0] value;
    Ppdu p;

    phase("bar_ack: reset values and setup");
    start(3);

    phase("bar_ack: tready 0 with SNs 0 to 7 stored, a far MPDU (SN 2,053) moves ws to 1,030");
    axi_mode = READY_HOLD;
    cycles(4);
    w = model.ws;
    win_lo = w;
    p = send_sns(0, '{w, w + 1, w + 2, w + 3, w + 4, w + 5, w + 6, w + 7}, 300);
    wait_delivered(p, "bar_ack", 2000);
    cycles(200);
    p = send_sns(1, '{w + 2053}, 40);
    wait_delivered(p, "bar_ack", 2000);
    cycles(200);
    reg_read32(R_WINDOW, value);
    note($sformatf("bar_ack: WINDOW reads ws %0d rel %0d", value[11:0], value[27:16]));
    check(value[11:0] == 12'(w + 1030), $sformatf("bar_ack: WINDOW ws %0d after the far MPDU, expected %0d", value[11:0],
                                                  (w + 1030) & 12'hFFF));

    phase("bar_ack: BAR to 2,530 while rel stays near 6");
    fork
      begin
        reg_write32(R_BAR, (w + 2530) & 12'hFFF);
        first_done = 1;
      end
    join_none
    model.bar((w + 2530) & 12'hFFF);
    while (!first_done && waited < 300) begin
      cycles(1);
      waited++;
    end
    if (!first_done) begin
      note("bar_ack: the BAR waits for the release walk, tready returns to 1");
      axi_mode = READY_ALWAYS;
      while (!first_done && waited < 6000) begin
        cycles(1);
        waited++;
      end
    end
    check(first_done, "bar_ack: the BAR to 2,530 not acknowledged within 6,000 cycles");
    reg_read32(R_WINDOW, value);
    note($sformatf("bar_ack: BAR acknowledged after %0d cycles, tready %0d; WINDOW reads ws %0d rel %0d", waited,
                   axi_mode == READY_ALWAYS, value[11:0], value[27:16]));
    check(value[11:0] == 12'(w + 2530),
          $sformatf("bar_ack: WINDOW read right after the BAR to 2,530 was acknowledged shows ws %0d, expected 2,530", value[11:0]));
    check(sn_diff(value[11:0], value[27:16]) < 2048,
          $sformatf("bar_ack: WINDOW shows ws %0d, 2,048 or more ahead of rel %0d", value[11:0], value[27:16]));

    phase("bar_ack: BAR to 2,430 right after, behind ws, then tready 1");
    reg_write32(R_BAR, (w + 2430) & 12'hFFF);
    model.bar((w + 2430) & 12'hFFF);
    axi_mode = READY_ALWAYS;
    wait_quiet("bar_ack: drain", 20000, 1);
    reg_read32(R_WINDOW, value);
    check(value[11:0] == 12'(w + 2530),
          $sformatf("bar_ack: the window ends at %0d, expected 2,530: the second BAR lies behind ws", value[11:0]));
    checkpoint("two BARs");

    // The previous far SN now lies 1,696 ahead of ws, inside the far range
    // of the window again, and must not stop the newer record's move.
    phase("bar_ack: far MPDU at ws + 1,100, BARs to ws + 2,000 and ws + 3,500, then a far MPDU 1,500 ahead");
    w = model.ws;
    win_lo = w;
    p = send_sns(0, '{w + 1100});
    wait_delivered(p, "bar_ack", 2000);
    expect_window_start(w + 77, 400, $sformatf("bar_ack: far MPDU %0d at ws %0d", (w + 1100) & 12'hFFF, w & 12'hFFF));
    win_lo = model.ws;

    bar(w + 2000);
    expect_window_start(w + 2000, 0, $sformatf("bar_ack: BAR to %0d", (w + 2000) & 12'hFFF));
    win_lo = model.ws;
    bar(w + 3500);
    expect_window_start(w + 3500, 0, $sformatf("bar_ack: BAR to %0d", (w + 3500) & 12'hFFF));
    win_lo = model.ws;

    p = send_sns(0, '{w + 5000});
    wait_delivered(p, "bar_ack", 2000);
    expect_window_start(w + 3977, 400,
                        $sformatf("bar_ack: far MPDU %0d at ws %0d, previous far SN %0d", (w + 5000) & 12'hFFF,
                                  (w + 3500) & 12'hFFF, (w + 1100) & 12'hFFF));
    win_lo = model.ws;
    checkpoint("far MPDU past the previous far SN");
  endtask

  // Register handshake watch: one acknowledge per request, none while reg_req is low
  bit reg_watch = 0;
  bit reg_acked = 0;

  always @(posedge reg_req)
    reg_acked = 0;

  always @(posedge reg_ack)
    if (reg_watch) begin
      check(reg_req, $sformatf("register port: reg_ack rises while reg_req is low (address 0x%04h)", reg_addr));
      check(!reg_acked || !reg_req, $sformatf("register port: second acknowledge of one request (address 0x%04h)", reg_addr));
      reg_acked = 1;
    end

  // The master sees reg_ack through two flops of its own clock, which runs
  // here on the falling core_clk edge
  bit [1:0] master_ack = 2'b00;
  bit [31:0] read_data = 0;

  always @(negedge core_clk) begin
    master_ack <= {master_ack[0], reg_ack};
    if (reg_ack && !master_ack[0])
      read_data <= reg_rdata;
  end

  // Wait until the master sees reg_ack at a level
  task automatic reg_level(bit level, string what, output bit ok);
    int waited = 0;
    do begin
      @(negedge core_clk);
      waited++;
    end while (master_ack[1] != level && waited < 200);
    ok = master_ack[1] == level;
    check(ok, $sformatf("%s: reg_ack not seen at %0d within 200 cycles", what, level));
  endtask

  // Pulse core_rst_n low for low cycles, k core_clk edges from now
  task automatic core_reset_pulse(int k, int low);
    repeat (k) @(posedge core_clk);
    off_edges();
    core_rst_n = 0;
    core_reset_active = 1;
    forget_core();
    #(low * core_period);
    off_edges();
    core_rst_n = 1;
    time_ref_pending = 1;
    credit = '{'{0, 0, 0, 0}, '{0, 0, 0, 0}};
    cycles(1);
    core_reset_active = 0;
  endtask

  // A SCRATCH read that a core reset meets k cycles after reg_req rises
  task automatic reg_timing(int k, int low, int delay);
    string what = $sformatf("reg_reset (k %0d, reset %0d cycles, master delay %0d)", k, low, delay);
    bit ok;
    bit reset_done = 0;
    bit [31:0] value;

    @(negedge core_clk);
    #0.13;
    reg_write = 0;
    reg_addr = R_SCRATCH;
    reg_wdata = 0;
    reg_req = 1;
    fork
      begin
        core_reset_pulse(k, low);
        reset_done = 1;
      end
    join_none

    // the master lowers reg_req 1 to 3 cycles after it sees reg_ack, then reads ID once reg_ack is 0
    reg_level(1, {what, ": SCRATCH read"}, ok);
    repeat (delay) @(negedge core_clk);
    #0.21;
    reg_req = 0;
    reg_level(0, {what, ": end of the SCRATCH read"}, ok);
    #0.13;
    reg_addr = R_ID;
    reg_req = 1;
    reg_level(1, {what, ": ID read"}, ok);
    value = read_data;
    check(!ok || value == ID_VALUE, $sformatf("%s: ID reads 0x%08h, expected 0x%08h", what, value, ID_VALUE));
    @(negedge core_clk);
    #0.21;
    reg_req = 0;
    reg_level(0, {what, ": end of the ID read"}, ok);
    wait (reset_done);
    cycles(12);
    check(!reg_ack, $sformatf("%s: reg_ack high with no request", what));
  endtask

  // Register accesses that meet a core reset, 120 timings
  task automatic test_reg_reset();
    int timings = 0;
    int faulty = 0;
    phase("reg_reset: reset values and setup");
    start(0);
    wait (!reg_lock);
    reg_lock = 1;
    reg_watch = 1;
    for (int k = 0; k <= 9; k++) begin
      phase($sformatf("reg_reset: SCRATCH read, core reset %0d cycles after reg_req rises, 3 to 6 cycles long, master delay 1 to 3", k));
      for (int low = 3; low <= 6; low++)
        for (int delay = 1; delay <= 3; delay++) begin
          int errors_before = errors;
          reg_timing(k, low, delay);
          timings++;
          if (errors > errors_before)
            faulty++;
        end
    end
    reg_watch = 0;
    reg_lock = 0;
    note($sformatf("reg_reset: %0d of %0d timings broke the handshake or the ID read", faulty, timings));
    check(timings == 120, $sformatf("reg_reset: %0d timings run, expected 120", timings));

    phase("reg_reset: traffic after the resets");
    set_tid(2);
    set_timeout(0);
    win_lo = model.ws;
    for (int l = 0; l < 4; l++)
      void'(send_sns(l, '{model.ws + l}, 80));
    checkpoint("after the register resets");
  endtask

  // A PPDU of count other-TID MPDUs of 30 to 60 bytes
  function automatic Ppdu send_other_short(int link, int count, bit dec0_only);
    Elem elems [$];
    Ppdu p;
    for (int i = 0; i < count; i++)
      elems.push_back(mpdu_elem(rand_range(0, 4095), (model.tid + rand_range(1, 15)) % 16, rand_range(30, 60)));
    p = send(link, elems, 4);
    foreach (p.jobs[j])
      p.jobs[j].port = dec0_only ? 0 : rand_range(0, 1);
    return p;
  endfunction

  // Link 1 sends one agreement MPDU per PPDU from SN first on, each once its
  // bitmap has acknowledged the previous one, until until_ns. With feed set,
  // link 0 gets PPDUs of three other-TID MPDUs back to back meanwhile. The
  // pool keeps no credit back for link 1, whose PPDU is one job of four
  // words, so link 1 has only its own three credits of each port.
  task automatic ack_chain(int first, real until_ns, bit dec0_only, bit feed, ref Ppdu other [$], ref Ppdu chain [$],
                           output int acked);
    int sn = first;
    Ppdu p;
    acked = 0;
    while ($realtime < until_ns && !phase_broken) begin
      p = send_sns(1, '{sn}, 60, 8);
      p.jobs[0].port = dec0_only ? 0 : rand_range(0, 1);
      chain.push_back(p);
      while (!bitmap_acked(1, sn, $realtime) && $realtime < until_ns) begin
        if (feed && phy_q[0].items.size() < 4)
          other.push_back(send_other_short(0, 3, dec0_only));
        cycles(1);
      end
      if (!bitmap_acked(1, sn, $realtime))
        break;
      acked++;
      sn++;
    end
  endtask

  // Link 0's other-TID records wait while tready is 0, so its partition
  // holds its words. Link 1 has no record that waits, and must go on being
  // taken and acknowledged at its own pace.
  task automatic hol_stall(string name, bit dec0_only);
    int stall_cycles = 3200;
    int reference_cycles = 800;
    int reference_acked;
    int acked;
    int minimum;
    int samples_at;
    int w;
    int other_sent = 0;
    int other_released = 0;
    real oldest = 0.0;
    real worst;
    real ppdu_worst;
    int answered;
    int held_port;
    Ppdu other [$];
    Ppdu alone [$];
    Ppdu chain [$];
    Ppdu p;

    phase({name, ": reset values and setup"});
    start(5);
    det_mode = 1;
    win_from_sends = 0;
    win_span = 0;
    sn_lead = 0;
    pool_rate = 100;
    switch_pct = 0;

    phase($sformatf("%s: link 1 alone for %0d cycles, one agreement MPDU per PPDU behind a hole, each once the previous one is acknowledged",
                    name, reference_cycles));
    w = model.ws;
    win_lo = w;
    ack_chain(w + 1, $realtime + reference_cycles * core_period, dec0_only, 0, other, alone, reference_acked);
    p = send_sns(1, '{w}, 60, 8);
    p.jobs[0].port = dec0_only ? 0 : rand_range(0, 1);
    checkpoint({name, ": link 1 alone"});
    note($sformatf("%s: link 1 alone had %0d PPDUs acknowledged in %0d cycles", name, reference_acked, reference_cycles));

    // Link 1 must keep at least half the pace it has alone
    minimum = reference_acked * stall_cycles / reference_cycles / 2;
    require_count({name, ": link 1 PPDUs acknowledged while alone"}, reference_acked, 8);

    phase($sformatf("%s: tready 0 for %0d cycles, link 0 other-TID PPDUs back to back, link 1 as before", name, stall_cycles));
    axi_mode = READY_HOLD;
    latency_waived_links = 4'h1;
    cycles(4);
    w = model.ws;
    win_lo = w;
    samples_at = link_latency_samples[1];
    link_worst_latency[1] = 0.0;
    clear_fewest();
    ack_chain(w + 1, $realtime + stall_cycles * core_period, dec0_only, 1, other, chain, acked);
    foreach (other[i])
      other_sent += other[i].copies.size();
    if (ppdu_ends[1].items.size() > 0)
      oldest = $realtime - ppdu_ends[1].items[0];
    ppdu_worst = ppdu_ack_worst({name, ": link 1 during the stall"}, chain, answered);
    worst = link_worst_latency[1] > oldest ? link_worst_latency[1] : oldest;
    if (ppdu_worst > worst)
      worst = ppdu_worst;
    held_port = pool_q[0].items.size() > 0 && pool_q[0].items[0].port >= 0 ? pool_q[0].items[0].port : 0;
    note($sformatf("%s: link 1 had %0d PPDUs acknowledged during the stall, %0d required, %0d of %0d sent with a header; worst ack latency %0.3f ns, oldest PPDU end without a bitmap %0.3f ns ago",
                   name, acked, minimum, answered, chain.size(), link_worst_latency[1], oldest));
    note($sformatf("%s: link 0 sent %0d other-TID MPDUs, its last bitmap at %0.3f ns; %s, jobs in the pool %0d and %0d, events queued %0d and %0d",
                   name, other_sent, last_bitmap_done[0], credit_text(), pool_q[0].items.size(), pool_q[1].items.size(),
                   phy_q[0].items.size(), phy_q[1].items.size()));
    note($sformatf("%s: at most %0d and %0d words of link 0 and %0d and %0d of link 1 in the dec0 and dec1 buffers", name,
                   most_entries(0, 0), most_entries(1, 0), most_entries(0, 1), most_entries(1, 1)));
    $display("FIGURE %s_acked_ppdus %0d", name, acked);
    $display("FIGURE %s_latency_ns %0.3f", name, worst);
    $display("FIGURE %s_held_entries %0d", name, most_entries(held_port, 0));
    check(last_bitmap_done[0] < $realtime - 1000.0 && pool_q[0].items.size() + phy_q[0].items.size() > 0,
          $sformatf("%s: link 0 had a bitmap at %0.3f ns and %0d jobs in the pool at the end of the stall, so its partition was not held",
                    name, last_bitmap_done[0], pool_q[0].items.size()));
    check(link_sendable(0) && link_out_of_credits(0) && most_entries(held_port, 0) == LINK_CREDITS,
          $sformatf("%s: link 0 held with its next word for dec%0d, %s, at most %0d of its words in that buffer, expected its %0d credits spent",
                    name, held_port, credit_text(), most_entries(held_port, 0), LINK_CREDITS));
    require_count({name, ": link 1 PPDUs acknowledged during the stall"}, acked, minimum);
    require_count({name, ": link 1 ack latencies judged during the stall"}, link_latency_samples[1] - samples_at, minimum);
    require_count({name, ": link 1 PPDUs with a header after their last word during the stall"}, answered, acked);
    check(worst <= latency_limit + 0.001,
          $sformatf("%s: link 1 ack latency %0.3f ns during the stall, limit %0.3f ns", name, worst, latency_limit));

    phase({name, ": tready at 1 again, the hole filled, every other-TID MPDU of link 0 leaves"});
    axi_mode = READY_ALWAYS;
    pool_hold[0] = 0;
    p = send_sns(1, '{w}, 60, 8);
    p.jobs[0].port = dec0_only ? 0 : rand_range(0, 1);
    checkpoint({name, ": after the stall"});
    foreach (other[i])
      foreach (other[i].copies[c])
        if (other[i].copies[c].released)
          other_released++;
    note($sformatf("%s: %0d of %0d other-TID MPDUs of link 0 released", name, other_released, other_sent));
    $display("FIGURE %s_other_released %0d", name, other_released);
    check(other_released == other_sent,
          $sformatf("%s: %0d of %0d other-TID MPDUs of link 0 never released", name, other_sent - other_released, other_sent));
    latency_waived_links = 4'h0;
  endtask

  task automatic test_hol_record();
    hol_stall("hol_record", 0);
  endtask

  task automatic test_hol_credit();
    hol_stall("hol_credit", 1);
  endtask

  // Worst ack latency and number judged over a set of links
  function automatic real links_worst(bit [3:0] links);
    real worst = 0.0;
    for (int l = 0; l < 4; l++)
      if (links[l] && link_worst_latency[l] > worst)
        worst = link_worst_latency[l];
    return worst;
  endfunction

  function automatic int links_samples(bit [3:0] links);
    int count = 0;
    for (int l = 0; l < 4; l++)
      if (links[l])
        count += link_latency_samples[l];
    return count;
  endfunction

  // Let a burst of traffic drain, then drop the PPDU ends that merged
  // bitmaps answered. The ack latency of a PPDU that ends while its link
  // sends a bitmap is not judged, and its end would keep the link's later
  // PPDUs from being judged.
  task automatic end_burst(string what);
    wait_quiet(what, 20000, 0, 1, 60);
    for (int l = 0; l < 4; l++)
      forget_merged(l);
  endtask

  // A link's jobs move to the other port at every job boundary
  task automatic test_port_move();
    int needed = 60;
    int burst = 6;
    int burst_bytes = 12288;
    int bytes;
    int most = 800;
    int sent = 0;
    int job_count = 0;
    int samples_at;
    real worst;
    Ppdu p;

    phase("port_move: reset values and setup");
    start(3);
    det_mode = 1;
    win_from_sends = 0;
    win_span = 0;
    sn_lead = 0;
    pool_rate = 100;
    switch_pct = 0;
    for (int q = 0; q < 2; q++)
      for (int l = 0; l < 4; l++)
        check(credit[q][l] == LINK_CREDITS,
              $sformatf("port_move: pool holds %0d credits of link %0d on dec%0d at the start, expected %0d", credit[q][l], l, q,
                        LINK_CREDITS));

    // Jobs of 3 to 8 words at most split a PPDU into jobs of 2 to 8 words
    phase($sformatf("port_move: link 0 alone, bursts of %0d PPDUs of one MPDU of 100 to 1,020 bytes until %0d are judged, jobs of 2 to 8 words, job k on dec(k mod 2)",
                    burst, needed));
    win_lo = model.ws;
    next_abs = model.ws;
    samples_at = link_latency_samples[0];
    link_worst_latency[0] = 0.0;
    worst_word_wait = 0.0;
    wait_track = 1;
    while (link_latency_samples[0] - samples_at < needed && sent < most && !phase_broken) begin
      for (int i = 0; i < burst; i++) begin
        p = send_sns(0, '{next_abs}, rand_range(100, 1020), rand_range(3, 8));
        sent++;
        next_abs++;
        foreach (p.jobs[j]) begin
          p.jobs[j].port = job_count % 2;
          job_count++;
        end
      end
      end_burst("port_move: one link");
    end
    wait_track = 0;
    for (int q = 0; q < 2; q++)
      for (int l = 0; l < 4; l++)
        check(word_arrival[q][l].items.size() == 0,
              $sformatf("port_move: %0d words of link %0d on dec%0d without a credit back after the drain",
                        word_arrival[q][l].items.size(), l, q));
    note($sformatf("port_move: one link, %0d PPDUs, %0d ack latencies judged, worst %0.3f ns, limit %0.3f ns; longest from a word's arrival to a credit back %0.1f cycles",
                   sent, link_latency_samples[0] - samples_at, link_worst_latency[0], latency_limit, worst_word_wait / core_period));
    $display("FIGURE port_move_one_link_latency_ns %0.3f", link_worst_latency[0]);
    $display("FIGURE port_move_word_wait_cycles %0.1f", worst_word_wait / core_period);
    require_count("port_move: ack latencies judged with one link", link_latency_samples[0] - samples_at, needed);
    check(link_worst_latency[0] <= latency_limit + 0.001,
          $sformatf("port_move: ack latency %0.3f ns with one link moving between the ports, limit %0.3f ns", link_worst_latency[0],
                    latency_limit));
    checkpoint("port_move: one link");

    // Bursts of 12 KiB leave the store room for every MPDU that waits for an earlier SN
    phase($sformatf("port_move: bursts of %0d bytes in rounds of PPDUs on one to four links until %0d are judged, each job on a random port",
                    burst_bytes, 2 * needed));
    win_lo = model.ws;
    next_abs = model.ws;
    sent = 0;
    samples_at = links_samples(4'hF);
    link_worst_latency = '{0.0, 0.0, 0.0, 0.0};
    while (links_samples(4'hF) - samples_at < 2 * needed && sent < most && !phase_broken) begin
      bytes = 0;
      while (bytes < burst_bytes) begin
        int count = rand_range(1, 4);
        int first = rand_range(0, 3);
        for (int k = 0; k < count; k++) begin
          int length = rand_range(100, 1020);
          p = send_sns((first + k) % 4, '{next_abs}, length, rand_range(3, 8));
          bytes += length;
          next_abs++;
          sent++;
          foreach (p.jobs[j])
            p.jobs[j].port = rand_range(0, 1);
        end
      end
      end_burst("port_move: several links");
    end
    worst = links_worst(4'hF);
    note($sformatf("port_move: several links, %0d PPDUs, %0d ack latencies judged, worst %0.3f ns", sent, links_samples(4'hF) - samples_at,
                   worst));
    $display("FIGURE port_move_links_latency_ns %0.3f", worst);
    require_count("port_move: ack latencies judged with several links", links_samples(4'hF) - samples_at, 2 * needed);
    check(worst <= latency_limit + 0.001,
          $sformatf("port_move: ack latency %0.3f ns with one to four links on random ports, limit %0.3f ns", worst, latency_limit));
    checkpoint("port_move: several links");
  endtask

  // PPDUs that port_fill sent
  Ppdu fill_sent [$];

  // A PPDU of eight 30-byte other-TID MPDUs of link l in one-word jobs, each
  // kept in the pool until the test lets it go
  function automatic void send_fill(int l, int p);
    Elem elems [$];
    Ppdu pp;
    for (int i = 0; i < 8; i++)
      elems.push_back(mpdu_elem(rand_range(0, 4095), (model.tid + rand_range(1, 15)) % 16, 30));
    pp = send(l, elems, 1);
    foreach (pp.jobs[j]) begin
      pp.jobs[j].port = p;
      pp.jobs[j].pool_hold = 1;
    end
    fill_sent.push_back(pp);
  endfunction

  function automatic void feed_fill(int l, int p);
    if (open_ppdu[l].items.size() < 2 && phy_q[l].items.size() == 0)
      send_fill(l, p);
  endfunction

  // Let the next job of link l go to port p once the pool has it
  function automatic bit let_word(int l, int p);
    Job job;
    if (pool_q[l].items.size() == 0)
      return 0;
    job = pool_q[l].items[0];
    if (!(job.accepted_type[T_FFT] && job.accepted_type[T_EQ] && job.accepted_type[T_LDPC]) || !job.pool_hold)
      return 0;
    job.port = p;
    job.pool_hold = 0;
    return 1;
  endfunction

  // Send link l one word at a time on port p, each once the previous one has
  // its credit back, until a word's credit stays out. That word is then the
  // link's only word in the buffers.
  task automatic hold_one_word(int l, int p, int hold_quiet, int hold_limit);
    int quiet = 0;
    int sent = 0;
    for (int c = 0; c < hold_limit && quiet < hold_quiet && !phase_broken; c++) begin
      feed_fill(l, p);
      if (credit[p][l] == LINK_CREDITS && let_word(l, p))
        sent++;
      cycles(1);
      quiet = credit[p][l] < LINK_CREDITS ? quiet + 1 : 0;
    end
    note($sformatf("port_fill: link %0d sent %0d words on dec%0d, the last one's credit out for %0d cycles, %s", l, sent, p,
                   quiet, credit_text()));
    if (quiet < hold_quiet || credit[p][l] != LINK_CREDITS - 1)
      broken($sformatf("port_fill: link %0d not held on dec%0d with one word within %0d cycles (%s)", l, p, hold_limit,
                       credit_text()));
  endtask

  // Send the next word of link l on port p and see it taken
  task automatic place_word(int l, int p);
    int credits = credit[p][l];
    feed_fill(l, p);
    for (int c = 0; c < 400 && !let_word(l, p); c++) begin
      cycles(1);
      feed_fill(l, p);
    end
    for (int c = 0; c < 400 && credit[p][l] == credits; c++)
      cycles(1);
    cycles(2);
    if (credit[p][l] != credits - 1)
      broken($sformatf("port_fill: no word of link %0d taken on dec%0d (%s)", l, p, credit_text()));
  endtask

  // Every link is held with one word, and their next words go to the
  // buffers one at a time in a fixed order until dec1 holds twelve. The
  // fourth and the last word stored in dec1 are link 3's and both wait for
  // its one word in dec0, and link 1's word in dec0 waits for two of its
  // three in dec1. Once tready is 1, every word must leave in its link's
  // order and give its credit back before the pool sends another.
  task automatic test_port_fill();
    int hold_quiet = 64;
    int hold_limit = 6000;
    int drain_limit = 3000;
    int drained_at = -1;
    int other_sent = 0;
    int other_released = 0;
    int fill_link [$] = '{3, 3, 0, 0, 0, 1, 0, 0, 2, 2, 2, 1, 1, 2, 2, 3};
    int fill_port [$] = '{0, 1, 1, 1, 1, 1, 0, 0, 0, 0, 0, 0, 1, 1, 1, 1};
    int dec0_left [4] = '{0, 2, 0, 2};
    bit all_back;

    phase("port_fill: reset values and setup");
    start(6);
    det_mode = 1;
    win_from_sends = 0;
    win_span = 0;
    sn_lead = 0;
    pool_rate = 100;
    switch_pct = 0;
    fill_sent.delete();

    phase("port_fill: tready 0, links 0 to 3 held in turn with one word each, link 0 on dec0 and links 1 to 3 on dec1");
    axi_mode = READY_HOLD;
    latency_waived = 1;
    cycles(4);
    hold_one_word(0, 0, hold_quiet, hold_limit);
    hold_one_word(1, 1, hold_quiet, hold_limit);
    hold_one_word(2, 1, hold_quiet, hold_limit);
    hold_one_word(3, 1, hold_quiet, hold_limit);

    phase("port_fill: the held links' next words sent one at a time until dec1 holds twelve");
    foreach (fill_link[i])
      if (!phase_broken)
        place_word(fill_link[i], fill_port[i]);
    cycles(20);
    for (int l = 0; l < 4; l++)
      check(credit[0][l] == dec0_left[l] && credit[1][l] == 0,
            $sformatf("port_fill: link %0d holds %0d credits of dec0 and %0d of dec1 with the buffers filled, expected %0d and 0",
                      l, credit[0][l], credit[1][l], dec0_left[l]));

    phase("port_fill: tready at 1, every held word leaves and gives its credit back before another word is sent");
    axi_mode = READY_ALWAYS;
    for (int c = 1; c <= drain_limit && drained_at < 0; c++) begin
      cycles(1);
      all_back = 1;
      for (int p = 0; p < 2; p++)
        for (int l = 0; l < 4; l++)
          if (credit[p][l] != LINK_CREDITS)
            all_back = 0;
      if (all_back)
        drained_at = c;
    end
    if (drained_at >= 0)
      note($sformatf("port_fill: every credit back %0d cycles after tready rose", drained_at));
    check(drained_at >= 0,
          $sformatf("port_fill: credits still out %0d cycles after tready rose with no word sent since (%s)", drain_limit,
                    credit_text()));

    phase("port_fill: the links' remaining words sent, every MPDU leaves");
    foreach (fill_sent[i])
      foreach (fill_sent[i].jobs[j])
        fill_sent[i].jobs[j].pool_hold = 0;
    checkpoint("port_fill: after the fill");
    latency_waived = 0;
    foreach (fill_sent[i]) begin
      other_sent += fill_sent[i].copies.size();
      foreach (fill_sent[i].copies[c])
        if (fill_sent[i].copies[c].released)
          other_released++;
    end
    note($sformatf("port_fill: %0d of %0d other-TID MPDUs released", other_released, other_sent));
    check(other_released == other_sent,
          $sformatf("port_fill: %0d of %0d other-TID MPDUs never released", other_sent - other_released, other_sent));
  endtask

  // Register handshake watch of reg_cut: no acknowledge while reg_req is low
  bit ack_watch = 0;

  always @(posedge reg_ack)
    if (ack_watch)
      check(reg_req, $sformatf("register port: reg_ack rises while reg_req is low (address 0x%04h)", reg_addr));

  // Let a slow master look at reg_ack at every core_clk cycle that is a
  // multiple of 8, until a look sees level or 200 cycles have passed
  task automatic slow_look(bit level, output bit seen, output int waited, output bit [31:0] data);
    seen = 0;
    waited = 0;
    data = 0;
    while (!seen && waited < 200) begin
      @(negedge core_clk);
      waited++;
      if (cyc % 8 == 0 && reg_ack == level) begin
        seen = 1;
        data = reg_rdata;
      end
    end
  endtask

  // A SCRATCH read of the slow master, which raises reg_req offset cycles
  // after one of its looks, met by a core reset k cycles after reg_req rises
  task automatic cut_timing(int k, int low, int offset, output bit hung, output int ack_cycles);
    string what = $sformatf("reg_cut (k %0d, reset %0d cycles, offset %0d)", k, low, offset);
    bit seen;
    bit reset_done = 0;
    bit [31:0] value;
    int waited;

    do
      @(negedge core_clk);
    while (cyc % 8 != 0);
    repeat (offset) @(negedge core_clk);
    #0.13;
    reg_write = 0;
    reg_addr = R_SCRATCH;
    reg_wdata = 0;
    reg_req = 1;
    fork
      begin
        core_reset_pulse(k, low);
        reset_done = 1;
      end
    join_none

    // finish the SCRATCH read as the master sees it
    slow_look(1, seen, waited, value);
    hung = !seen;
    ack_cycles = waited;
    check(seen, {what, ": the master saw no acknowledge within 200 cycles of reg_req rising"});
    check(!seen || value == 0, $sformatf("%s: SCRATCH reads 0x%08h, expected 0", what, value));
    #0.21;
    reg_req = 0;
    slow_look(0, seen, waited, value);
    check(seen, {what, ": reg_ack still 1 200 cycles after reg_req fell"});

    // read ID
    #0.13;
    reg_addr = R_ID;
    reg_req = 1;
    slow_look(1, seen, waited, value);
    check(seen, {what, ": the master saw no acknowledge of the ID read within 200 cycles"});
    check(!seen || value == ID_VALUE, $sformatf("%s: ID reads 0x%08h, expected 0x%08h", what, value, ID_VALUE));
    #0.21;
    reg_req = 0;
    slow_look(0, seen, waited, value);
    check(seen, {what, ": reg_ack still 1 200 cycles after the ID read's reg_req fell"});
    wait (reset_done);
    cycles(12);
    check(!reg_ack, $sformatf("%s: reg_ack high with no request", what));
  endtask

  // Register reads of a master that looks at reg_ack once every 8 cycles,
  // cut by core resets, 192 timings
  task automatic test_reg_cut();
    int timings = 0;
    int faulty = 0;
    int hung_count = 0;
    int longest = 0;
    bit hung;
    int ack_cycles;
    phase("reg_cut: reset values and setup");
    start(0);
    wait (!reg_lock);
    reg_lock = 1;
    ack_watch = 1;
    for (int k = 1; k <= 6; k++) begin
      int hung_before = hung_count;
      phase($sformatf("reg_cut: SCRATCH read, core reset %0d cycles after reg_req rises, 3 to 6 cycles long, master looks 1 to 8 cycles after reg_req rises",
                      k));
      for (int low = 3; low <= 6; low++)
        for (int offset = 0; offset < 8; offset++) begin
          int errors_before = errors;
          cut_timing(k, low, offset, hung, ack_cycles);
          timings++;
          if (errors > errors_before)
            faulty++;
          if (hung)
            hung_count++;
          else if (ack_cycles > longest)
            longest = ack_cycles;
        end
      note($sformatf("reg_cut: %0d of 32 timings with the reset %0d cycles after reg_req rises saw no acknowledge", hung_count - hung_before,
                     k));
    end
    ack_watch = 0;
    reg_lock = 0;
    note($sformatf("reg_cut: %0d of %0d timings broke the handshake or the ID read, %0d with no acknowledge seen; longest access seen %0d cycles",
                   faulty, timings, hung_count, longest));
    $display("FIGURE reg_cut_faulty_timings %0d", faulty);
    $display("FIGURE reg_cut_longest_access_cycles %0d", longest);
    check(timings == 192, $sformatf("reg_cut: %0d timings run, expected 192", timings));

    phase("reg_cut: traffic after the resets");
    set_tid(2);
    set_timeout(0);
    win_lo = model.ws;
    for (int l = 0; l < 4; l++)
      void'(send_sns(l, '{model.ws + l}, 80));
    checkpoint("after the register resets");
  endtask

  // Cycles that the release walk needs from SN from to SN to, passing one SN
  // per cycle or an aligned group of eight empty SNs per cycle
  function automatic int walk_cycles(int from, int to);
    int count = 0;
    int sn = from;
    while (sn < to) begin
      if (sn % 8 == 0 && sn + 8 <= to)
        sn += 8;
      else
        sn++;
      count++;
    end
    return count;
  endfunction

  // Time at which the packet of an absolute SN was taken, or -1
  function automatic real release_time(int abs_sn);
    for (int i = model.release_abs.size() - 1; i >= 0; i--)
      if (model.release_abs[i] == abs_sn)
        return model.release_times[i];
    return -1.0;
  endfunction

  // A hole skip moves the window to the next stored SN, almost 1,024 SNs on
  task automatic test_hole_skip();
    int timeout = 50;
    // Allow twice the 29 cycles that an MPDU at the window start takes from
    // its last word to its last beat, for the record's way to the top and
    // the released SN's way to the stream
    int allowance = 60;
    // A negative entry asks for the next target whose SN modulo 1,024 is its
    // magnitude, so that the skip's search meets a stored SN in a chosen row
    // group (444 in group 55, off its start, and 568 at the start of group 71)
    int gaps [$] = '{1000, 1000, 997, 1015, 1009, 1022, -444, -568};
    int gap;
    int judged = 0;
    int worst = 0;
    int w;
    int target;
    int limit;
    int taken;
    real t_end;
    real t_out;
    Ppdu p;

    phase("hole_skip: reset values and setup");
    start(6);
    set_timeout(timeout);
    det_mode = 1;
    win_from_sends = 0;
    win_span = 0;
    sn_lead = 0;

    foreach (gaps[i]) begin
      w = model.ws;
      gap = gaps[i];
      if (gap < 0) begin
        gap = (-gap - w % 1024 + 1024) % 1024;
        if (gap < 8)
          gap += 8;
      end
      target = w + gap;
      win_lo = w;

      // The timeout runs from the record's arrival at the top, the window
      // moves once, and the release walk then passes every SN from w to
      // target at one SN or one aligned group of eight empty SNs per cycle
      limit = timeout + 3 + walk_cycles(w, target) + allowance;
      phase($sformatf("hole_skip: SNs %0d to %0d never sent, SN %0d on link %0d, REORDER_TIMEOUT %0d, limit %0d cycles",
                      w, target - 1, target, i % 4, timeout, limit));
      p = send_sns(i % 4, '{target}, 60);
      wait_delivered(p, "hole_skip", 2000);
      t_end = p.t_end;
      while (!p.copies[0].released && $realtime < t_end + 3000.0 * core_period && !phase_broken)
        cycles(1);
      t_out = release_time(target);
      check(t_out >= 0.0, $sformatf("hole_skip: SN %0d not released within 3,000 cycles of its PPDU's last word", target));
      if (t_out >= 0.0) begin
        taken = int'((t_out - t_end) / core_period);
        judged++;
        if (taken > worst)
          worst = taken;
        note($sformatf("hole_skip: SN %0d left %0d cycles after its PPDU's last word, walk of %0d cycles, limit %0d", target, taken,
                       walk_cycles(w, target), limit));
        check(taken <= limit,
              $sformatf("hole_skip: SN %0d left %0d cycles after its PPDU's last word, limit %0d (timeout %0d, walk from %0d of %0d cycles)",
                        target, taken, limit, timeout, w, walk_cycles(w, target)));
        check(taken >= timeout,
              $sformatf("hole_skip: SN %0d left %0d cycles after its PPDU's last word, before REORDER_TIMEOUT %0d", target, taken, timeout));
      end
      model.skip_hole();
      checkpoint($sformatf("hole skip to %0d", target));
    end
    $display("FIGURE hole_skip_cycles %0d", worst);
    require_count("hole_skip: hole skips judged", judged, gaps.size());

    phase("hole_skip: an MPDU at the window start");
    w = model.ws;
    win_lo = w;
    p = send_sns(0, '{w}, 60);
    wait_delivered(p, "hole_skip", 2000);
    wait_releases("hole_skip: MPDU at the window start", 2000);
    t_out = release_time(w);
    note($sformatf("hole_skip: SN %0d at the window start left %0d cycles after its PPDU's last word", w,
                   int'((t_out - p.t_end) / core_period)));
    checkpoint("hole_skip: in order");
  endtask

  // Words that find no free page must not delay the ack of any link
  task automatic test_nopage_bank();
    int after_full = 60;
    int most = 400;
    int sent = 0;
    int full_at = -1;
    int samples_at = 0;
    int link = 0;
    int w;
    int sn;
    longint next_at;
    real worst;
    bit [31:0] pages;
    bit [31:0] unstored;
    Elem elems [$];
    Ppdu p;

    phase("nopage_bank: reset values and setup");
    start(4);
    det_mode = 0;
    require_enable = 0;
    win_from_sends = 0;
    win_span = 2047;
    sn_lead = 0;
    pool_rate = 100;
    hole_skips_known = 0;
    unstored_known = 0;

    phase("nopage_bank: tready 0, the window start never sent, the links in turn get two MPDUs of 200 to 900 bytes every 60 to 120 cycles");
    axi_mode = READY_HOLD;
    cycles(4);
    w = model.ws;
    win_lo = w;
    sn = w + 1;
    while (sent < most && (full_at < 0 || sent < full_at + after_full) && !phase_broken) begin
      elems.delete();
      elems.push_back(good(sn, rand_range(200, 900)));
      elems.push_back(good(sn + 1, rand_range(200, 900)));
      p = send(link, elems, 8);
      foreach (p.jobs[j])
        p.jobs[j].port = rand_range(0, 1);
      sn += 2;
      link = (link + 1) % 4;
      sent++;
      next_at = cyc + rand_range(60, 120);
      if (full_at < 0) begin
        reg_read32(R_FREE_PAGES, pages);
        reg_read32(R_UNSTORED, unstored);
        if (pages[7:0] == 0 && unstored > 0) begin
          full_at = sent;
          samples_at = links_samples(4'hF);
          link_worst_latency = '{0.0, 0.0, 0.0, 0.0};
          note($sformatf("nopage_bank: FREE_PAGES 0 and UNSTORED_WORDS %0d after %0d PPDUs", unstored, sent));
        end
      end
      while (cyc < next_at)
        cycles(1);
    end
    cycles(300);
    worst = links_worst(4'hF);
    note($sformatf("nopage_bank: %0d PPDUs sent, worst ack latency %0.3f ns over %0d judged since the store was full",
                   sent, worst, links_samples(4'hF) - samples_at));
    $display("FIGURE nopage_bank_latency_ns %0.3f", worst);
    check(full_at >= 0, $sformatf("nopage_bank: the store did not fill within %0d PPDUs", most));
    require_count("nopage_bank: ack latencies judged with the store full", links_samples(4'hF) - samples_at, 40);
    check(worst <= latency_limit + 0.001,
          $sformatf("nopage_bank: ack latency %0.3f ns with the store full, limit %0.3f ns", worst, latency_limit));

    phase("nopage_bank: tready at 1 again, the store drains");
    axi_mode = READY_ALWAYS;
    checkpoint("nopage_bank: after the full store", 0, 0);
  endtask

  // Words of the PPDU at the head of link l's pool queue still to be sent,
  // or -1 while the pool has no job of that link
  function automatic int ppdu_words_left(int l);
    Job job;
    if (pool_q[l].items.size() == 0)
      return -1;
    job = pool_q[l].items[0];
    return job.ppdu.words.size() - job.first_word - job.issued;
  endfunction

  // A PPDU of twelve 30-byte other-TID MPDUs of link l on dec0, jobs of four
  // words. The shortest MPDUs leave the release engine fastest, so the
  // links that such records hold are released within a few cycles.
  function automatic Ppdu send_other_least(int l);
    Elem elems [$];
    Ppdu p;
    for (int i = 0; i < 12; i++)
      elems.push_back(mpdu_elem(rand_range(0, 4095), (model.tid + rand_range(1, 15)) % 16, 30));
    p = send(l, elems, 4);
    foreach (p.jobs[j])
      p.jobs[j].port = 0;
    return p;
  endfunction

  Ppdu stream_sent [$];
  Ppdu held_sent [$];
  int stream_sn = 0;
  int stream_shift = 0;

  // Keep three PPDUs of link 3 open on dec0, each of four agreement MPDUs
  // and 976 bytes. The shift moves the end of the third MPDU, and so the
  // time of its record, against the end of the PPDU.
  function automatic void feed_stream();
    Elem elems [$];
    Ppdu p;
    if (open_ppdu[3].items.size() >= 3)
      return;
    elems.push_back(good(stream_sn, 240));
    elems.push_back(good(stream_sn + 1, 240));
    elems.push_back(good(stream_sn + 2, 240 + stream_shift));
    elems.push_back(good(stream_sn + 3, 240 - stream_shift));
    p = send(3, elems, 16);
    foreach (p.jobs[j])
      p.jobs[j].port = 0;
    stream_sn += 4;
    stream_sent.push_back(p);
  endfunction

  // Links 0 to 2 are held on dec0 with their entries full while link 3
  // streams on dec0, and the MAC then releases all three at once. Link 3's
  // PPDU end meets the release at a different point in each case: the first
  // third of the cases step it through the whole PPDU, the others aim it at
  // the cycle in which the last case saw link 3's credits stop after the
  // release. +hol_release_cases=N shortens the run from its 46 cases, and
  // the sweep then takes longer steps.
  // Send link 3's missing SN on dec0, check that every MPDU leaves and
  // that the held links dropped no record
  task automatic fill_hole(string what, int sn, int length, longint dropped_at);
    Ppdu p;
    p = send_sns(3, '{sn}, length, 16);
    p.jobs[0].port = 0;
    checkpoint(what);
    latency_waived_links = 4'h0;
    model.other_may_drop = 0;
    check(model.exp_dropped == dropped_at, $sformatf("%s, %0d records dropped", what, model.exp_dropped - dropped_at));
  endtask

  // Count the other-TID MPDUs that the held links sent and that left
  function automatic void count_held_released(output int sent, output int released);
    sent = 0;
    released = 0;
    foreach (held_sent[i]) begin
      sent += held_sent[i].copies.size();
      foreach (held_sent[i].copies[c])
        if (held_sent[i].copies[c].released)
          released++;
    end
  endfunction

  task automatic test_hol_release();
    int cases = 46;
    int sweep_cases;
    int hold_quiet = 64;
    int hold_limit = 8000;
    int after_cycles = 200;
    // A word of a ready link leaves its port buffer within a few cycles, so
    // a link that gets no credit of a port back for 100 cycles is held there
    int silence_limit = 100;
    int silent [4];
    int worst_silent = 0;
    longint returns_at [4];
    bit [3:0] held;
    int lead;
    int length;
    int first;
    int answered;
    int judged = 0;
    int near_release = 0;
    int other_sent = 0;
    int other_released = 0;
    int dropped_at;
    int worst_lead = -1;
    int stop_at;
    int stop_seen = -1;
    int w;
    real t_ready;
    real ppdu_worst;
    real worst = 0.0;
    Ppdu p;
    Ppdu case_stream [$];

    void'($value$plusargs("hol_release_cases=%d", cases));
    if (cases < 2)
      cases = 2;
    sweep_cases = (cases + 2) / 3;
    if (sweep_cases > 16)
      sweep_cases = 16;

    phase($sformatf("hol_release: reset values and setup, %0d cases, the first %0d of them a sweep", cases, sweep_cases));
    start(5);
    det_mode = 1;
    win_from_sends = 0;
    win_span = 0;
    sn_lead = 0;
    pool_rate = 100;
    switch_pct = 0;
    lport = '{0, 0, 0, 0};
    stream_sent.delete();
    held_sent.delete();

    for (int k = 0; k < cases && !phase_broken; k++) begin
      phase($sformatf("hol_release: case %0d, tready 0, links 0 to 2 send other-TID MPDUs on dec0 until all three are held, link 3 streams behind a hole",
                      k));
      axi_mode = READY_HOLD;
      model.other_may_drop = 1;
      latency_waived_links = 4'h7;
      cycles(4);
      w = model.ws;
      win_lo = w;
      stream_sn = w + 1;
      stream_shift = 16 * (k / 2 % 7);
      dropped_at = model.exp_dropped;
      first = stream_sent.size();
      clear_fewest();
      silent = '{0, 0, 0, 0};
      returns_at[0] = credit_returns[0][0];
      returns_at[1] = credit_returns[0][1];
      returns_at[2] = credit_returns[0][2];
      returns_at[3] = credit_returns[0][3];
      held = 4'h0;

      // hold links 0 to 2
      for (int c = 0; c < hold_limit && held != 4'h7; c++) begin
        for (int l = 0; l < 3; l++)
          if (!held[l] && phy_q[l].items.size() < 4 && open_ppdu[l].items.size() < 3)
            held_sent.push_back(send_other_least(l));
        feed_stream();
        cycles(1);
        for (int l = 0; l < 4; l++) begin
          if (credit_returns[0][l] != returns_at[l] || credit[0][l] == LINK_CREDITS)
            silent[l] = 0;
          else
            silent[l]++;
          returns_at[l] = credit_returns[0][l];
          if (l < 3)
            held[l] = silent[l] >= hold_quiet && credit[0][l] == 0;
        end
        if (silent[3] > worst_silent)
          worst_silent = silent[3];
      end
      for (int l = 0; l < 3; l++)
        check(held[l] && link_out_of_credits(l) && most_entries(0, l) == LINK_CREDITS,
              $sformatf("hol_release: case %0d, link %0d not held on dec0 with its %0d entries after %0d cycles (%s, at most %0d of its words in the buffer)",
                        k, l, LINK_CREDITS, hold_limit, credit_text(), most_entries(0, l)));
      if (held != 4'h7) begin
        broken($sformatf("hol_release: case %0d, links 0 to 2 not held together", k));
        break;
      end
      pool_hold = 4'h7;

      // Release when link 3 has lead words of its PPDU still to send
      length = stream_sent[stream_sent.size() - 1].words.size();
      if (k < sweep_cases || stop_seen < 0)
        lead = 1 + ((length + sweep_cases - 1) / sweep_cases * k + seed) % length;
      else
        lead = stop_seen - 1 + k % 2;
      if (lead < 1)
        lead = 1;
      if (lead > length)
        lead = length;
      for (int c = 0; c < 4 * length && ppdu_words_left(3) != lead; c++) begin
        feed_stream();
        cycles(1);
      end
      check(ppdu_words_left(3) == lead,
            $sformatf("hol_release: case %0d, link 3 never had %0d words of its PPDU left to send", k, lead));
      note($sformatf("hol_release: case %0d, tready to 1 with %0d words of link 3's PPDU still to send, %s", k, lead,
                     credit_text()));
      axi_mode = READY_ALWAYS;
      t_ready = $realtime;
      stop_at = -1;
      for (int c = 1; c <= after_cycles; c++) begin
        feed_stream();
        cycles(1);
        if (credit_returns[0][3] != returns_at[3] || credit[0][3] == LINK_CREDITS) begin
          silent[3] = 0;
        end else begin
          silent[3]++;
          if (stop_at < 0)
            stop_at = c;
        end
        returns_at[3] = credit_returns[0][3];
        if (silent[3] > worst_silent)
          worst_silent = silent[3];
      end

      // Let link 3's last PPDUs finish and their bitmaps come
      for (int c = 0; c < 2000 && open_ppdu[3].items.size() > 0; c++)
        cycles(1);
      check(open_ppdu[3].items.size() == 0,
            $sformatf("hol_release: case %0d, %0d PPDUs of link 3 not taken within 2,000 cycles", k, open_ppdu[3].items.size()));
      cycles(100);
      case_stream.delete();
      for (int i = first; i < stream_sent.size(); i++) begin
        case_stream.push_back(stream_sent[i]);
        if (stream_sent[i].t_end >= t_ready - 4.0 * core_period && stream_sent[i].t_end < t_ready + 120.0 * core_period)
          near_release++;
      end
      ppdu_worst = ppdu_ack_worst($sformatf("hol_release: case %0d, link 3", k), case_stream, answered);
      judged += answered;
      if (stop_at > 0)
        stop_seen = stop_at;
      note($sformatf("hol_release: case %0d, link 3's credits first stopped %0d cycles after tready rose; %0d of %0d PPDUs of link 3 acknowledged, worst ack latency %0.3f ns, limit %0.3f ns",
                     k, stop_at, answered, case_stream.size(), ppdu_worst, latency_limit));
      require_count($sformatf("hol_release: case %0d, PPDUs of link 3 acknowledged", k), answered, case_stream.size());
      if (ppdu_worst > worst) begin
        worst = ppdu_worst;
        worst_lead = lead;
      end

      phase($sformatf("hol_release: case %0d, the hole filled, every MPDU leaves", k));
      pool_hold = 4'h0;

      // Fill the hole with 4 to 11 words, which moves link 3's page position for the next case
      fill_hole($sformatf("hol_release: case %0d", k), w, 60 + 16 * (k % 8), dropped_at);
    end

    count_held_released(other_sent, other_released);
    note($sformatf("hol_release: %0d PPDUs of link 3 judged, %0d of them ending from 4 cycles before to 120 after tready rose, worst ack latency %0.3f ns with %0d words left at the release",
                   judged, near_release, worst, worst_lead));
    note($sformatf("hol_release: %0d of %0d other-TID MPDUs of links 0 to 2 released, longest credit silence of link 3 %0d cycles",
                   other_released, other_sent, worst_silent));
    $display("FIGURE hol_release_latency_ns %0.3f", worst);
    check(other_released == other_sent,
          $sformatf("hol_release: %0d of %0d other-TID MPDUs of links 0 to 2 never released", other_sent - other_released,
                    other_sent));
    check(worst_silent <= silence_limit,
          $sformatf("hol_release: dec0 returned no credit of link 3 for %0d cycles with its words in the buffer, limit %0d",
                    worst_silent, silence_limit));
    require_count("hol_release: PPDUs of link 3 acknowledged", judged, 5 * cases);
    require_count("hol_release: PPDUs of link 3 ending around the release", near_release, cases);
    check(worst <= latency_limit + 0.001,
          $sformatf("hol_release: link 3 ack latency %0.3f ns around the release of links 0 to 2, limit %0.3f ns", worst,
                    latency_limit));
  endtask

  // A PPDU of sixteen 30-byte agreement MPDUs of link 3 on dec0, from the
  // next stream SN on. Records come every two or three words, so link 3's
  // partition takes fewer words than arrive and they queue in the entries
  // that the held links leave free instead of passing straight to the head.
  function automatic void feed_three();
    Elem elems [$];
    Ppdu p;
    if (open_ppdu[3].items.size() >= 3)
      return;
    for (int i = 0; i < 16; i++)
      elems.push_back(good(stream_sn + i, 30));
    p = send(3, elems, 16);
    foreach (p.jobs[j])
      p.jobs[j].port = 0;
    stream_sn += 16;
    stream_sent.push_back(p);
  endfunction

  // Links 0 to 2 stay held on dec0 together, each with its three entries,
  // while link 3 streams agreement PPDUs on dec0 through the three entries
  // left. The holds end only after link 3's traffic has stopped and every
  // one of its PPDUs is acknowledged.
  task automatic test_hol_three();
    int rounds = 3;
    int hold_quiet = 64;
    int hold_limit = 8000;
    int stream_cycles = 480;
    int drain_limit = 2000;
    // A word of a ready link leaves its port buffer within a few cycles, so
    // a link that gets no credit of a port back for 100 cycles is held there
    int silence_limit = 100;
    int silent [4];
    int worst_silent = 0;
    longint returns_at [4];
    longint held_returns [3];
    longint words_taken = 0;
    longint hold_cycles = 0;
    bit [3:0] held;
    int first;
    int w;
    int answered;
    int ended;
    int judged = 0;
    int ended_in_hold = 0;
    int other_sent = 0;
    int other_released = 0;
    int dropped_at;
    real t_hold;
    real t_release;
    real ppdu_worst;
    real worst = 0.0;
    Ppdu p;
    Ppdu round_stream [$];

    phase("hol_three: reset values and setup");
    start(5);
    det_mode = 1;
    win_from_sends = 0;
    win_span = 0;
    sn_lead = 0;
    pool_rate = 100;
    switch_pct = 0;
    lport = '{0, 0, 0, 0};
    stream_sent.delete();
    held_sent.delete();

    for (int r = 0; r < rounds && !phase_broken; r++) begin
      phase($sformatf("hol_three: round %0d, tready 0, links 0 to 2 send other-TID MPDUs on dec0 until all three are held, link 3 streams behind a hole",
                      r));
      axi_mode = READY_HOLD;
      model.other_may_drop = 1;
      latency_waived_links = 4'h7;
      cycles(4);
      w = model.ws;
      win_lo = w;
      stream_sn = w + 1;
      dropped_at = model.exp_dropped;
      first = stream_sent.size();
      clear_fewest();
      silent = '{0, 0, 0, 0};
      for (int l = 0; l < 4; l++)
        returns_at[l] = credit_returns[0][l];
      held = 4'h0;

      // Hold links 0 to 2
      for (int c = 0; c < hold_limit && held != 4'h7; c++) begin
        for (int l = 0; l < 3; l++)
          if (!held[l] && phy_q[l].items.size() < 4 && open_ppdu[l].items.size() < 3)
            held_sent.push_back(send_other_least(l));
        feed_three();
        cycles(1);
        for (int l = 0; l < 4; l++) begin
          if (credit_returns[0][l] != returns_at[l] || credit[0][l] == LINK_CREDITS)
            silent[l] = 0;
          else
            silent[l]++;
          returns_at[l] = credit_returns[0][l];
          if (l < 3)
            held[l] = silent[l] >= hold_quiet && credit[0][l] == 0;
        end
        if (silent[3] > worst_silent)
          worst_silent = silent[3];
      end
      for (int l = 0; l < 3; l++)
        check(held[l] && link_out_of_credits(l) && most_entries(0, l) == LINK_CREDITS,
              $sformatf("hol_three: round %0d, link %0d not held on dec0 with its %0d entries after %0d cycles (%s, at most %0d of its words in the buffer)",
                        r, l, LINK_CREDITS, hold_limit, credit_text(), most_entries(0, l)));
      if (held != 4'h7) begin
        broken($sformatf("hol_three: round %0d, links 0 to 2 not held together", r));
        break;
      end
      pool_hold = 4'h7;
      t_hold = $realtime;
      for (int l = 0; l < 3; l++)
        held_returns[l] = credit_returns[0][l];

      // Stream link 3 while the three holds last
      phase($sformatf("hol_three: round %0d, links 0 to 2 held, link 3 streams for %0d cycles", r, stream_cycles));
      for (int c = 0; c < stream_cycles + drain_limit; c++) begin
        if (c < stream_cycles)
          feed_three();
        else if (open_ppdu[3].items.size() == 0)
          break;
        cycles(1);
        hold_cycles++;
        words_taken += credit_returns[0][3] - returns_at[3];
        if (credit_returns[0][3] != returns_at[3] || credit[0][3] == LINK_CREDITS)
          silent[3] = 0;
        else
          silent[3]++;
        returns_at[3] = credit_returns[0][3];
        if (silent[3] > worst_silent)
          worst_silent = silent[3];
      end
      check(open_ppdu[3].items.size() == 0,
            $sformatf("hol_three: round %0d, %0d PPDUs of link 3 not taken within %0d cycles of its last send", r,
                      open_ppdu[3].items.size(), drain_limit));

      // Let the last bitmaps of link 3 come
      cycles(100);
      for (int l = 0; l < 3; l++)
        check(credit_returns[0][l] == held_returns[l] && credit[0][l] == 0 && link_out_of_credits(l),
              $sformatf("hol_three: round %0d, link %0d not held through link 3's stream (%0d credits returned, %s)", r, l,
                        credit_returns[0][l] - held_returns[l], credit_text()));
      t_release = $realtime;
      round_stream.delete();
      ended = 0;
      for (int i = first; i < stream_sent.size(); i++) begin
        round_stream.push_back(stream_sent[i]);
        if (stream_sent[i].t_end >= t_hold && stream_sent[i].t_end < t_release)
          ended++;
      end
      ended_in_hold += ended;
      ppdu_worst = ppdu_ack_worst($sformatf("hol_three: round %0d, link 3", r), round_stream, answered);
      judged += answered;
      note($sformatf("hol_three: round %0d, %0d of %0d PPDUs of link 3 acknowledged, %0d of them ending during the hold, worst ack latency %0.3f ns, limit %0.3f ns",
                     r, answered, round_stream.size(), ended, ppdu_worst, latency_limit));
      require_count($sformatf("hol_three: round %0d, PPDUs of link 3 acknowledged", r), answered, round_stream.size());
      require_count($sformatf("hol_three: round %0d, PPDUs of link 3 ending during the hold", r), ended, 6);
      if (ppdu_worst > worst)
        worst = ppdu_worst;

      // Release the holds and fill the hole
      phase($sformatf("hol_three: round %0d, tready at 1 again, the hole filled, every MPDU leaves", r));
      axi_mode = READY_ALWAYS;
      pool_hold = 4'h0;
      p = send_sns(3, '{w}, 60 + 16 * r, 16);
      p.jobs[0].port = 0;
      checkpoint($sformatf("hol_three: round %0d", r));
      latency_waived_links = 4'h0;
      model.other_may_drop = 0;
      check(model.exp_dropped == dropped_at,
            $sformatf("hol_three: round %0d, %0d records dropped", r, model.exp_dropped - dropped_at));
    end

    // Judge the whole run
    foreach (held_sent[i]) begin
      other_sent += held_sent[i].copies.size();
      foreach (held_sent[i].copies[c])
        if (held_sent[i].copies[c].released)
          other_released++;
    end
    note($sformatf("hol_three: %0d PPDUs of link 3 judged, %0d ending during the holds, %0d words of link 3 taken in %0d cycles of the holds, worst ack latency %0.3f ns",
                   judged, ended_in_hold, words_taken, hold_cycles, worst));
    note($sformatf("hol_three: %0d of %0d other-TID MPDUs of links 0 to 2 released, longest credit silence of link 3 %0d cycles",
                   other_released, other_sent, worst_silent));
    $display("FIGURE hol_three_latency_ns %0.3f", worst);
    $display("FIGURE hol_three_silence_cycles %0d", worst_silent);
    $display("FIGURE hol_three_acked_ppdus %0d", judged);
    $display("FIGURE hol_three_words_per_cycle %0.3f", hold_cycles > 0 ? 1.0 * words_taken / hold_cycles : 0.0);
    check(other_released == other_sent,
          $sformatf("hol_three: %0d of %0d other-TID MPDUs of links 0 to 2 never released", other_sent - other_released,
                    other_sent));
    check(worst_silent <= silence_limit,
          $sformatf("hol_three: dec0 returned no credit of link 3 for %0d cycles with its words in the buffer, limit %0d",
                    worst_silent, silence_limit));
    require_count("hol_three: PPDUs of link 3 acknowledged", judged, 6 * rounds);
    check(worst <= latency_limit + 0.001,
          $sformatf("hol_three: link 3 ack latency %0.3f ns while links 0 to 2 were held, limit %0.3f ns", worst, latency_limit));
  endtask

  // A PPDU of one 30-byte other-TID MPDU of link l on dec0, three words in one job
  function automatic Ppdu send_other_three(int l);
    Elem elems [$];
    Ppdu p;
    elems.push_back(mpdu_elem(rand_range(0, 4095), (model.tid + rand_range(1, 15)) % 16, 30));
    p = send(l, elems, 4);
    foreach (p.jobs[j])
      p.jobs[j].port = 0;
    return p;
  endfunction

  // Keep three PPDUs of link l open on dec0, each of four 240-byte agreement MPDUs
  function automatic void feed_rejoin(int l);
    Elem elems [$];
    Ppdu p;
    if (open_ppdu[l].items.size() >= 3)
      return;
    for (int i = 0; i < 4; i++)
      elems.push_back(good(stream_sn + i, 240));
    p = send(l, elems, 16);
    foreach (p.jobs[j])
      p.jobs[j].port = 0;
    stream_sn += 4;
    stream_sent.push_back(p);
  endfunction

  // The new agreement PPDU of link 0, held in the pool until it is let go
  function automatic Ppdu send_rejoin(int shape, int port, int sn);
    Elem elems [$];
    Ppdu p;
    case (shape)
      0: elems.push_back(good(sn, 30));
      1: begin
        elems.push_back(good(sn, 30));
        elems.push_back(good(sn + 1, 30));
      end
      default:
        for (int i = 0; i < 3; i++)
          elems.push_back(good(sn + i, rand_range(30, 100)));
    endcase
    p = send(0, elems, 16);
    foreach (p.jobs[j]) begin
      p.jobs[j].port = port;
      p.jobs[j].pool_hold = 1;
    end
    return p;
  endfunction

  // Headers of link l's bitmaps from time t on, in order
  function automatic void headers_since(int l, real t, ref real headers [$]);
    headers.delete();
    foreach (model.bitmaps[b])
      if (model.bitmaps[b].link == l && model.bitmaps[b].t_header >= t)
        headers.push_back(model.bitmaps[b].t_header);
    if (bmp_cur[l] != null && bmp_cur[l].t_header >= t)
      headers.push_back(bmp_cur[l].t_header);
    headers.sort();
  endfunction

  // Held links send one three-word PPDU at a time on dec0, each only once
  // every credit of the last one is back, so a link's partition holds with
  // its last PPDU whole in the buffer and nothing of the link left in the
  // pool
  Ppdu rejoin_held [$];

  task automatic hold_one_by_one(bit [3:0] mask, int hold_quiet, int hold_limit, string what);
    int silent [4] = '{0, 0, 0, 0};
    longint returns_at [4];
    bit [3:0] held = 4'h0;
    for (int l = 0; l < 4; l++)
      returns_at[l] = credit_returns[0][l];
    for (int c = 0; c < hold_limit && held != mask && !phase_broken; c++) begin
      for (int l = 0; l < 4; l++)
        if (mask[l] && !held[l] && open_ppdu[l].items.size() == 0 && phy_q[l].items.size() == 0
            && pool_q[l].items.size() == 0 && credit[0][l] == LINK_CREDITS)
          rejoin_held.push_back(send_other_three(l));
      cycles(1);
      for (int l = 0; l < 4; l++) begin
        if (credit_returns[0][l] != returns_at[l] || credit[0][l] == LINK_CREDITS)
          silent[l] = 0;
        else
          silent[l]++;
        returns_at[l] = credit_returns[0][l];
        if (mask[l])
          held[l] = silent[l] >= hold_quiet && open_ppdu[l].items.size() == 0 && pool_q[l].items.size() == 0;
      end
    end
    for (int l = 0; l < 4; l++)
      if (mask[l])
        check(held[l], $sformatf("%s: link %0d not held on dec0 after %0d cycles (%s)", what, l, hold_limit, credit_text()));
    if (held != mask)
      broken($sformatf("%s: links 0x%01h not all held", what, mask));
  endtask

  // Links 0 to 2 (or 0 and 1) are held on dec0 with their last PPDU in the
  // buffer, link 0 after the others, so that its late words are the
  // youngest, or before them. Once the MAC takes beats again, link 0 gets a
  // new agreement PPDU, on dec1 or dec0 once its first dec0 credit is back,
  // or on dec1 once its held MPDUs have left on the AXI4-Stream port. The
  // new words wait for link 0's late words, which follow the older late
  // words and leave only on their turn while streaming links keep dec0
  // busy. +hol_rejoin_cases=N runs the first N of the 54 cases.
  task automatic test_hol_rejoin();
    string load_name [3] = '{"link 3 streams on dec0", "dec0 has no ready traffic", "links 2 and 3 stream on dec0"};
    string start_name [3] = '{"dec1 once link 0's held MPDUs have left", "dec1 at link 0's first dec0 credit",
                              "dec0 at link 0's first dec0 credit"};
    string order_name [2] = '{"link 0 last", "link 0 first"};
    string shape_name [3] = '{"one 30-byte MPDU", "two 30-byte MPDUs", "three MPDUs of 30 to 100 bytes"};
    int cases = 54;
    int hold_quiet = 64;
    int hold_limit = 20000;
    int lead_cycles = 100;
    int feed_cycles = 400;
    int answer_limit = 2000;
    int order;
    int load;
    int start_at;
    int shape;
    int port;
    int w;
    int dropped_at;
    int answered;
    int late_count [4];
    int late_ahead;
    int fresh_ahead;
    int last_index;
    int worst_case = -1;
    int other_sent = 0;
    int other_released = 0;
    int judged = 0;
    int settle;
    bit [3:0] held_mask;
    bit [3:0] stream_mask;
    bit let_go;
    bit records_out;
    longint ready_returns [2][4];
    longint seen_returns [2][4];
    real t_ready;
    real t_let_go;
    real t_back;
    real held_header;
    real answer_header;
    real first_latency;
    real order_latency;
    real worst_first = 0.0;
    real worst_order = 0.0;
    real headers [$];
    TimeList returned [2][4];
    Ppdu held_case [$];
    Ppdu held_last;
    Ppdu fresh;
    Ppdu p;
    Ppdu one [$];

    void'($value$plusargs("hol_rejoin_cases=%d", cases));
    if (cases < 1)
      cases = 1;
    if (cases > 54)
      cases = 54;

    phase($sformatf("hol_rejoin: reset values and setup, %0d cases", cases));
    // Allow for 54 cases of about 2 us each
    watchdog_ns = 250000.0;
    start(5);
    det_mode = 1;
    win_from_sends = 0;
    win_span = 0;
    sn_lead = 0;
    pool_rate = 100;
    switch_pct = 0;
    lport = '{0, 0, 0, 0};
    stream_sent.delete();
    held_sent.delete();

    for (int k = 0; k < cases && !phase_broken; k++) begin
      order = k / 27;
      load = k / 9 % 3;
      start_at = k / 3 % 3;
      shape = k % 3;
      port = start_at == 2 ? 0 : 1;
      held_mask = load == 2 ? 4'h3 : 4'h7;
      stream_mask = load == 0 ? 4'h8 : (load == 1 ? 4'h0 : 4'hC);

      phase($sformatf("hol_rejoin: case %0d, tready 0, links 0x%01h held on dec0 one PPDU at a time, %s (%s; new PPDU of %s on %s)",
                      k, held_mask, order_name[order], load_name[load], shape_name[shape], start_name[start_at]));
      axi_mode = READY_HOLD;
      model.other_may_drop = 1;
      latency_waived_links = held_mask;
      cycles(4);
      w = model.ws;
      win_lo = w;
      stream_sn = w + 2 + shape;
      dropped_at = model.exp_dropped;
      rejoin_held.delete();

      // Hold link 0 after or before the others
      if (order == 0) begin
        hold_one_by_one(held_mask & 4'hE, hold_quiet, hold_limit, $sformatf("hol_rejoin: case %0d", k));
        hold_one_by_one(4'h1, hold_quiet, hold_limit, $sformatf("hol_rejoin: case %0d", k));
      end else begin
        hold_one_by_one(4'h1, hold_quiet, hold_limit, $sformatf("hol_rejoin: case %0d", k));
        hold_one_by_one(held_mask & 4'hE, hold_quiet, hold_limit, $sformatf("hol_rejoin: case %0d", k));
      end
      if (phase_broken)
        break;
      held_case = rejoin_held;
      foreach (held_case[i])
        held_sent.push_back(held_case[i]);
      held_last = null;
      foreach (held_case[i])
        if (held_case[i].link == 0)
          held_last = held_case[i];
      for (int l = 0; l < 4; l++)
        late_count[l] = held_mask[l] ? LINK_CREDITS - credit[0][l] : 0;
      // Drop the ends that a merged header answered before the hold
      while (held_last != null && ppdu_ends[0].items.size() > 1 && ppdu_ends[0].items[0] < held_last.t_end - 0.001)
        time_pop(ppdu_ends[0]);
      check(ppdu_ends[0].items.size() == 1,
            $sformatf("hol_rejoin: case %0d, link 0 has %0d PPDU ends without a bitmap at the hold, expected its last PPDU's only",
                      k, ppdu_ends[0].items.size()));
      note($sformatf("hol_rejoin: case %0d, held with late words of links 0 to 2: %0d %0d %0d, %s", k, late_count[0],
                     late_count[1], late_count[2], credit_text()));

      // Queue the new PPDU and start the streams
      fresh = send_rejoin(shape, port, w + 1);
      for (int c = 0; c < lead_cycles || !(fresh.jobs[fresh.jobs.size() - 1].accepted_type[T_LDPC]); c++) begin
        for (int l = 0; l < 4; l++)
          if (stream_mask[l])
            feed_rejoin(l);
        cycles(1);
        if (c > 2000) begin
          broken($sformatf("hol_rejoin: case %0d, the new PPDU's descriptors not accepted within 2,000 cycles", k));
          break;
        end
      end
      if (phase_broken)
        break;

      phase($sformatf("hol_rejoin: case %0d, tready to 1, link 0's new PPDU of %0d words waits in the pool", k,
                      fresh.words.size()));
      for (int q = 0; q < 2; q++)
        for (int l = 0; l < 4; l++) begin
          ready_returns[q][l] = credit_returns[q][l];
          seen_returns[q][l] = credit_returns[q][l];
          returned[q][l] = new;
        end
      axi_mode = READY_ALWAYS;
      t_ready = $realtime;
      let_go = 0;
      settle = -1;
      t_let_go = -1.0;
      for (int c = 0; c < answer_limit; c++) begin
        if (c < feed_cycles)
          for (int l = 0; l < 4; l++)
            if (stream_mask[l])
              feed_rejoin(l);
        cycles(1);
        for (int q = 0; q < 2; q++)
          for (int l = 0; l < 4; l++)
            if (credit_returns[q][l] != seen_returns[q][l]) begin
              time_push(returned[q][l], $realtime);
              seen_returns[q][l] = credit_returns[q][l];
            end

        // Let the new PPDU go
        if (!let_go) begin
          if (start_at == 0) begin
            records_out = 1;
            foreach (held_case[i])
              if (held_case[i].link == 0 && held_case[i] != held_last)
                foreach (held_case[i].copies[m])
                  if (!held_case[i].copies[m].released)
                    records_out = 0;
            if (records_out && settle < 0)
              settle = 4;
            if (settle > 0)
              settle--;
            let_go = settle == 0;
          end else begin
            let_go = credit_returns[0][0] != ready_returns[0][0];
          end
          if (let_go) begin
            t_let_go = $realtime;
            foreach (fresh.jobs[j])
              fresh.jobs[j].pool_hold = 0;
          end
        end

        // Stop waiving link 0 once the held PPDU's header is in
        headers_since(0, t_ready, headers);
        if (headers.size() > 0)
          latency_waived_links[0] = 0;
        if (fresh.t_end >= 0 && headers.size() >= 2 && headers[headers.size() - 1] >= fresh.t_end + 0.3)
          break;
      end
      check(fresh.t_end >= 0, $sformatf("hol_rejoin: case %0d, link 0's new PPDU not taken within %0d cycles", k, answer_limit));

      // Measure the new PPDU
      // The held PPDU's end comes first, so the first header after the new
      // PPDU's end can be the held PPDU's. The new PPDU is answered by the
      // header after that one.
      headers_since(0, t_ready, headers);
      held_header = headers.size() > 0 ? headers[0] : -1.0;
      answer_header = -1.0;
      foreach (headers[i])
        if (i > 0 && answer_header < 0 && headers[i] >= fresh.t_end + 0.3)
          answer_header = headers[i];
      one.delete();
      one.push_back(fresh);
      first_latency = ppdu_ack_worst($sformatf("hol_rejoin: case %0d, link 0's new PPDU, first header after its end", k), one,
                                     answered);
      order_latency = (answer_header >= 0 ? answer_header : $realtime) - fresh.t_end;
      last_index = (port == 0 ? late_count[0] : 0) + fresh.words.size() - 1;
      t_back = returned[port][0].items.size() > last_index ? returned[port][0].items[last_index] : -1.0;
      late_ahead = 0;
      fresh_ahead = 0;
      for (int l = 0; l < 4; l++)
        foreach (returned[0][l].items[i])
          if (returned[0][l].items[i] > fresh.t_end && (t_back < 0 || returned[0][l].items[i] < t_back)) begin
            if (held_mask[l])
              late_ahead++;
            else
              fresh_ahead++;
          end
      note($sformatf("hol_rejoin: case %0d, tready rose at %0.3f ns, new PPDU let go %0.3f ns later, its last word taken %0.3f ns after tready on dec%0d",
                     k, t_ready, t_let_go - t_ready, fresh.t_end - t_ready, port));
      note($sformatf("hol_rejoin: case %0d, its last word's credit back %0.3f ns after it was taken, %0d credits of held links and %0d of streaming links returned on dec0 meanwhile",
                     k, t_back >= 0 ? t_back - fresh.t_end : -1.0, late_ahead, fresh_ahead));
      note($sformatf("hol_rejoin: case %0d, link 0's held PPDU answered %0.3f ns after tready, new PPDU answered %0.3f ns after tready",
                     k, held_header - t_ready, answer_header - t_ready));
      note($sformatf("hol_rejoin: case %0d, ack latency of the new PPDU %0.3f ns to the first header after its end, %0.3f ns to the header after the held PPDU's, limit %0.3f ns",
                     k, first_latency, order_latency, latency_limit));
      note($sformatf("hol_rejoin: case %0d result: seed %0d, %s, %s, %0d words on dec%0d, start %0d, end %0.3f ns after tready, wait %0.3f ns, late %0d, fresh %0d, first header %0.3f ns, in order %0.3f ns",
                     k, seed, order_name[order], load_name[load], fresh.words.size(), port, start_at, fresh.t_end - t_ready,
                     t_back >= 0 ? t_back - fresh.t_end : -1.0, late_ahead, fresh_ahead, first_latency, order_latency));
      check(answer_header >= 0, $sformatf("hol_rejoin: case %0d, link 0's new PPDU not answered within %0d cycles", k,
                                          answer_limit));
      check(order_latency <= latency_limit + 0.001,
            $sformatf("hol_rejoin: case %0d, link 0's new PPDU, last word at %0.3f ns, answered by the header after the held PPDU's after %0.3f ns, limit %0.3f ns",
                      k, fresh.t_end, order_latency, latency_limit));
      judged += answered;
      if (first_latency > worst_first)
        worst_first = first_latency;
      if (order_latency > worst_order) begin
        worst_order = order_latency;
        worst_case = k;
      end

      // Let the streams finish
      for (int c = 0; c < 2000 && (open_ppdu[2].items.size() > 0 || open_ppdu[3].items.size() > 0); c++)
        cycles(1);
      check(open_ppdu[2].items.size() == 0 && open_ppdu[3].items.size() == 0,
            $sformatf("hol_rejoin: case %0d, streaming PPDUs not taken within 2,000 cycles", k));
      cycles(100);

      phase($sformatf("hol_rejoin: case %0d, the hole filled, every MPDU leaves", k));
      fill_hole($sformatf("hol_rejoin: case %0d", k), w, 60, dropped_at);
    end

    count_held_released(other_sent, other_released);
    note($sformatf("hol_rejoin: %0d new PPDUs of link 0 answered, worst ack latency %0.3f ns to the first header after the end, %0.3f ns in order (case %0d)",
                   judged, worst_first, worst_order, worst_case));
    note($sformatf("hol_rejoin: %0d of %0d other-TID MPDUs of the held links released", other_released, other_sent));
    $display("FIGURE hol_rejoin_latency_ns %0.3f", worst_order);
    check(other_released == other_sent,
          $sformatf("hol_rejoin: %0d of %0d other-TID MPDUs of the held links never released", other_sent - other_released,
                    other_sent));
    require_count("hol_rejoin: new PPDUs of link 0 answered", judged, cases);
    watchdog_ns = 100000.0;
  endtask

  // Link 3 keeps the lowest 72 pages of the store behind a hole, and the
  // store hands out its lowest free page first, so links 0 to 2 write only
  // pages 72 and up. In each round, with tready at 0, each of the three
  // links sends an other-TID MPDU that starts on word 0 of a page and fills
  // two. Until it leaves, the store must keep both pages.
  task automatic test_upper_pages();
    int rounds = 24;
    int occupier_mpdus = 8;
    // 2,300 bytes and the delimiter make 144 words, so link 3 fills 72 pages
    int occupier_length = 2300;
    int occupier_pages = 72;
    // 508 bytes and the delimiter make 32 words. After the core reset each
    // link writes from word 0 of a page, so every held MPDU starts a page.
    int held_length = 508;
    int held_pages = 2;
    int held_free;
    int fewest = 128;
    int held_sent = 0;
    int held_released = 0;
    int early = 0;
    int w;
    bit [31:0] pages;
    Ppdu p;
    Ppdu occupier [$];
    Ppdu held [$];
    Ppdu round_sent [$];

    phase("upper_pages: reset values and setup");
    start(6);
    det_mode = 1;
    win_from_sends = 0;
    win_span = 0;
    sn_lead = 0;
    pool_rate = 100;

    phase("upper_pages: link 3 stores eight 2,300-byte MPDUs behind a hole at the window start");
    w = model.ws;
    win_lo = w;
    for (int k = 0; k < occupier_mpdus; k += 2)
      occupier.push_back(send_sns(3, '{w + 1 + k, w + 2 + k}, occupier_length, 48));
    foreach (occupier[i])
      wait_delivered(occupier[i], "upper_pages: link 3 behind the hole");
    cycles(32);
    reg_read32(R_FREE_PAGES, pages);
    note($sformatf("upper_pages: FREE_PAGES %0d with link 3's MPDUs stored", pages[7:0]));
    check(pages[7:0] == 128 - occupier_pages,
          $sformatf("upper_pages: FREE_PAGES reads %0d with link 3's MPDUs stored, expected %0d", pages[7:0],
                    128 - occupier_pages));

    held_free = 128 - occupier_pages - 3 * held_pages;
    for (int r = 0; r < rounds && !phase_broken; r++) begin
      phase($sformatf("upper_pages: round %0d, tready 0, links 0 to 2 each send a 508-byte other-TID MPDU", r));
      axi_mode = READY_HOLD;
      round_sent.delete();

      // Stagger the links by a few random cycles, so that each held MPDU
      // ends at a random turn of the page release
      for (int l = 0; l < 3; l++) begin
        cycles(rand_range(1, 4));
        p = send_other(l, 1, 16, held_length, held_length);
        held.push_back(p);
        round_sent.push_back(p);
      end
      foreach (round_sent[i])
        wait_delivered(round_sent[i], $sformatf("upper_pages: round %0d", r));

      // Let the last words reach the store and the partitions
      cycles(32);
      reg_read32(R_FREE_PAGES, pages);
      if (pages[7:0] < fewest)
        fewest = pages[7:0];
      note($sformatf("upper_pages: round %0d, FREE_PAGES %0d with the held MPDUs stored, expected %0d", r, pages[7:0],
                     held_free));
      check(pages[7:0] <= held_free,
            $sformatf("upper_pages: round %0d, FREE_PAGES reads %0d with three held MPDUs stored, so a page in which one starts was freed (at most %0d)",
                      r, pages[7:0], held_free));
      check(pages[7:0] >= held_free,
            $sformatf("upper_pages: round %0d, FREE_PAGES reads %0d, expected %0d once the previous round's pages are freed, 32 cycles after the last word",
                      r, pages[7:0], held_free));
      axi_mode = READY_ALWAYS;
      wait_releases($sformatf("upper_pages: round %0d", r));
    end

    phase("upper_pages: the hole filled, link 3's MPDUs leave");
    foreach (occupier[i])
      foreach (occupier[i].copies[c])
        if (occupier[i].copies[c].released)
          early++;
    check(early == 0, $sformatf("upper_pages: %0d of link 3's MPDUs left before their hole was filled", early));
    p = send_sns(3, '{w}, 60);
    checkpoint("upper_pages: after the hole");

    // Judge the run
    foreach (held[i]) begin
      held_sent += held[i].copies.size();
      foreach (held[i].copies[c])
        if (held[i].copies[c].released)
          held_released++;
    end
    note($sformatf("upper_pages: %0d rounds, %0d of %0d held MPDUs released, fewest free pages %0d", rounds, held_released,
                   held_sent, fewest));
    $display("FIGURE upper_pages_rounds %0d", rounds);
    $display("FIGURE upper_pages_fewest_free %0d", fewest);
    check(held_sent == 3 * rounds && held_released == held_sent,
          $sformatf("upper_pages: %0d of %0d held MPDUs released, %0d expected", held_released, held_sent, 3 * rounds));
  endtask

  // After a core reset every link's page chain starts at bank 0. Links 0
  // and 1 alternate word by word on dec0 and links 2 and 3 on dec1, so the
  // two buffer heads ask for the same bank in step.
  task automatic test_bank_step();
    int rounds = 3;
    int ppdus = 3;
    int mpdus = 4;
    int settle_cycles = 40;
    int window_cycles = 400;
    int sn;
    int answered;
    int starved;
    int repeats [2];
    int words_seen [2];
    int last_link [2];
    real rate;
    real lowest_rate = 2.0;
    real ppdu_worst;
    real worst = 0.0;
    Elem elems [$];
    Ppdu p;
    Ppdu sent [$];

    for (int r = 0; r < rounds; r++) begin
      phase($sformatf("bank_step: round %0d, core reset", r));
      fresh_start(2);
      det_mode = 0;
      win_from_sends = 1;
      win_lo = model.ws;
      sn_lead = 0;
      pool_rate = 100;
      switch_pct = 0;
      lport = '{0, 0, 1, 1};

      phase($sformatf("bank_step: round %0d, links 0 and 1 alternate on dec0 and links 2 and 3 on dec1, %0d PPDUs of %0d MPDUs of 400 to 600 bytes each",
                      r, ppdus, mpdus));
      pool_hold = 4'hF;
      sn = model.ws;
      sent.delete();
      for (int i = 0; i < ppdus; i++) begin
        for (int l = 0; l < 4; l++) begin
          elems.delete();
          for (int m = 0; m < mpdus; m++)
            elems.push_back(good(sn + 4 * m + l, rand_range(400, 600)));
          p = send(l, elems, 16);
          foreach (p.jobs[j])
            p.jobs[j].port = l / 2;
          sent.push_back(p);
        end
        sn += 4 * mpdus;
      end

      // Start all four links in one cycle
      for (int c = 0; c < 2000 && !(link_sendable(0) && link_sendable(1) && link_sendable(2) && link_sendable(3)); c++)
        cycles(1);
      check(link_sendable(0) && link_sendable(1) && link_sendable(2) && link_sendable(3),
            $sformatf("bank_step: round %0d, the first jobs of the four links not in the pool within 2,000 cycles", r));
      pool_hold = 4'h0;
      cycles(settle_cycles);

      // Count the words taken over a steady window
      measure_on = 1;
      measure_cycles = 0;
      measure_words = 0;
      measure_link_words = '{0, 0, 0, 0};
      starved = 0;
      repeats = '{0, 0};
      words_seen = '{0, 0};
      last_link = '{-1, -1};
      for (int c = 0; c < window_cycles; c++) begin
        cycles(1);
        for (int q = 0; q < 2; q++) begin
          if (dec_valid[q] && drive_job[q] != null) begin
            words_seen[q]++;
            if (drive_job[q].link == last_link[q])
              repeats[q]++;
            last_link[q] = drive_job[q].link;
          end
          if (!link_sendable(2 * q) || !link_sendable(2 * q + 1))
            starved++;
        end
      end
      measure_on = 0;
      rate = 1.0 * measure_words / measure_cycles;
      if (rate < lowest_rate)
        lowest_rate = rate;
      note($sformatf("bank_step: round %0d, %0d words in %0d cycles, %0.3f a cycle, links 0 to 3 %0d %0d %0d %0d; the same link twice in a row in %0d of %0d words on dec0 and %0d of %0d on dec1",
                     r, measure_words, measure_cycles, rate, measure_link_words[0], measure_link_words[1],
                     measure_link_words[2], measure_link_words[3], repeats[0], words_seen[0], repeats[1], words_seen[1]));
      check(starved == 0,
            $sformatf("bank_step: round %0d, a link had no job ready in the pool in %0d port cycles of the window", r, starved));

      phase($sformatf("bank_step: round %0d, drain and check", r));
      wait_quiet($sformatf("bank_step: round %0d", r), 20000, 0);
      ppdu_worst = ppdu_ack_worst($sformatf("bank_step: round %0d", r), sent, answered);
      note($sformatf("bank_step: round %0d, %0d of %0d PPDUs acknowledged, worst ack latency %0.3f ns, limit %0.3f ns",
                     r, answered, sent.size(), ppdu_worst, latency_limit));
      require_count($sformatf("bank_step: round %0d, PPDUs acknowledged", r), answered, sent.size());
      if (ppdu_worst > worst)
        worst = ppdu_worst;
      checkpoint($sformatf("bank_step: round %0d", r), 0);
    end

    $display("FIGURE bank_step_words_per_cycle %0.3f", lowest_rate);
    $display("FIGURE bank_step_latency_ns %0.3f", worst);
    check(worst <= latency_limit + 0.001,
          $sformatf("bank_step: ack latency %0.3f ns with two links alternating on each port, limit %0.3f ns", worst,
                    latency_limit));
    check(lowest_rate >= 1.9,
          $sformatf("bank_step: top took %0.3f decoded words per cycle with two links alternating on each port, expected two",
                    lowest_rate));
  endtask

  Ppdu alt_sent [$];

  // One PPDU of four agreement MPDUs on every link, jobs of up to 8 words.
  // The group's 16 SNs are dealt to the links in turn or in a shuffled order.
  function automatic void alt_group(int min_length, int max_length, bit shuffle);
    int sns [16];
    Elem elems [$];
    foreach (sns[i])
      sns[i] = next_abs + i;
    if (shuffle)
      for (int i = 15; i > 0; i--) begin
        int j = rand_range(0, i);
        int swap = sns[i];
        sns[i] = sns[j];
        sns[j] = swap;
      end
    for (int l = 0; l < 4; l++) begin
      elems.delete();
      for (int m = 0; m < 4; m++)
        elems.push_back(good(sns[4 * m + l], rand_range(min_length, max_length)));
      alt_sent.push_back(send(l, elems, 8));
    end
    next_abs += 16;
  endfunction

  // Keep every link's PHY busy
  function automatic void alt_feed(int min_length, int max_length, bit shuffle);
    while (phy_q[0].items.size() < 8 || phy_q[1].items.size() < 8 || phy_q[2].items.size() < 8
           || phy_q[3].items.size() < 8)
      alt_group(min_length, max_length, shuffle);
  endfunction

  // Links 0 and 1 share dec0 and links 2 and 3 share dec1, and the pool
  // stays on a job while its link has credits, so a link's words alternate
  // with the other link's only when its credits run out. The MAC holds
  // tready at 0 until a backlog is stored, and the release rate is then
  // counted while both ports keep writing.
  task automatic test_alt_release();
    int rounds = 3;
    int hold_cycles = 3000;
    int settle_cycles = 40;
    int window_cycles = 900;
    int min_length [3] = '{200, 200, 200};
    int max_length [3] = '{200, 200, 600};
    bit shuffle [3] = '{0, 1, 0};
    // At tready 0 the pool holds back every PPDU whose lowest SN lies more
    // than this many SNs past the last release, which stores about 620
    // words. The limit is lifted while the beats are counted.
    int backlog_sns [3] = '{48, 48, 24};
    real min_write_share = 0.5;
    real min_switch_share = 0.1;
    int first_sn;
    int backlog;
    int backlog_words;
    int sent;
    int released;
    string order;
    int written [2];
    int repeats [2];
    int switches [2];
    int last_link [2];
    int both;
    longint beats_at;
    longint beats;
    real rate;
    real lowest_rate = 2.0;

    for (int r = 0; r < rounds; r++) begin
      phase($sformatf("alt_release: round %0d, core reset", r));
      fresh_start(0);
      det_mode = 0;
      win_from_sends = 1;
      win_lo = model.ws;
      pool_rate = 100;
      switch_pct = 0;
      lport = '{0, 0, 1, 1};
      pool_stick = 1;
      job_mode = '{READY_DELAY, READY_DELAY, READY_DELAY};
      next_abs = model.ws;
      alt_sent.delete();

      order = "in turn";
      if (shuffle[r])
        order = "in shuffled order";
      phase($sformatf("alt_release: round %0d, tready 0 for %0d cycles, PPDUs of four MPDUs of %0d to %0d bytes with SNs dealt %s, links 0 and 1 on dec0, links 2 and 3 on dec1",
                      r, hold_cycles, min_length[r], max_length[r], order));
      axi_mode = READY_HOLD;
      sn_lead = backlog_sns[r];
      for (int c = 0; c < hold_cycles && !phase_broken; c++) begin
        alt_feed(min_length[r], max_length[r], shuffle[r]);
        cycles(1);
      end

      // Count the complete MPDUs from the next SN to release on
      first_sn = model.any_agree_released ? model.last_agree_abs + 1 : model.ws;
      backlog = 0;
      while (model.first_seen.exists(first_sn + backlog))
        backlog++;
      backlog_words = 0;
      foreach (alt_sent[i])
        foreach (alt_sent[i].copies[k])
          if (alt_sent[i].copies[k].abs_sn >= first_sn && alt_sent[i].copies[k].abs_sn < first_sn + backlog)
            backlog_words += (alt_sent[i].copies[k].length + 15) / 16;
      note($sformatf("alt_release: round %0d, %0d MPDUs of %0d beats waiting in SN order from SN %0d on, %s", r, backlog,
                     backlog_words, first_sn, credit_text()));
      check(backlog >= backlog_sns[r],
            $sformatf("alt_release: round %0d, %0d MPDUs stored in order at tready 0, expected %0d", r, backlog,
                      backlog_sns[r]));

      // Count beats and writes while both ports keep writing
      axi_mode = READY_ALWAYS;
      sn_lead = 0;
      for (int c = 0; c < settle_cycles; c++) begin
        alt_feed(min_length[r], max_length[r], shuffle[r]);
        cycles(1);
      end
      measure_on = 1;
      measure_cycles = 0;
      release_cycles = 0;
      measure_beats = 0;
      beats_at = total_beats;
      written = '{0, 0};
      repeats = '{0, 0};
      switches = '{0, 0};
      last_link = '{-1, -1};
      both = 0;
      for (int c = 0; c < window_cycles; c++) begin
        alt_feed(min_length[r], max_length[r], shuffle[r]);
        cycles(1);
        for (int q = 0; q < 2; q++)
          if (dec_valid[q] && drive_job[q] != null) begin
            written[q]++;
            if (drive_job[q].link == last_link[q])
              repeats[q]++;
            else if (last_link[q] >= 0)
              switches[q]++;
            last_link[q] = drive_job[q].link;
          end
        if (dec_valid == 2'b11)
          both++;
      end
      measure_on = 0;
      sn_lead = backlog_sns[r];
      beats = total_beats - beats_at;
      rate = 1.0 * beats / measure_cycles;
      if (rate < lowest_rate)
        lowest_rate = rate;
      note($sformatf("alt_release: round %0d, %0d beats in %0d cycles, %0.3f a cycle, an MPDU waiting in %0d cycles",
                     r, beats, measure_cycles, rate, release_cycles));
      note($sformatf("alt_release: round %0d, dec0 wrote in %0d cycles and dec1 in %0d, both in %0d; the same link twice in a row in %0d of %0d words on dec0 and %0d of %0d on dec1",
                     r, written[0], written[1], both, repeats[0], written[0], repeats[1], written[1]));
      check(release_cycles == measure_cycles,
            $sformatf("alt_release: round %0d, an MPDU waited in only %0d of %0d cycles", r, release_cycles, measure_cycles));
      for (int q = 0; q < 2; q++) begin
        check(written[q] >= min_write_share * measure_cycles,
              $sformatf("alt_release: round %0d, dec%0d wrote in only %0d of %0d cycles", r, q, written[q], measure_cycles));
        check(switches[q] >= min_switch_share * written[q],
              $sformatf("alt_release: round %0d, dec%0d changed links in only %0d of %0d words", r, q, switches[q],
                        written[q]));
      end
      check(rate >= 0.95,
            $sformatf("alt_release: round %0d, %0.3f beats per cycle while MPDUs of %0d to %0d bytes wait, expected 0.95",
                      r, rate, min_length[r], max_length[r]));

      phase($sformatf("alt_release: round %0d, drain and check", r));
      wait_quiet($sformatf("alt_release: round %0d", r), 20000, 0);
      checkpoint($sformatf("alt_release: round %0d", r), 0);
      sent = 0;
      released = 0;
      foreach (alt_sent[i])
        foreach (alt_sent[i].copies[k]) begin
          sent++;
          if (alt_sent[i].copies[k].released)
            released++;
        end
      note($sformatf("alt_release: round %0d, %0d of %0d MPDUs released", r, released, sent));
      check(released == sent, $sformatf("alt_release: round %0d, %0d of %0d MPDUs never released", r, sent - released, sent));
    end

    $display("FIGURE alt_release_beats_per_cycle %0.3f", lowest_rate);
  endtask

  // Each test runs in its own process, which keeps the generated code of each small.
  // A run can hold several tests, each started again from a core reset.
  bit test_go = 0;
  bit test_finished = 0;

  initial begin
    forever begin
      wait (test_go);
      if (test_name == "workload") begin
        test_workload();
        test_finished = 1;
      end
      wait (!test_go);
    end
  end

  initial begin
    forever begin
      wait (test_go);
      if (test_name == "errors") begin
        test_errors();
        test_finished = 1;
      end
      wait (!test_go);
    end
  end

  initial begin
    forever begin
      wait (test_go);
      if (test_name == "window") begin
        test_window();
        test_finished = 1;
      end
      wait (!test_go);
    end
  end

  initial begin
    forever begin
      wait (test_go);
      if (test_name == "store_full") begin
        test_store_full();
        test_finished = 1;
      end
      wait (!test_go);
    end
  end

  initial begin
    forever begin
      wait (test_go);
      if (test_name == "reset_core") begin
        test_reset_core();
        test_finished = 1;
      end
      wait (!test_go);
    end
  end

  initial begin
    forever begin
      wait (test_go);
      if (test_name == "reset_link") begin
        test_reset_link();
        test_finished = 1;
      end
      wait (!test_go);
    end
  end

  initial begin
    forever begin
      wait (test_go);
      if (test_name == "backpressure") begin
        test_backpressure();
        test_finished = 1;
      end
      wait (!test_go);
    end
  end

  initial begin
    forever begin
      wait (test_go);
      if (test_name == "short_mpdu") begin
        test_short_mpdu();
        test_finished = 1;
      end
      wait (!test_go);
    end
  end

  initial begin
    forever begin
      wait (test_go);
      if (test_name == "mac_stall") begin
        test_mac_stall();
        test_finished = 1;
      end
      wait (!test_go);
    end
  end

  initial begin
    forever begin
      wait (test_go);
      if (test_name == "hol_block") begin
        test_hol_block();
        test_finished = 1;
      end
      wait (!test_go);
    end
  end

  initial begin
    forever begin
      wait (test_go);
      if (test_name == "bar_race") begin
        test_bar_race();
        test_finished = 1;
      end
      wait (!test_go);
    end
  end

  initial begin
    forever begin
      wait (test_go);
      if (test_name == "std_delim") begin
        test_std_delim();
        test_finished = 1;
      end
      wait (!test_go);
    end
  end

  initial begin
    forever begin
      wait (test_go);
      if (test_name == "link_powerup") begin
        test_link_powerup();
        test_finished = 1;
      end
      wait (!test_go);
    end
  end

  initial begin
    forever begin
      wait (test_go);
      if (test_name == "ack_drop") begin
        test_ack_drop();
        test_finished = 1;
      end
      wait (!test_go);
    end
  end

  initial begin
    forever begin
      wait (test_go);
      if (test_name == "hol_latency") begin
        test_hol_latency();
        test_finished = 1;
      end
      wait (!test_go);
    end
  end

  initial begin
    forever begin
      wait (test_go);
      if (test_name == "bar_ack") begin
        test_bar_ack();
        test_finished = 1;
      end
      wait (!test_go);
    end
  end

  initial begin
    forever begin
      wait (test_go);
      if (test_name == "reg_reset") begin
        test_reg_reset();
        test_finished = 1;
      end
      wait (!test_go);
    end
  end

  initial begin
    forever begin
      wait (test_go);
      if (test_name == "hol_record") begin
        test_hol_record();
        test_finished = 1;
      end
      wait (!test_go);
    end
  end

  initial begin
    forever begin
      wait (test_go);
      if (test_name == "hol_credit") begin
        test_hol_credit();
        test_finished = 1;
      end
      wait (!test_go);
    end
  end

  initial begin
    forever begin
      wait (test_go);
      if (test_name == "port_move") begin
        test_port_move();
        test_finished = 1;
      end
      wait (!test_go);
    end
  end

  initial begin
    forever begin
      wait (test_go);
      if (test_name == "reg_cut") begin
        test_reg_cut();
        test_finished = 1;
      end
      wait (!test_go);
    end
  end

  initial begin
    forever begin
      wait (test_go);
      if (test_name == "hole_skip") begin
        test_hole_skip();
        test_finished = 1;
      end
      wait (!test_go);
    end
  end

  initial begin
    forever begin
      wait (test_go);
      if (test_name == "nopage_bank") begin
        test_nopage_bank();
        test_finished = 1;
      end
      wait (!test_go);
    end
  end

  initial begin
    forever begin
      wait (test_go);
      if (test_name == "hol_release") begin
        test_hol_release();
        test_finished = 1;
      end
      wait (!test_go);
    end
  end

  initial begin
    forever begin
      wait (test_go);
      if (test_name == "bank_step") begin
        test_bank_step();
        test_finished = 1;
      end
      wait (!test_go);
    end
  end

  initial begin
    forever begin
      wait (test_go);
      if (test_name == "hol_three") begin
        test_hol_three();
        test_finished = 1;
      end
      wait (!test_go);
    end
  end

  initial begin
    forever begin
      wait (test_go);
      if (test_name == "upper_pages") begin
        test_upper_pages();
        test_finished = 1;
      end
      wait (!test_go);
    end
  end

  initial begin
    forever begin
      wait (test_go);
      if (test_name == "alt_release") begin
        test_alt_release();
        test_finished = 1;
      end
      wait (!test_go);
    end
  end
  initial begin
    forever begin
      wait (test_go);
      if (test_name == "hol_rejoin") begin
        test_hol_rejoin();
        test_finished = 1;
      end
      wait (!test_go);
    end
  end
  initial begin
    forever begin
      wait (test_go);
      if (test_name == "port_fill") begin
        test_port_fill();
        test_finished = 1;
      end
      wait (!test_go);
    end
  end

  // Put the traffic controls back to their defaults
  task automatic restore_defaults();
    det_mode = 1;
    win_from_sends = 0;
    win_span = 0;
    sn_lead = 0;
    pool_rate = 100;
    pool_stride = 0;
    switch_pct = 10;
    pool_hold = 4'h0;
    pool_stick = 0;
    wait_track = 0;
    lport = '{0, 1, 0, 1};
    phy_rate = '{100, 100, 100, 100};
    phy_enable = 4'hF;
    bmp_mode = '{READY_ALWAYS, READY_ALWAYS, READY_ALWAYS, READY_ALWAYS};
    job_mode = '{READY_ALWAYS, READY_ALWAYS, READY_ALWAYS};
    axi_mode = READY_ALWAYS;
    latency_waived = 0;
    latency_waived_links = 4'h0;
    model.other_may_drop = 0;
    measure_on = 0;
    require_enable = 1;
    off_edges();
    lclk_run = 4'hF;
  endtask

  // Start a test or a case from a core reset
  task automatic fresh_start(int tid);
    phase_broken = 0;
    restore_defaults();
    core_reset(8.0);
    cycles(60);
    start_label = "after a core reset";
    start(tid);
  endtask

  task automatic run_test();
    foreach (test_queue[i]) begin
      bit known = 0;
      foreach (test_names[k])
        if (test_names[k] == test_queue[i])
          known = 1;
      if (!known) begin
        fail($sformatf("unknown test %s", test_queue[i]));
        return;
      end
    end
    foreach (test_queue[i]) begin
      test_name = test_queue[i];
      if (i > 0) begin
        $display("PHASE next test %s at %0.3f ns (errors so far %0d)", test_name, $realtime, errors);
        phase_broken = 0;
        restore_defaults();
        core_reset(8.0);
        cycles(60);
        start_label = "after a core reset";
      end
      watchdog_from = $realtime;
      test_finished = 0;
      test_go = 1;
      wait (test_finished);
      test_go = 0;
    end
    require_count("packets in the run", total_packets, 1);
    require_count("bitmaps in the run", total_bitmaps, 1);
    require_count("descriptors in the run", total_descs, 3);
  endtask

  // ---------------------------------------------------------------- main

  initial begin
    real period;
    for (int l = 0; l < 4; l++) begin
      phy_q[l] = new;
      pool_q[l] = new;
      open_ppdu[l] = new;
      ppdu_ends[l] = new;
      expq[l * 3] = new;
      expq[l * 3 + 1] = new;
      expq[l * 3 + 2] = new;
      evt_data[l] = '0;
      link_low_edges[l] = 0;
      core_low_edges[l] = 0;
      last_bitmap_done[l] = 0.0;
      last_bmp_stall[l] = 0.0;
      bmp_index[l] = 0;
      bmp_was_waiting[l] = 0;
      measure_link_words[l] = 0;
      job_limit[l] = 32;
      clear_link_expect(l);
    end
    for (int p = 0; p < 2; p++) begin
      for (int l = 0; l < 4; l++) begin
        word_arrival[p][l] = new;
        credit[p][l] = 0;
      end
      dec_data[p] = '0;
      dec_tag[p] = '0;
    end
    void'($value$plusargs("test=%s", test_list));
    begin
      string word = "";
      for (int i = 0; i <= test_list.len(); i++)
        if (i == test_list.len() || test_list[i] == ",") begin
          if (word.len() > 0)
            test_queue.push_back(word);
          word = "";
        end else begin
          word = {word, test_list.substr(i, i)};
        end
      if (test_queue.size() == 0)
        test_queue.push_back("workload");
      test_name = test_queue[0];
    end
    void'($value$plusargs("seed=%d", seed));
    if ($value$plusargs("period_ns=%f", period)) begin
      core_period = period;
      core_high = $floor(period * 500.0 + 0.5) / 1000.0;
    end
    latency_limit = 9.0 * core_period + 5.0 * 1.5625;
    for (int l = 0; l < 4; l++)
      link_random[l] = new(seed, l);
    core_random = new(seed, 4);
    test_random = new(seed, 5);
    model = new(seed);
    $display("BENCH start test=%s seed=%0d core period %0.3f ns, ack latency limit %0.3f ns", test_list, seed,
             core_period, latency_limit);

    // link_powerup makes its own power-up
    if (test_name != "link_powerup")
      apply_initial_reset();
    run_test();
    finish_run();
  end

endmodule
