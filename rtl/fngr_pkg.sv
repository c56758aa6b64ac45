// Finger arithmetic

package fngr_pkg;

  // Add one despread chip, sample times conj(PN), to a complex sum (I in [11:0], Q in [23:12])
  function automatic logic [23:0] add_chip(
    input logic [23:0] sum,
    input logic [7:0]  sample,
    input logic        pn_i_bit,
    input logic        pn_q_bit
  );
    logic [11:0] sample_i;
    logic [11:0] sample_q;
    logic [11:0] sum_i;
    logic [11:0] sum_q;
    sample_i = {{8{sample[3]}}, sample[3:0]};
    sample_q = {{8{sample[7]}}, sample[7:4]};
    // Negate a term as its complement plus one, so that each part is a single multi-input add
    sum_i = sum[11:0] + (sample_i ^ {12{pn_i_bit}}) + (sample_q ^ {12{pn_q_bit}})
          + {11'd0, pn_i_bit} + {11'd0, pn_q_bit};
    sum_q = sum[23:12] + (sample_q ^ {12{pn_i_bit}}) + (sample_i ^ {12{~pn_q_bit}})
          + {11'd0, pn_i_bit} + {11'd0, ~pn_q_bit};
    return {sum_q, sum_i};
  endfunction

  // Despread one chip, sample times conj(PN), into two 6-bit parts (I in [5:0], Q in [11:6])
  function automatic logic [11:0] despread(
    input logic [7:0] sample,
    input logic       pn_i_bit,
    input logic       pn_q_bit
  );
    logic [5:0] sample_i;
    logic [5:0] sample_q;
    logic [5:0] chip_i;
    logic [5:0] chip_q;
    sample_i = {{2{sample[3]}}, sample[3:0]};
    sample_q = {{2{sample[7]}}, sample[7:4]};
    chip_i = (sample_i ^ {6{pn_i_bit}}) + (sample_q ^ {6{pn_q_bit}}) + {5'd0, pn_i_bit} + {5'd0, pn_q_bit};
    chip_q = (sample_q ^ {6{pn_i_bit}}) + (sample_i ^ {6{~pn_q_bit}}) + {5'd0, pn_i_bit} + {5'd0, ~pn_q_bit};
    return {chip_q, chip_i};
  endfunction

  // Approximate the magnitude as max(|I|,|Q|) + min(|I|,|Q|)/2
  // Both sums are formed beside the compare, which keeps the adder off the compare's path.
  function automatic logic [11:0] magnitude(input logic [23:0] value);
    logic [11:0] abs_i;
    logic [11:0] abs_q;
    logic [11:0] i_larger;
    logic [11:0] q_larger;
    abs_i = value[11] ? (~value[11:0] + 12'd1) : value[11:0];
    abs_q = value[23] ? (~value[23:12] + 12'd1) : value[23:12];
    i_larger = abs_i + (abs_q >> 1);
    q_larger = abs_q + (abs_i >> 1);
    return (abs_i >= abs_q) ? i_larger : q_larger;
  endfunction

endpackage
