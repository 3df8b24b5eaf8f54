// Static clock select

module mlrx_clock_mux (
  input  logic select,
  input  logic clk_0,
  input  logic clk_1,
  output logic clk_out
);

  logic select_n;

  // The select is static in every mode, so a plain AND-OR needs no glitch
  // protection. Kit cells keep synthesis from merging it into other logic.
  INVx2_ASAP7_75t_R u_select_inv (
    .A (select),
    .Y (select_n)
  );

  AO22x2_ASAP7_75t_R u_mux (
    .A1 (clk_0),
    .A2 (select_n),
    .B1 (clk_1),
    .B2 (select),
    .Y  (clk_out)
  );

endmodule
