// Short PN pass generator

module srch_pn_gen
  import srch_pkg::*;
#(
  parameter logic [14:0] TAPS = PN_I_TAPS
) (
  input  logic                       clk,
  input  logic                       load,
  input  logic [14:0]                load_state,
  input  logic                       run,
  input  logic [PASS_CYCLE_BITS-1:0] pass_cycle,
  output logic [15:0]                pass_chips
);

  logic [14:0] state;
  logic [14:0] stepped [PN_CHIPS_PER_CYCLE+1];
  logic [14:0] advanced;

  // Chain the single-chip steps
  always_comb begin
    stepped[0] = state;
    for (int n = 1; n <= PN_CHIPS_PER_CYCLE; n++) begin
      stepped[n] = pn_step(stepped[n-1], TAPS);
    end
  end

  // Stop after the sixteen chips of the pass
  always_comb begin
    advanced = state;
    for (int n = 1; n <= PN_CHIPS_PER_CYCLE; n++) begin
      if (PN_CHIPS_PER_CYCLE * int'(pass_cycle) + n <= PASS_CHIPS) begin
        advanced = stepped[n];
      end
    end
  end

  // Advance or load the state
  always_ff @(posedge clk) begin
    if (load) begin
      state <= load_state;
    end else if (run) begin
      state <= advanced;
    end
  end

  // Take the chips of the coming pass at its start state
  always_ff @(posedge clk) begin
    if (run && pass_cycle == '0) begin
      pass_chips <= {pn_next_chip(state, TAPS), state};
    end
  end

endmodule
