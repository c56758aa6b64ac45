// Search sequencer

module srch_sequencer
  import srch_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       start,
  input  logic [7:0]                 cfg_start_row,
  input  logic [1:0]                 cfg_coh_sel,
  input  logic [6:0]                 cfg_dumps,
  input  logic [5:0]                 cfg_sweeps,
  input  logic [5:0]                 cfg_pilots,
  input  logic [32*15-1:0]           cfg_nbr_phase,
  output logic                       busy,
  output logic                       done,
  output logic                       ld_start,
  output logic [7:0]                 ld_row,
  output logic                       win_swap,
  output logic                       ln_valid,
  output logic [PASS_CYCLE_BITS-1:0] ln_k,
  output logic                       ln_first,
  output logic                       ln_dump,
  output logic                       ln_last,
  output logic                       ln_pilot_end,
  output logic [4:0]                 ln_sweep,
  output logic [4:0]                 ln_pilot,
  output logic [15:0]                ln_pn_i,
  output logic [15:0]                ln_pn_q,
  output logic                       seq_idle,
  output logic [31:0]                lane_cycles
);

  typedef enum logic [1:0] {
    PHASE_IDLE,
    PHASE_PROLOGUE,
    PHASE_PRIME,
    PHASE_LANES
  } phase_t;

  phase_t phase;
  logic   accept;
  logic   active;
  logic   pass_end;

  // Search settings
  logic [7:0] start_row;
  logic [4:0] last_coh_pass;
  logic [5:0] last_dump;
  logic [4:0] last_sweep;
  logic [4:0] last_pilot;

  // Next pass
  logic       next_valid;
  logic [4:0] next_pilot;
  logic [4:0] next_sweep;
  logic [4:0] next_coh_pass;
  logic [5:0] next_dump_index;
  logic [9:0] next_offset;
  logic [7:0] next_row;
  logic       next_first;
  logic       next_dump;
  logic       next_last;
  logic       next_pilot_end;

  // Pass after next, counters
  logic       step_valid;
  logic       step_new_sweep;
  logic [4:0] step_pilot;
  logic [4:0] step_sweep;
  logic [4:0] step_coh_pass;
  logic [5:0] step_dump_index;
  logic [9:0] step_offset;
  logic [7:0] step_row;

  // Pass after next, flags
  logic       after_valid;
  logic [4:0] after_pilot;
  logic [4:0] after_sweep;
  logic [4:0] after_coh_pass;
  logic [5:0] after_dump_index;
  logic [9:0] after_offset;
  logic [7:0] after_row;
  logic       after_first;
  logic       after_dump;
  logic       after_last;
  logic       after_pilot_end;

  // Jump control
  logic        jump_pending;
  logic        jump_selected;
  logic        jump_launch;
  logic [14:0] jump_phase;
  logic [14:0] jump_index;
  logic [4:0]  jump_pilot;
  logic [31:0] jump_pilot_mask;
  logic [4:0]  jump_sweep;
  logic [9:0]  jump_offset;
  logic [14:0] selected_phase;
  logic        jump_done;
  logic [14:0] jump_state_i;
  logic [14:0] jump_state_q;
  logic        pn_load;
  logic [15:0] pass_chips_i;
  logic [15:0] pass_chips_q;

  assign accept = start && phase == PHASE_IDLE;
  assign active = phase == PHASE_PRIME || phase == PHASE_LANES;

  // Use the swap strobe as the last cycle of every pass
  assign pass_end = win_swap;

  // Load the generators before the prime pass, and two passes ahead of each new sweep
  assign pn_load = (phase == PHASE_PROLOGUE && jump_done) || (pass_end && next_last && after_valid);

  // Capture the settings
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_row <= '0;
      last_coh_pass <= '0;
      last_dump <= '0;
      last_sweep <= '0;
      last_pilot <= '0;
    end else if (accept) begin
      start_row <= cfg_start_row;
      last_coh_pass <= 5'((4 << cfg_coh_sel) - 1);
      last_dump <= 6'(cfg_dumps - 7'd1);
      last_sweep <= 5'(cfg_sweeps - 6'd1);
      last_pilot <= 5'(cfg_pilots - 6'd1);
    end
  end

  // Run the phases and the pass cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= PHASE_IDLE;
      busy <= 1'b0;
      seq_idle <= 1'b1;
      done <= 1'b0;
      ld_start <= 1'b0;
      ld_row <= '0;
      win_swap <= 1'b0;
      ln_valid <= 1'b0;
      ln_k <= '0;
    end else begin
      done <= 1'b0;
      ld_start <= 1'b0;
      case (phase)
        PHASE_IDLE: begin
          if (start) begin
            phase <= PHASE_PROLOGUE;
            busy <= 1'b1;
            seq_idle <= 1'b0;
          end
        end
        PHASE_PROLOGUE: begin
          if (jump_done) begin
            phase <= PHASE_PRIME;
            ld_start <= 1'b1;
            ld_row <= next_row;
            ln_k <= '0;
          end
        end
        default: begin
          if (pass_end) begin
            ln_k <= '0;
            win_swap <= 1'b0;
            ld_start <= after_valid;
            ld_row <= after_row;
            ln_valid <= next_valid;
            if (next_valid) begin
              phase <= PHASE_LANES;
            end else begin
              phase <= PHASE_IDLE;
              busy <= 1'b0;
              seq_idle <= 1'b1;
              done <= 1'b1;
            end
          end else begin
            ln_k <= ln_k + 1'b1;
            win_swap <= ln_k == PASS_CYCLE_BITS'(PASS_CYCLES - 2);
          end
        end
      endcase
    end
  end

  // Present the pass to the lanes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ln_first <= 1'b0;
      ln_dump <= 1'b0;
      ln_last <= 1'b0;
      ln_pilot_end <= 1'b0;
      ln_sweep <= '0;
      ln_pilot <= '0;
      ln_pn_i <= '0;
      ln_pn_q <= '0;
    end else if (pass_end) begin
      ln_first <= next_first;
      ln_dump <= next_dump;
      ln_last <= next_last;
      ln_pilot_end <= next_pilot_end;
      ln_sweep <= next_sweep;
      ln_pilot <= next_pilot;
      ln_pn_i <= pass_chips_i;
      ln_pn_q <= pass_chips_q;
    end
  end

  // Hold the next pass
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_valid <= 1'b0;
      next_pilot <= '0;
      next_sweep <= '0;
      next_coh_pass <= '0;
      next_dump_index <= '0;
      next_offset <= '0;
      next_row <= '0;
      next_first <= 1'b0;
      next_dump <= 1'b0;
      next_last <= 1'b0;
      next_pilot_end <= 1'b0;
    end else if (accept) begin
      next_valid <= 1'b1;
      next_pilot <= '0;
      next_sweep <= '0;
      next_coh_pass <= '0;
      next_dump_index <= '0;
      next_offset <= '0;
      next_row <= cfg_start_row;
      next_first <= 1'b1;
      next_dump <= 1'b0;
      next_last <= 1'b0;
      next_pilot_end <= 1'b0;
    end else if (pass_end) begin
      next_valid <= after_valid;
      next_pilot <= after_pilot;
      next_sweep <= after_sweep;
      next_coh_pass <= after_coh_pass;
      next_dump_index <= after_dump_index;
      next_offset <= after_offset;
      next_row <= after_row;
      next_first <= after_first;
      next_dump <= after_dump;
      next_last <= after_last;
      next_pilot_end <= after_pilot_end;
    end
  end

  // Advance the pass counters
  // The successor settles two cycles after the next pass changes, well before the pass ends.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_valid <= 1'b0;
      step_new_sweep <= 1'b0;
      step_pilot <= '0;
      step_sweep <= '0;
      step_coh_pass <= '0;
      step_dump_index <= '0;
      step_offset <= '0;
      step_row <= '0;
    end else begin
      step_valid <= next_valid;
      step_new_sweep <= next_last;
      step_pilot <= next_pilot;
      step_sweep <= next_sweep;
      step_offset <= next_offset;
      step_row <= next_row + 8'd1;
      step_coh_pass <= next_dump ? 5'd0 : next_coh_pass + 5'd1;
      step_dump_index <= next_dump ? next_dump_index + 6'd1 : next_dump_index;
      if (next_last) begin
        step_coh_pass <= '0;
        step_dump_index <= '0;
        if (next_sweep != last_sweep) begin
          step_sweep <= next_sweep + 5'd1;
          step_offset <= next_offset + 10'(WINDOW_CHIPS);
        end else if (next_pilot != last_pilot) begin
          step_pilot <= next_pilot + 5'd1;
          step_sweep <= '0;
          step_offset <= '0;
        end else begin
          step_valid <= 1'b0;
        end
      end
    end
  end

  // Derive the flags and the first row
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      after_valid <= 1'b0;
      after_pilot <= '0;
      after_sweep <= '0;
      after_coh_pass <= '0;
      after_dump_index <= '0;
      after_offset <= '0;
      after_row <= '0;
      after_first <= 1'b0;
      after_dump <= 1'b0;
      after_last <= 1'b0;
      after_pilot_end <= 1'b0;
    end else begin
      after_valid <= step_valid;
      after_pilot <= step_pilot;
      after_sweep <= step_sweep;
      after_coh_pass <= step_coh_pass;
      after_dump_index <= step_dump_index;
      after_offset <= step_offset;
      after_row <= step_new_sweep ? start_row + 8'(step_offset[9:4]) : step_row;
      after_first <= step_new_sweep;
      after_dump <= step_coh_pass == last_coh_pass;
      after_last <= step_coh_pass == last_coh_pass && step_dump_index == last_dump;
      after_pilot_end <= step_coh_pass == last_coh_pass && step_dump_index == last_dump && step_sweep == last_sweep;
    end
  end

  // Walk the sweeps for the jump unit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      jump_pending <= 1'b0;
      jump_selected <= 1'b0;
      jump_launch <= 1'b0;
      jump_pilot <= '0;
      jump_pilot_mask <= 32'd1;
      jump_sweep <= '0;
      jump_offset <= '0;
    end else begin
      jump_selected <= jump_pending;
      jump_launch <= accept || jump_selected;
      if (accept) begin
        jump_pending <= 1'b0;
        jump_pilot <= '0;
        jump_pilot_mask <= 32'd1;
        jump_sweep <= '0;
        jump_offset <= '0;
      end else if (pn_load) begin
        jump_pending <= 1'b1;
        if (jump_sweep != last_sweep) begin
          jump_sweep <= jump_sweep + 5'd1;
          jump_offset <= jump_offset + 10'(WINDOW_CHIPS);
        end else if (jump_pilot != last_pilot) begin
          jump_pilot <= jump_pilot + 5'd1;
          jump_pilot_mask <= {jump_pilot_mask[30:0], 1'b0};
          jump_sweep <= '0;
          jump_offset <= '0;
        end else begin
          jump_pending <= 1'b0;
        end
      end else begin
        jump_pending <= 1'b0;
      end
    end
  end

  // Select the neighbor phase
  // A one-hot mask drives the 32-way select to keep its fanout tree shallow.
  always_comb begin
    selected_phase = '0;
    for (int j = 0; j < MAX_PILOTS; j++) begin
      selected_phase = selected_phase | (cfg_nbr_phase[15*j +: 15] & {15{jump_pilot_mask[j]}});
    end
  end

  always_ff @(posedge clk) begin
    if (jump_pending) begin
      jump_phase <= selected_phase;
    end
  end

  // Pull the start index back by the sweep's row remainder
  // Sweep 0 of pilot 0 has no pull-back, so the first jump starts straight from the setting.
  always_ff @(posedge clk) begin
    if (accept) begin
      jump_index <= cfg_nbr_phase[14:0];
    end else if (jump_selected) begin
      jump_index <= jump_phase - 15'(jump_offset[3:0]);
    end
  end

  // Count the lane cycles
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_cycles <= '0;
    end else if (accept) begin
      lane_cycles <= '0;
    end else if (ln_valid) begin
      lane_cycles <= lane_cycles + 32'd1;
    end
  end

  srch_pn_jump u_pn_jump (
    .clk     (clk),
    .rst_n   (rst_n),
    .start   (jump_launch),
    .index   (jump_index),
    .done    (jump_done),
    .state_i (jump_state_i),
    .state_q (jump_state_q)
  );

  srch_pn_gen #(
    .TAPS (PN_I_TAPS)
  ) u_pn_gen_i (
    .clk        (clk),
    .load       (pn_load),
    .load_state (jump_state_i),
    .run        (active),
    .pass_cycle (ln_k),
    .pass_chips (pass_chips_i)
  );

  srch_pn_gen #(
    .TAPS (PN_Q_TAPS)
  ) u_pn_gen_q (
    .clk        (clk),
    .load       (pn_load),
    .load_state (jump_state_q),
    .run        (active),
    .pass_cycle (ln_k),
    .pass_chips (pass_chips_q)
  );

endmodule
