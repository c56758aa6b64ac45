// West input register

module mgv_west_input (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        west_valid,
  input  logic [15:0] west_data,
  output logic        beat,
  output logic [15:0] beat_data
);

  logic        west_valid_q;
  logic [15:0] west_data_q;

  // Register the valid
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      west_valid_q <= 1'b0;
    end else begin
      west_valid_q <= west_valid;
    end
  end

  // Register the samples
  always_ff @(posedge clk) begin
    west_data_q <= west_data;
  end

  // Refuse beats while the core is in reset
  assign beat = west_valid_q & rst_n;
  assign beat_data = west_data_q;

endmodule
