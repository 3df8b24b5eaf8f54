// Goldfinch-MLRX reference model

package mlrx_model_pkg;

  localparam int LINKS = 4;
  localparam int SN_SPACE = 4096;
  localparam int WINDOW = 1024;
  localparam int MAX_MPDU = 11454;
  localparam int MIN_MPDU = 30;

  // record verdicts
  localparam int V_KEEP = 0;
  localparam int V_DUP = 1;
  localparam int V_OLD = 2;
  localparam int V_FAR = 3;
  localparam int V_UNSTORED = 4;
  localparam int V_OTHER = 5;
  localparam int V_FCS = 6;
  localparam int V_TRUNC = 7;

  // job types
  localparam int T_FFT = 0;
  localparam int T_EQ = 1;
  localparam int T_LDPC = 2;

  // register map
  localparam bit [15:0] R_ID = 16'h0000;
  localparam bit [15:0] R_CTRL = 16'h0004;
  localparam bit [15:0] R_TIMEOUT = 16'h0008;
  localparam bit [15:0] R_BAR = 16'h000C;
  localparam bit [15:0] R_WINDOW = 16'h0010;
  localparam bit [15:0] R_FREE_PAGES = 16'h0014;
  localparam bit [15:0] R_RELEASED = 16'h0018;
  localparam bit [15:0] R_DROPPED = 16'h001C;
  localparam bit [15:0] R_UNSTORED = 16'h0020;
  localparam bit [15:0] R_FLUSHED = 16'h0024;
  localparam bit [15:0] R_HOLE_SKIPS = 16'h0028;
  localparam bit [15:0] R_SCRATCH = 16'h002C;
  localparam bit [7:0] L_STATUS = 8'h00;
  localparam bit [7:0] L_JOB_LIMIT = 8'h04;
  localparam bit [7:0] L_EVENTS = 8'h08;
  localparam bit [7:0] L_EVENT_ERRORS = 8'h0C;
  localparam bit [7:0] L_JOBS_ISSUED = 8'h10;
  localparam bit [7:0] L_JOBS_RETIRED = 8'h14;
  localparam bit [7:0] L_JOBS_LATE = 8'h18;
  localparam bit [7:0] L_ORDER_ERRORS = 8'h1C;
  localparam bit [7:0] L_MPDUS = 8'h20;
  localparam bit [7:0] L_DELIM_ERRORS = 8'h24;
  localparam bit [7:0] L_FCS_ERRORS = 8'h28;
  localparam bit [7:0] L_SCORED = 8'h2C;
  localparam bit [7:0] L_BITMAPS = 8'h30;
  localparam bit [7:0] L_JOBS_IN_FLIGHT = 8'h34;
  localparam bit [31:0] ID_VALUE = 32'h4D4C5258;

  function automatic bit [15:0] link_reg(int link, bit [7:0] offset);
    return 16'h1000 + 16'(link) * 16'h0100 + 16'(offset);
  endfunction

  // Error reporting shared by the model and the testbench
  int errors = 0;
  int checks = 0;
  int error_print_limit = 40;

  function automatic void fail(string msg);
    errors++;
    if (errors <= error_print_limit)
      $display("CHECK FAIL at %0.3f ns: %s", $realtime, msg);
    if (errors >= 200) begin
      $display("%0d check failures, run stopped", errors);
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic void check(bit ok, string msg);
    checks++;
    if (!ok)
      fail(msg);
  endfunction

  // Sequence-number arithmetic
  function automatic int sn_diff(int a, int b);
    return (a - b) & (SN_SPACE - 1);
  endfunction

  function automatic bit sn_ahead(int a, int b);
    int d = sn_diff(a, b);
    return d >= 1 && d <= 2047;
  endfunction

  // Resolve a 12-bit SN to the absolute SN nearest to a reference
  function automatic int sn_abs(int sn12, int reference);
    int d = sn_diff(sn12, reference);
    if (d >= 2048)
      return reference + d - SN_SPACE;
    return reference + d;
  endfunction

  // Delimiter CRC-8 byte: x^8 + x^2 + x + 1 over B0 to B15, register preset
  // to ones. The complemented register goes out c7 first and an octet goes out
  // bit 0 first, so bit 0 of byte 2 carries the complement of c7.
  function automatic byte unsigned crc8_delim(byte unsigned b0, byte unsigned b1);
    bit [7:0] r = 8'hFF;
    bit [15:0] d = {b1, b0};
    byte unsigned sent;
    for (int i = 0; i < 16; i++) begin
      bit feedback = r[7] ^ d[i];
      r = {r[6:0], 1'b0};
      if (feedback)
        r = r ^ 8'h07;
    end
    for (int i = 0; i < 8; i++)
      sent[i] = ~r[7 - i];
    return sent;
  endfunction

  // FCS: IEEE 802.3 CRC-32, table driven
  bit [31:0] crc_table[256];
  bit crc_table_ready = 0;

  function automatic void crc32_prepare();
    for (int n = 0; n < 256; n++) begin
      bit [31:0] c = 32'(n);
      for (int k = 0; k < 8; k++)
        c = c[0] ? ((c >> 1) ^ 32'hEDB88320) : (c >> 1);
      crc_table[n] = c;
    end
    crc_table_ready = 1;
  endfunction

  function automatic bit [31:0] crc32(byte unsigned data[$], int first, int count);
    bit [31:0] c = 32'hFFFFFFFF;
    if (!crc_table_ready)
      crc32_prepare();
    for (int i = first; i < first + count; i++)
      c = (c >> 8) ^ crc_table[(c[7:0] ^ data[i]) & 8'hFF];
    return ~c;
  endfunction

  // Bit-serial CRC-32, kept to cross-check the table
  function automatic bit [31:0] crc32_serial(byte unsigned data[$]);
    bit [31:0] c = 32'hFFFFFFFF;
    foreach (data[i]) begin
      c = c ^ 32'(data[i]);
      for (int k = 0; k < 8; k++)
        c = c[0] ? ((c >> 1) ^ 32'hEDB88320) : (c >> 1);
    end
    return ~c;
  endfunction

  // MPDU delimiter: B0 EOF, B1 reserved, B2-B3 length bits 13:12, B4-B15 length bits 11:0
  function automatic bit [31:0] delimiter(int length, bit eof = 0);
    bit [15:0] field;
    field = {12'(length), 2'(length >> 12), 1'b0, eof};
    return {8'h4E, crc8_delim(field[7:0], field[15:8]), field[15:8], field[7:0]};
  endfunction

  function automatic int delimiter_length(bit [31:0] d);
    return int'({d[3:2], d[15:4]});
  endfunction

  function automatic bit delimiter_valid(bit [31:0] d);
    int length = delimiter_length(d);
    return d[31:24] == 8'h4E && d[23:16] == crc8_delim(d[7:0], d[15:8])
           && (length == 0 || (length >= MIN_MPDU && length <= MAX_MPDU));
  endfunction

  // Random streams
  // Every bench process draws from a stream of its own, never from $urandom.
  // All processes share one $urandom sequence in a Verilator model, and the
  // compiler may turn "a && $urandom % 100 < b" into a bitwise AND in one
  // build and not in the next, which changed the draws between builds of the
  // same sources.
  class RandomStream;
    bit [63:0] state;

    function new(int seed, int index);
      bit [63:0] z = {32'(seed), 32'(index)} + 64'h9E3779B97F4A7C15;
      z = (z ^ (z >> 30)) * 64'hBF58476D1CE4E5B9;
      z = (z ^ (z >> 27)) * 64'h94D049BB133111EB;
      state = z ^ (z >> 31);
      if (state == 0)
        state = 64'h9E3779B97F4A7C15;
    endfunction

    // Step xorshift64*
    function int unsigned next();
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      return int'((state * 64'h2545F4914F6CDD1D) >> 32);
    endfunction

    function int unsigned below(int unsigned limit);
      return next() % limit;
    endfunction
  endclass

  // One MPDU as the partition parses it
  class Copy;
    int id;
    int link;
    int ppdu_id;
    int abs_sn;
    int sn;
    int tid;
    int length;
    int offset;
    byte unsigned data[$];
    bit fcs_ok;
    bit truncated;
    bit agreement;
    int verdict = -1;
    int outcome = -1;
    int scored = -1;
    bit released = 0;
    bit registered = 0;
    real t_last = -1.0;
    real t_ppdu_end = -1.0;
    int epoch = 0;
    int seq = 0;
  endclass

  // PPDU cuts
  localparam int CUT_NONE = 0;
  localparam int CUT_MIDDLE = 1;
  localparam int CUT_AT_DELIMITER = 2;
  localparam int CUT_AFTER_DELIMITER = 3;

  // Element of an A-MPDU as the generator builds it
  localparam int E_MPDU = 0;
  localparam int E_PAD = 1;
  localparam int E_BAD_CRC = 2;
  localparam int E_BAD_SIG = 3;
  localparam int E_BAD_LEN = 4;

  class Elem;
    int kind;
    int abs_sn;
    int tid;
    int length;
    bit fcs_bad;
    bit eof = 0;
    int offset = -1;
  endclass

  function automatic Elem mpdu_elem(int abs_sn, int tid, int length, bit fcs_bad = 0);
    Elem e = new;
    e.kind = E_MPDU;
    e.abs_sn = abs_sn;
    e.tid = tid;
    e.length = length;
    e.fcs_bad = fcs_bad;
    return e;
  endfunction

  function automatic Elem other_elem(int kind, int abs_sn = 0, int tid = 0, int length = 40);
    Elem e = new;
    e.kind = kind;
    e.abs_sn = abs_sn;
    e.tid = tid;
    e.length = length;
    e.fcs_bad = 0;
    return e;
  endfunction

  typedef class Ppdu;

  class Job;
    int id;
    int link;
    int ppdu_id;
    int first_word;
    int words;
    bit ppdu_last;
    int budget;
    bit [63:0] event_word;
    bit accepted_type[3];
    bit offered_type[3];
    bit [63:0] offered_desc[3];
    int slot = -1;
    int deadline = -1;
    longint cycle_event = -1;
    longint cycle_first_offer = -1;
    longint cycle_closed = -1;
    int sent = 0;
    bit closed = 0;
    bit discarded = 0;
    bit flush = 0;
    bit hold_type[3];
    bit pool_hold = 0;
    int port = -1;
    int issued = 0;
    Ppdu ppdu;
    int epoch = 0;
  endclass

  class PhyEvent;
    bit [63:0] word;
    Job job;
  endclass

  class JobList;
    Job items[$];
  endclass

  class EventList;
    PhyEvent items[$];
  endclass

  class TimeList;
    real items[$];
  endclass

  function automatic void job_push(JobList list, Job job);
    list.items.push_back(job);
  endfunction

  function automatic Job job_pop(JobList list);
    return list.items.pop_front();
  endfunction

  function automatic void event_push(EventList list, PhyEvent ev);
    list.items.push_back(ev);
  endfunction

  function automatic PhyEvent event_pop(EventList list);
    return list.items.pop_front();
  endfunction

  function automatic void time_push(TimeList list, real t);
    list.items.push_back(t);
  endfunction

  function automatic void time_pop(TimeList list);
    void'(list.items.pop_front());
  endfunction

  class PpduList;
    Ppdu items[$];
  endclass

  function automatic void ppdu_push(PpduList list, Ppdu p);
    list.items.push_back(p);
  endfunction

  function automatic void ppdu_remove(PpduList list, Ppdu p);
    foreach (list.items[i])
      if (list.items[i] == p) begin
        list.items.delete(i);
        return;
      end
  endfunction

  function automatic void job_set(JobList list, Job jobs[$]);
    list.items = jobs;
  endfunction

  class Ppdu;
    int id;
    int link;
    byte unsigned stream[$];
    bit [127:0] words[$];
    Copy copies[$];
    Job jobs[$];
    int delim_errors = 0;
    int fcs_errors = 0;
    int mpdus = 0;
    real word_time[$];
    int min_abs = 0;
    real t_end = -1.0;
    int epoch = 0;
  endclass

  // Queues are kept in small holder objects and changed only through these
  // functions, because Verilator mishandles push and pop on an element of an
  // array of queues indexed inside a loop.
  class CopyList;
    Copy items[$];
  endclass

  function automatic void copy_push(CopyList list, Copy c);
    list.items.push_back(c);
  endfunction

  // A received bitmap
  class Bitmap;
    int link;
    bit [63:0] header;
    bit [63:0] words[16];
    real t_header;
    real t_words[16];
    real t_done;
    int epoch;
    int lo;
    int hi;
    bit hi_from_sends;
    bit require_bits;
    int tid;
  endclass

  class Model;
    // Window and store
    int ws = 0;
    int tid = 0;
    Copy stored[int];
    int pending_release[$];
    bit scoreboard[LINKS][int];
    int link_ws[LINKS];

    // Delivered MPDUs by link, in record order
    CopyList copies[LINKS];
    int first_open[LINKS];
    CopyList by_abs[LINKS][int];
    real first_seen[int];
    int copy_count = 0;
    int seq_count = 0;
    int max_abs = -1;
    int ppdu_count = 0;
    int link_epoch[LINKS];

    // Release tracking
    int last_agree_abs = -1;
    bit any_agree_released = 0;
    int last_other_seq[LINKS];
    real release_times[$];
    int release_abs[$];
    int released_packets = 0;

    // Expected counters
    int exp_dropped = 0;
    int exp_released = 0;
    int exp_hole_skips = 0;
    int records_total = 0;

    // An other-TID record that finds the top's list full is dropped and
    // counted, so while this is set its outcome waits for the drain
    bit other_may_drop = 0;
    int cnt_mpdus[LINKS];
    int cnt_delim[LINKS];
    int cnt_fcs[LINKS];
    int cnt_scored[LINKS];

    Bitmap bitmaps[$];
    RandomStream payload_random;

    function new(int seed = 1);
      payload_random = new(seed, 6);
      foreach (link_ws[l]) begin
        copies[l] = new;
        first_open[l] = 0;
        link_ws[l] = 0;
        link_epoch[l] = 0;
        last_other_seq[l] = -1;
      end
      clear_counts();
    endfunction

    function void clear_counts();
      exp_dropped = 0;
      exp_released = 0;
      exp_hole_skips = 0;
      records_total = 0;
      released_packets = 0;
      for (int l = 0; l < LINKS; l++)
        clear_link_counts(l);
    endfunction

    function void clear_link_counts(int l);
      cnt_mpdus[l] = 0;
      cnt_delim[l] = 0;
      cnt_fcs[l] = 0;
      cnt_scored[l] = 0;
    endfunction

    // Core reset: window at 0, store empty, every scoreboard clear
    function void core_reset();
      ws = 0;
      tid = 0;
      stored.delete();
      pending_release.delete();
      for (int l = 0; l < LINKS; l++) begin
        scoreboard[l].delete();
        link_ws[l] = 0;
        link_epoch[l]++;
        last_other_seq[l] = -1;
        copies[l] = new;
        first_open[l] = 0;
        by_abs[l].delete();
      end
      first_seen.delete();
      max_abs = -1;
      last_agree_abs = -1;
      any_agree_released = 0;
      release_times.delete();
      release_abs.delete();
      bitmaps.delete();
      clear_counts();
    endfunction

    // Link reset: scoreboard and counters of the link clear
    function void link_reset(int l);
      scoreboard[l].delete();
      link_ws[l] = ws;
      link_epoch[l]++;
      clear_link_counts(l);
    endfunction

    // Oldest SN not yet released: the first release still on its way out
    function int rel();
      if (pending_release.size() > 0)
        return pending_release[0];
      return ws;
    endfunction

    // Take over the window after a phase whose moves were not predicted
    function void resync(int ws_abs);
      ws = ws_abs;
      stored.delete();
      pending_release.delete();
      for (int l = 0; l < LINKS; l++)
        move_link(l, ws_abs);
    endfunction

    // Build an A-MPDU into a PPDU. A cut ends the PPDU inside the last MPDU:
    // CUT_MIDDLE about halfway, CUT_AT_DELIMITER at the end of the word that
    // holds its delimiter, CUT_AFTER_DELIMITER one word later.
    function Ppdu build(int link, Elem elems[$], int cut = CUT_NONE);
      Ppdu p = new;
      int last_start = -1;
      int last_length = 0;
      p.id = ppdu_count++;
      p.link = link;
      foreach (elems[i]) begin
        Elem e = elems[i];
        bit [31:0] d;
        case (e.kind)
          E_PAD: d = delimiter(0);
          E_BAD_CRC: begin
            d = delimiter(e.length);
            d[23:16] = d[23:16] ^ 8'h5A;
          end
          E_BAD_SIG: begin
            d = delimiter(e.length);
            d[31:24] = 8'h4F;
          end
          default: d = delimiter(e.length, e.eof);
        endcase
        for (int b = 0; b < 4; b++)
          p.stream.push_back(d[8*b +: 8]);
        if (e.kind == E_PAD || e.kind == E_BAD_LEN)
          continue;
        e.offset = p.stream.size();
        last_start = e.offset - 4;
        last_length = e.length;
        append_mpdu(p.stream, e);
        while (p.stream.size() % 4 != 0)
          p.stream.push_back(8'h00);
      end
      if (cut != CUT_NONE && last_start >= 0) begin
        int cut_at = ((last_start + 4 + last_length / 2) / 16) * 16;
        int floor_at = ((last_start + 4) / 16 + 1) * 16;
        if (cut_at < floor_at)
          cut_at = floor_at;
        if (cut == CUT_AT_DELIMITER)
          cut_at = (last_start / 16 + 1) * 16;
        else if (cut == CUT_AFTER_DELIMITER)
          cut_at = (last_start / 16 + 2) * 16;
        if (cut_at >= last_start + 4 + last_length)
          fail($sformatf("generator: cut of PPDU %0d does not fall inside its last MPDU", p.id));
        while (p.stream.size() > cut_at)
          void'(p.stream.pop_back());
      end
      while (p.stream.size() % 16 != 0) begin
        bit [31:0] pad = delimiter(0);
        for (int b = 0; b < 4; b++)
          p.stream.push_back(pad[8*b +: 8]);
      end
      for (int w = 0; w < p.stream.size() / 16; w++) begin
        bit [127:0] word;
        for (int b = 0; b < 16; b++)
          word[8*b +: 8] = p.stream[16*w + b];
        p.words.push_back(word);
      end
      parse(p, elems);
      return p;
    endfunction

    function void append_mpdu(ref byte unsigned stream[$], input Elem e);
      byte unsigned m[$];
      bit [31:0] fcs;
      bit [31:0] noise;
      // Redraw a payload word that reads as a valid delimiter, so that a
      // parser stepping through the MPDU of a bad delimiter finds none there
      for (int i = 0; i < e.length - 4; i++) begin
        if (i % 4 == 0) begin
          noise = payload_random.next();
          while (delimiter_valid(noise))
            noise = payload_random.next();
        end
        m.push_back(noise[8*(i%4) +: 8]);
      end
      if (e.length - 4 > 24) begin
        bit [15:0] seq_control = {12'(e.abs_sn), 4'h0};
        m[22] = seq_control[7:0];
        m[23] = seq_control[15:8];
        m[24] = {m[24][7:4], 4'(e.tid)};
      end
      fcs = crc32(m, 0, m.size());
      if (e.fcs_bad)
        fcs = fcs ^ 32'h0001_0000;
      for (int b = 0; b < 4; b++)
        m.push_back(fcs[8*b +: 8]);
      foreach (m[i])
        stream.push_back(m[i]);
    endfunction

    // Parse a PPDU exactly as the specification describes
    function void parse(Ppdu p, Elem elems[$]);
      int pos = 0;
      int n = p.stream.size();
      while (pos + 4 <= n) begin
        bit [31:0] d = {p.stream[pos + 3], p.stream[pos + 2], p.stream[pos + 1], p.stream[pos]};
        int length = delimiter_length(d);
        bit valid = delimiter_valid(d);
        Copy c;
        int start;
        if (!valid) begin
          p.delim_errors++;
          pos += 4;
          continue;
        end
        if (length == 0) begin
          pos += 4;
          continue;
        end
        start = pos + 4;
        c = new;
        c.id = copy_count++;
        c.link = p.link;
        c.ppdu_id = p.id;
        c.length = length;
        c.offset = start;
        c.truncated = start + length > n;
        for (int i = start; i < start + length && i < n; i++)
          c.data.push_back(p.stream[i]);
        if (c.data.size() >= 25) begin
          c.sn = int'({c.data[23], c.data[22]}) >> 4;
          c.tid = c.data[24] & 8'h0F;
        end
        c.abs_sn = c.sn;
        foreach (elems[i])
          if (elems[i].kind == E_MPDU && elems[i].offset == start)
            c.abs_sn = elems[i].abs_sn;
        if (!c.truncated) begin
          bit [31:0] fcs = {c.data[length - 1], c.data[length - 2], c.data[length - 3], c.data[length - 4]};
          c.fcs_ok = crc32(c.data, 0, length - 4) == fcs;
        end
        p.copies.push_back(c);
        p.mpdus++;
        if (!c.truncated && !c.fcs_ok)
          p.fcs_errors++;
        if (c.truncated)
          break;
        pos = start + ((length + 3) & ~3);
      end
    endfunction

    // Register one MPDU once its last word has been taken at the south edge
    function void register_copy(Ppdu p, Copy c, bit predict_now);
      int last_word = (c.offset + c.length - 1) / 16;
      if (c.registered)
        return;
      c.registered = 1;
      if (last_word >= p.word_time.size())
        last_word = p.word_time.size() - 1;
      c.t_last = p.word_time[last_word];
      c.epoch = link_epoch[p.link];
      c.seq = seq_count++;
      c.agreement = c.tid == tid;
      records_total++;
      if (predict_now)
        predict(c);
      else
        tolerate(c);
      copy_push(copies[p.link], c);
      if (!by_abs[p.link].exists(c.abs_sn))
        by_abs[p.link][c.abs_sn] = new;
      by_abs[p.link][c.abs_sn].items.push_back(c);
      if (c.fcs_ok && !c.truncated && c.agreement) begin
        if (!first_seen.exists(c.abs_sn) || first_seen[c.abs_sn] > c.t_last)
          first_seen[c.abs_sn] = c.t_last;
        if (c.abs_sn > max_abs)
          max_abs = c.abs_sn;
      end
    endfunction

    // Register the complete MPDUs that end in the word just taken
    function void word_arrived(Ppdu p, bit predict_now);
      int index = p.word_time.size() - 1;
      foreach (p.copies[i])
        if (!p.copies[i].registered && !p.copies[i].truncated
            && (p.copies[i].offset + p.copies[i].length - 1) / 16 <= index)
          register_copy(p, p.copies[i], predict_now);
    endfunction

    // Close a PPDU: its counts, its end time and its truncated MPDU; whole = 0
    // for a PPDU cut by a link reset after its first upto words
    function void deliver(Ppdu p, int upto, bit whole, bit predict_now);
      if (whole) begin
        p.t_end = p.word_time[p.words.size() - 1];
        cnt_mpdus[p.link] += p.mpdus;
        cnt_delim[p.link] += p.delim_errors;
        cnt_fcs[p.link] += p.fcs_errors;
      end
      foreach (p.copies[i]) begin
        Copy c = p.copies[i];
        int last_word = (c.offset + c.length - 1) / 16;
        if (!whole && (c.truncated || last_word >= upto))
          continue;
        register_copy(p, c, predict_now);
        if (whole)
          c.t_ppdu_end = p.t_end;
      end
    endfunction

    // Outcome that holds whatever the timing
    function void tolerate(Copy c);
      if (c.truncated || !c.fcs_ok) begin
        c.verdict = c.truncated ? V_TRUNC : V_FCS;
        c.outcome = 0;
        c.scored = 0;
        exp_dropped++;
      end else if (!c.agreement) begin
        c.scored = 0;
      end
    endfunction

    // Partition score stage and top record handling, in record order
    function void predict(Copy c);
      int l = c.link;
      int part_ws;
      int d;
      int r;
      int eff;
      if (ws > link_ws[l])
        move_link(l, ws);
      part_ws = link_ws[l];
      c.scored = 0;
      c.outcome = 0;
      if (c.truncated || !c.fcs_ok) begin
        c.verdict = c.truncated ? V_TRUNC : V_FCS;
        exp_dropped++;
        return;
      end
      if (!c.agreement) begin
        c.verdict = V_OTHER;
        if (other_may_drop) begin
          c.outcome = -1;
          return;
        end
        c.outcome = 1;
        exp_released++;
        return;
      end
      d = sn_diff(c.sn, part_ws);
      r = sn_diff(c.sn, rel());
      if (d >= 2048) begin
        c.verdict = V_OLD;
        c.abs_sn = part_ws + d - SN_SPACE;
        exp_dropped++;
        return;
      end
      eff = part_ws + d;
      c.abs_sn = eff;
      if (d >= WINDOW) begin
        move_link(l, eff - (WINDOW - 1));
        c.verdict = r < WINDOW ? V_KEEP : V_FAR;
      end else if (scoreboard[l].exists(eff)) begin
        c.verdict = V_DUP;
      end else begin
        c.verdict = r < WINDOW ? V_KEEP : V_FAR;
      end
      if (c.verdict == V_KEEP) begin
        scoreboard[l][eff] = 1;
        c.scored = 1;
        cnt_scored[l]++;
      end

      // top action
      if ((c.verdict == V_KEEP || c.verdict == V_FAR) && eff >= ws + WINDOW)
        move_window(eff - (WINDOW - 1), 0);
      if (c.verdict != V_KEEP || stored.exists(eff) || eff < ws) begin
        exp_dropped++;
        return;
      end
      stored[eff] = c;
      c.outcome = 1;
      release_in_order();
    endfunction

    function void move_link(int l, int new_ws);
      int keys[$];
      foreach (scoreboard[l][k])
        if (k < new_ws)
          keys.push_back(k);
      foreach (keys[i])
        scoreboard[l].delete(keys[i]);
      if (new_ws > link_ws[l])
        link_ws[l] = new_ws;
    endfunction

    function void release_one();
      if (stored.exists(ws)) begin
        if (!stored[ws].released)
          pending_release.push_back(ws);
        stored.delete(ws);
        exp_released++;
      end
      ws++;
    endfunction

    function void release_in_order();
      while (stored.exists(ws))
        release_one();
      for (int l = 0; l < LINKS; l++)
        if (ws > link_ws[l])
          move_link(l, ws);
    endfunction

    // Window move by a record beyond the end, a BAR or a hole skip
    function void move_window(int new_ws, bit hole_skip);
      while (ws < new_ws)
        release_one();
      if (hole_skip)
        exp_hole_skips++;
      release_in_order();
    endfunction

    function bit next_hole_waits();
      return !stored.exists(ws) && stored.num() > 0;
    endfunction

    // Hole skip: to the next stored SN, or by one
    function void skip_hole();
      int target = ws + 1;
      foreach (stored[k])
        if (k > ws && (target == ws + 1 || k < target))
          target = k;
      move_window(target, 1);
    endfunction

    function void bar(int ssn12);
      int d = sn_diff(ssn12, ws);
      if (d >= 1 && d <= 2047)
        move_window(ws + d, 0);
    endfunction

    function int stored_count();
      return stored.num();
    endfunction

    // Check one released packet
    function void check_packet(int link, int ptid, int sn, byte unsigned data[$]);
      Copy found;
      string what = $sformatf("packet link %0d tid %0d sn %0d length %0d", link, ptid, sn, data.size());
      found = null;
      released_packets++;
      if (link < 0 || link >= LINKS) begin
        fail({what, ": link field out of range"});
        return;
      end
      // Skip the decided head of the link's list, because packets mostly leave in record order
      while (first_open[link] < copies[link].items.size()
             && (copies[link].items[first_open[link]].released || copies[link].items[first_open[link]].outcome == 0
                 || copies[link].items[first_open[link]].truncated))
        first_open[link]++;
      for (int i = first_open[link]; i < copies[link].items.size(); i++) begin
        Copy c = copies[link].items[i];
        bit same;
        if (c.released || c.truncated || c.sn != sn || c.tid != ptid || c.length != data.size())
          continue;
        same = 1;
        foreach (data[b])
          if (data[b] != c.data[b]) begin
            same = 0;
            break;
          end
        if (same) begin
          found = c;
          break;
        end
      end
      checks++;
      if (found == null) begin
        fail({what, ": matches no unreleased MPDU delivered on that link"});
        return;
      end
      found.released = 1;
      check(found.fcs_ok, {what, ": released with a bad FCS"});
      check(found.outcome != 0,
            $sformatf("%s: released, expected dropped (verdict %0d)", what, found.verdict));
      if (found.agreement) begin
        if (any_agree_released)
          check(found.abs_sn > last_agree_abs,
                $sformatf("%s: out of SN order, absolute SN %0d after %0d", what, found.abs_sn, last_agree_abs));
        last_agree_abs = found.abs_sn;
        any_agree_released = 1;
        release_times.push_back($realtime);
        release_abs.push_back(found.abs_sn);
        while (pending_release.size() > 0 && pending_release[0] <= found.abs_sn)
          void'(pending_release.pop_front());
      end else begin
        check(found.seq > last_other_seq[link],
              $sformatf("%s: other-TID MPDU out of arrival order", what));
        last_other_seq[link] = found.seq;
      end
    endfunction

    // After a drain: undecided MPDUs were dropped, and every expected release is seen
    function void settle(string phase);
      for (int l = 0; l < LINKS; l++)
        foreach (copies[l].items[i]) begin
          Copy c = copies[l].items[i];
          if (c.outcome == 1 && !c.released && (!c.agreement || c.abs_sn < ws))
            fail($sformatf("%s: MPDU of link %0d SN %0d (absolute %0d, TID %0d, length %0d, verdict %0d) never released",
                           phase, l, c.sn, c.abs_sn, c.tid, c.length, c.verdict));
          if (c.outcome == -1) begin
            c.outcome = c.released;
            if (!c.released)
              exp_dropped++;
            else if (!c.agreement)
              exp_released++;
          end
          if (c.scored == -1) begin
            c.scored = c.released;
            if (c.released) begin
              if (c.epoch == link_epoch[l])
                cnt_scored[l]++;
              exp_released++;
            end
          end
        end
    endfunction

    // Lower bound of the window at time t from releases seen well before t
    function int window_floor(real t, int floor_abs);
      int lo = floor_abs;
      int first = 0;
      int last = release_times.size() - 1;

      // Find the last release before t - 40 ns; releases are in time and SN order
      while (first <= last) begin
        int middle = (first + last) / 2;
        if (release_times[middle] < t - 40.0)
          first = middle + 1;
        else
          last = middle - 1;
      end
      if (last >= 0 && release_abs[last] + 1 > lo)
        lo = release_abs[last] + 1;
      return lo;
    endfunction

    // Upper bound of the window at time t: it cannot pass an SN not yet received
    function int window_ceiling(real t, int from_abs);
      int a = from_abs;
      for (int i = 0; i < SN_SPACE; i++) begin
        if (!(first_seen.exists(a) && first_seen[a] <= t))
          break;
        a++;
      end
      return a;
    endfunction

    // Check one bitmap against the scores of its link
    function void check_bitmap(Bitmap b, real latency_limit);
      int l = b.link;
      int ws_h = b.header[11:0];
      int ws_abs;
      int first_abs;
      int ceiling;
      string what = $sformatf("bitmap of link %0d with header at %0.3f ns (0x%016h)", l, b.t_header, b.header);
      if (b.hi_from_sends) begin
        b.lo = window_floor(b.t_header, b.lo);
        b.hi = window_ceiling(b.t_header, b.lo);
      end
      check(b.header[63:28] == 0, {what, ": header bits 63 to 28 not 0"});
      check(b.header[15:12] == 4'(b.tid), $sformatf("%s: TID %0d, expected %0d", what, b.header[15:12], b.tid));
      check(b.header[27:16] == (12'(ws_h) & 12'hFC0), {what, ": first SN is not the window start rounded down to 64"});
      ws_abs = sn_abs(ws_h, b.lo + (b.hi - b.lo) / 2);
      check(ws_abs >= b.lo && ws_abs <= b.hi,
            $sformatf("%s: window start %0d outside %0d to %0d", what, ws_abs, b.lo, b.hi));
      first_abs = ws_abs - (ws_abs & 63);
      ceiling = b.hi_from_sends ? b.lo : b.hi;
      for (int k = 0; k < 16; k++) begin
        if (b.hi_from_sends)
          ceiling = window_ceiling(b.t_words[k], ceiling);
        for (int i = 0; i < 64; i++) begin
          int a = first_abs + 64 * k + i;
          bit bit_value = b.words[k][i];
          bit allowed = 0;
          bit required = 0;
          if (a >= ws_abs && by_abs[l].exists(a)) begin
            CopyList list = by_abs[l][a];
            foreach (list.items[j]) begin
              Copy c = list.items[j];
              if (!c.agreement || !c.fcs_ok || c.truncated || c.epoch != b.epoch)
                continue;
              if (c.scored != 0 && c.t_last < b.t_words[k])
                allowed = 1;
              if (c.scored == 1 && b.require_bits && c.t_ppdu_end >= 0
                  && c.t_ppdu_end + 2.0 * latency_limit < b.t_header && a >= ceiling)
                required = 1;
            end
          end
          checks++;
          if (bit_value && !allowed)
            fail($sformatf("%s: word %0d bit %0d (SN %0d, absolute %0d) set, but no MPDU with that SN was scored on this link",
                           what, k, i, a & (SN_SPACE - 1), a));
          if (!bit_value && required)
            fail($sformatf("%s: word %0d bit %0d (SN %0d, absolute %0d) clear, but that SN was scored on this link and is in the window",
                           what, k, i, a & (SN_SPACE - 1), a));
        end
      end
    endfunction

    function void check_bitmaps(real latency_limit);
      foreach (bitmaps[i])
        check_bitmap(bitmaps[i], latency_limit);
      bitmaps.delete();
    endfunction

  endclass

endpackage
