// Fabric status and interrupt

module bus_fabric_status (
  input  logic        clk,
  input  logic        rst_n,

  // Synchronized core state
  input  logic        search_busy,
  input  logic        search_done_toggle,
  input  logic        capture_done_toggle,
  input  logic        capture_done,
  input  logic        config_error,
  input  logic        core_in_reset,

  // Register access from the slave
  input  logic        write,
  input  logic [1:0]  index,
  input  logic [1:0]  wdata,
  output logic [31:0] rdata,

  output logic        irq
);

  localparam logic [1:0] INDEX_STATUS     = 2'd0;
  localparam logic [1:0] INDEX_IRQ_STATUS = 2'd1;
  localparam logic [1:0] INDEX_IRQ_ENABLE = 2'd2;

  logic       search_done_previous;
  logic       capture_done_previous;
  logic [1:0] rise;
  logic [1:0] clear;
  logic [1:0] irq_status;
  logic [1:0] irq_status_next;
  logic [1:0] irq_enable;
  logic [1:0] irq_enable_next;

  // Keep the previous toggles through reset
  // They follow the synchronized toggles without a reset, so an event from before the fabric left
  // reset raises no interrupt.
  always_ff @(posedge clk) begin
    search_done_previous <= search_done_toggle;
    capture_done_previous <= capture_done_toggle;
  end

  // Detect the events
  // A core reset clears both toggles one core cycle after the core reset flag falls, so the flag
  // reaches this domain no later than the cleared toggles do, and masks them.
  assign rise[0] = (search_done_toggle ^ search_done_previous) & !core_in_reset;
  assign rise[1] = (capture_done_toggle ^ capture_done_previous) & !core_in_reset;

  // Update the interrupt status, new events first
  assign clear = (write && (index == INDEX_IRQ_STATUS)) ? wdata : 2'b00;
  assign irq_status_next = rise | (irq_status & ~clear);
  assign irq_enable_next = (write && (index == INDEX_IRQ_ENABLE)) ? wdata : irq_enable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq_status <= '0;
      irq_enable <= '0;
      irq <= 1'b0;
    end else begin
      irq_status <= irq_status_next;
      irq_enable <= irq_enable_next;
      irq <= |(irq_status_next & irq_enable_next);
    end
  end

  // Select the read data
  always_comb begin
    case (index)
      INDEX_STATUS:     rdata = {27'd0, config_error, capture_done, core_in_reset, irq_status[0], search_busy};
      INDEX_IRQ_STATUS: rdata = {30'd0, irq_status};
      INDEX_IRQ_ENABLE: rdata = {30'd0, irq_enable};
      default:          rdata = '0;
    endcase
  end

endmodule
