// Reset X check of the top

`timescale 1ns/1ps

module xcheck_tb;

  localparam real CorePeriod = 0.941;
  localparam real LinkPeriod = 1.5625;
  localparam int ResetCycles = 16;
  localparam int RunCycles = 600;
  localparam int Settle = 0;
  localparam int LinkSettle = 4;

  logic core_clk = 0;
  logic lclk0 = 0;
  logic lclk1 = 0;
  logic lclk2 = 0;
  logic lclk3 = 0;
  logic scan_clk = 0;
  logic core_rst_n = 0;
  logic lnk0_rst_n = 0;
  logic lnk1_rst_n = 0;
  logic lnk2_rst_n = 0;
  logic lnk3_rst_n = 0;

`include "xcheck_ports.svh"

  int cycle = -ResetCycles;
  bit released = 0;
  int last_unknown [Controls];
  int unknown_samples [Controls];
  int failed;
  real link_start_ns = 0.0;
  int link_edges [4];

  // Run the clocks, the links' out of phase with the core's and each other's.
  // A link clock stopped at power-up starts link_start_ns after the resets
  // rise.
  always #(CorePeriod / 2) core_clk = ~core_clk;
  always @(posedge core_clk) cycle++;
  initial begin
    void'($value$plusargs("link_start_ns=%f", link_start_ns));
    if (link_start_ns > 0) begin
      wait (cycle == 0);
      #(link_start_ns);
      $display("xcheck: link clocks start at core cycle %0d", cycle);
    end
    fork
      begin #0.13; forever #(LinkPeriod / 2) lclk0 = ~lclk0; end
      begin #0.29; forever #(LinkPeriod / 2) lclk1 = ~lclk1; end
      begin #0.47; forever #(LinkPeriod / 2) lclk2 = ~lclk2; end
      begin #0.61; forever #(LinkPeriod / 2) lclk3 = ~lclk3; end
    join
  end
  always @(posedge lclk0) link_edges[0]++;
  always @(posedge lclk1) link_edges[1]++;
  always @(posedge lclk2) link_edges[2]++;
  always @(posedge lclk3) link_edges[3]++;

  // Sample every control output at each falling clock edge. An output of a
  // link's own clock counts from a few edges after that clock starts, since
  // nothing can take it before.
  task automatic sample();
    for (int index = 0; index < Controls; index++) begin
      if (control_link(index) >= 0 && link_edges[control_link(index)] < LinkSettle) continue;
      if ($isunknown(controls[index])) begin
        last_unknown[index] = cycle;
        if (released && cycle >= Settle) begin
          if (unknown_samples[index] == 0) begin
            $display("xcheck: %0s is %b at core cycle %0d after the release", control_name(index),
                     controls[index], cycle);
          end
          unknown_samples[index]++;
        end
      end
    end
  endtask

  always @(negedge core_clk) sample();
  always @(negedge lclk0) sample();
  always @(negedge lclk1) sample();
  always @(negedge lclk2) sample();
  always @(negedge lclk3) sample();

  task automatic report_unknown(string name, int width, logic [127:0] value);
    int unknown = 0;
    for (int bit_index = 0; bit_index < width; bit_index++) begin
      if ($isunknown(value[bit_index])) unknown++;
    end
    if (unknown) $display("xcheck: note: data output %0s has %0d of %0d bits unknown at the end",
                          name, unknown, width);
  endtask

  initial begin
    foreach (last_unknown[index]) last_unknown[index] = -ResetCycles - 1;
    $display("xcheck: %0d control outputs, every reset low for %0d core cycles, no flop set", Controls,
             ResetCycles);

    // Hold every reset, then release them together
    wait (cycle == 0);
    @(negedge core_clk);
    core_rst_n = 1;
    lnk0_rst_n = 1;
    lnk1_rst_n = 1;
    lnk2_rst_n = 1;
    lnk3_rst_n = 1;
    released = 1;
    $display("xcheck: resets released, checking from core cycle %0d on", Settle);

    // Run idle and check
    while (cycle < RunCycles) begin
      @(negedge core_clk);
      if (cycle % 100 == 0) begin
        $display("xcheck: core cycle %0d of %0d", cycle, RunCycles);
        $fflush();
      end
    end

    // Report each output
    failed = 0;
    for (int index = 0; index < Controls; index++) begin
      if (unknown_samples[index]) failed++;
      if ($isunknown(controls[index])) begin
        $display("xcheck: %-16s FAIL, unknown to the end", control_name(index));
      end else begin
        $display("xcheck: %-16s %0s, known from core cycle %0d", control_name(index),
                 unknown_samples[index] ? "FAIL" : "pass", last_unknown[index] + 1);
      end
    end
    report_data();
    if (failed) begin
      $display("XCHECK FAIL: %0d of %0d control outputs unknown after core cycle %0d", failed,
               Controls, Settle);
    end else begin
      $display("XCHECK PASS: %0d control outputs known from core cycle %0d to %0d after the release",
               Controls, Settle, RunCycles);
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    #(CorePeriod * (ResetCycles + RunCycles + 20));
    $display("XCHECK FAIL: watchdog");
    $finish;
  end

endmodule
