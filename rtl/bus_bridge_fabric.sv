// Bridge, fabric side

module bus_bridge_fabric (
  input  logic        clk,
  input  logic        rst_n,

  // Access from the slave
  input  logic        request,
  input  logic [11:2] addr,
  input  logic        write,
  input  logic [31:0] wdata,
  output logic        done,
  output logic        error,
  output logic [31:0] rdata,

  // Synchronized core state
  input  logic        core_in_reset,
  input  logic        bridge_ack,

  // Handshake and held access toward the core
  output logic        bridge_req,
  output logic [11:2] bridge_addr,
  output logic        bridge_write,
  output logic [31:0] bridge_wdata,

  // Held response from the core
  input  logic [31:0] bridge_rdata,
  input  logic        bridge_error
);

  logic launch;
  logic refuse;
  logic finish;

  // Start only from idle, which needs the acknowledge low
  // After a fabric reset this also waits out an acknowledge left high by the core.
  assign launch = !bridge_req & request & !core_in_reset & !bridge_ack;

  // Answer ERROR at once while the core is in reset
  assign refuse = !bridge_req & request & core_in_reset;

  // End on the acknowledge, or drop the request when the core goes into reset
  assign finish = bridge_req & (bridge_ack | core_in_reset);

  assign done = refuse | finish;
  assign error = core_in_reset | bridge_error;
  assign rdata = bridge_rdata;

  // Drive the request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bridge_req <= 1'b0;
    end else if (launch) begin
      bridge_req <= 1'b1;
    end else if (finish) begin
      bridge_req <= 1'b0;
    end
  end

  // Hold the access while the request is up
  // These registers take no reset, so a fabric reset cannot change an access that the core is reading.
  always_ff @(posedge clk) begin
    if (launch) begin
      bridge_addr <= addr;
      bridge_write <= write;
      bridge_wdata <= wdata;
    end
  end

endmodule
