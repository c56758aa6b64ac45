// Fingers and combiner

module fngr_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic         beat,
  input  logic [15:0]  beat_data,
  input  logic [31:0]  beat_count,
  input  logic [3:0]   cfg_enable,
  input  logic [3:0]   cfg_track_enable,
  input  logic [7:0]   cfg_filter_code,
  input  logic [127:0] cfg_start_beat,
  input  logic [59:0]  cfg_pn_i,
  input  logic [59:0]  cfg_pn_q,
  input  logic [23:0]  cfg_walsh_data,
  input  logic [23:0]  cfg_walsh_qp,
  input  logic [23:0]  cfg_start_chip,
  input  logic [3:0]   cfg_start_phase,
  input  logic [3:0]   cfg_start_parity,
  input  logic [63:0]  cfg_track_thresh,
  input  logic [3:0]   cfg_arm,
  input  logic         comb_enable,
  input  logic         comb_arm,
  input  logic [4:0]   comb_shift,
  input  logic [3:0]   ind_period,
  input  logic [11:0]  ind_thresh,
  output logic         east_sym_valid,
  output logic [5:0]   east_sym,
  output logic         east_ind_valid,
  output logic         east_ind,
  output logic [3:0]   finger_running,
  output logic [63:0]  finger_slip
);

  logic [15:0]           beat_prev;
  logic [7:0]            beat_prev2_late;
  logic [3:0]            finger_armed;
  logic [3:0]            finger_joined;
  logic [3:0][1:0]       held_valid;
  logic [3:0][1:0][22:0] held_prod_d;
  logic [3:0][1:0][22:0] held_prod_q;
  logic [3:0][1:0][21:0] held_energy;
  logic [3:0][1:0]       take;
  logic                  sym_valid;
  logic [5:0]            sym;
  logic                  ind_valid;
  logic                  ind;

  // Keep the two previous beats for the early and late taps
  // These stay on the free-running clock, so that a finger sees the beat before its start beat.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_prev <= '0;
      beat_prev2_late <= '0;
    end else if (beat) begin
      beat_prev <= beat_data;
      beat_prev2_late <= beat_prev[15:8];
    end
  end

  for (genvar f = 0; f < 4; f++) begin : g_finger
    logic finger_clk;

    // Gate each finger by its enable, kept open through reset and for the stopping edge
    mgv_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (cfg_enable[f] | finger_armed[f] | ~rst_n),
      .test_enable (test_enable),
      .gclk        (finger_clk)
    );

    fngr_finger u_finger (
      .clk              (finger_clk),
      .rst_n            (rst_n),
      .beat             (beat),
      .beat_data        (beat_data),
      .beat_count       (beat_count),
      .beat_prev        (beat_prev),
      .beat_prev2_late  (beat_prev2_late),
      .cfg_enable       (cfg_enable[f]),
      .cfg_arm          (cfg_arm[f]),
      .cfg_track_enable (cfg_track_enable[f]),
      .cfg_filter_code  (cfg_filter_code[2*f +: 2]),
      .cfg_start_beat   (cfg_start_beat[32*f +: 32]),
      .cfg_pn_i         (cfg_pn_i[15*f +: 15]),
      .cfg_pn_q         (cfg_pn_q[15*f +: 15]),
      .cfg_walsh_data   (cfg_walsh_data[6*f +: 6]),
      .cfg_walsh_qp     (cfg_walsh_qp[6*f +: 6]),
      .cfg_start_chip   (cfg_start_chip[6*f +: 6]),
      .cfg_start_phase  (cfg_start_phase[f]),
      .cfg_start_parity (cfg_start_parity[f]),
      .cfg_track_thresh (cfg_track_thresh[16*f +: 16]),
      .take             (take[f]),
      .armed            (finger_armed[f]),
      .running          (finger_running[f]),
      .joined           (finger_joined[f]),
      .held_valid       (held_valid[f]),
      .held_prod_d      (held_prod_d[f]),
      .held_prod_q      (held_prod_q[f]),
      .held_energy      (held_energy[f]),
      .slip_count       (finger_slip[16*f +: 16])
    );
  end

  fngr_combiner u_combiner (
    .clk           (clk),
    .rst_n         (rst_n),
    .comb_enable   (comb_enable),
    .comb_arm      (comb_arm),
    .comb_shift    (comb_shift),
    .ind_period    (ind_period),
    .ind_thresh    (ind_thresh),
    .joined        (finger_joined),
    .held_valid    (held_valid),
    .held_prod_d   (held_prod_d),
    .held_prod_q   (held_prod_q),
    .held_energy   (held_energy),
    .take          (take),
    .sym_valid     (sym_valid),
    .sym           (sym),
    .ind_valid     (ind_valid),
    .ind           (ind)
  );

  // Register the outputs at the east edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      east_sym_valid <= 1'b0;
      east_sym <= '0;
      east_ind_valid <= 1'b0;
      east_ind <= 1'b0;
    end else begin
      east_sym_valid <= sym_valid;
      east_ind_valid <= ind_valid;
      if (sym_valid)
        east_sym <= sym;
      if (ind_valid)
        east_ind <= ind;
    end
  end

endmodule
