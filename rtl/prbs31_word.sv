// Next 32 bits of the x^31 + x^28 + 1 sequence from a 31-bit state.
module prbs31_word (
  input  logic [30:0] state,
  output logic [31:0] word
);

  // Bit k of the sequence is bit k-31 xor bit k-28, with the state holding
  // the 31 oldest bits (bit 0 of the sequence is state[30]).
  logic [62:0] sequence_bits;

  always_comb begin
    for (int k = 0; k < 31; k++) begin
      sequence_bits[k] = state[30 - k];
    end
    for (int k = 31; k < 63; k++) begin
      sequence_bits[k] = sequence_bits[k - 31] ^ sequence_bits[k - 28];
    end
    for (int i = 0; i < 32; i++) begin
      word[31 - i] = sequence_bits[31 + i];
    end
  end

endmodule
