// Correlation window and load register

module srch_window
  import srch_pkg::*;
(
  input  logic           clk,
  input  logic           rst_n,
  input  logic           ld_start,
  input  logic [7:0]     ld_row,
  input  logic           win_swap,
  output logic           rd_en,
  output logic [7:0]     rd_row,
  input  logic [255:0]   rd_data,
  output logic [16*17-1:0] taps
);

  // Hold only the chips that a lane reaches before the next swap
  localparam int HELD_CHIPS = 2 * (PASS_CYCLES - 1) + 17;
  localparam int INDEX_BITS = $clog2(WINDOW_ROWS);

  logic                      loading;
  logic [INDEX_BITS-1:0]     load_index;
  logic [WINDOW_ROWS-1:0]    fill_rows;
  logic [16*HELD_CHIPS-1:0]  load_chips;
  logic [16*HELD_CHIPS-1:0]  window_chips;
  logic                      swap;

  // Read the rows of the coming pass
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loading <= 1'b0;
      load_index <= '0;
    end else if (ld_start) begin
      loading <= 1'b1;
      load_index <= '0;
    end else if (loading) begin
      loading <= load_index != INDEX_BITS'(WINDOW_ROWS - 1);
      load_index <= load_index + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_row <= '0;
    end else if (ld_start) begin
      rd_row <= ld_row;
    end else if (loading) begin
      rd_row <= rd_row + 8'd1;
    end
  end

  assign rd_en = loading;

  // Follow the read data one cycle behind
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_rows <= '0;
    end else begin
      for (int row = 0; row < WINDOW_ROWS; row++) begin
        fill_rows[row] <= loading && load_index == INDEX_BITS'(row);
      end
    end
  end

  // Place each row in the load register
  always_ff @(posedge clk) begin
    for (int chip = 0; chip < HELD_CHIPS; chip++) begin
      if (fill_rows[chip / 16]) begin
        load_chips[16*chip +: 16] <= rd_data[16*(chip % 16) +: 16];
      end
    end
  end

  // Swap one cycle after the strobe
  // The lanes run one cycle behind the sequencer, so that their PN chips come from a local register.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      swap <= 1'b0;
    end else begin
      swap <= win_swap;
    end
  end

  // Shift two chips a cycle, or take the loaded pass
  always_ff @(posedge clk) begin
    if (swap) begin
      window_chips <= load_chips;
    end else begin
      window_chips <= {32'd0, window_chips[16*HELD_CHIPS-1:32]};
    end
  end

  assign taps = window_chips[16*17-1:0];

  // Check that the load finishes before the swap
  always @(posedge clk) begin
    if (rst_n && swap) begin
      load_done_at_swap: assert (!loading && fill_rows == '0);
    end
  end

endmodule
