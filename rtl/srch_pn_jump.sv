// Short PN jump unit

module srch_pn_jump
  import srch_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [14:0] index,
  output logic        done,
  output logic [14:0] state_i,
  output logic [14:0] state_q
);

  localparam int EXPONENT_BITS = JUMP_CYCLES * JUMP_BITS;
  localparam int COUNT_BITS = $clog2(JUMP_CYCLES + 1);

  localparam pn_matrix_t SQUARE_I = pn_square_matrix(PN_I_TAPS, 1'b0);
  localparam pn_matrix_t SQUARE_TIMES_X_I = pn_square_matrix(PN_I_TAPS, 1'b1);
  localparam pn_matrix_t STATE_I = pn_state_matrix(PN_I_TAPS);
  localparam pn_matrix_t SQUARE_Q = pn_square_matrix(PN_Q_TAPS, 1'b0);
  localparam pn_matrix_t SQUARE_TIMES_X_Q = pn_square_matrix(PN_Q_TAPS, 1'b1);
  localparam pn_matrix_t STATE_Q = pn_state_matrix(PN_Q_TAPS);

  logic [EXPONENT_BITS-1:0] exponent;
  logic [JUMP_BITS-1:0]     exponent_top;
  logic                     zero_state;
  logic [COUNT_BITS-1:0]    remaining;
  logic                     finishing;
  logic [14:0]              residue_i;
  logic [14:0]              residue_q;

  // Square and multiply for the top bits of the exponent
  function automatic logic [14:0] jump_round(
    input logic [14:0]          residue,
    input logic [JUMP_BITS-1:0] bits,
    input pn_matrix_t           square,
    input pn_matrix_t           square_times_x
  );
    logic [14:0] result;
    result = residue;
    for (int b = JUMP_BITS - 1; b >= 0; b--) begin
      result = bits[b] ? pn_apply(square_times_x, result) : pn_apply(square, result);
    end
    return result;
  endfunction

  assign exponent_top = exponent[EXPONENT_BITS-1 -: JUMP_BITS];

  // Count the rounds
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      remaining <= '0;
      finishing <= 1'b0;
      done <= 1'b0;
    end else begin
      finishing <= remaining == COUNT_BITS'(1);
      done <= finishing;
      if (start) begin
        remaining <= COUNT_BITS'(JUMP_CYCLES);
      end else if (remaining != '0) begin
        remaining <= remaining - 1'b1;
      end
    end
  end

  // Reduce the index to a plain shift-register exponent
  // Indices after the inserted zero are one plain step behind, and 32753 is the all-zero state.
  always_ff @(posedge clk) begin
    if (start) begin
      exponent <= EXPONENT_BITS'(index) - EXPONENT_BITS'(index >= 15'(PN_ZERO_INDEX + 1));
      zero_state <= index == 15'(PN_ZERO_INDEX);
      residue_i <= 15'd1;
      residue_q <= 15'd1;
    end else if (remaining != '0) begin
      exponent <= exponent << JUMP_BITS;
      residue_i <= jump_round(residue_i, exponent_top, SQUARE_I, SQUARE_TIMES_X_I);
      residue_q <= jump_round(residue_q, exponent_top, SQUARE_Q, SQUARE_TIMES_X_Q);
    end
  end

  // Map the residues to generator states
  always_ff @(posedge clk) begin
    if (finishing) begin
      state_i <= zero_state ? 15'd0 : pn_apply(STATE_I, residue_i);
      state_q <= zero_state ? 15'd0 : pn_apply(STATE_Q, residue_q);
    end
  end

endmodule
