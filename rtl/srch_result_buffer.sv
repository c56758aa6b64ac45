// Result buffer

module srch_result_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        wr_en,
  input  logic [5:0]  wr_addr,
  input  logic [27:0] wr_data,
  input  logic        swap,
  output logic        read_bank,
  input  logic        rd_en,
  input  logic [5:0]  rd_addr,
  output logic [27:0] rd_data,
  output logic        rd_bank
);

  logic        rd_en_q;
  logic [5:0]  rd_addr_q;
  logic        rd_bank_q;
  logic [27:0] bank_data [2];

  // Swap the banks at the end of a search
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_bank <= 1'b0;
    end else if (swap) begin
      read_bank <= !read_bank;
    end
  end

  // Register the bus request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_en_q <= 1'b0;
    end else begin
      rd_en_q <= rd_en;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_addr_q <= '0;
      rd_bank_q <= 1'b0;
    end else if (rd_en) begin
      rd_addr_q <= rd_addr;
      rd_bank_q <= read_bank;
    end
  end

  // Write the active bank, read the other
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic write;
    logic read;

    assign write = wr_en && read_bank != 1'(bank);
    assign read = rd_en_q && rd_bank_q == 1'(bank);

    mgv_sram_64x28 u_sram (
      .clk         (clk),
      .ce          (write || read),
      .we          (write),
      .addr        (write ? wr_addr : rd_addr_q),
      .wdata       (wr_data),
      .rdata       (bank_data[bank]),
      .test_enable (test_enable)
    );
  end

  // Return the word of the bank that was read
  // The macro output holds until its next access, so the returned word stays valid.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_bank <= 1'b0;
    end else if (rd_en_q) begin
      rd_bank <= rd_bank_q;
    end
  end

  assign rd_data = bank_data[rd_bank];

  // Check that a read never meets a write in one bank
  always @(posedge clk) begin
    if (rst_n && wr_en && rd_en_q) begin
      bank_conflict: assert (rd_bank_q == read_bank);
    end
  end

endmodule
