// AHB-Lite slave

module bus_ahb_slave (
  input  logic        clk,
  input  logic        rst_n,

  // AHB-Lite
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,

  // Fabric-local registers
  output logic        local_write,
  output logic [1:0]  local_index,
  output logic [1:0]  local_wdata,
  input  logic [31:0] local_rdata,

  // Core-domain registers through the bridge
  output logic        remote_request,
  output logic [11:2] remote_addr,
  output logic        remote_write,
  output logic [31:0] remote_wdata,
  input  logic        remote_done,
  input  logic        remote_error,
  input  logic [31:0] remote_rdata
);

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_LOCAL,
    STATE_REMOTE,
    STATE_ERROR_FIRST,
    STATE_ERROR_LAST
  } state_t;

  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
  localparam logic [1:0] HTRANS_SEQ    = 2'b11;

  state_t      state;
  state_t      state_next;
  logic [11:2] addr_q;
  logic        write_q;
  logic        transfer;
  logic        word_access;
  logic        local_space;
  logic        local_mapped;
  logic        local_read_only;
  logic        address_error;

  // Decode the address phase
  assign transfer = ahb_hsel & ahb_hready & ((ahb_htrans == HTRANS_NONSEQ) | (ahb_htrans == HTRANS_SEQ));
  assign word_access = (ahb_hsize == 3'b010) & (ahb_haddr[1:0] == 2'b00);
  assign local_space = ahb_haddr[11:8] == 4'hF;
  assign local_mapped = ahb_haddr[7:2] < 6'd3;
  assign local_read_only = ahb_haddr[7:2] == 6'd0;
  assign address_error = !word_access | (local_space & (!local_mapped | (ahb_hwrite & local_read_only)));

  // Step the data phase
  always_comb begin
    state_next = state;
    case (state)
      STATE_IDLE,
      STATE_ERROR_LAST: begin
        if (!transfer) begin
          state_next = STATE_IDLE;
        end else if (address_error) begin
          state_next = STATE_ERROR_FIRST;
        end else if (local_space) begin
          state_next = STATE_LOCAL;
        end else begin
          state_next = STATE_REMOTE;
        end
      end
      STATE_LOCAL: begin
        state_next = STATE_IDLE;
      end
      STATE_REMOTE: begin
        if (remote_done && remote_error) begin
          state_next = STATE_ERROR_FIRST;
        end else if (remote_done) begin
          state_next = STATE_IDLE;
        end
      end
      STATE_ERROR_FIRST: begin
        state_next = STATE_ERROR_LAST;
      end
      default: begin
        state_next = STATE_IDLE;
      end
    endcase
  end

  // Register the state and the response
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
    end else begin
      state <= state_next;
      ahb_hreadyout <= (state_next == STATE_IDLE) | (state_next == STATE_ERROR_LAST);
      ahb_hresp <= (state_next == STATE_ERROR_FIRST) | (state_next == STATE_ERROR_LAST);
    end
  end

  // Hold the address phase
  always_ff @(posedge clk) begin
    if (transfer && ((state == STATE_IDLE) || (state == STATE_ERROR_LAST))) begin
      addr_q <= ahb_haddr[11:2];
      write_q <= ahb_hwrite;
    end
  end

  // Register the read data
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ahb_hrdata <= '0;
    end else if ((state == STATE_LOCAL) && !write_q) begin
      ahb_hrdata <= local_rdata;
    end else if ((state == STATE_REMOTE) && remote_done && !remote_error && !write_q) begin
      ahb_hrdata <= remote_rdata;
    end
  end

  // Serve the fabric-local registers
  assign local_write = (state == STATE_LOCAL) & write_q;
  assign local_index = addr_q[3:2];
  assign local_wdata = ahb_hwdata[1:0];

  // Pass the rest to the bridge
  assign remote_request = state == STATE_REMOTE;
  assign remote_addr = addr_q;
  assign remote_write = write_q;
  assign remote_wdata = ahb_hwdata;

endmodule
