// Scoreboard word

module mlrx_scoreboard_word #(
  parameter int INDEX = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        set,
  input  logic [3:0]  set_word,
  input  logic [63:0] set_mask,
  input  logic        at_old,
  input  logic        at_new,
  input  logic        whole,
  input  logic [63:0] old_part,
  input  logic [63:0] new_part,

  output logic [63:0] bits,
  output logic        stale
);

  logic        word_set;
  logic        enable;
  logic        zero;
  logic [63:0] kill;
  logic        word_clk;

  // Select this word
  assign word_set = set & (set_word == 4'(INDEX));
  assign enable = word_set | at_old | at_new;
  assign zero = stale | whole;

  mlrx_clock_gate u_word_gate (
    .clk       (clk),
    .enable    (enable),
    .scan_en   (scan_en),
    .gated_clk (word_clk)
  );

  // Clear the leaving bits and set the SN's bit
  // The bits have no reset. The stale flag is set by reset and reads the word
  // as 0 until it is next written.
  assign kill = {64{zero}} | ({64{at_old}} & old_part) | ({64{at_new}} & new_part);

  always_ff @(posedge word_clk) begin
    bits <= (bits & ~kill) | (word_set ? set_mask : 64'd0);
  end

  // Mark a word that left the window and was not rewritten
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stale <= 1'b1;
    end else begin
      stale <= zero & ~enable;
    end
  end

endmodule
