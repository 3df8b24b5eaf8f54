// Reference model self-test

module mlrx_model_test;
  timeunit 1ns;
  timeprecision 1ps;

  import mlrx_model_pkg::*;

  int own_failures = 0;

  function automatic void expect_true(bit ok, string msg);
    if (!ok) begin
      own_failures++;
      $display("SELFTEST FAIL: %s", msg);
    end
  endfunction

  // Feed a checker a bad input and see that it reports it
  function automatic void expect_caught(int count_before, string what);
    if (errors > count_before)
      $display("SELFTEST caught bad input: %s (%0d report%s)", what, errors - count_before, errors - count_before == 1 ? "" : "s");
    else begin
      own_failures++;
      $display("SELFTEST FAIL: bad input not caught: %s", what);
    end
  endfunction

  function automatic void expect_clean(int count_before, string what);
    if (errors != count_before) begin
      own_failures++;
      $display("SELFTEST FAIL: good input reported: %s", what);
    end
  endfunction

  // CRC-8 by long division of the reflected 16 data bits, a second formulation
  function automatic byte unsigned crc8_division(byte unsigned b0, byte unsigned b1);
    bit [23:0] value;
    bit [15:0] data = {b1, b0};
    bit [15:0] reflected;
    byte unsigned sent;
    for (int i = 0; i < 16; i++)
      reflected[15 - i] = data[i];
    value = {reflected, 8'h00} ^ {8'hFF, 16'h0000};
    for (int i = 23; i >= 8; i--)
      if (value[i])
        value[i -: 9] = value[i -: 9] ^ 9'h107;
    for (int i = 0; i < 8; i++)
      sent[i] = ~value[7 - i];
    return sent;
  endfunction

  // Delimiter bit by bit, as the HT-SIG CRC circuit forms it: flops c0 to c7,
  // B0 to B15 shifted in first, then the complement of c7 to c0 as B16 to B23
  function automatic bit [31:0] delimiter_serial(int length, bit eof);
    bit b[32];
    bit c[8];
    bit [31:0] word;
    b[0] = eof;
    b[1] = 0;
    b[2] = length[12];
    b[3] = length[13];
    for (int i = 0; i < 12; i++)
      b[4 + i] = length[i];
    for (int i = 0; i < 8; i++)
      c[i] = 1;
    for (int i = 0; i < 16; i++) begin
      bit feedback = c[7] ^ b[i];
      for (int k = 7; k > 2; k--)
        c[k] = c[k - 1];
      c[2] = c[1] ^ feedback;
      c[1] = c[0] ^ feedback;
      c[0] = feedback;
    end
    for (int i = 0; i < 8; i++)
      b[16 + i] = ~c[7 - i];
    for (int i = 0; i < 8; i++)
      b[24 + i] = (8'h4E >> i) & 1;
    for (int i = 0; i < 32; i++)
      word[i] = b[i];
    return word;
  endfunction

  initial begin
    Model model = new;
    byte unsigned data[$];
    Ppdu p;
    Elem elems[$];
    int count_before;

    // CRC-32 check value and table against bit-serial
    data.delete();
    for (int i = 0; i < 9; i++)
      data.push_back(8'h31 + i);
    expect_true(crc32(data, 0, 9) == 32'hCBF43926, $sformatf("CRC-32 of 123456789 is 0x%08h", crc32(data, 0, 9)));
    for (int n = 0; n < 200; n++) begin
      data.delete();
      for (int i = 0; i < n * 7 % 300; i++)
        data.push_back(byte'($urandom));
      expect_true(crc32(data, 0, data.size()) == crc32_serial(data), "CRC-32 table and bit-serial disagree");
      if (n < 12) begin
        string hex;
        hex = "";
        foreach (data[i])
          hex = {hex, $sformatf("%02h", data[i])};
        $display("CRC32 %08h %s", crc32(data, 0, data.size()), hex);
      end
    end

    // Delimiters against the bit-serial form and long division, every length
    for (int length = 0; length < 16384; length++) begin
      bit [31:0] d;
      d = delimiter(length);
      expect_true(d == delimiter_serial(length, 0), $sformatf("delimiter of length %0d is 0x%08h, bit-serial 0x%08h", length, d,
                                                              delimiter_serial(length, 0)));
      expect_true(delimiter(length, 1) == delimiter_serial(length, 1), $sformatf("delimiter of length %0d with EOF", length));
      expect_true(d[23:16] == crc8_division(d[7:0], d[15:8]), $sformatf("CRC-8 of length %0d", length));
      expect_true(d[31:24] == 8'h4E && d[1:0] == 0 && d[3:2] == length[13:12] && d[15:4] == length[11:0]
                  && delimiter_length(d) == length, $sformatf("delimiter layout of length %0d", length));
    end
    for (int length = 0; length < 40; length++) begin
      bit [31:0] d;
      d = delimiter(length * 401 % 16384);
      $display("DELIM %0d %02h %02h %02h %02h", length * 401 % 16384, d[7:0], d[15:8], d[23:16], d[31:24]);
    end

    // Known delimiters, bytes 3 to 0
    begin
      int lengths[$];
      bit eofs[$];
      bit [31:0] words[$];
      lengths = '{0, 0, 30, 100, 4200, 11454, 1};
      eofs = '{0, 1, 0, 0, 0, 0, 0};
      words = '{32'h4E140000, 32'h4E790001, 32'h4E5301E0, 32'h4EA40640, 32'h4E2D0684, 32'h4EC4CBE8, 32'h4E010010};
      foreach (lengths[i]) begin
        expect_true(delimiter_serial(lengths[i], eofs[i]) == words[i],
                    $sformatf("bit-serial delimiter of length %0d, EOF %0d: 0x%08h, expected 0x%08h", lengths[i], eofs[i],
                              delimiter_serial(lengths[i], eofs[i]), words[i]));
        expect_true(delimiter(lengths[i], eofs[i]) == words[i],
                    $sformatf("delimiter of length %0d, EOF %0d: 0x%08h, expected 0x%08h", lengths[i], eofs[i],
                              delimiter(lengths[i], eofs[i]), words[i]));
        expect_true(delimiter_valid(words[i]) == (lengths[i] != 1), $sformatf("delimiter 0x%08h validity", words[i]));
      end
    end
    expect_true(delimiter(0) == 32'h4E140000, $sformatf("null delimiter 0x%08h, expected 0x4E140000", delimiter(0)));

    // A bad CRC, signature or length is rejected, and so is the CRC byte without its bit reversal
    begin
      int lengths[$];
      int rejected = 0;
      int tried = 0;
      lengths = '{0, 30, 100, 1500, 4200, 11454};
      foreach (lengths[i]) begin
        bit [31:0] d;
        d = delimiter(lengths[i]);
        for (int k = 16; k < 32; k++) begin
          bit [31:0] bad;
          bad = d;
          bad[k] = ~bad[k];
          tried++;
          rejected += !delimiter_valid(bad);
        end
      end
      expect_true(rejected == tried, $sformatf("%0d of %0d delimiters with one CRC or signature bit inverted rejected", rejected,
                                               tried));
      rejected = 0;
      tried = 0;
      for (int length = 30; length < 11455; length += 7) begin
        bit [31:0] d;
        bit [7:0] unreversed;
        d = delimiter(length);
        for (int i = 0; i < 8; i++)
          unreversed[i] = d[23 - i];
        if (unreversed == d[23:16])
          continue;
        d[23:16] = unreversed;
        tried++;
        rejected += !delimiter_valid(d);
      end
      expect_true(tried > 1000 && rejected == tried, $sformatf("%0d of %0d delimiters with an unreversed CRC byte rejected",
                                                               rejected, tried));
      expect_true(!delimiter_valid(delimiter(20)) && !delimiter_valid(delimiter(11455)),
                  "delimiters with a length of 20 or 11,455 rejected");
    end

    // The parser counts a bad CRC as a delimiter error and finds no MPDU behind it
    elems.delete();
    elems.push_back(other_elem(E_BAD_CRC, 9, 0, 60));
    p = model.build(0, elems);
    expect_true(p.mpdus == 0 && p.delim_errors == p.stream.size() / 4,
                $sformatf("PPDU with a bad delimiter CRC: %0d MPDUs, %0d delimiter errors", p.mpdus, p.delim_errors));

    // Generator and parser
    model.tid = 3;
    elems.push_back(other_elem(E_PAD));
    elems.push_back(mpdu_elem(4000, 3, 64));
    elems.push_back(other_elem(E_BAD_CRC, 4001, 3, 60));
    elems.push_back(mpdu_elem(4002, 3, 90, 1));
    elems.push_back(other_elem(E_BAD_SIG, 4003, 3, 50));
    elems.push_back(other_elem(E_BAD_LEN, 0, 0, 20));
    elems.push_back(other_elem(E_BAD_LEN, 0, 0, 11455));
    elems.push_back(mpdu_elem(4004, 7, 31));
    elems.push_back(mpdu_elem(4005, 3, MAX_MPDU));
    elems.push_back(mpdu_elem(4006, 3, 300));
    p = model.build(0, elems, 1);
    $display("PPDU %0d bytes, %0d words, %0d MPDUs, %0d delimiter errors, %0d FCS errors", p.stream.size(),
             p.words.size(), p.mpdus, p.delim_errors, p.fcs_errors);
    expect_true(p.stream.size() % 16 == 0, "PPDU not a whole number of words");
    expect_true(p.mpdus == 5, $sformatf("parser found %0d MPDUs, expected 5", p.mpdus));
    expect_true(p.fcs_errors == 1, "parser FCS error count");
    expect_true(p.delim_errors >= 2 + 60 / 4, $sformatf("parser found %0d delimiter errors", p.delim_errors));
    if (p.mpdus == 5) begin
      expect_true(p.copies[0].sn == 4000 && p.copies[0].tid == 3 && p.copies[0].fcs_ok && !p.copies[0].truncated,
                  "first MPDU fields");
      expect_true(!p.copies[1].fcs_ok && p.copies[1].sn == 4002, "MPDU with a bad FCS");
      expect_true(p.copies[2].tid == 7 && p.copies[2].fcs_ok && p.copies[2].length == 31, "other-TID MPDU");
      expect_true(p.copies[3].length == MAX_MPDU && p.copies[3].fcs_ok, "longest MPDU");
      expect_true(p.copies[4].truncated, "last MPDU cut by the PPDU end");
    end

    // Scoring and window rules: window 10, SN 1223 (review case d)
    model = new;
    model.tid = 0;
    model.bar(10);
    expect_true(model.ws == 10, "BAR to 10");
    elems.delete();
    begin
      int sns[$];
      sns = '{11, 12, 63, 150, 192, 195, 199, 201, 255, 1024, 1033};
      foreach (sns[i])
        elems.push_back(mpdu_elem(sns[i], 0, 40));
    end
    p = model.build(0, elems);
    for (int w = 0; w < p.words.size(); w++)
      p.word_time.push_back(1.0 * w);
    model.deliver(p, p.words.size(), 1, 1);
    expect_true(model.ws == 10 && model.stored_count() == 11, "scores behind the hole at 10 are stored");
    elems.delete();
    elems.push_back(mpdu_elem(1223, 0, 40));
    p = model.build(0, elems);
    p.word_time.push_back(100.0);
    p.word_time.push_back(101.0);
    p.word_time.push_back(102.0);
    p.word_time.push_back(103.0);
    model.deliver(p, p.words.size(), 1, 1);
    expect_true(p.copies[0].verdict == V_FAR, $sformatf("SN 1223 at window 10 has verdict %0d, expected far", p.copies[0].verdict));
    expect_true(model.ws == 200, $sformatf("window moves to %0d, expected 200", model.ws));
    expect_true(!model.scoreboard[0].exists(11) && model.scoreboard[0].exists(1024) && model.scoreboard[0].exists(201),
                "scoreboard after the move");
    expect_true(model.pending_release.size() == 7, $sformatf("%0d releases, expected 7", model.pending_release.size()));

    // Duplicates, far by rel, old
    model = new;
    model.tid = 0;
    elems.delete();
    elems.push_back(mpdu_elem(1, 0, 40));
    elems.push_back(mpdu_elem(1, 0, 40));
    p = model.build(1, elems);
    for (int w = 0; w < p.words.size(); w++)
      p.word_time.push_back(1.0 * w);
    model.deliver(p, p.words.size(), 1, 1);
    expect_true(p.copies[0].verdict == V_KEEP && p.copies[1].verdict == V_DUP, "duplicate on one link");
    elems.delete();
    elems.push_back(mpdu_elem(0, 0, 40));
    elems.push_back(mpdu_elem(1024, 0, 40));
    p = model.build(2, elems);
    for (int w = 0; w < p.words.size(); w++)
      p.word_time.push_back(10.0 + w);
    model.deliver(p, p.words.size(), 1, 1);
    expect_true(p.copies[0].verdict == V_KEEP && p.copies[1].verdict == V_FAR,
                $sformatf("SN 1024 while SN 0 waits for release: verdict %0d, expected far", p.copies[1].verdict));
    expect_true(model.ws == 2 && model.rel() == 0, "window 2 with rel 0 while releases wait");

    // Checkers must reject bad inputs
    begin
      byte unsigned bytes[$];
      Copy c;
      Bitmap b;
      c = p.copies[0];
      count_before = errors;
      bytes = c.data;
      bytes[5] = bytes[5] ^ 8'h01;
      model.check_packet(2, 0, 0, bytes);
      expect_caught(count_before, "released packet with one byte changed");
      count_before = errors;
      model.check_packet(2, 0, 0, c.data);
      expect_clean(count_before, "released packet as delivered");
      count_before = errors;
      model.check_packet(2, 0, 0, c.data);
      expect_caught(count_before, "the same MPDU released twice");
      count_before = errors;
      model.check_packet(1, 0, 1, model.copies[1].items[1].data);
      expect_caught(count_before, "a duplicate released");

      b = new;
      b.link = 1;
      b.tid = 0;
      b.lo = 2;
      b.hi = 2;
      b.header = {36'h0, 12'd0, 4'd0, 12'd2};
      b.t_header = 1000.0;
      b.require_bits = 1;
      foreach (b.t_words[k])
        b.t_words[k] = 1000.0 + k;
      count_before = errors;
      model.check_bitmap(b, 16.28);
      expect_clean(count_before, "empty bitmap above the scored SN");
      b.words[0][1] = 1;
      count_before = errors;
      model.check_bitmap(b, 16.28);
      expect_caught(count_before, "bitmap bit below the window start");
      b.words[0] = 0;
      b.words[5][7] = 1;
      count_before = errors;
      model.check_bitmap(b, 16.28);
      expect_caught(count_before, "bitmap bit for an SN never received");
      b.words[5] = 0;
      b.header[15:12] = 4'h9;
      count_before = errors;
      model.check_bitmap(b, 16.28);
      expect_caught(count_before, "bitmap header with the wrong TID");
      b.header[15:12] = 4'h0;
      b.header[11:0] = 12'd700;
      b.header[27:16] = 12'd640;
      count_before = errors;
      model.check_bitmap(b, 16.28);
      expect_caught(count_before, "bitmap header window start outside the bounds");
    end

    // Other-TID records that the top may drop are decided at the drain
    model = new;
    model.tid = 0;
    model.other_may_drop = 1;
    elems.delete();
    for (int k = 0; k < 3; k++)
      elems.push_back(mpdu_elem(700 + k, 5, 30));
    p = model.build(3, elems);
    for (int w = 0; w < p.words.size(); w++)
      p.word_time.push_back(1.0 * w);
    model.deliver(p, p.words.size(), 1, 1);
    expect_true(p.copies[0].outcome == -1 && p.copies[1].outcome == -1 && p.copies[2].outcome == -1,
                "other-TID outcomes left open while drops are allowed");
    count_before = errors;
    model.check_packet(3, 5, 702, p.copies[2].data);
    expect_clean(count_before, "the last other-TID MPDU released after two were dropped");
    count_before = errors;
    model.check_packet(3, 5, 700, p.copies[0].data);
    expect_caught(count_before, "an other-TID MPDU released after a later one");
    model.settle("self-test");
    expect_true(model.exp_dropped == 1 && model.exp_released == 2,
                $sformatf("drain with drops allowed: %0d dropped and %0d released, expected 1 and 2", model.exp_dropped,
                          model.exp_released));

    // Without the drop rule an other-TID MPDU must be released
    model = new;
    model.tid = 0;
    p = model.build(3, elems);
    for (int w = 0; w < p.words.size(); w++)
      p.word_time.push_back(1.0 * w);
    model.deliver(p, p.words.size(), 1, 1);
    count_before = errors;
    model.settle("self-test");
    expect_caught(count_before, "other-TID MPDUs never released while drops are not allowed");

    $display("SELFTEST %s: %0d checker reports on purpose, %0d self-test failures", own_failures == 0 ? "PASS" : "FAIL",
             errors, own_failures);
    $finish;
  end

endmodule
