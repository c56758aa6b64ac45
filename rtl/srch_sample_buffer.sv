// Sample buffer

module srch_sample_buffer (
  input  logic         clk,
  input  logic         test_enable,
  input  logic         wr_en,
  input  logic [1:0]   wr_bank,
  input  logic [7:0]   wr_row,
  input  logic [63:0]  wr_data,
  input  logic         rd_en,
  input  logic [7:0]   rd_row,
  output logic [255:0] rd_data
);

  // Write one bank, or read one row from all four
  // Capture and search never run together, so a write simply takes the address.
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic write;

    assign write = wr_en && wr_bank == 2'(bank);

    mgv_sram_256x64 u_sram (
      .clk         (clk),
      .ce          (write || rd_en),
      .we          (write),
      .addr        (wr_en ? wr_row : rd_row),
      .wdata       (wr_data),
      .rdata       (rd_data[64*bank +: 64]),
      .test_enable (test_enable)
    );
  end

endmodule
