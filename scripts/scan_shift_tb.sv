// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

`ifdef LEVEL_TOP
  localparam int Chains = 42;
`else
  localparam int Chains = 8;
`endif
  localparam int MaxCycles = 8192;
  localparam int Compared = 128;
  localparam real Period = 10.0;

  logic clock = 0;
  logic test_mode = 1;
  logic scan_en = 1;
  logic [Chains-1:0] scan_in = '0;
  wire  [Chains-1:0] scan_out;

`ifdef LEVEL_TOP
  mlrx_top dut (
    .core_clk   (1'b0),
    .scan_clk   (clock),
    .lclk0      (1'b0),
    .lclk1      (1'b0),
    .lclk2      (1'b0),
    .lclk3      (1'b0),
    .core_rst_n (1'b0),
    .lnk0_rst_n (1'b0),
    .lnk1_rst_n (1'b0),
    .lnk2_rst_n (1'b0),
    .lnk3_rst_n (1'b0),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`else
  mlrx_link dut (
    .core_clk   (clock),
    .lclk       (1'b0),
    .core_rst_n (1'b0),
    .lnk_rst_n  (1'b0),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`endif

  always #(Period / 2) clock = ~clock;

  int length [Chains];
  bit invert [Chains];
  bit listed [Chains];
  logic [15:0] lfsr [Chains];
  bit pattern [Chains][MaxCycles];
  int errors [Chains];
  int early [Chains];
  int compared [Chains];
  int cycles;
  int failed;
  int flops;

  // Read the chain table that the trace wrote
  task automatic read_table();
    string file;
    string first;
    string last;
    int channel;
    int index;
    int chain_length;
    int chain_invert;
    int fields;
    if (!$value$plusargs("chains=%s", file)) begin
      $display("SCAN SIM FAIL: no +chains= table given");
      $finish;
    end
    channel = $fopen(file, "r");
    if (channel == 0) begin
      $display("SCAN SIM FAIL: cannot read %s", file);
      $finish;
    end
    while (!$feof(channel)) begin
      fields = $fscanf(channel, "chain %d length %d invert %d first %s last %s\n",
                       index, chain_length, chain_invert, first, last);
      if (fields == -1) break;
      if (fields != 5 || index < 0 || index >= Chains || listed[index]) begin
        $display("SCAN SIM FAIL: unparsed or repeated chain line in %s", file);
        $finish;
      end
      listed[index] = 1;
      length[index] = chain_length;
      invert[index] = chain_invert[0];
    end
    $fclose(channel);
    foreach (listed[chain]) begin
      if (!listed[chain]) begin
        $display("SCAN SIM FAIL: chain %0d is missing from %s", chain, file);
        $finish;
      end
      if (length[chain] < 1 || length[chain] + Compared > MaxCycles) begin
        $display("SCAN SIM FAIL: chain %0d has a length of %0d", chain, length[chain]);
        $finish;
      end
    end
  endtask

  // Step one chain's pattern generator, x^16 + x^14 + x^13 + x^11 + 1
  function automatic logic [15:0] step(logic [15:0] state);
    return {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};
  endfunction

  initial begin
    read_table();
    cycles = 0;
    foreach (length[chain]) begin
      cycles = length[chain] > cycles ? length[chain] : cycles;
      flops += length[chain];
      lfsr[chain] = 16'hACE1 ^ (16'(chain) * 16'h9E37);
    end
    cycles += Compared;
    $display("scan sim: %0d chains, %0d flops, %0d shift cycles of %0.1f ns", Chains, flops,
             cycles, Period);

    // Shift: check the outputs after each rising edge, then drive the next bit
    for (int cycle = 0; cycle < cycles; cycle++) begin
      if (cycle > 0) begin
        @(negedge clock);
        foreach (length[chain]) begin
          if (cycle < length[chain]) begin
            if (!$isunknown(scan_out[chain])) early[chain]++;
          end else begin
            compared[chain]++;
            if (scan_out[chain] !== (pattern[chain][cycle - length[chain]] ^ invert[chain])) begin
              if (errors[chain] < 4) begin
                $display("scan sim: chain %0d shift %0d: scan_out %b, expected %b", chain, cycle,
                         scan_out[chain], pattern[chain][cycle - length[chain]] ^ invert[chain]);
              end
              errors[chain]++;
            end
          end
        end
      end
      foreach (lfsr[chain]) begin
        pattern[chain][cycle] = lfsr[chain][0];
        scan_in[chain] = lfsr[chain][0];
        lfsr[chain] = step(lfsr[chain]);
      end
      if (cycle % 256 == 0) begin
        $display("scan sim: shift %0d of %0d", cycle, cycles);
        $fflush();
      end
    end

    // Report each chain
    failed = 0;
    foreach (length[chain]) begin
      if (errors[chain] || early[chain] || compared[chain] < Compared) begin
        failed++;
        $display("scan sim: chain %0d FAIL: %0d flops, %0d of %0d bits wrong, %0d known too early",
                 chain, length[chain], errors[chain], compared[chain], early[chain]);
      end else begin
        $display("scan sim: chain %0d pass: %0d flops, %0s, %0d bits after exactly %0d shifts",
                 chain, length[chain], invert[chain] ? "inverted" : "not inverted",
                 compared[chain], length[chain]);
      end
    end
    if (failed) $display("SCAN SIM FAIL: %0d of %0d chains", failed, Chains);
    else $display("SCAN SIM PASS: %0d chains, %0d flops", Chains, flops);
    $finish;
  end

  // Stop a hung run
  initial begin
    #(Period * (MaxCycles + 10));
    $display("SCAN SIM FAIL: watchdog");
    $finish;
  end

endmodule
