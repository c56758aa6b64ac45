// Accumulator register file bank

module srch_regfile_bank
  import srch_pkg::*;
#(
  parameter  int LANE = 0,
  localparam int ROW_BITS = $clog2(PASS_CYCLES)
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                rd_request,
  input  logic [ROW_BITS-1:0] rd_request_row,
  output logic [45:0]         rd_data,
  input  logic                wr_request,
  input  logic [ROW_BITS-1:0] wr_request_row,
  input  logic [45:0]         wr_data
);

  logic [PASS_CYCLES-1:0][45:0] entry;
  logic                         rd_en;
  logic [ROW_BITS-1:0]          rd_row;
  logic                         wr_en;
  logic [ROW_BITS-1:0]          wr_row;

  // Register both addresses in the bank
  // Requests come one cycle ahead, so the row selects of each bank start from flops of its own.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_en <= 1'b0;
      rd_row <= '0;
      wr_en <= 1'b0;
      wr_row <= '0;
    end else begin
      rd_en <= rd_request;
      rd_row <= rd_request_row;
      wr_en <= wr_request;
      wr_row <= wr_request_row;
    end
  end

  // Read port
  assign rd_data = entry[rd_row];

  // Write port
  always_ff @(posedge clk) begin
    for (int row = 0; row < PASS_CYCLES; row++) begin
      if (wr_en && wr_row == ROW_BITS'(row)) begin
        entry[row] <= wr_data;
      end
    end
  end

  // Read-after-write checks, one per entry
  for (genvar row = 0; row < PASS_CYCLES; row++) begin : g_row
    srch_dp_entry_check #(
      .ENTRY (4 * row + LANE)
    ) u_check (
      .clk     (clk),
      .rst_n   (rst_n),
      .rd_en   (rd_en),
      .rd_row  (rd_row),
      .rd_data (rd_data),
      .wr_en   (wr_en),
      .wr_row  (wr_row),
      .wr_data (wr_data)
    );
  end

endmodule
