// Four-state check of the control outputs

`timescale 1ns/1ps

module xcheck_tb;

  // Clocks and minimum reset lengths
  localparam realtime CORE_PERIOD = 0.888ns;
  localparam realtime FABRIC_PERIOD = 2.5ns;
  localparam int CORE_RESET_CYCLES = 10;
  localparam int FABRIC_RESET_CYCLES = 6;
  localparam realtime DRIVE_DELAY = 0.2ns;
  localparam realtime TIME_LIMIT = 200us;

  // Registers
  localparam logic [11:0] ID             = 12'h000;
  localparam logic [11:0] CONTROL        = 12'h004;
  localparam logic [11:0] CORE_STATUS    = 12'h008;
  localparam logic [11:0] BEAT_COUNT     = 12'h00C;
  localparam logic [11:0] START_ROW      = 12'h010;
  localparam logic [11:0] COHERENT       = 12'h014;
  localparam logic [11:0] DUMPS          = 12'h018;
  localparam logic [11:0] SWEEPS         = 12'h01C;
  localparam logic [11:0] PILOTS         = 12'h020;
  localparam logic [11:0] COMBINER_CTRL  = 12'h024;
  localparam logic [11:0] INDICATOR_CTRL = 12'h028;
  localparam logic [11:0] NEIGHBOR       = 12'h100;
  localparam logic [11:0] FINGER         = 12'h200;
  localparam logic [11:0] RESULT         = 12'h400;
  localparam logic [11:0] STATUS         = 12'hF00;
  localparam logic [11:0] IRQ_STATUS     = 12'hF04;
  localparam logic [11:0] IRQ_ENABLE     = 12'hF08;

  logic        core_clk = 1'b0;
  logic        fabric_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        fabric_rst_n = 1'b0;
  logic        west_valid = 1'b0;
  logic [15:0] west_data = '0;
  logic        ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'b010;
  logic [31:0] ahb_hwdata = '0;
  wire         ahb_hready;
  wire         ahb_hreadyout;
  wire  [31:0] ahb_hrdata;
  wire         ahb_hresp;
  wire         ahb_irq;
  wire         east_sym_valid;
  wire  [5:0]  east_sym;
  wire         east_ind_valid;
  wire         east_ind;
  wire  [7:0]  scan_out;

  // One slave on the bus
  assign ahb_hready = ahb_hreadyout;

  mangrove_srch dut (
    .core_clk       (core_clk),
    .fabric_clk     (fabric_clk),
    .core_rst_n     (core_rst_n),
    .fabric_rst_n   (fabric_rst_n),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (8'h00),
    .scan_out       (scan_out),
    .west_valid     (west_valid),
    .west_data      (west_data),
    .east_sym_valid (east_sym_valid),
    .east_sym       (east_sym),
    .east_ind_valid (east_ind_valid),
    .east_ind       (east_ind),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hresp      (ahb_hresp),
    .ahb_irq        (ahb_irq)
  );

  // Run the clocks
  always #(CORE_PERIOD / 2) core_clk = !core_clk;
  always #(FABRIC_PERIOD / 2) fabric_clk = !fabric_clk;

  // Draw random numbers
  logic [31:0] bus_state = 32'h2545F491;
  logic [31:0] beat_state = 32'h6C8E9CF5;

  function automatic logic [31:0] step(input logic [31:0] state);
    logic [31:0] next;
    next = state ^ (state << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    return next;
  endfunction

  function automatic logic [31:0] random_word();
    bus_state = step(bus_state);
    return bus_state;
  endfunction

  // Send west beats on most core cycles, during resets too
  always @(posedge core_clk) begin
    beat_state = step(beat_state);
    west_valid <= #(DRIVE_DELAY) (beat_state[2:0] != 3'd0);
    west_data <= #(DRIVE_DELAY) beat_state[31:16];
  end

  // Check the control outputs at every edge once the first resets have ended
  bit checking = 1'b0;
  int core_edges = 0;
  int fabric_edges = 0;
  int unknowns = 0;
  int symbols = 0;
  int indications = 0;
  int irq_cycles = 0;

  task automatic report_unknown(input string clock, input string name, input string value);
    if (unknowns < 20)
      $display("xcheck: [%0t] %s is %s at a %s edge", $realtime, name, value, clock);
    unknowns++;
  endtask

  task automatic check_outputs(input string clock);
    if ($isunknown(east_sym_valid))
      report_unknown(clock, "east_sym_valid", $sformatf("%b", east_sym_valid));
    else if (east_sym_valid && $isunknown(east_sym))
      report_unknown(clock, "east_sym", $sformatf("%b", east_sym));
    if ($isunknown(east_ind_valid))
      report_unknown(clock, "east_ind_valid", $sformatf("%b", east_ind_valid));
    else if (east_ind_valid && $isunknown(east_ind))
      report_unknown(clock, "east_ind", $sformatf("%b", east_ind));
    if ($isunknown(ahb_hreadyout))
      report_unknown(clock, "ahb_hreadyout", $sformatf("%b", ahb_hreadyout));
    if ($isunknown(ahb_hresp))
      report_unknown(clock, "ahb_hresp", $sformatf("%b", ahb_hresp));
    if ($isunknown(ahb_irq))
      report_unknown(clock, "ahb_irq", $sformatf("%b", ahb_irq));
  endtask

  always @(posedge core_clk) begin
    if (checking) begin
      core_edges++;
      check_outputs("core");
      if (east_sym_valid === 1'b1)
        symbols++;
      if (east_ind_valid === 1'b1)
        indications++;
    end
  end

  always @(posedge fabric_clk) begin
    if (checking) begin
      fabric_edges++;
      check_outputs("fabric");
      if (ahb_irq === 1'b1)
        irq_cycles++;
    end
  end

  // AHB-Lite master
  // Transfers are single and unpipelined. A fabric reset drops the transfer, as a master in reset
  // drives IDLE.
  int okay_responses = 0;
  int error_responses = 0;
  int dropped = 0;
  bit in_data_phase = 1'b0;

  task automatic drive_idle();
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_haddr = random_word();
    ahb_hwrite = 1'b0;
  endtask

  task automatic access(input logic [11:0] addr, input bit write, input logic [31:0] wdata,
                        input logic [2:0] size, output logic [31:0] rdata, output bit error);
    rdata = '0;
    error = 1'b1;
    while (fabric_rst_n !== 1'b1) begin
      @(posedge fabric_clk);
      #(DRIVE_DELAY);
    end
    ahb_hsel = 1'b1;
    ahb_haddr = addr;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_hsize = size;
    do begin
      @(posedge fabric_clk);
      if (fabric_rst_n !== 1'b1) begin
        #(DRIVE_DELAY);
        drive_idle();
        dropped++;
        return;
      end
    end while (ahb_hreadyout !== 1'b1);
    #(DRIVE_DELAY);
    drive_idle();
    ahb_hwdata = write ? wdata : random_word();
    in_data_phase = 1'b1;
    do begin
      @(posedge fabric_clk);
      if (fabric_rst_n !== 1'b1) begin
        #(DRIVE_DELAY);
        in_data_phase = 1'b0;
        dropped++;
        return;
      end
    end while (ahb_hreadyout !== 1'b1);
    in_data_phase = 1'b0;
    rdata = ahb_hrdata;
    error = ahb_hresp;
    if (error)
      error_responses++;
    else
      okay_responses++;
    #(DRIVE_DELAY);
  endtask

  task automatic write_word(input logic [11:0] addr, input logic [31:0] wdata);
    logic [31:0] rdata;
    bit error;
    access(addr, 1'b1, wdata, 3'b010, rdata, error);
  endtask

  task automatic read_word(input logic [11:0] addr, output logic [31:0] rdata);
    bit error;
    access(addr, 1'b0, 32'h0, 3'b010, rdata, error);
  endtask

  // Arm the four fingers on a common future beat and enable the combiner once they run
  task automatic start_fingers();
    logic [31:0] count;
    logic [31:0] running;
    logic [31:0] start_beat;
    logic [31:0] code;
    int polls;
    write_word(COMBINER_CTRL, 32'h0);
    write_word(INDICATOR_CTRL, {4'd0, 12'(random_word()), 14'd0, 2'(random_word())});
    read_word(BEAT_COUNT, count);
    start_beat = count + 800;
    for (int f = 0; f < 4; f++) begin
      code = random_word() & 32'h113F_3F3F;
      write_word(FINGER + 12'h40 * f + 12'h04, start_beat);
      write_word(FINGER + 12'h40 * f + 12'h08, random_word() & 32'h7FFF);
      write_word(FINGER + 12'h40 * f + 12'h0C, random_word() & 32'h7FFF);
      write_word(FINGER + 12'h40 * f + 12'h10, code);
      write_word(FINGER + 12'h40 * f + 12'h14, random_word() & 32'h03FF);
      write_word(FINGER + 12'h40 * f + 12'h00, (random_word() & 32'h32) | 32'h1);
    end
    for (int f = 0; f < 4; f++) begin
      polls = 0;
      do begin
        read_word(FINGER + 12'h40 * f + 12'h18, running);
        polls++;
      end while (running[0] !== 1'b1 && polls < 200);
    end
    write_word(COMBINER_CTRL, 32'h1 | ((random_word() % 8) << 8));
    $display("xcheck: [%0t] fingers armed on beat %0d, combiner enabled", $realtime, start_beat);
  endtask

  // Capture a slot and run a short search on it
  task automatic capture_and_search();
    logic [31:0] status;
    logic [31:0] word;
    int polls;
    write_word(CONTROL, 32'h2);
    polls = 0;
    do begin
      read_word(CORE_STATUS, status);
      polls++;
    end while (status[2] !== 1'b1 && polls < 2000);
    $display("xcheck: [%0t] capture done", $realtime);
    write_word(START_ROW, random_word() % 5);
    write_word(COHERENT, 32'h0);
    write_word(DUMPS, 1 + random_word() % 2);
    write_word(SWEEPS, 1 + random_word() % 3);
    write_word(PILOTS, 3);
    for (int j = 0; j < 3; j++)
      write_word(NEIGHBOR + 4 * j, random_word() & 32'h7FFF);
    write_word(CONTROL, 32'h1);
    polls = 0;
    do begin
      read_word(CORE_STATUS, status);
      polls++;
    end while (status[0] !== 1'b0 && polls < 2000);
    for (int w = 0; w < 6; w++)
      read_word(RESULT + 4 * w, word);
    read_word(IRQ_STATUS, status);
    $display("xcheck: [%0t] search done, IRQ_STATUS %b", $realtime, status[1:0]);
    write_word(IRQ_STATUS, 32'h3);
  endtask

  // Mix reads and writes over the map, with errors among them
  task automatic random_traffic(input int count);
    logic [31:0] choice;
    logic [31:0] rdata;
    logic [11:0] addr;
    bit error;
    for (int n = 0; n < count; n++) begin
      choice = random_word();
      case (choice[3:0])
        4'd0, 4'd1, 4'd2: access({choice[15:6], 2'b00}, 1'b0, 32'h0, 3'b010, rdata, error);
        4'd3:             access(choice[15:4], 1'b0, 32'h0, 3'(choice[18:16]), rdata, error);
        4'd4:             access(ID, 1'b1, random_word(), 3'b010, rdata, error);
        4'd5:             access(12'hF0C + 4 * choice[7:4], 1'b1, random_word(), 3'b010, rdata, error);
        4'd6:             access(CONTROL, 1'b1, {30'd0, choice[8], choice[8]}, 3'b010, rdata, error);
        4'd7:             access(INDICATOR_CTRL, 1'b1, random_word(), 3'b010, rdata, error);
        4'd8:             access(COMBINER_CTRL, 1'b1, random_word() | 32'h1, 3'b010, rdata, error);
        4'd9:             access(NEIGHBOR + 4 * choice[8:4], 1'b1, random_word(), 3'b010, rdata, error);
        4'd10:            access(FINGER + 12'h40 * choice[5:4] + 12'h14, 1'b1, random_word(), 3'b010, rdata, error);
        4'd11:            access(IRQ_STATUS, 1'b1, random_word(), 3'b010, rdata, error);
        4'd12:            access(STATUS, 1'b1, random_word(), 3'b010, rdata, error);
        4'd13:            access(FINGER + 12'h40 * choice[5:4] + 12'h1C + 4 * choice[7:6], 1'b0, 32'h0, 3'b010, rdata, error);
        default: begin
          drive_idle();
          repeat (1 + choice[7:4]) @(posedge fabric_clk);
          #(DRIVE_DELAY);
        end
      endcase
    end
  endtask

  // Resets during traffic, at their minimum lengths
  // Each reset starts while a transfer waits in its data phase, so that the bridge is busy.
  task automatic pulse_core_reset();
    #(CORE_PERIOD * (random_word() % 1000) / 100.0);
    wait (in_data_phase);
    #(CORE_PERIOD * (random_word() % 100) / 100.0);
    core_rst_n = 1'b0;
    #(CORE_PERIOD * CORE_RESET_CYCLES);
    core_rst_n = 1'b1;
    $display("xcheck: [%0t] core reset of %0d core cycles done", $realtime, CORE_RESET_CYCLES);
  endtask

  task automatic pulse_fabric_reset();
    repeat (random_word() % 12) @(posedge fabric_clk);
    wait (in_data_phase);
    @(posedge fabric_clk);
    #(DRIVE_DELAY);
    fabric_rst_n = 1'b0;
    repeat (FABRIC_RESET_CYCLES) @(posedge fabric_clk);
    #(DRIVE_DELAY);
    fabric_rst_n = 1'b1;
    $display("xcheck: [%0t] fabric reset of %0d fabric cycles done", $realtime, FABRIC_RESET_CYCLES);
  endtask

  // Stop a run that hangs
  initial begin
    #(TIME_LIMIT);
    $display("xcheck: FAIL: no end after %0t", TIME_LIMIT);
    $display("XCHECK FAIL");
    $finish;
  end

  initial begin
    int seed;
    $timeformat(-9, 3, " ns", 0);
    if ($value$plusargs("seed=%d", seed)) begin
      bus_state = bus_state ^ (32'h9E3779B9 * seed);
      beat_state = beat_state ^ (32'h85EBCA6B * seed);
    end

    // Power up with both resets low
    // fabric_rst_n stays low on the first six fabric edges, which covers the five edges that the
    // unreset synchronizers need, and rises just after an edge as the bus reset does.
    $display("xcheck: both resets low from power-up");
    fork
      begin
        #(CORE_PERIOD * CORE_RESET_CYCLES);
        core_rst_n = 1'b1;
      end
      begin
        repeat (FABRIC_RESET_CYCLES) @(posedge fabric_clk);
        #(DRIVE_DELAY);
        fabric_rst_n = 1'b1;
      end
    join
    checking = 1'b1;
    $display("xcheck: [%0t] resets released, checking every core and fabric edge", $realtime);

    // Run traffic, starting in the first cycle after the fabric reset
    write_word(IRQ_ENABLE, 32'h3);
    start_fingers();
    capture_and_search();
    random_traffic(60);

    // Reset each domain alone and both together in mid-traffic
    fork
      random_traffic(30);
      pulse_core_reset();
    join
    start_fingers();
    random_traffic(30);
    fork
      random_traffic(30);
      pulse_fabric_reset();
    join
    random_traffic(30);
    fork
      random_traffic(30);
      pulse_core_reset();
      pulse_fabric_reset();
    join
    write_word(IRQ_ENABLE, 32'h3);
    start_fingers();
    capture_and_search();
    random_traffic(60);

    // Report
    $display("xcheck: %0d core edges and %0d fabric edges checked, %0d unknown outputs", core_edges, fabric_edges, unknowns);
    $display("xcheck: %0d soft symbols, %0d indicator decisions, %0d fabric cycles with the interrupt high",
             symbols, indications, irq_cycles);
    $display("xcheck: %0d OKAY and %0d ERROR responses, %0d transfers dropped by a fabric reset",
             okay_responses, error_responses, dropped);
    if (unknowns > 0) begin
      $display("XCHECK FAIL");
    end else if (symbols == 0 || indications == 0 || irq_cycles == 0 || error_responses == 0) begin
      $display("xcheck: FAIL: the traffic left an output unexercised");
      $display("XCHECK FAIL");
    end else begin
      $display("XCHECK PASS");
    end
    $finish;
  end

endmodule
