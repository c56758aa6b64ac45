// Finger short-PN generator

module fngr_pn_gen #(
  parameter bit QUADRATURE = 1'b0
) (
  input  logic        clk,
  input  logic        load,
  input  logic [14:0] load_state,
  input  logic [1:0]  advance,
  output logic [1:0]  chips
);

  // Step the augmented sequence by one chip
  function automatic logic [14:0] step(input logic [14:0] current);
    logic feedback;
    if (current == 15'h0001)
      feedback = 1'b0;
    else if (current == 15'h0000)
      feedback = 1'b1;
    else if (QUADRATURE)
      feedback = current[0] ^ current[3] ^ current[4] ^ current[5] ^ current[6] ^ current[10] ^ current[11] ^ current[12];
    else
      feedback = current[0] ^ current[5] ^ current[7] ^ current[8] ^ current[9] ^ current[13];
    return {feedback, current[14:1]};
  endfunction

  logic [14:0] state;
  logic [14:0] one_step;
  logic [14:0] two_steps;

  assign one_step = step(state);
  assign two_steps = step(one_step);
  assign chips = state[1:0];

  // Load the start state, or advance by the chips this beat used
  always_ff @(posedge clk) begin
    if (load)
      state <= load_state;
    else if (advance == 2'd1)
      state <= one_step;
    else if (advance == 2'd2)
      state <= two_steps;
  end

endmodule
