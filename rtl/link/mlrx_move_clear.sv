// Window move clear masks

module mlrx_move_clear (
  input  logic        move,
  input  logic        move_all,
  input  logic        wrap,
  input  logic [9:0]  old_start,
  input  logic [9:0]  new_start,

  output logic [15:0] at_old,
  output logic [15:0] at_new,
  output logic [15:0] whole,
  output logic [63:0] old_part,
  output logic [63:0] new_part
);

  logic [3:0]  old_word;
  logic [3:0]  new_word;
  logic [5:0]  old_bit;
  logic [5:0]  new_bit;
  logic [63:0] above_old;
  logic [63:0] below_new;
  logic        one_word;

  assign old_word = old_start[9:6];
  assign new_word = new_start[9:6];
  assign old_bit = old_start[5:0];
  assign new_bit = new_start[5:0];

  // Decode the bits that leave in the two cut words
  always_comb begin
    for (int i = 0; i < 64; i++) begin
      above_old[i] = (6'(i) >= old_bit);
      below_new[i] = (6'(i) < new_bit);
    end
  end

  // Detect a move that stays inside one word
  // Such a move clears only the bits between the two starts. A move that
  // wraps round to the same word clears the bits on both sides instead.
  assign one_word = (new_word == old_word) & ~wrap;
  assign old_part = one_word ? (above_old & below_new) : above_old;
  assign new_part = one_word ? (above_old & below_new) : below_new;

  // Select the cut words and mark the words between them
  always_comb begin
    for (int w = 0; w < 16; w++) begin
      at_old[w] = move & (old_word == 4'(w));
      at_new[w] = move & (new_word == 4'(w));
      if (wrap) begin
        whole[w] = move & (move_all | (4'(w) > old_word) | (4'(w) < new_word));
      end else begin
        whole[w] = move & (move_all | ((4'(w) > old_word) & (4'(w) < new_word)));
      end
    end
  end

endmodule
