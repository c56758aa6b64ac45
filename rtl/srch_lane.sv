// Correlator lane

module srch_lane (
  input  logic         clk,
  input  logic [127:0] samples,
  input  logic [15:0]  pn_i,
  input  logic [15:0]  pn_q,
  output logic [9:0]   corr_i,
  output logic [9:0]   corr_q
);

  // Despread values are kept offset to unsigned, so the adder trees need no sign extension.
  // A chip of -1 inverts the sample (one's complement), and inverting the sign bit adds 8.
  // The +1 that each inversion lacks comes back through the PN bit counts, and the offsets
  // (8 per term, 256 per pass) are removed at the end.

  logic [3:0] term_ii [16];
  logic [3:0] term_qq [16];
  logic [3:0] term_qi [16];
  logic [3:0] term_iq [16];
  logic [7:0][5:0] pair_i;
  logic [7:0][5:0] pair_q;
  logic [4:0] ones_i;
  logic [4:0] ones_q;
  logic [4:0] zeros_q;
  logic [7:0][5:0] pair_i_q;
  logic [7:0][5:0] pair_q_q;
  logic [4:0] ones_i_q;
  logic [4:0] ones_q_q;
  logic [4:0] zeros_q_q;
  logic [9:0] sum_i;
  logic [9:0] sum_q;

  // Despread each sample
  always_comb begin
    for (int m = 0; m < 16; m++) begin
      term_ii[m] = samples[8*m +: 4] ^ {!pn_i[m], {3{pn_i[m]}}};
      term_qq[m] = samples[8*m+4 +: 4] ^ {!pn_q[m], {3{pn_q[m]}}};
      term_qi[m] = samples[8*m+4 +: 4] ^ {!pn_i[m], {3{pn_i[m]}}};
      term_iq[m] = samples[8*m +: 4] ^ {pn_q[m], {3{!pn_q[m]}}};
    end
  end

  // Add each pair of chips
  always_comb begin
    for (int g = 0; g < 8; g++) begin
      pair_i[g] = 6'(term_ii[2*g]) + 6'(term_qq[2*g]) + 6'(term_ii[2*g+1]) + 6'(term_qq[2*g+1]);
      pair_q[g] = 6'(term_qi[2*g]) + 6'(term_iq[2*g]) + 6'(term_qi[2*g+1]) + 6'(term_iq[2*g+1]);
    end
  end

  // Count the inverted samples in a balanced tree
  function automatic logic [4:0] count_ones(input logic [15:0] bits);
    logic [7:0][1:0] pairs;
    logic [3:0][2:0] quads;
    logic [1:0][3:0] octets;
    for (int n = 0; n < 8; n++) begin
      pairs[n] = 2'(bits[2*n]) + 2'(bits[2*n+1]);
    end
    for (int n = 0; n < 4; n++) begin
      quads[n] = 3'(pairs[2*n]) + 3'(pairs[2*n+1]);
    end
    for (int n = 0; n < 2; n++) begin
      octets[n] = 4'(quads[2*n]) + 4'(quads[2*n+1]);
    end
    return 5'(octets[0]) + 5'(octets[1]);
  endfunction

  assign ones_i = count_ones(pn_i);
  assign ones_q = count_ones(pn_q);
  assign zeros_q = count_ones(~pn_q);

  // Register the first half of the tree
  always_ff @(posedge clk) begin
    pair_i_q <= pair_i;
    pair_q_q <= pair_q;
    ones_i_q <= ones_i;
    ones_q_q <= ones_q;
    zeros_q_q <= zeros_q;
  end

  // Finish the tree and remove the offset
  always_comb begin
    sum_i = 10'(ones_i_q) + 10'(ones_q_q);
    sum_q = 10'(ones_i_q) + 10'(zeros_q_q);
    for (int g = 0; g < 8; g++) begin
      sum_i = sum_i + 10'(pair_i_q[g]);
      sum_q = sum_q + 10'(pair_q_q[g]);
    end
  end

  always_ff @(posedge clk) begin
    corr_i <= sum_i - 10'd256;
    corr_q <= sum_q - 10'd256;
  end

endmodule
