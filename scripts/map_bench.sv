// Register map bench of Mangrove-SRCH
//
// Checks the address decode of the AHB slave at the ports of mangrove_srch against the register map of
// the interface description (Registers): every word address of the 4 KB space is read, every
// read-write register is written with its own value, every unmapped word and every read-only register
// is written with all ones, and then every word is read again. A mapped word must answer OKAY and an
// unmapped one ERROR, a write to a read-only register ERROR, and every read-write register must read
// back its own value through its field mask, so that no refused write and no other address reaches it.
// One run, +test=map; +period_ns sets the core clock period.

/* verilator lint_off ZERODLY */
module mangrove_srch_map_tb;

  localparam logic [31:0] ID_VALUE = 32'h4D475331;
  localparam int ENTRIES_VALUE = 24;
  localparam int CORE_RESET_CYCLES = 10;
  localparam int FABRIC_RESET_EDGES = 6;
  localparam int MAX_ERRORS = 20;
  localparam int WATCHDOG_US = 400;

  // Kinds of word
  localparam int UNMAPPED = 0;
  localparam int READ_WRITE = 1;
  localparam int READ_ONLY = 2;
  localparam int CONTROL = 3;
  localparam int IRQ_STATUS = 4;

  // Clocks
  real core_period_ns = 0.888;
  real fabric_period_ns = 2.5;
  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  longint core_cycle = 0;
  longint fabric_cycle = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period_ns))
      core_period_ns = 0.888;
    #0.37ns;
    forever begin
      core_clk = 1'b1;
      #(core_period_ns * 0.5ns);
      core_clk = 1'b0;
      #(core_period_ns * 0.5ns);
    end
  end

  initial begin
    #1.13ns;
    forever begin
      fabric_clk = 1'b1;
      #(fabric_period_ns * 0.5ns);
      fabric_clk = 1'b0;
      #(fabric_period_ns * 0.5ns);
    end
  end

  always @(posedge core_clk) core_cycle++;
  always @(posedge fabric_clk) fabric_cycle++;

  // Ports
  logic        core_rst_n = 1'b0;
  logic        fabric_rst_n = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = 8'h00;
  logic [7:0]  scan_out;
  logic        west_valid = 1'b0;
  logic [15:0] west_data = 16'h0000;
  logic        east_sym_valid;
  logic [5:0]  east_sym;
  logic        east_ind_valid;
  logic        east_ind;
  logic        ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [2:0]  ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic        ahb_hready;
  logic        ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic        ahb_hresp;
  logic        ahb_irq;

  // A single slave drives the bus ready
  assign ahb_hready = ahb_hreadyout;

  mangrove_srch dut (
    .core_clk       (core_clk),
    .fabric_clk     (fabric_clk),
    .core_rst_n     (core_rst_n),
    .fabric_rst_n   (fabric_rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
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

  mgv_ahb_master u_ahb (
    .clk       (fabric_clk),
    .rst_n     (fabric_rst_n),
    .hsel      (ahb_hsel),
    .haddr     (ahb_haddr),
    .htrans    (ahb_htrans),
    .hwrite    (ahb_hwrite),
    .hsize     (ahb_hsize),
    .hwdata    (ahb_hwdata),
    .hreadyout (ahb_hreadyout),
    .hrdata    (ahb_hrdata),
    .hresp     (ahb_hresp)
  );

  // Register map of the interface description
  function automatic int word_kind(input logic [11:0] addr);
    logic [5:0] offset;
    offset = addr[5:0];
    if (addr <= 12'h030) begin
      case (addr)
        12'h004: return CONTROL;
        12'h000, 12'h008, 12'h00C, 12'h02C, 12'h030: return READ_ONLY;
        default: return READ_WRITE;
      endcase
    end
    if (addr >= 12'h100 && addr <= 12'h17C)
      return READ_WRITE;
    if (addr >= 12'h200 && addr <= 12'h2FC) begin
      if (offset <= 6'h14)
        return READ_WRITE;
      if (offset == 6'h18)
        return READ_ONLY;
      return UNMAPPED;
    end
    if (addr >= 12'h400 && addr <= 12'h4FC)
      return READ_ONLY;
    case (addr)
      12'hF00: return READ_ONLY;
      12'hF04: return IRQ_STATUS;
      12'hF08: return READ_WRITE;
      default: return UNMAPPED;
    endcase
  endfunction

  // Field mask of a read-write register
  function automatic logic [31:0] field_mask(input logic [11:0] addr);
    if (addr >= 12'h100 && addr <= 12'h17C)
      return 32'h0000_7FFF;
    if (addr >= 12'h200 && addr <= 12'h2FC) begin
      case (addr[5:0])
        6'h00: return 32'h0000_0033;
        6'h04: return 32'hFFFF_FFFF;
        6'h08, 6'h0C: return 32'h0000_7FFF;
        6'h10: return 32'h113F_3F3F;
        6'h14: return 32'h0000_FFFF;
        default: return 32'h0;
      endcase
    end
    case (addr)
      12'h010: return 32'h0000_00FF;
      12'h014: return 32'h0000_0003;
      12'h018: return 32'h0000_007F;
      12'h01C, 12'h020: return 32'h0000_003F;
      12'h024: return 32'h0000_1F01;
      12'h028: return 32'h0FFF_000F;
      12'hF08: return 32'h0000_0003;
      default: return 32'h0;
    endcase
  endfunction

  // Value written to a read-write register, different for each address
  // FINGER_CTRL is written with its enable clear, so that no finger is armed.
  function automatic logic [31:0] own_value(input logic [11:0] addr);
    logic [31:0] value;
    // A multiplicative hash, whose offset of 16 gives every register a value that differs from those of
    // the registers with the same mask, from 0 and from the mask itself
    value = (32'(addr) + 32'd16) * 32'h9E37_79B1;
    value = value ^ (value >> 15);
    value = value * 32'h85EB_CA6B;
    value = value ^ (value >> 13);
    if (addr >= 12'h200 && addr <= 12'h2FC && addr[5:0] == 6'h00)
      value[0] = 1'b0;
    return value;
  endfunction

  int error_count = 0;
  int accesses = 0;

  function automatic void fail(input string message);
    $display("[%t] ERROR map: %s", $realtime, message);
    error_count++;
    if (error_count >= MAX_ERRORS) begin
      $display("BENCH FAIL: map stopped after %0d errors", error_count);
      $finish;
    end
  endfunction

  // One word access that must not be aborted; gives the data and the response
  task automatic bus(input logic [11:0] addr, input bit write, input logic [31:0] wdata,
                     output logic [31:0] rdata, output bit error);
    bit aborted;
    u_ahb.access(addr, write, 3'd2, wdata, rdata, error, aborted);
    accesses++;
    if (aborted)
      fail($sformatf("%s 0x%03h was aborted", write ? "write" : "read", addr));
  endtask

  // Read every word, with the read-write registers at their reset value or at their own value
  task automatic read_map(input bit written, input string label);
    logic [31:0] data;
    logic [31:0] expected;
    bit error;
    int kind;
    for (int a = 0; a < 4096; a += 4) begin
      kind = word_kind(12'(a));
      bus(12'(a), 1'b0, 32'h0, data, error);
      if (kind == UNMAPPED) begin
        if (!error)
          fail($sformatf("%s: read 0x%03h answered OKAY with 0x%08h, expected ERROR (unmapped)", label, a, data));
        continue;
      end
      if (error) begin
        fail($sformatf("%s: read 0x%03h answered ERROR, expected OKAY", label, a));
        continue;
      end
      if (kind == READ_WRITE) begin
        expected = written ? own_value(12'(a)) & field_mask(12'(a)) : 32'h0;
        if (data !== expected)
          fail($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h", label, a, data, expected));
      end else if (a == 'h000 && data !== ID_VALUE) begin
        fail($sformatf("%s: ID reads 0x%08h, expected 0x%08h", label, data, ID_VALUE));
      end else if (a == 'h030 && data !== 32'(ENTRIES_VALUE)) begin
        fail($sformatf("%s: SEARCH_ENTRIES reads 0x%08h, expected %0d", label, data, ENTRIES_VALUE));
      end else if ((kind == CONTROL || kind == IRQ_STATUS) && data !== 32'h0) begin
        fail($sformatf("%s: register 0x%03h reads 0x%08h, expected 0", label, a, data));
      end
    end
  endtask

  // Write every read-write register with its own value; CONTROL and IRQ_STATUS take 0, which does nothing
  task automatic write_registers();
    logic [31:0] data;
    bit error;
    int kind;
    for (int a = 0; a < 4096; a += 4) begin
      kind = word_kind(12'(a));
      if (kind == READ_WRITE || kind == CONTROL || kind == IRQ_STATUS) begin
        bus(12'(a), 1'b1, kind == READ_WRITE ? own_value(12'(a)) : 32'h0, data, error);
        if (error)
          fail($sformatf("write 0x%03h answered ERROR, expected OKAY", a));
      end
    end
  endtask

  // Write all ones to every unmapped word and every read-only register
  task automatic write_refused();
    logic [31:0] data;
    bit error;
    int kind;
    for (int a = 0; a < 4096; a += 4) begin
      kind = word_kind(12'(a));
      if (kind == UNMAPPED || kind == READ_ONLY) begin
        bus(12'(a), 1'b1, 32'hFFFF_FFFF, data, error);
        if (!error)
          fail($sformatf("write 0x%03h answered OKAY, expected ERROR (%s)", a,
                         kind == UNMAPPED ? "unmapped" : "read-only"));
      end
    end
  endtask

  // Watchdog
  initial begin
    #(real'(WATCHDOG_US) * 1us);
    $display("[%t] ERROR map: watchdog expired after %0d us", $realtime, WATCHDOG_US);
    $display("BENCH FAIL: map watchdog");
    $finish;
  end

  initial begin
    string test_name;
    logic [31:0] status;
    bit error;
    int tries;
    $timeformat(-9, 3, " ns", 12);
    if (!$value$plusargs("test=%s", test_name))
      test_name = "map";
    $display("[%t] map: core period %0.3f ns, fabric period %0.3f ns", $realtime, core_period_ns,
             fabric_period_ns);
    if (test_name != "map") begin
      $display("BENCH FAIL: no run named %s", test_name);
      $finish;
    end

    // Hold both resets for their minimum lengths, then wait until the fabric sees the core out of reset
    wait (core_cycle >= longint'(CORE_RESET_CYCLES) + 2 && fabric_cycle >= longint'(FABRIC_RESET_EDGES) + 2);
    u_ahb.align();
    fabric_rst_n = 1'b1;
    #0.7ns;
    core_rst_n = 1'b1;
    tries = 0;
    do begin
      bus(12'hF00, 1'b0, 32'h0, status, error);
      tries++;
      if (tries > 100) begin
        fail("STATUS still shows the core in reset");
        break;
      end
    end while (error || status[2]);

    read_map(1'b0, "after reset");
    write_registers();
    write_refused();
    read_map(1'b1, "after the writes");

    error_count += u_ahb.protocol_errors;
    $display("[%t] map: %0d accesses over 1024 words", $realtime, accesses);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: map with %0d errors", error_count);
    $finish;
  end

endmodule
