// Demodulator finger

module fngr_finger
  import fngr_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             beat,
  input  logic [15:0]      beat_data,
  input  logic [31:0]      beat_count,
  input  logic [15:0]      beat_prev,
  input  logic [7:0]       beat_prev2_late,
  input  logic             cfg_enable,
  input  logic             cfg_arm,
  input  logic             cfg_track_enable,
  input  logic [1:0]       cfg_filter_code,
  input  logic [31:0]      cfg_start_beat,
  input  logic [14:0]      cfg_pn_i,
  input  logic [14:0]      cfg_pn_q,
  input  logic [5:0]       cfg_walsh_data,
  input  logic [5:0]       cfg_walsh_qp,
  input  logic [5:0]       cfg_start_chip,
  input  logic             cfg_start_phase,
  input  logic             cfg_start_parity,
  input  logic [15:0]      cfg_track_thresh,
  input  logic [1:0]       take,
  output logic             armed,
  output logic             running,
  output logic             joined,
  output logic [1:0]       held_valid,
  output logic [1:0][22:0] held_prod_d,
  output logic [1:0][22:0] held_prod_q,
  output logic [1:0][21:0] held_energy,
  output logic [15:0]      slip_count
);

  logic        started;
  logic [1:0]  started_delay;
  logic [1:0]  phase;
  logic [5:0]  chip;
  logic        parity;
  logic [5:0]  walsh_data;
  logic [5:0]  walsh_qp;
  logic [1:0]  filter_code;
  logic        track_enable;
  logic [15:0] track_thresh;
  logic [1:0]  pn_i;
  logic [1:0]  pn_q;
  logic        slip_early;
  logic        slip_late;

  logic        clear;
  logic        arm;
  logic        go;
  logic        load;
  logic        symbol_end;
  logic        chip_here;
  logic        second_chip;
  logic        slip_taken;
  logic [1:0]  next_phase;
  logic [1:0]  chip_advance;
  logic [7:0]  on_time_sample;
  logic [11:0] on_time_chip;
  logic [11:0] second_sample_chip;
  logic        walsh_data_bit;
  logic        walsh_qp_bit;

  logic        restart;
  logic        carry_present;
  logic [23:0] pilot_sum;
  logic [23:0] pilot_base;
  logic [23:0] carry_sum;
  logic        dump;
  logic        chip_valid;
  logic [11:0] chip_value;
  logic        chip_last;
  logic        chip_parity;
  logic        chip_data_negative;
  logic        chip_qp_negative;
  logic        second_valid;
  logic [11:0] second_value;

  logic [23:0] filter;
  logic [23:0] filter_next;
  logic [2:0]  filter_shift;
  logic signed [11:0] pilot_i;
  logic signed [11:0] pilot_q;
  logic signed [11:0] filter_i;
  logic signed [11:0] filter_q;
  logic signed [16:0] scaled_i;
  logic signed [16:0] scaled_q;

  // Decode stop, restart and the beats this finger takes
  assign clear = ~cfg_enable | cfg_arm;
  assign arm = cfg_enable & cfg_arm;
  assign go = cfg_enable & ~cfg_arm & armed & beat & (started | (beat_count == cfg_start_beat));
  assign load = cfg_enable & (cfg_arm | (armed & ~started & ~go));

  // Hold the run state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b0;
      started <= 1'b0;
    end else if (!cfg_enable) begin
      armed <= 1'b0;
      started <= 1'b0;
    end else if (cfg_arm) begin
      armed <= 1'b1;
      started <= 1'b0;
    end else if (go) begin
      started <= 1'b1;
    end
  end

  assign running = started;

  // Show the start to the combiner two cycles late, in step with the products of the same beat
  // A finger that starts just after another finger's dump then stays out of that symbol.
  always_ff @(posedge clk) begin
    if (!rst_n)
      started_delay <= '0;
    else if (clear)
      started_delay <= '0;
    else
      started_delay <= {started_delay[0], started};
  end

  assign joined = started_delay[1];

  // Place the chips of this beat
  assign symbol_end = (chip == 6'd63);
  assign chip_here = go & (phase != 2'd2);
  assign second_chip = chip_here & (phase == 2'd0) & symbol_end & slip_early;
  assign slip_taken = chip_here & symbol_end;
  assign chip_advance = second_chip ? 2'd2 : {1'b0, chip_here};

  // Find where the next chip falls in the coming beat (2 means no chip there)
  always_comb begin
    case (phase)
      2'd0:
        next_phase = (symbol_end & (slip_early | slip_late)) ? 2'd1 : 2'd0;
      2'd1:
        if (symbol_end & slip_early)
          next_phase = 2'd0;
        else if (symbol_end & slip_late)
          next_phase = 2'd2;
        else
          next_phase = 2'd1;
      default:
        next_phase = 2'd0;
    endcase
  end

  // Take the start fields while waiting, then step once per beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= 2'd0;
      chip <= 6'd0;
      parity <= 1'b0;
      filter_code <= 2'd0;
      track_enable <= 1'b0;
    end else if (load) begin
      phase <= {1'b0, cfg_start_phase};
      chip <= cfg_start_chip;
      parity <= cfg_start_parity;
      filter_code <= cfg_filter_code;
      track_enable <= cfg_track_enable;
    end else if (go) begin
      phase <= next_phase;
      chip <= chip + {4'd0, chip_advance};
      parity <= parity ^ slip_taken;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      walsh_data <= cfg_walsh_data;
      walsh_qp <= cfg_walsh_qp;
      track_thresh <= cfg_track_thresh;
    end
  end

  fngr_pn_gen #(
    .QUADRATURE (1'b0)
  ) u_pn_i (
    .clk        (clk),
    .load       (load),
    .load_state (cfg_pn_i),
    .advance    (chip_advance),
    .chips      (pn_i)
  );

  fngr_pn_gen #(
    .QUADRATURE (1'b1)
  ) u_pn_q (
    .clk        (clk),
    .load       (load),
    .load_state (cfg_pn_q),
    .advance    (chip_advance),
    .chips      (pn_q)
  );

  // Despread the on-time chip and, after an early slip, chip 0 of the next symbol
  assign on_time_sample = phase[0] ? beat_data[15:8] : beat_data[7:0];
  assign on_time_chip = despread(on_time_sample, pn_i[0], pn_q[0]);
  assign second_sample_chip = despread(beat_data[15:8], pn_i[1], pn_q[1]);
  assign walsh_data_bit = ^(walsh_data & chip);
  assign walsh_qp_bit = ^(walsh_qp & chip);

  // Accumulate the pilot on time
  assign carry_sum = {{6{second_value[11]}}, second_value[11:6], {6{second_value[5]}}, second_value[5:0]};
  assign pilot_base = !restart ? pilot_sum : (carry_present ? carry_sum : '0);

  always_ff @(posedge clk) begin
    if (chip_here) begin
      pilot_sum[11:0] <= pilot_base[11:0] + {{6{on_time_chip[5]}}, on_time_chip[5:0]};
      pilot_sum[23:12] <= pilot_base[23:12] + {{6{on_time_chip[11]}}, on_time_chip[11:6]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      restart <= 1'b1;
      carry_present <= 1'b0;
      dump <= 1'b0;
      chip_valid <= 1'b0;
      second_valid <= 1'b0;
    end else if (clear) begin
      restart <= 1'b1;
      carry_present <= 1'b0;
      dump <= 1'b0;
      chip_valid <= 1'b0;
      second_valid <= 1'b0;
    end else begin
      if (chip_here) begin
        restart <= symbol_end;
        carry_present <= second_chip;
      end
      dump <= slip_taken;
      chip_valid <= chip_here;
      second_valid <= second_chip;
    end
  end

  // Pass the despread chips on to the weighting
  always_ff @(posedge clk) begin
    if (chip_here) begin
      chip_value <= on_time_chip;
      chip_last <= symbol_end;
      chip_parity <= parity;
      chip_data_negative <= walsh_data_bit;
      chip_qp_negative <= walsh_qp_bit;
    end
  end

  // Keep chip 0 of an early slip, which starts the next pilot sum and is weighted one cycle later
  always_ff @(posedge clk) begin
    if (second_chip)
      second_value <= second_sample_chip;
  end

  // Update the pilot filter, F += (P - F) >>> k, formed as (P + (2^k - 1) * F) >>> k with one carry chain
  assign filter_shift = {1'b0, filter_code} + 3'd1;

  assign pilot_i = pilot_sum[11:0];
  assign pilot_q = pilot_sum[23:12];
  assign filter_i = filter[11:0];
  assign filter_q = filter[23:12];
  assign scaled_i = 17'(pilot_i) + (17'(filter_i) <<< filter_shift) - 17'(filter_i);
  assign scaled_q = 17'(pilot_q) + (17'(filter_q) <<< filter_shift) - 17'(filter_q);
  assign filter_next = {12'(scaled_q >>> filter_shift), 12'(scaled_i >>> filter_shift)};

  always_ff @(posedge clk) begin
    if (!rst_n)
      filter <= '0;
    else if (clear)
      filter <= '0;
    else if (dump)
      filter <= filter_next;
  end

  fngr_weight u_weight (
    .clk                (clk),
    .rst_n              (rst_n),
    .clear              (clear),
    .chip_valid         (chip_valid),
    .chip_value         (chip_value),
    .chip_last          (chip_last),
    .chip_parity        (chip_parity),
    .chip_data_negative (chip_data_negative),
    .chip_qp_negative   (chip_qp_negative),
    .second_valid       (second_valid),
    .second_value       (second_value),
    .filter             (filter),
    .take               (take),
    .held_valid         (held_valid),
    .held_prod_d        (held_prod_d),
    .held_prod_q        (held_prod_q),
    .held_energy        (held_energy)
  );

  fngr_tracking u_tracking (
    .clk             (clk),
    .rst_n           (rst_n),
    .clear           (clear),
    .arm             (arm),
    .go              (go),
    .chip_here       (chip_here),
    .chip_phase      (phase[0]),
    .symbol_end      (symbol_end),
    .second_chip     (second_chip),
    .pn_i_bits       (pn_i),
    .pn_q_bits       (pn_q),
    .beat_on_time    (beat_data[7:0]),
    .beat_prev       (beat_prev),
    .beat_prev2_late (beat_prev2_late),
    .track_enable    (track_enable),
    .track_thresh    (track_thresh),
    .slip_taken      (slip_taken),
    .slip_early      (slip_early),
    .slip_late       (slip_late),
    .slip_count      (slip_count)
  );

endmodule
