// Acknowledge condition of the 1.2 GHz grade's fabric bridge

module grade_bridge_harness (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        request,
  input  logic [11:2] addr,
  input  logic        write,
  input  logic [31:0] wdata,
  input  logic        core_in_reset,
  input  logic        bridge_ack,
  input  logic [31:0] bridge_rdata,
  input  logic        bridge_error
);

  logic        done;
  logic        error;
  logic [31:0] rdata;
  logic        bridge_req;
  logic [11:2] bridge_addr;
  logic        bridge_write;
  logic [31:0] bridge_wdata;

  bus_bridge_fabric u_bridge (
    .clk           (clk),
    .rst_n         (rst_n),
    .request       (request),
    .addr          (addr),
    .write         (write),
    .wdata         (wdata),
    .done          (done),
    .error         (error),
    .rdata         (rdata),
    .core_in_reset (core_in_reset),
    .bridge_ack    (bridge_ack),
    .bridge_req    (bridge_req),
    .bridge_addr   (bridge_addr),
    .bridge_write  (bridge_write),
    .bridge_wdata  (bridge_wdata),
    .bridge_rdata  (bridge_rdata),
    .bridge_error  (bridge_error)
  );

  // Count the cycles that the request has been up before this one
  // An end in the request's fourth cycle gives the 5 wait states of a core-domain access. The
  // bridge's flops start unknown, so only a request raised after the reset counts.
  reg [2:0] req_up = 3'd0;
  reg       reset_seen = 1'b0;
  wire      held_three = req_up >= 3'd3;

  always @(posedge clk) begin
    if (!rst_n)
      reset_seen <= 1'b1;
    if (!bridge_req)
      req_up <= 3'd0;
    else if (req_up != 3'd7)
      req_up <= req_up + 3'd1;
  end

  always @* begin
    if ($initstate)
      assume (!rst_n);
    if (reset_seen) begin
      // An access ends without the core in reset only on the acknowledge, with the request up three cycles
      ack_early: assert (!(done && !core_in_reset) || (bridge_req && bridge_ack && held_three));
      // and it does end once both hold
      ack_missed: assert (!(bridge_req && bridge_ack && held_three) || done);
    end
    // With no request up, done is only the ERROR answer to an access while the core is in reset
    refuse_only: assert (!(done && !bridge_req) || (request && core_in_reset && error));
  end

endmodule
