// Peak sorter

module srch_peak_sorter
  import srch_pkg::*;
#(
  localparam int ROW_BITS = $clog2(PASS_CYCLES)
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                in_valid,
  input  logic [ROW_BITS-1:0] in_row,
  input  logic [4:0]          in_sweep,
  input  logic [4:0]          in_pilot,
  input  logic                in_pilot_end,
  input  logic                in_last_pilot,
  input  logic [4*18-1:0]     in_energy,
  output logic                wr_en,
  output logic [5:0]          wr_addr,
  output logic [27:0]         wr_data,
  output logic                wr_final
);

  // Ties go to the smaller position. Candidates arrive in rising position order, so an
  // earlier candidate (a held peak, or a lower lane) wins every tie.

  // Candidate word, an 18-bit energy above a 10-bit position in half chips

  logic        take_valid;
  logic        take_restart;
  logic        take_flush;
  logic [4:0]  take_pilot;
  logic        take_last_pilot;
  logic [7:0]  take_base;
  logic [17:0] take_energy [4];

  logic        take_ahead [4][4];
  logic        ahead [4][4];
  logic [3:0]  behind [4];
  logic [27:0] best;
  logic [27:0] runner;

  logic        sort_valid;
  logic        sort_restart;
  logic        sort_flush;
  logic [4:0]  sort_pilot;
  logic        sort_last_pilot;
  logic [27:0] sort_best;
  logic [27:0] sort_runner;

  logic [27:0] peak_first;
  logic [27:0] peak_second;
  logic        first_holds;
  logic        second_holds;
  logic        first_over_runner;
  logic [27:0] merged_first;
  logic [27:0] merged_second;

  logic        second_pending;
  logic [4:0]  write_pilot;
  logic        write_last_pilot;

  // Take the final energies of one cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      take_valid <= 1'b0;
    end else begin
      take_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      take_restart <= 1'b0;
      take_flush <= 1'b0;
      take_pilot <= '0;
      take_last_pilot <= 1'b0;
      take_base <= '0;
    end else begin
      take_restart <= in_sweep == 5'd0 && in_row == '0;
      take_flush <= in_pilot_end && in_row == ROW_BITS'(PASS_CYCLES - 1);
      take_pilot <= in_pilot;
      take_last_pilot <= in_last_pilot;
      take_base <= 8'((10'(in_sweep) * 10'(ENTRIES) + 10'(in_row) * 10'd4) >> 2);
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      take_energy[lane] <= in_energy[18*lane +: 18];
    end
  end

  // Compare the lanes as they arrive
  // Lane a is ahead of lane b when its energy is larger, or equal and a < b.
  always_ff @(posedge clk) begin
    for (int a = 0; a < 4; a++) begin
      for (int b = 0; b < 4; b++) begin
        if (a < b) begin
          take_ahead[a][b] <= in_energy[18*a +: 18] >= in_energy[18*b +: 18];
        end
      end
    end
  end

  always_comb begin
    for (int a = 0; a < 4; a++) begin
      for (int b = 0; b < 4; b++) begin
        ahead[a][b] = 1'b0;
        if (a < b) begin
          ahead[a][b] = take_ahead[a][b];
        end
        if (a > b) begin
          ahead[a][b] = !take_ahead[b][a];
        end
      end
    end
  end

  // Select the lane behind no other, and the lane behind exactly one
  always_comb begin
    best = '0;
    runner = '0;
    for (int lane = 0; lane < 4; lane++) begin
      behind[lane] = {ahead[3][lane], ahead[2][lane], ahead[1][lane], ahead[0][lane]};
      if (behind[lane] == 4'b0000) begin
        best = best | {take_energy[lane], take_base, 2'(lane)};
      end
      if (behind[lane] == 4'b0001 || behind[lane] == 4'b0010 || behind[lane] == 4'b0100 || behind[lane] == 4'b1000) begin
        runner = runner | {take_energy[lane], take_base, 2'(lane)};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sort_valid <= 1'b0;
    end else begin
      sort_valid <= take_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sort_restart <= 1'b0;
      sort_flush <= 1'b0;
      sort_pilot <= '0;
      sort_last_pilot <= 1'b0;
    end else begin
      sort_restart <= take_restart;
      sort_flush <= take_flush;
      sort_pilot <= take_pilot;
      sort_last_pilot <= take_last_pilot;
    end
  end

  always_ff @(posedge clk) begin
    sort_best <= best;
    sort_runner <= runner;
  end

  // Merge with the peaks held for the pilot
  assign first_holds = peak_first[27:10] >= sort_best[27:10];
  assign second_holds = peak_second[27:10] >= sort_best[27:10];
  assign first_over_runner = peak_first[27:10] >= sort_runner[27:10];

  always_comb begin
    if (sort_restart) begin
      merged_first = sort_best;
      merged_second = sort_runner;
    end else if (first_holds) begin
      merged_first = peak_first;
      merged_second = second_holds ? peak_second : sort_best;
    end else begin
      merged_first = sort_best;
      merged_second = first_over_runner ? peak_first : sort_runner;
    end
  end

  always_ff @(posedge clk) begin
    if (sort_valid) begin
      peak_first <= merged_first;
      peak_second <= merged_second;
    end
  end

  // Write both peaks after the last energies of the pilot
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_en <= 1'b0;
      second_pending <= 1'b0;
      wr_final <= 1'b0;
    end else begin
      wr_en <= (sort_valid && sort_flush) || second_pending;
      second_pending <= sort_valid && sort_flush;
      wr_final <= second_pending && write_last_pilot;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pilot <= '0;
      write_last_pilot <= 1'b0;
      wr_addr <= '0;
    end else if (sort_valid && sort_flush) begin
      write_pilot <= sort_pilot;
      write_last_pilot <= sort_last_pilot;
      wr_addr <= {sort_pilot, 1'b0};
    end else if (second_pending) begin
      wr_addr <= {write_pilot, 1'b1};
    end
  end

  always_ff @(posedge clk) begin
    if (sort_valid && sort_flush) begin
      wr_data <= merged_first;
    end else if (second_pending) begin
      wr_data <= peak_second;
    end
  end

endmodule
