// AHB-Lite bus master for the testbench

/* verilator lint_off ZERODLY */
module mgv_ahb_master (
  input  logic        clk,
  input  logic        rst_n,
  output logic        hsel,
  output logic [11:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [31:0] hwdata,
  input  logic        hreadyout,
  input  logic [31:0] hrdata,
  input  logic        hresp
);

  localparam logic [1:0] IDLE   = 2'b00;
  localparam logic [1:0] NONSEQ = 2'b10;
  localparam int WAIT_LIMIT = 400;

  typedef struct {
    logic [11:0] addr;
    bit          write;
    logic [2:0]  size;
    logic [31:0] wdata;
    logic [1:0]  trans;
  } request_t;

  typedef struct {
    logic [31:0] rdata;
    bit          error;
    bit          aborted;
    int          wait_cycles;
    int          wait_states;
  } response_t;

  real drive_delay_ns = 0.6;
  request_t  queued [$];
  response_t answered [$];
  int        last_wait_cycles = 0;
  int        last_wait_states = 0;
  int protocol_errors = 0;
  longint unsigned scramble = 64'h2545F4914F6CDD1D;

  // bus values seen by the last edge
  logic        ready_seen = 1'b1;
  logic        resp_seen = 1'b0;
  logic [31:0] rdata_seen = '0;
  logic        rst_seen = 1'b0;

  // values for the next falling edge
  logic        hsel_next = 1'b0;
  logic [11:0] haddr_next = '0;
  logic [1:0]  htrans_next = IDLE;
  logic        hwrite_next = 1'b0;
  logic [2:0]  hsize_next = 3'd2;
  logic [31:0] hwdata_next = '0;

  initial begin
    hsel = 1'b0;
    haddr = '0;
    htrans = IDLE;
    hwrite = 1'b0;
    hsize = 3'd2;
    hwdata = '0;
  end

  // Drive the bus at the falling edge
  // The procedures that set the next values run from a class, and Verilator does not evaluate the
  // slave's combinational decode again after such a write. A clocked process does trigger it.
  always @(negedge clk) begin
    hsel <= hsel_next;
    haddr <= haddr_next;
    htrans <= htrans_next;
    hwrite <= hwrite_next;
    hsize <= hsize_next;
    hwdata <= hwdata_next;
  end

  // Print the first protocol errors and count all of them
  function automatic void protocol_fail(input string message);
    if (protocol_errors < 10)
      $display("[%t] ERROR ahb: %s", $realtime, message);
    protocol_errors++;
  endfunction

  function automatic logic [31:0] noise_word();
    scramble = scramble ^ (scramble << 13);
    scramble = scramble ^ (scramble >> 7);
    scramble = scramble ^ (scramble << 17);
    return scramble[31:0];
  endfunction

  // Drive an idle bus. The address, data and selection carry junk so that the
  // slave is seen to ignore them.
  task automatic drive_idle();
    logic [31:0] junk;
    junk = noise_word();
    hsel_next = junk[0];
    haddr_next = junk[27:16];
    htrans_next = IDLE;
    hwrite_next = junk[1];
    hsize_next = 3'd2;
  endtask

  task automatic drive_address(input request_t request);
    hsel_next = 1'b1;
    haddr_next = request.addr;
    htrans_next = request.trans;
    hwrite_next = request.write;
    hsize_next = request.size;
  endtask

  // Wait for the next edge and remember what it sampled
  task automatic tick();
    ready_seen = hreadyout;
    resp_seen = hresp;
    rdata_seen = hrdata;
    @(posedge clk);
    rst_seen = rst_n;
    #(drive_delay_ns * 1ns);
  endtask

  // Move to the drive point after an edge unless already there
  realtime last_edge_time = -1.0;

  initial begin
    forever begin
      @(posedge clk);
      last_edge_time = $realtime;
    end
  end

  task automatic align();
    realtime since;
    since = $realtime - last_edge_time;
    if (last_edge_time < 0.0 || since < drive_delay_ns * 1ns - 0.002ns || since > drive_delay_ns * 1ns + 0.002ns) begin
      @(posedge clk);
      rst_seen = rst_n;
      #(drive_delay_ns * 1ns);
    end
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) tick();
  endtask

  // Issue one transfer and wait for its response
  task automatic transfer(input request_t request, output response_t response);
    int waited;
    response.rdata = '0;
    response.error = 1'b0;
    response.aborted = 1'b0;
    response.wait_cycles = 0;
    response.wait_states = 0;
    align();
    if (!rst_n) begin
      response.aborted = 1'b1;
      return;
    end
    drive_address(request);
    waited = 0;
    do begin
      tick();
      waited++;
      if (!rst_seen) begin
        drive_idle();
        response.aborted = 1'b1;
        return;
      end
      if (waited > WAIT_LIMIT) begin
        protocol_fail($sformatf("address phase at 0x%03h never accepted", request.addr));
        drive_idle();
        response.aborted = 1'b1;
        return;
      end
    end while (!ready_seen);
    hwdata_next = request.write ? request.wdata : noise_word();
    drive_idle();
    waited = 0;
    do begin
      tick();
      waited++;
      if (!ready_seen && !resp_seen)
        response.wait_states++;
      if (!rst_seen) begin
        response.aborted = 1'b1;
        return;
      end
      if (waited > WAIT_LIMIT) begin
        protocol_fail($sformatf("data phase at 0x%03h never completed", request.addr));
        response.aborted = 1'b1;
        return;
      end
    end while (!ready_seen);
    response.rdata = rdata_seen;
    response.error = resp_seen;
    response.wait_cycles = waited - 1;
    hwdata_next = noise_word();
  endtask

  task automatic access(input logic [11:0] addr, input bit write, input logic [2:0] size,
                        input logic [31:0] wdata, output logic [31:0] rdata, output bit error,
                        output bit aborted);
    request_t request;
    response_t response;
    request.addr = addr;
    request.write = write;
    request.size = size;
    request.wdata = wdata;
    request.trans = NONSEQ;
    transfer(request, response);
    rdata = response.rdata;
    error = response.error;
    aborted = response.aborted;
    last_wait_cycles = response.wait_cycles;
    last_wait_states = response.wait_states;
  endtask

  // Queued transfers for a burst
  function automatic void queue_clear();
    queued.delete();
    answered.delete();
  endfunction

  function automatic void queue_add(input logic [11:0] addr, input bit write, input logic [2:0] size,
                                    input logic [31:0] wdata);
    queue_add_trans(addr, write, size, wdata, NONSEQ);
  endfunction

  function automatic void queue_add_trans(input logic [11:0] addr, input bit write, input logic [2:0] size,
                                          input logic [31:0] wdata, input logic [1:0] trans);
    request_t request;
    request.addr = addr;
    request.write = write;
    request.size = size;
    request.wdata = wdata;
    request.trans = trans;
    queued.push_back(request);
  endfunction

  function automatic int answer_waits(input int index);
    return answered[index].wait_states;
  endfunction

  function automatic int queue_size();
    return queued.size();
  endfunction

  function automatic logic [11:0] queue_addr(input int index);
    return queued[index].addr;
  endfunction

  function automatic logic [31:0] answer_rdata(input int index);
    return answered[index].rdata;
  endfunction

  function automatic bit answer_error(input int index);
    return answered[index].error;
  endfunction

  function automatic bit answer_aborted(input int index);
    return answered[index].aborted;
  endfunction

  task automatic queue_run();
    burst(queued, answered);
  endtask

  // Issue transfers back to back, each address phase overlapping the data
  // phase of the transfer before it
  task automatic burst(input request_t requests[$], output response_t responses[$]);
    int issued;
    int data_index;
    int address_index;
    bit data_active;
    bit address_active;
    int waited;
    int waits;
    response_t response;
    responses.delete();
    if (requests.size() == 0)
      return;
    align();
    drive_address(requests[0]);
    address_index = 0;
    address_active = 1'b1;
    issued = 1;
    data_active = 1'b0;
    data_index = 0;
    waited = 0;
    waits = 0;
    while (responses.size() < requests.size()) begin
      tick();
      waited++;
      if (!ready_seen && !resp_seen)
        waits++;
      if (!rst_seen) begin
        drive_idle();
        response.rdata = '0;
        response.error = 1'b0;
        response.aborted = 1'b1;
        response.wait_cycles = 0;
        response.wait_states = 0;
        while (responses.size() < requests.size())
          responses.push_back(response);
        return;
      end
      if (waited > WAIT_LIMIT) begin
        protocol_fail($sformatf("burst transfer %0d never completed", responses.size()));
        drive_idle();
        response.rdata = '0;
        response.error = 1'b0;
        response.aborted = 1'b1;
        response.wait_cycles = waited;
        response.wait_states = 0;
        while (responses.size() < requests.size())
          responses.push_back(response);
        return;
      end
      if (ready_seen) begin
        if (data_active) begin
          response.rdata = rdata_seen;
          response.error = resp_seen;
          response.aborted = 1'b0;
          response.wait_cycles = waited - 1;
          response.wait_states = waits;
          responses.push_back(response);
        end
        waited = 0;
        waits = 0;
        data_active = address_active;
        data_index = address_index;
        if (data_active)
          hwdata_next = requests[data_index].write ? requests[data_index].wdata : noise_word();
        if (issued < requests.size()) begin
          drive_address(requests[issued]);
          address_index = issued;
          address_active = 1'b1;
          issued++;
        end else begin
          drive_idle();
          address_active = 1'b0;
        end
      end
    end
  endtask

  // Check the response shape on every edge. The bus inputs still hold the
  // values of the edge just passed, and last_ready is the ready it sampled.
  logic       last_ready = 1'b1;
  logic       last_resp = 1'b0;
  logic       rst_at_edge;
  bit         data_phase = 1'b0;
  initial begin
    forever begin
      @(posedge clk);
      rst_at_edge = rst_n;
      #(drive_delay_ns * 0.5ns);
      if (rst_at_edge === 1'b0) begin
        data_phase = 1'b0;
        if (hreadyout !== 1'b1 || hresp !== 1'b0) begin
          protocol_fail($sformatf("hreadyout=%b hresp=%b during fabric reset (expected 1, 0)", hreadyout, hresp));
        end
      end else begin
        data_phase = (hsel === 1'b1 && htrans[1] === 1'b1 && last_ready === 1'b1)
                     || (data_phase && last_ready !== 1'b1);
        if (!data_phase && (hreadyout !== 1'b1 || hresp !== 1'b0)) begin
          protocol_fail($sformatf("hreadyout=%b hresp=%b with no transfer in its data phase", hreadyout, hresp));
        end
        if (hresp === 1'b1 && hreadyout === 1'b1 && !(last_resp === 1'b1 && last_ready === 1'b0)) begin
          protocol_fail("ERROR response without its first cycle");
        end
        if (last_resp === 1'b1 && last_ready === 1'b0 && !(hresp === 1'b1 && hreadyout === 1'b1)) begin
          protocol_fail("ERROR response first cycle not followed by its second");
        end
      end
      last_ready = hreadyout;
      last_resp = hresp;
    end
  end

endmodule
