// Finger combiner and quick-paging indicator

module fngr_combiner (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  comb_enable,
  input  logic                  comb_arm,
  input  logic [4:0]            comb_shift,
  input  logic [3:0]            ind_period,
  input  logic [11:0]           ind_thresh,
  input  logic [3:0]            joined,
  input  logic [3:0][1:0]       held_valid,
  input  logic [3:0][1:0][22:0] held_prod_d,
  input  logic [3:0][1:0][22:0] held_prod_q,
  input  logic [3:0][1:0][21:0] held_energy,
  output logic [3:0][1:0]       take,
  output logic                  sym_valid,
  output logic [5:0]            sym,
  output logic                  ind_valid,
  output logic                  ind
);

  logic               expected;
  logic [3:0]         period_count;
  logic               period_last;
  logic [3:0]         ready;
  logic               combine;
  logic [3:0][22:0]   pick_data;
  logic [3:0][22:0]   pick_qp;
  logic [3:0][21:0]   pick_energy;
  logic [1:0][23:0]   half_data;
  logic [1:0][23:0]   half_qp;
  logic [1:0][22:0]   half_energy;

  logic               pair_valid;
  logic               pair_first;
  logic               pair_last;
  logic [4:0]         pair_shift;
  logic [11:0]        pair_thresh;
  logic [1:0][23:0]   pair_data;
  logic [1:0][23:0]   pair_qp;
  logic [1:0][22:0]   pair_energy;

  logic               total_valid;
  logic               total_first;
  logic               total_last;
  logic [4:0]         total_shift;
  logic [11:0]        total_thresh;
  logic signed [24:0] total_data;
  logic signed [24:0] total_qp;
  logic [23:0]        total_energy;
  logic signed [25:0] shifted;
  logic signed [25:0] rounded;

  logic               period_valid;
  logic [11:0]        period_thresh;
  logic signed [28:0] period_qp;
  logic [27:0]        period_energy;

  logic               decide_valid;
  logic signed [28:0] decide_qp;
  logic [3:0][30:0]   decide_part;

  // Wait until every participating finger holds the expected parity
  // A finger takes part from the cycle its first products can be held until the edge that stops or
  // restarts it, so only registered flags reach the product path.
  for (genvar f = 0; f < 4; f++) begin : g_ready
    assign ready[f] = ~joined[f] | held_valid[f][expected];
    assign take[f] = {2{combine & joined[f]}} & (expected ? 2'b10 : 2'b01);
  end

  assign combine = comb_enable & ~comb_arm & (|joined) & (&ready);
  assign period_last = (period_count >= ind_period);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      expected <= 1'b0;
      period_count <= 4'd0;
    end else if (comb_arm) begin
      expected <= 1'b0;
      period_count <= 4'd0;
    end else if (combine) begin
      expected <= ~expected;
      period_count <= period_last ? 4'd0 : period_count + 4'd1;
    end
  end

  // Pick the expected parity of every participating finger
  for (genvar f = 0; f < 4; f++) begin : g_pick
    assign pick_data[f] = joined[f] ? held_prod_d[f][expected] : '0;
    assign pick_qp[f] = joined[f] ? held_prod_q[f][expected] : '0;
    assign pick_energy[f] = joined[f] ? held_energy[f][expected] : '0;
  end

  // Add the products in pairs, fingers 0 and 1 and fingers 2 and 3
  // The pair sums can sit between their fingers, so each of the two stages crosses half the band.
  for (genvar half = 0; half < 2; half++) begin : g_half
    assign half_data[half] = {pick_data[2*half][22], pick_data[2*half]} + {pick_data[2*half+1][22], pick_data[2*half+1]};
    assign half_qp[half] = {pick_qp[2*half][22], pick_qp[2*half]} + {pick_qp[2*half+1][22], pick_qp[2*half+1]};
    assign half_energy[half] = {1'b0, pick_energy[2*half]} + {1'b0, pick_energy[2*half+1]};
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      pair_valid <= 1'b0;
    else
      pair_valid <= combine;
  end

  always_ff @(posedge clk) begin
    pair_first <= (period_count == 4'd0);
    pair_last <= period_last;
    pair_shift <= comb_shift;
    pair_thresh <= ind_thresh;
    pair_data <= half_data;
    pair_qp <= half_qp;
    pair_energy <= half_energy;
  end

  // Add the two pairs
  always_ff @(posedge clk) begin
    if (!rst_n)
      total_valid <= 1'b0;
    else
      total_valid <= pair_valid;
  end

  always_ff @(posedge clk) begin
    total_first <= pair_first;
    total_last <= pair_last;
    total_shift <= pair_shift;
    total_thresh <= pair_thresh;
    total_data <= $signed({pair_data[0][23], pair_data[0]}) + $signed({pair_data[1][23], pair_data[1]});
    total_qp <= $signed({pair_qp[0][23], pair_qp[0]}) + $signed({pair_qp[1][23], pair_qp[1]});
    total_energy <= {1'b0, pair_energy[0]} + {1'b0, pair_energy[1]};
  end

  // Round half up and saturate to six bits
  // floor((x + 2^(s-1)) / 2^s) is formed as floor((floor(2x / 2^s) + 1) / 2), which also holds for s = 0.
  assign shifted = $signed({total_data, 1'b0}) >>> total_shift;
  assign rounded = (shifted + 26'sd1) >>> 1;

  always_ff @(posedge clk) begin
    if (!rst_n)
      sym_valid <= 1'b0;
    else
      sym_valid <= total_valid;
  end

  always_ff @(posedge clk) begin
    if (rounded > 26'sd31)
      sym <= 6'd31;
    else if (rounded < -26'sd32)
      sym <= 6'd32;
    else
      sym <= rounded[5:0];
  end

  // Accumulate the indicator sums over the period
  always_ff @(posedge clk) begin
    if (total_valid) begin
      period_qp <= total_first ? 29'(total_qp) : period_qp + 29'(total_qp);
      period_energy <= total_first ? 28'(total_energy) : period_energy + 28'(total_energy);
      period_thresh <= total_thresh;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      period_valid <= 1'b0;
      decide_valid <= 1'b0;
    end else begin
      period_valid <= total_valid & total_last;
      decide_valid <= period_valid;
    end
  end

  // Scale the pilot energy by three threshold bits at a time
  always_ff @(posedge clk) begin
    if (period_valid) begin
      decide_qp <= period_qp;
      for (int part = 0; part < 4; part++)
        decide_part[part] <= period_energy * period_thresh[3*part +: 3];
    end
  end

  // Decide SQ >= (thresh * SE) >> 8 as 256 * SQ + 255 - thresh * SE >= 0, in one sum
  assign ind_valid = decide_valid;
  assign ind = ($signed({{5{decide_qp[28]}}, decide_qp, 8'hFF})
               - $signed({11'd0, decide_part[0]})
               - $signed({8'd0, decide_part[1], 3'd0})
               - $signed({5'd0, decide_part[2], 6'd0})
               - $signed({2'd0, decide_part[3], 9'd0})) >= 42'sd0;

endmodule
