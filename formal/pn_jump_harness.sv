// Miter of the PN jump unit and its mutated copy

module pn_jump_harness (
  input        clk,
  input        rst_n,
  input        start,
  input [14:0] index
);

  wire        gold_done;
  wire        gate_done;
  wire [14:0] gold_state_i;
  wire [14:0] gate_state_i;
  wire [14:0] gold_state_q;
  wire [14:0] gate_state_q;
  wire [2:0]  gold_remaining;
  wire [2:0]  gate_remaining;
  wire        gold_finishing;
  wire        gate_finishing;
  wire        gold_zero_state;
  wire        gate_zero_state;
  wire [14:0] gold_exponent;
  wire [14:0] gate_exponent;
  wire [14:0] gold_residue_i;
  wire [14:0] gate_residue_i;
  wire [14:0] gold_residue_q;
  wire [14:0] gate_residue_q;

  gold u_gold (
    .clk        (clk),
    .rst_n      (rst_n),
    .start      (start),
    .index      (index),
    .done       (gold_done),
    .state_i    (gold_state_i),
    .state_q    (gold_state_q),
    .remaining  (gold_remaining),
    .finishing  (gold_finishing),
    .zero_state (gold_zero_state),
    .exponent   (gold_exponent),
    .residue_i  (gold_residue_i),
    .residue_q  (gold_residue_q)
  );

  gate u_gate (
    .clk        (clk),
    .rst_n      (rst_n),
    .start      (start),
    .index      (index),
    .done       (gate_done),
    .state_i    (gate_state_i),
    .state_q    (gate_state_q),
    .remaining  (gate_remaining),
    .finishing  (gate_finishing),
    .zero_state (gate_zero_state),
    .exponent   (gate_exponent),
    .residue_i  (gate_residue_i),
    .residue_q  (gate_residue_q)
  );

  always @* begin
    // Outputs
    assert (gold_done == gate_done);
    assert (gold_state_i == gate_state_i);
    assert (gold_state_q == gate_state_q);

    // Lemmas: the round counters agree, and the rounds agree until the state is taken after the last one
    assert (gold_remaining == gate_remaining);
    assert (gold_finishing == gate_finishing);
    assert (gold_zero_state == gate_zero_state);
    if (gold_remaining != 3'd0 || gold_finishing) begin
      assert (gold_exponent == gate_exponent);
      assert (gold_residue_i == gate_residue_i);
      assert (gold_residue_q == gate_residue_q);
    end
  end

endmodule
