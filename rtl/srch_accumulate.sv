// Coherent and energy accumulation

module srch_accumulate (
  input  logic        clk,
  input  logic [45:0] rd_data,
  input  logic [9:0]  corr_i,
  input  logic [9:0]  corr_q,
  input  logic        first,
  input  logic        dump,
  output logic [45:0] wr_data
);

  // Entry fields from bit 0 up: coherent I (14 bits), coherent Q (14), energy (18)

  logic [45:0] entry_q;
  logic [14:0] old_i;
  logic [14:0] old_q;
  logic [14:0] sum_i;
  logic [14:0] sum_q;
  logic [13:0] negated_i;
  logic [13:0] negated_q;
  logic        over_i;
  logic        over_q;
  logic        under_i;
  logic        under_q;
  logic [13:0] added_i;
  logic [13:0] added_q;
  logic [13:0] added_magnitude_i;
  logic [13:0] added_magnitude_q;
  logic [9:0]  pass_magnitude_i;
  logic [9:0]  pass_magnitude_q;
  logic [13:0] coherent_i;
  logic [13:0] coherent_q;
  logic [13:0] magnitude_i;
  logic [13:0] magnitude_q;
  logic [13:0] coherent_i_q;
  logic [13:0] coherent_q_q;
  logic [13:0] magnitude_i_q;
  logic [13:0] magnitude_q_q;
  logic [17:0] energy_q;
  logic        i_larger;
  logic [18:0] sum_with_i;
  logic [18:0] sum_with_q;
  logic [18:0] energy_sum;
  logic [17:0] energy_dumped;
  logic [13:0] coherent_i_w;
  logic [13:0] coherent_q_w;
  logic [17:0] energy_w;

  // Register the read port
  always_ff @(posedge clk) begin
    entry_q <= rd_data;
  end

  // Add the pass and saturate to 14 bits
  // The negated sum is formed beside the sum, so the magnitude needs no second carry chain.
  assign old_i = 15'(signed'(entry_q[13:0]));
  assign old_q = 15'(signed'(entry_q[27:14]));
  assign sum_i = old_i + 15'(signed'(corr_i));
  assign sum_q = old_q + 15'(signed'(corr_q));
  assign negated_i = ~old_i[13:0] + ~14'(signed'(corr_i)) + 14'd2;
  assign negated_q = ~old_q[13:0] + ~14'(signed'(corr_q)) + 14'd2;

  assign over_i = !sum_i[14] && sum_i[13];
  assign under_i = sum_i[14] && !sum_i[13];
  assign added_i = over_i ? 14'h1FFF : under_i ? 14'h2000 : sum_i[13:0];
  assign added_magnitude_i = !sum_i[14] ? added_i : (negated_i > 14'h2000) ? 14'h2000 : negated_i;

  assign over_q = !sum_q[14] && sum_q[13];
  assign under_q = sum_q[14] && !sum_q[13];
  assign added_q = over_q ? 14'h1FFF : under_q ? 14'h2000 : sum_q[13:0];
  assign added_magnitude_q = !sum_q[14] ? added_q : (negated_q > 14'h2000) ? 14'h2000 : negated_q;

  // Take the pass alone in the first pass of a sweep
  // The old entry then reads as zero. Selecting at the end keeps the wide fanout of first off the carry chains.
  assign pass_magnitude_i = corr_i[9] ? 10'd0 - corr_i : corr_i;
  assign pass_magnitude_q = corr_q[9] ? 10'd0 - corr_q : corr_q;
  assign coherent_i = first ? 14'(signed'(corr_i)) : added_i;
  assign coherent_q = first ? 14'(signed'(corr_q)) : added_q;
  assign magnitude_i = first ? 14'(pass_magnitude_i) : added_magnitude_i;
  assign magnitude_q = first ? 14'(pass_magnitude_q) : added_magnitude_q;

  always_ff @(posedge clk) begin
    coherent_i_q <= coherent_i;
    coherent_q_q <= coherent_q;
    magnitude_i_q <= magnitude_i;
    magnitude_q_q <= magnitude_q;
    energy_q <= first ? 18'd0 : entry_q[45:28];
  end

  // Add max + min/2 to the energy and saturate to 18 bits
  // Both orderings are added beside the comparison, so the comparison only selects.
  assign i_larger = magnitude_i_q >= magnitude_q_q;
  assign sum_with_i = 19'(energy_q) + 19'(magnitude_i_q) + 19'(magnitude_q_q >> 1);
  assign sum_with_q = 19'(energy_q) + 19'(magnitude_q_q) + 19'(magnitude_i_q >> 1);
  assign energy_sum = i_larger ? sum_with_i : sum_with_q;
  assign energy_dumped = energy_sum[18] ? 18'h3FFFF : energy_sum[17:0];

  // Register the entry, and clear the coherent sums at a dump
  always_ff @(posedge clk) begin
    energy_w <= dump ? energy_dumped : energy_q;
    coherent_i_w <= dump ? 14'd0 : coherent_i_q;
    coherent_q_w <= dump ? 14'd0 : coherent_q_q;
  end

  assign wr_data = {energy_w, coherent_q_w, coherent_i_w};

endmodule
