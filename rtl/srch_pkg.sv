// Searcher package

package srch_pkg;

  // Sizing
  localparam int ENTRIES = 24;
  localparam int PASS_CYCLES = ENTRIES / 4;
  localparam int WINDOW_CHIPS = ENTRIES / 2;
  localparam int WINDOW_ROWS = (16 + ENTRIES / 2 + 15) / 16;
  localparam int PASS_CYCLE_BITS = $clog2(PASS_CYCLES);
  localparam int PASS_CHIPS = 16;

  // Search limits
  localparam int MAX_DUMPS = 64;
  localparam int MAX_SWEEPS = 32;
  localparam int MAX_PILOTS = 32;
  localparam int MAX_SPAN_HALF_CHIPS = 1024;
  localparam int BUFFER_ROWS = 256;

  // Short PN sequences
  localparam int PN_ZERO_INDEX = 32753;
  localparam logic [14:0] PN_I_TAPS = 15'h23A1;
  localparam logic [14:0] PN_Q_TAPS = 15'h1C79;

  // Generator and jump rates
  localparam int PN_CHIPS_PER_CYCLE = (PASS_CHIPS + PASS_CYCLES - 1) / PASS_CYCLES;
  localparam int JUMP_BITS = 3;
  localparam int JUMP_CYCLES = (15 + JUMP_BITS - 1) / JUMP_BITS;

  // Column i, at bits 15*i +: 15, is the image of basis vector i
  typedef logic [15*15-1:0] pn_matrix_t;

  // Step the plain shift register without the inserted zero
  function automatic logic [14:0] pn_lfsr_step(input logic [14:0] state, input logic [14:0] taps);
    return {^(state & taps), state[14:1]};
  endfunction

  // Compute the chip after the state, with the inserted zero
  // The correction flips the feedback at 0x0001 (gives 0) and at 0 (gives 1).
  function automatic logic pn_next_chip(input logic [14:0] state, input logic [14:0] taps);
    return ^(state & taps) ^ (state[14:1] == 14'd0);
  endfunction

  // Step the augmented generator by one chip
  function automatic logic [14:0] pn_step(input logic [14:0] state, input logic [14:0] taps);
    return {pn_next_chip(state, taps), state[14:1]};
  endfunction

  // Multiply a residue by x modulo the characteristic polynomial
  function automatic logic [14:0] pn_times_x(input logic [14:0] residue, input logic [14:0] taps);
    return {residue[13:0], 1'b0} ^ (residue[14] ? taps : 15'd0);
  endfunction

  // Apply a GF(2) matrix to a vector
  function automatic logic [14:0] pn_apply(input pn_matrix_t matrix, input logic [14:0] vector);
    logic [14:0] result;
    result = '0;
    for (int i = 0; i < 15; i++) begin
      result = result ^ (matrix[15*i +: 15] & {15{vector[i]}});
    end
    return result;
  endfunction

  // Build the squaring map, optionally followed by a multiply by x
  function automatic pn_matrix_t pn_square_matrix(input logic [14:0] taps, input bit times_x);
    pn_matrix_t matrix;
    logic [14:0] power;
    power = 15'd1;
    for (int i = 0; i < 15; i++) begin
      matrix[15*i +: 15] = times_x ? pn_times_x(power, taps) : power;
      power = pn_times_x(pn_times_x(power, taps), taps);
    end
    return matrix;
  endfunction

  // Find the generator state at index 0
  // State 32754 holds a single 1 in its newest chip, and 14 plain steps reach index 0.
  function automatic logic [14:0] pn_origin_state(input logic [14:0] taps);
    logic [14:0] state;
    state = 15'h4000;
    for (int i = 0; i < 14; i++) begin
      state = pn_lfsr_step(state, taps);
    end
    return state;
  endfunction

  // Build the map from a residue to a generator state
  function automatic pn_matrix_t pn_state_matrix(input logic [14:0] taps);
    pn_matrix_t matrix;
    logic [14:0] state;
    state = pn_origin_state(taps);
    for (int i = 0; i < 15; i++) begin
      matrix[15*i +: 15] = state;
      state = pn_lfsr_step(state, taps);
    end
    return matrix;
  endfunction

endpackage
