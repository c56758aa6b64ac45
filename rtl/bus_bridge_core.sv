// Bridge, core side

module bus_bridge_core (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        fabric_rst_n,

  // Handshake and held access from the fabric
  input  logic        bridge_req,
  input  logic [11:2] bridge_addr,
  input  logic        bridge_write,
  input  logic [31:0] bridge_wdata,

  // Acknowledge and held response toward the fabric
  output logic        bridge_ack,
  output logic [31:0] bridge_rdata,
  output logic        bridge_error,

  // Access to the core registers
  output logic        access_valid,
  output logic [11:2] access_addr,
  output logic        access_write,
  output logic [31:0] access_wdata,
  input  logic        access_done,
  input  logic [31:0] access_rdata,
  input  logic        access_error
);

  logic ready;
  logic pending;
  logic accept;

  // Act only on a request that rose while the acknowledge was low
  assign accept = bridge_req & ready & !bridge_ack & !pending;

  // Run the handshake
  // After a core reset the request must read low before the next one counts, so a request
  // raised before the reset is never served. A fabric reset drops the pending access instead.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
      pending <= 1'b0;
      bridge_ack <= 1'b0;
      access_valid <= 1'b0;
    end else if (!fabric_rst_n) begin
      ready <= 1'b1;
      pending <= 1'b0;
      bridge_ack <= 1'b0;
      access_valid <= 1'b0;
    end else begin
      access_valid <= accept;
      if (accept) begin
        ready <= 1'b0;
      end else if (!bridge_req) begin
        ready <= 1'b1;
      end
      if (accept) begin
        pending <= 1'b1;
      end else if (access_done) begin
        pending <= 1'b0;
      end
      if (pending && access_done) begin
        bridge_ack <= bridge_req;
      end else if (!bridge_req) begin
        bridge_ack <= 1'b0;
      end
    end
  end

  // Take the held access into the core domain
  always_ff @(posedge clk) begin
    if (accept) begin
      access_addr <= bridge_addr;
      access_write <= bridge_write;
      access_wdata <= bridge_wdata;
    end
  end

  // Hold the response until the next access ends
  always_ff @(posedge clk) begin
    if (pending && access_done) begin
      bridge_rdata <= access_rdata;
      bridge_error <= access_error;
    end
  end

endmodule
