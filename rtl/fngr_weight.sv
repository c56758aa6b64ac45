// Finger pilot weighting and symbol hold

module fngr_weight (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             clear,
  input  logic             chip_valid,
  input  logic [11:0]      chip_value,
  input  logic             chip_last,
  input  logic             chip_parity,
  input  logic             chip_data_negative,
  input  logic             chip_qp_negative,
  input  logic             second_valid,
  input  logic [11:0]      second_value,
  input  logic [23:0]      filter,
  input  logic [1:0]       take,
  output logic [1:0]       held_valid,
  output logic [1:0][22:0] held_prod_d,
  output logic [1:0][22:0] held_prod_q,
  output logic [1:0][21:0] held_energy
);

  // The filter stays within +-1024 and a chip within +-16, so one product fits 16 bits and a
  // symbol sum 23 bits; the energy |F|^2 fits 22 bits unsigned.
  logic signed [11:0] filter_i;
  logic signed [11:0] filter_q;

  logic               product_valid;
  logic signed [15:0] product_i;
  logic signed [15:0] product_q;
  logic               product_last;
  logic               product_parity;
  logic               product_data_negative;
  logic               product_qp_negative;

  logic               restart;
  logic               negate_d;
  logic               negate_q;
  logic [22:0]        term_i;
  logic [22:0]        term_q;
  logic [22:0]        late_term;
  logic [22:0]        sum_d;
  logic [22:0]        sum_q;
  logic [22:0]        base_d;
  logic [22:0]        base_q;
  logic [22:0]        next_d;
  logic [22:0]        next_q;
  logic               symbol_done;
  logic               complete;

  logic               late_pending;
  logic               late_valid;
  logic               engine_busy;
  logic [4:0]         engine_step;
  logic signed [22:0] engine_sum;
  logic [4:0]         next_step;
  logic [3:0]         late_index;
  logic [3:0]         square_index;
  logic               next_bit_i;
  logic               next_bit_q;
  logic               bit_i;
  logic               bit_q;
  logic               engine_first;
  logic signed [22:0] engine_base;
  logic [22:0]        engine_term_i;
  logic [22:0]        engine_term_q;

  assign filter_i = filter[11:0];
  assign filter_q = filter[23:12];

  // Weight each chip by the filter value of its symbol, Re(y * conj(F)) = yI * FI + yQ * FQ
  // Summed over a symbol with the Walsh signs this equals Re(D * conj(F)) and Re(Q * conj(F)).
  always_ff @(posedge clk) begin
    if (chip_valid) begin
      product_i <= $signed(chip_value[5:0]) * filter_i;
      product_q <= $signed(chip_value[11:6]) * filter_q;
      product_last <= chip_last;
      product_parity <= chip_parity;
      product_data_negative <= chip_data_negative;
      product_qp_negative <= chip_qp_negative;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      product_valid <= 1'b0;
    else if (clear)
      product_valid <= 1'b0;
    else
      product_valid <= chip_valid;
  end

  // Accumulate both channels with their Walsh signs; a negated pair is two complements plus two
  // Chip 0 of an early slip arrives later from the serial multiplier, with sign +1 in both channels.
  assign term_i = product_valid ? {{7{product_i[15]}}, product_i} : '0;
  assign term_q = product_valid ? {{7{product_q[15]}}, product_q} : '0;
  assign negate_d = product_valid & product_data_negative;
  assign negate_q = product_valid & product_qp_negative;
  assign late_term = late_valid ? engine_sum : '0;
  assign base_d = restart ? '0 : sum_d;
  assign base_q = restart ? '0 : sum_q;
  assign next_d = base_d + (term_i ^ {23{negate_d}}) + (term_q ^ {23{negate_d}}) + {21'd0, negate_d, 1'b0} + late_term;
  assign next_q = base_q + (term_i ^ {23{negate_q}}) + (term_q ^ {23{negate_q}}) + {21'd0, negate_q, 1'b0} + late_term;
  assign symbol_done = product_valid & product_last;

  always_ff @(posedge clk) begin
    if (product_valid || late_valid) begin
      sum_d <= next_d;
      sum_q <= next_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      restart <= 1'b1;
      complete <= 1'b0;
    end else if (clear) begin
      restart <= 1'b1;
      complete <= 1'b0;
    end else begin
      if (product_valid || late_valid)
        restart <= symbol_done;
      complete <= symbol_done;
    end
  end

  // Hold the finished symbol by parity until the combiner takes it
  for (genvar p = 0; p < 2; p++) begin : g_hold
    always_ff @(posedge clk) begin
      if (symbol_done && (product_parity == 1'(p))) begin
        held_prod_d[p] <= next_d;
        held_prod_q[p] <= next_q;
        held_energy[p] <= engine_sum[21:0];
      end
    end

    // Let a new symbol win over a take in the same cycle
    always_ff @(posedge clk) begin
      if (!rst_n)
        held_valid[p] <= 1'b0;
      else if (clear)
        held_valid[p] <= 1'b0;
      else if (symbol_done && (product_parity == 1'(p)))
        held_valid[p] <= 1'b1;
      else if (take[p])
        held_valid[p] <= 1'b0;
    end
  end

  // Run a bit-serial multiplier, most significant bit first, after each symbol is held
  // Steps 0 to 5 weight chip 0 of an early slip, which needs the filter value of its own symbol and so
  // could not go through the chip path; its product joins the sums when ready. Steps 6 to 17 square
  // the filter for the energy of the next symbol. Both finish long before the next dump.
  always_ff @(posedge clk) begin
    if (!rst_n)
      late_pending <= 1'b0;
    else if (clear)
      late_pending <= 1'b0;
    else if (second_valid)
      late_pending <= 1'b1;
    else if (complete)
      late_pending <= 1'b0;
  end

  // Select the multiplier bits one step ahead, so that the adder sees them from a register
  assign next_step = complete ? (late_pending ? 5'd0 : 5'd6) : engine_step + 5'd1;
  assign late_index = 4'd5 - {1'b0, next_step[2:0]};
  assign square_index = 4'(5'd17 - next_step);

  always_comb begin
    if (next_step < 5'd6) begin
      next_bit_i = second_value[late_index];
      next_bit_q = second_value[late_index + 4'd6];
    end else begin
      next_bit_i = filter_i[square_index];
      next_bit_q = filter_q[square_index];
    end
  end

  always_ff @(posedge clk) begin
    if (complete || engine_busy) begin
      bit_i <= next_bit_i;
      bit_q <= next_bit_q;
      engine_first <= (next_step == 5'd0) | (next_step == 5'd6);
    end
  end

  // Start each product at the sign bit, which subtracts; a subtraction is a complement plus one
  assign engine_term_i = bit_i ? (23'(filter_i) ^ {23{engine_first}}) : 23'd0;
  assign engine_term_q = bit_q ? (23'(filter_q) ^ {23{engine_first}}) : 23'd0;
  assign engine_base = engine_first ? 23'sd0 : (engine_sum <<< 1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engine_busy <= 1'b0;
      engine_step <= 5'd0;
      engine_sum <= '0;
      late_valid <= 1'b0;
    end else if (clear) begin
      engine_busy <= 1'b0;
      engine_step <= 5'd0;
      engine_sum <= '0;
      late_valid <= 1'b0;
    end else begin
      late_valid <= engine_busy & (engine_step == 5'd5);
      if (complete) begin
        engine_busy <= 1'b1;
        engine_step <= next_step;
      end else if (engine_busy) begin
        engine_busy <= (engine_step != 5'd17);
        engine_step <= next_step;
        engine_sum <= engine_base + engine_term_i + engine_term_q
                    + {22'd0, bit_i & engine_first} + {22'd0, bit_q & engine_first};
      end
    end
  end

endmodule
