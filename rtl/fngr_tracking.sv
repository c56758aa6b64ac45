// Finger early-late tracking loop

module fngr_tracking
  import fngr_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        arm,
  input  logic        go,
  input  logic        chip_here,
  input  logic        chip_phase,
  input  logic        symbol_end,
  input  logic        second_chip,
  input  logic [1:0]  pn_i_bits,
  input  logic [1:0]  pn_q_bits,
  input  logic [7:0]  beat_on_time,
  input  logic [15:0] beat_prev,
  input  logic [7:0]  beat_prev2_late,
  input  logic        track_enable,
  input  logic [15:0] track_thresh,
  input  logic        slip_taken,
  output logic        slip_early,
  output logic        slip_late,
  output logic [15:0] slip_count
);

  logic               tap_valid;
  logic               tap_phase;
  logic               tap_last;
  logic               tap_second;
  logic [1:0]         tap_pn_i;
  logic [1:0]         tap_pn_q;
  logic               tap_step;
  logic [7:0]         early_first;
  logic [7:0]         late_first;

  logic               restart;
  logic [23:0]        early_sum;
  logic [23:0]        late_sum;
  logic               carry_present;
  logic [11:0]        early_carry;
  logic [11:0]        late_carry;
  logic [23:0]        early_start;
  logic [23:0]        late_start;
  logic [23:0]        early_base;
  logic [23:0]        late_base;
  logic               taps_done;

  logic               magnitude_valid;
  logic [11:0]        early_magnitude;
  logic [11:0]        late_magnitude;

  logic               loop_valid;
  logic signed [17:0] loop_sum;
  logic signed [18:0] loop_next;
  logic signed [18:0] loop_wide;
  logic signed [18:0] thresh_wide;
  logic               over;
  logic               under;

  // Keep the PN chips of the last beat for the delayed taps
  always_ff @(posedge clk) begin
    if (!rst_n)
      tap_valid <= 1'b0;
    else if (clear)
      tap_valid <= 1'b0;
    else if (go)
      tap_valid <= chip_here;
  end

  always_ff @(posedge clk) begin
    if (go) begin
      tap_phase <= chip_phase;
      tap_last <= symbol_end;
      tap_second <= second_chip;
      tap_pn_i <= pn_i_bits;
      tap_pn_q <= pn_q_bits;
    end
  end

  // Pick the half-chip neighbors of each chip of the last beat
  assign tap_step = go & tap_valid;
  assign early_first = tap_phase ? beat_prev[7:0] : beat_prev2_late;
  assign late_first = tap_phase ? beat_on_time : beat_prev[15:8];

  // Accumulate the early and late pilot correlators one beat behind
  assign early_start = {{6{early_carry[11]}}, early_carry[11:6], {6{early_carry[5]}}, early_carry[5:0]};
  assign late_start = {{6{late_carry[11]}}, late_carry[11:6], {6{late_carry[5]}}, late_carry[5:0]};
  assign early_base = !restart ? early_sum : (carry_present ? early_start : '0);
  assign late_base = !restart ? late_sum : (carry_present ? late_start : '0);

  always_ff @(posedge clk) begin
    if (tap_step) begin
      early_sum <= add_chip(early_base, early_first, tap_pn_i[0], tap_pn_q[0]);
      late_sum <= add_chip(late_base, late_first, tap_pn_i[0], tap_pn_q[0]);
    end
  end

  // Start the next symbol with chip 0 of an early slip, whose taps are the samples around phase 1
  always_ff @(posedge clk) begin
    if (tap_step && tap_second) begin
      early_carry <= despread(beat_prev[7:0], tap_pn_i[1], tap_pn_q[1]);
      late_carry <= despread(beat_on_time, tap_pn_i[1], tap_pn_q[1]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      restart <= 1'b1;
      carry_present <= 1'b0;
      taps_done <= 1'b0;
    end else if (clear) begin
      restart <= 1'b1;
      carry_present <= 1'b0;
      taps_done <= 1'b0;
    end else begin
      if (tap_step) begin
        restart <= tap_last;
        carry_present <= tap_second;
      end
      taps_done <= tap_step & tap_last;
    end
  end

  // Take the magnitudes of the finished symbol
  always_ff @(posedge clk) begin
    if (taps_done) begin
      early_magnitude <= magnitude(early_sum);
      late_magnitude <= magnitude(late_sum);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      magnitude_valid <= 1'b0;
      loop_valid <= 1'b0;
    end else if (clear) begin
      magnitude_valid <= 1'b0;
      loop_valid <= 1'b0;
    end else begin
      magnitude_valid <= taps_done;
      loop_valid <= magnitude_valid;
    end
  end

  // Add the early-late difference to the loop sum and saturate to 18 bits
  assign loop_wide = {loop_sum[17], loop_sum};
  assign loop_next = loop_wide + $signed({7'd0, early_magnitude}) - $signed({7'd0, late_magnitude});
  assign thresh_wide = $signed({3'd0, track_thresh});
  assign over = (loop_wide >= thresh_wide);
  assign under = ((loop_wide + thresh_wide) <= 19'sd0);

  // Slip when the loop sum reaches the threshold; the finger applies it at the next symbol end
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loop_sum <= '0;
      slip_early <= 1'b0;
      slip_late <= 1'b0;
    end else if (clear) begin
      loop_sum <= '0;
      slip_early <= 1'b0;
      slip_late <= 1'b0;
    end else begin
      if (magnitude_valid) begin
        if (loop_next > 19'sd131071)
          loop_sum <= 18'sh1FFFF;
        else if (loop_next < -19'sd131072)
          loop_sum <= 18'sh20000;
        else
          loop_sum <= loop_next[17:0];
      end else if (loop_valid && track_enable && (over || under)) begin
        loop_sum <= '0;
      end
      if (slip_taken) begin
        slip_early <= 1'b0;
        slip_late <= 1'b0;
      end
      if (loop_valid && track_enable && over)
        slip_early <= 1'b1;
      else if (loop_valid && track_enable && under)
        slip_late <= 1'b1;
    end
  end

  // Count the net slip in half chips, late positive
  always_ff @(posedge clk) begin
    if (!rst_n)
      slip_count <= '0;
    else if (arm)
      slip_count <= '0;
    else if (loop_valid && track_enable && over)
      slip_count <= slip_count - 16'd1;
    else if (loop_valid && track_enable && under)
      slip_count <= slip_count + 16'd1;
  end

endmodule
