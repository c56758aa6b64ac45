// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  // Shift clocks
  // Both clocks run at 100 MHz. The fabric clock lags by 3 ns, so that a chain which strays into the
  // other domain loses or gains a stage and is caught.
  localparam realtime PERIOD = 10.0ns;
  localparam realtime FABRIC_LAG = 3.0ns;
  localparam int EXTRA = 200;

  `include "scan_chains.svh"

  logic        core_clk = 1'b0;
  logic        fabric_clk = 1'b0;
  logic [7:0]  scan_in = '0;
  wire  [7:0]  scan_out;
  wire         ahb_hreadyout;
  wire  [31:0] ahb_hrdata;
  wire         ahb_hresp;
  wire         ahb_irq;
  wire         east_sym_valid;
  wire  [5:0]  east_sym;
  wire         east_ind_valid;
  wire         east_ind;

  logic stage_qn [CHAINS][MAX_LENGTH];
  bit   pattern [CHAINS][MAX_LENGTH + EXTRA];
  bit   seen [CHAINS][MAX_LENGTH + EXTRA];
  int   failures = 0;

  mangrove_srch dut (
    .core_clk       (core_clk),
    .fabric_clk     (fabric_clk),
    .core_rst_n     (1'b1),
    .fabric_rst_n   (1'b1),
    .test_mode      (1'b1),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .west_valid     (1'b0),
    .west_data      (16'h0000),
    .east_sym_valid (east_sym_valid),
    .east_sym       (east_sym),
    .east_ind_valid (east_ind_valid),
    .east_ind       (east_ind),
    .ahb_hsel       (1'b0),
    .ahb_haddr      (12'h000),
    .ahb_htrans     (2'b00),
    .ahb_hwrite     (1'b0),
    .ahb_hsize      (3'b010),
    .ahb_hwdata     (32'h0),
    .ahb_hready     (1'b1),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hresp      (ahb_hresp),
    .ahb_irq        (ahb_irq)
  );

  // Run the clocks
  initial begin
    #(PERIOD / 2);
    forever begin
      core_clk = 1'b1;
      #(PERIOD / 2);
      core_clk = 1'b0;
      #(PERIOD / 2);
    end
  end

  initial begin
    #(PERIOD / 2 + FABRIC_LAG);
    forever begin
      fabric_clk = 1'b1;
      #(PERIOD / 2);
      fabric_clk = 1'b0;
      #(PERIOD / 2);
    end
  end

  // Draw a different pseudo-random pattern for each chain
  function automatic void draw_patterns();
    logic [31:0] state;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 32'h1F2E3D4C ^ (32'h9E3779B9 * (chain + 1));
      for (int cycle = 0; cycle < MAX_LENGTH + EXTRA; cycle++) begin
        state = state ^ (state << 13);
        state = state ^ (state >> 17);
        state = state ^ (state << 5);
        pattern[chain][cycle] = state[0];
      end
    end
  endfunction

  // Find the delay at which a chain's output matches its input
  function automatic int measured_length(input int chain);
    int errors;
    for (int delay = 1; delay < MAX_LENGTH + EXTRA - 32; delay++) begin
      errors = 0;
      for (int cycle = delay; cycle < MAX_LENGTH + EXTRA; cycle++) begin
        if ((seen[chain][cycle] ^ pattern[chain][cycle - delay]) != seen[chain][delay] ^ pattern[chain][0])
          errors++;
      end
      if (errors == 0)
        return delay;
    end
    return -1;
  endfunction

  // Shift all chains together
  // Bit n of a chain's pattern is applied before edge n of its clock. scan_out is read 1 ns before
  // the next edge, so the value read in cycle n + L is bit n, inverted once for each stage.
  initial begin
    realtime lag;
    int cycle;
    int load_cycle;
    int mismatches;
    int arrived;
    bit expected;

    draw_patterns();
    $display("scan_shift: %0d chains, longest %0d stages, shifting %0d cycles at 100 MHz",
             CHAINS, MAX_LENGTH, MAX_LENGTH + EXTRA);
    load_cycle = MAX_LENGTH + EXTRA / 2;
    for (cycle = 0; cycle < MAX_LENGTH + EXTRA; cycle++) begin
      #(PERIOD / 2 - 1.0ns);
      for (int chain = 0; chain < CHAINS; chain++)
        if (!ON_FABRIC[chain])
          seen[chain][cycle] = scan_out[chain];
      for (int chain = 0; chain < CHAINS; chain++)
        if (!ON_FABRIC[chain])
          scan_in[chain] = pattern[chain][cycle];
      if (cycle == load_cycle)
        read_stages();
      #(FABRIC_LAG);
      for (int chain = 0; chain < CHAINS; chain++)
        if (ON_FABRIC[chain]) begin
          seen[chain][cycle] = scan_out[chain];
          scan_in[chain] = pattern[chain][cycle];
        end
      #(PERIOD / 2 + 1.0ns - FABRIC_LAG);
      if (cycle % 400 == 0)
        $display("scan_shift: cycle %0d", cycle);
    end

    // Check each chain's output against its input
    for (int chain = 0; chain < CHAINS; chain++) begin
      mismatches = 0;
      for (cycle = LENGTH[chain]; cycle < MAX_LENGTH + EXTRA; cycle++) begin
        expected = pattern[chain][cycle - LENGTH[chain]] ^ LENGTH[chain][0];
        if (seen[chain][cycle] !== expected)
          mismatches++;
      end
      if (mismatches == 0) begin
        $display("scan_shift: chain %0d delivers its pattern after %0d cycles (%0s)", chain, LENGTH[chain],
                 LENGTH[chain][0] ? "inverted" : "true");
      end else begin
        arrived = measured_length(chain);
        if (arrived < 0)
          $display("scan_shift: FAIL chain %0d: %0d of %0d output bits wrong, the pattern never arrives",
                   chain, mismatches, MAX_LENGTH + EXTRA - LENGTH[chain]);
        else
          $display("scan_shift: FAIL chain %0d: %0d of %0d output bits wrong, the pattern arrives after %0d cycles, expected %0d",
                   chain, mismatches, MAX_LENGTH + EXTRA - LENGTH[chain], arrived, LENGTH[chain]);
        failures++;
      end
    end

    // Check every stage against the listed order
    // After edge n, stage k holds bit n - k inverted k + 1 times.
    for (int chain = 0; chain < CHAINS; chain++) begin
      mismatches = 0;
      for (int stage = 0; stage < LENGTH[chain]; stage++) begin
        expected = pattern[chain][load_cycle - 1 - stage] ^ !stage[0];
        if (stage_qn[chain][stage] !== expected) begin
          if (mismatches < 4)
            $display("scan_shift: chain %0d stage %0d holds %b, expected %b", chain, stage, stage_qn[chain][stage], expected);
          mismatches++;
        end
      end
      if (mismatches == 0) begin
        $display("scan_shift: chain %0d holds its pattern in the listed order", chain);
      end else begin
        $display("scan_shift: FAIL chain %0d: %0d of %0d stages out of the listed order", chain, mismatches, LENGTH[chain]);
        failures++;
      end
    end

    if (failures == 0)
      $display("SCAN SHIFT PASS");
    else
      $display("SCAN SHIFT FAIL: %0d checks failed", failures);
    $finish;
  end

endmodule
