// Register file entry checks

module srch_dp_entry_check
  import srch_pkg::*;
#(
  parameter  int ENTRY = 0,
  localparam int ROW_BITS = $clog2(PASS_CYCLES)
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                rd_en,
  input  logic [ROW_BITS-1:0] rd_row,
  input  logic [45:0]         rd_data,
  input  logic                wr_en,
  input  logic [ROW_BITS-1:0] wr_row,
  input  logic [45:0]         wr_data
);

  // A read is written back at the end of the third cycle after it.
  // The state below feeds only assertions and covers, and synthesis drops it with them.
  localparam int WRITE_DELAY = 3;

  logic        read;
  logic        write;
  logic [5:0]  age;
  logic        written;
  logic [45:0] last_data;

  assign read = rd_en && rd_row == ROW_BITS'(ENTRY / 4);
  assign write = wr_en && wr_row == ROW_BITS'(ENTRY / 4);

  // Count the cycles since the last read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      age <= '1;
    end else if (read) begin
      age <= 6'd1;
    end else if (age != '1) begin
      age <= age + 6'd1;
    end
  end

  // Keep the value last written
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written <= 1'b0;
    end else if (write) begin
      written <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (write) begin
      last_data <= wr_data;
    end
  end

  always @(posedge clk) begin
    if (rst_n) begin
      if (read) begin
        read_during_write_back: assert (age > 6'(WRITE_DELAY));
        if (written) begin
          read_after_write: assert (rd_data == last_data);
        end
      end
      if (write) begin
        write_back_of_read: assert (age == 6'(WRITE_DELAY));
      end
      minimum_revisit: cover (read && age == 6'(PASS_CYCLES));
    end
  end

endmodule
