// Slot capture

module srch_capture (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        beat,
  input  logic [15:0] beat_data,
  input  logic        capture_start,
  output logic        capture_busy,
  output logic        capture_done,
  output logic [31:0] beat_count,
  output logic        wr_en,
  output logic [1:0]  wr_bank,
  output logic [7:0]  wr_row,
  output logic [63:0] wr_data
);

  logic        accepting;
  logic        take;
  logic [11:0] chip;
  logic        last_word;

  // Number the beats from the capture start
  // A beat in the cycle of the start belongs to the old count and is not captured.
  always_ff @(posedge clk) begin
    if (!rst_n || capture_start) begin
      beat_count <= '0;
    end else if (beat) begin
      beat_count <= beat_count + 32'd1;
    end
  end

  assign chip = beat_count[11:0];
  assign take = beat && accepting && !capture_start;

  // Track the capture
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accepting <= 1'b0;
      capture_busy <= 1'b0;
      capture_done <= 1'b0;
    end else if (capture_start) begin
      accepting <= 1'b1;
      capture_busy <= 1'b1;
      capture_done <= 1'b0;
    end else begin
      if (take && chip == 12'hFFF) begin
        accepting <= 1'b0;
      end
      if (wr_en && last_word) begin
        capture_busy <= 1'b0;
        capture_done <= 1'b1;
      end
    end
  end

  // Collect four chips a word
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (take && chip[1:0] == 2'(lane)) begin
        wr_data[16*lane +: 16] <= beat_data;
      end
    end
  end

  // Write the word after its fourth chip
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_en <= 1'b0;
      last_word <= 1'b0;
    end else begin
      wr_en <= take && chip[1:0] == 2'd3;
      last_word <= chip == 12'hFFF;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_bank <= '0;
      wr_row <= '0;
    end else if (take && chip[1:0] == 2'd3) begin
      wr_bank <= chip[3:2];
      wr_row <= chip[11:4];
    end
  end

endmodule
