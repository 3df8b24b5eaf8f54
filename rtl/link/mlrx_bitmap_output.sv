// Bitmap output stage

module mlrx_bitmap_output (
  input  logic        link_clk,
  input  logic        link_rst_n,
  input  logic        scan_en,

  input  logic        fifo_valid,
  output logic        fifo_ready,
  input  logic [64:0] fifo_data,

  output logic        lnk_bmp_valid,
  input  logic        lnk_bmp_ready,
  output logic [63:0] lnk_bmp_data,
  output logic        lnk_bmp_last
);

  logic load;
  logic word_enable;
  logic word_clk;

  // Take a word while the register is empty or its word is taken
  assign fifo_ready = ~lnk_bmp_valid | lnk_bmp_ready;
  assign load = fifo_valid & fifo_ready;

  always_ff @(posedge link_clk) begin
    if (!link_rst_n) begin
      lnk_bmp_valid <= 1'b0;
    end else if (load) begin
      lnk_bmp_valid <= 1'b1;
    end else if (lnk_bmp_ready) begin
      lnk_bmp_valid <= 1'b0;
    end
  end

  // Output word register
  assign word_enable = load | ~link_rst_n;

  mlrx_clock_gate u_word_gate (
    .clk       (link_clk),
    .enable    (word_enable),
    .scan_en   (scan_en),
    .gated_clk (word_clk)
  );

  always_ff @(posedge word_clk) begin
    if (!link_rst_n) begin
      lnk_bmp_last <= 1'b0;
      lnk_bmp_data <= '0;
    end else begin
      lnk_bmp_last <= fifo_data[64];
      lnk_bmp_data <= fifo_data[63:0];
    end
  end

endmodule
