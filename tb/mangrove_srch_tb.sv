// Mangrove-SRCH top-level testbench

/* verilator lint_off ZERODLY */
module mangrove_srch_tb;

  import mgv_model_pkg::*;

  // Register map
  localparam logic [11:0] A_ID          = 12'h000;
  localparam logic [11:0] A_CONTROL     = 12'h004;
  localparam logic [11:0] A_CORE_STATUS = 12'h008;
  localparam logic [11:0] A_BEAT_COUNT  = 12'h00C;
  localparam logic [11:0] A_START_ROW   = 12'h010;
  localparam logic [11:0] A_COHERENT    = 12'h014;
  localparam logic [11:0] A_DUMPS       = 12'h018;
  localparam logic [11:0] A_SWEEPS      = 12'h01C;
  localparam logic [11:0] A_PILOTS      = 12'h020;
  localparam logic [11:0] A_COMBINER    = 12'h024;
  localparam logic [11:0] A_INDICATOR   = 12'h028;
  localparam logic [11:0] A_LANE_CYCLES = 12'h02C;
  localparam logic [11:0] A_ENTRIES     = 12'h030;
  localparam logic [11:0] A_NEIGHBOR    = 12'h100;
  localparam logic [11:0] A_FINGER      = 12'h200;
  localparam logic [11:0] A_RESULT      = 12'h400;
  localparam logic [11:0] A_STATUS      = 12'hF00;
  localparam logic [11:0] A_IRQ_STATUS  = 12'hF04;
  localparam logic [11:0] A_IRQ_ENABLE  = 12'hF08;

  localparam int F_CTRL   = 'h00;
  localparam int F_START  = 'h04;
  localparam int F_PN_I   = 'h08;
  localparam int F_PN_Q   = 'h0C;
  localparam int F_CODE   = 'h10;
  localparam int F_TRACK  = 'h14;
  localparam int F_STATUS = 'h18;

  localparam logic [31:0] ID_VALUE = 32'h4D475331;
  localparam int LATENCY_BOUND = 10;
  localparam int MAX_ERRORS = 20;

  // Minimum reset lengths: core_rst_n 10 core cycles (8.55 ns needed), fabric_rst_n 6 fabric edges
  localparam int CORE_RESET_CYCLES = 10;
  localparam int FABRIC_RESET_EDGES = 6;
  localparam int LATENCY_SPECIFIED = 8;

  // Clocks
  real core_period_ns = 0.888;
  real fabric_period_ns = 2.5;
  real core_offset_ns = 0.37;
  real fabric_offset_ns = 1.13;
  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  longint core_cycle = 0;
  longint fabric_cycle = 0;
  realtime core_edge_time = 0.0;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period_ns))
      core_period_ns = 0.888;
    #(core_offset_ns * 1ns);
    forever begin
      core_clk = 1'b1;
      #(core_period_ns * 0.5ns);
      core_clk = 1'b0;
      #(core_period_ns * 0.5ns);
    end
  end

  initial begin
    #(fabric_offset_ns * 1ns);
    forever begin
      fabric_clk = 1'b1;
      #(fabric_period_ns * 0.5ns);
      fabric_clk = 1'b0;
      #(fabric_period_ns * 0.5ns);
    end
  end

  initial begin
    forever begin
      @(posedge fabric_clk);
      fabric_cycle++;
    end
  end

  // Ports
  logic        core_rst_n = 1'b0;
  logic        fabric_rst_n = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = 8'h00;
  logic [7:0]  scan_out;
  logic        west_valid = 1'b0;
  logic [15:0] west_data = 16'h0000;

  // Port drivers
  // The bench's procedures run in a class, and Verilator does not evaluate the logic behind a port
  // again after a write from there (a netlist has input buffers and reset gates on these paths).
  // The procedures raise ports_written after each change, and this process copies the values onto
  // the ports, which does trigger that logic.
  logic        core_rst_n_pin = 1'b0;
  logic        fabric_rst_n_pin = 1'b0;
  logic        west_valid_pin = 1'b0;
  logic [15:0] west_data_pin = 16'h0000;

  event        ports_written;

  always @(ports_written) begin
    core_rst_n_pin = core_rst_n;
    fabric_rst_n_pin = fabric_rst_n;
    west_valid_pin = west_valid;
    west_data_pin = west_data;
  end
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
    .core_rst_n     (core_rst_n_pin),
    .fabric_rst_n   (fabric_rst_n_pin),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .west_valid     (west_valid_pin),
    .west_data      (west_data_pin),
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

  mgv_slot_source u_src ();

  // Bench state and procedures. They live in a class because its methods
  // are compiled once, where tasks of the module would be copied into every
  // call and make the simulator's C++ too large to build.
  class bench;

    // Run state
    string test_name = "workload";
    int    seed = 1;
    int    error_count = 0;
    int    entries = ENTRIES;
    longint unsigned rng = 64'h9E3779B97F4A7C15;
    logic [31:0] bus_rdata;
    bit          bus_error;
    bit          bus_aborted;
    bit          config_error_expected = 1'b0;
    bit          background_on = 1'b0;
    bit          background_busy = 1'b0;

    // Random numbers
    function automatic longint unsigned rand64();
      rng = rng ^ (rng << 13);
      rng = rng ^ (rng >> 7);
      rng = rng ^ (rng << 17);
      return rng;
    endfunction

    function automatic int rand_range(input int low, input int high);
      longint unsigned span;
      if (high <= low)
        return low;
      span = longint'(high) - longint'(low) + 1;
      return low + int'(rand64() % span);
    endfunction

    function automatic real rand_real();
      return real'(rand64() >> 11) / 9007199254740992.0;
    endfunction

    // Reports
    function automatic void note(input string message);
      $display("[%t] %s: %s", $realtime, test_name, message);
    endfunction

    function automatic void fail(input string message);
      $display("[%t] ERROR %s: %s", $realtime, test_name, message);
      error_count++;
      if (error_count >= MAX_ERRORS) begin
        $display("BENCH FAIL: %s stopped after %0d errors", test_name, error_count);
        $finish;
      end
    endfunction

    // Wait for core edges and stand at the test drive point after the last one
    task automatic core_wait(input int count);
      repeat (count) @(posedge core_clk);
      #(core_period_ns * 0.3ns);
    endtask

    // Stand at a fabric edge that lags the last core edge by the same time as at the first call.
    // The lag repeats every 222 fabric cycles at the nominal clocks, and a bus access issued from
    // such an edge with the stream started there reaches the core at the same beat each time.
    realtime clock_lag = -1.0;

    task automatic align_clocks();
      realtime lag;
      int edges;
      edges = 0;
      forever begin
        @(posedge fabric_clk);
        lag = $realtime - core_edge_time;
        edges++;
        if (clock_lag < 0.0 && lag > 0.3 * core_period_ns * 1ns && lag < 0.7 * core_period_ns * 1ns)
          clock_lag = lag;
        if (clock_lag >= 0.0 && lag > clock_lag - 0.0005ns && lag < clock_lag + 0.0005ns)
          return;
        if (edges > 2000) begin
          fail($sformatf("no fabric edge lags the core clock by %0.3f ns", clock_lag));
          return;
        end
      end
    endtask

    // ------------------------------------------------------------------
    // West stream and model feed
    // ------------------------------------------------------------------

    typedef enum int {WEST_STREAM, WEST_RANDOM} west_mode_t;
    typedef enum int {EAST_CHECK, EAST_IGNORE} east_mode_t;

    west_mode_t west_mode = WEST_STREAM;
    longint west_remaining = 0;
    int     west_gap_min = 0;
    int     west_gap_max = 0;
    int     west_gap_left = 0;
    int     west_random_density = 2;
    longint stream_index = 0;
    longint beat_count = 0;
    longint beats_sent = 0;

    logic [15:0] capture_buf [4096];
    int     capture_fill = 0;
    bit     capture_on = 1'b0;
    bit     capture_done_expected = 1'b0;

    receiver_model rx;
    bit     rx_active = 1'b0;
    east_mode_t east_mode = EAST_IGNORE;
    longint east_grace_until = -1;
    longint beat_edge [longint];
    int     sym_checked = 0;
    int     ind_checked = 0;
    int     symbols_total = 0;
    int     indicators_total = 0;
    int     latency_worst = -1;
    int     latency_best = 1000;
    int     soft_max_seen = -100;
    int     soft_min_seen = 100;
    int     soft_seen [$];
    longint sym_deadline [$];
    bit     sym_timed [$];
    longint ind_deadline [$];
    bit     finger_armed [4];
    longint finger_start_beat [4];
    int     finger_parity [4];
    bit     combiner_on = 1'b0;
    int     slip_last [4];
    int     slip_early [4];
    int     slip_late [4];

    function automatic void accept_beat(input logic [15:0] data);
      longint count;
      int slip;
      count = beat_count;
      beat_count = (beat_count + 1) & 64'hFFFF_FFFF;
      beats_sent++;
      if (capture_on) begin
        capture_buf[capture_fill] = data;
        capture_fill++;
        if (capture_fill == 4096)
          capture_on = 1'b0;
      end
      if (rx_active) begin
        beat_edge[count] = core_cycle + 1;
        rx.beat(data, count);
        note_model_outputs(1'b1);
        for (int f = 0; f < 4; f++) begin
          slip = rx.slip_count(f);
          if (slip < slip_last[f])
            slip_early[f] += slip_last[f] - slip;
          if (slip > slip_last[f])
            slip_late[f] += slip - slip_last[f];
          slip_last[f] = slip;
        end
      end
    endfunction

    // Give each new model output its deadline at the port. Symbols released
    // from a beat leave at the specified latency; those released by a
    // configuration write only have to come out.
    function automatic void note_model_outputs(input bit from_beat);
      while (sym_deadline.size() < rx.symbols.size()) begin
        if (from_beat && beat_edge.exists(rx.symbols[sym_deadline.size()].last_beat)) begin
          sym_timed.push_back(1'b1);
          sym_deadline.push_back(beat_edge[rx.symbols[sym_deadline.size()].last_beat] + 40);
        end else begin
          sym_timed.push_back(1'b0);
          sym_deadline.push_back(core_cycle + 60);
        end
      end
      while (ind_deadline.size() < rx.indicators.size())
        ind_deadline.push_back(core_cycle + 60);
    endfunction

    task automatic drive_west();
      logic [15:0] data;
      longint unsigned junk;
      junk = rand64();
      if (west_mode == WEST_RANDOM) begin
        west_valid = (junk[40 +: 4] % 4'(west_random_density)) == 0;
        west_data = junk[15:0];
        -> ports_written;
        return;
      end
      if (west_remaining > 0 && west_gap_left == 0) begin
        data = u_src.beat(stream_index);
        stream_index++;
        west_remaining--;
        west_valid = 1'b1;
        west_data = data;
        -> ports_written;
        accept_beat(data);
        west_gap_left = rand_range(west_gap_min, west_gap_max);
      end else begin
        west_valid = 1'b0;
        west_data = junk[15:0];
        -> ports_written;
        if (west_gap_left > 0)
          west_gap_left--;
      end
    endtask

    task automatic monitor_east();
      longint seen;
      symbol_t expected;
      indicator_t expected_indicator;
      int value;
      int latency;
      seen = core_cycle + 1;
      if (east_sym_valid === 1'b1 && core_cycle > east_grace_until && east_mode == EAST_CHECK) begin
        symbols_total++;
        value = int'($signed(east_sym));
        if (!rx_active || sym_checked >= rx.symbols.size()) begin
          fail($sformatf("east symbol %0d seen at edge %0d with no symbol due from the model", value, seen));
        end else begin
          expected = rx.symbols[sym_checked];
          if (value != expected.soft_value)
            fail($sformatf("symbol %0d (last beat %0d): expected soft %0d, seen %0d",
                           sym_checked, expected.last_beat, expected.soft_value, value));
          if (!sym_timed[sym_checked]) begin
            note($sformatf("symbol %0d released by a configuration write, latency not judged", sym_checked));
          end else if (!beat_edge.exists(expected.last_beat)) begin
            fail($sformatf("symbol %0d: last beat %0d was never sent", sym_checked, expected.last_beat));
          end else begin
            latency = int'(seen - beat_edge[expected.last_beat]);
            if (latency > latency_worst)
              latency_worst = latency;
            if (latency < latency_best)
              latency_best = latency;
            if (latency != LATENCY_SPECIFIED)
              fail($sformatf("symbol %0d (last beat %0d): latency %0d cycles, specified %0d, limit %0d", sym_checked,
                             expected.last_beat, latency, LATENCY_SPECIFIED, LATENCY_BOUND));
          end
          if (value > soft_max_seen)
            soft_max_seen = value;
          if (value < soft_min_seen)
            soft_min_seen = value;
          soft_seen.push_back(value);
          sym_checked++;
        end
      end
      if (east_ind_valid === 1'b1 && core_cycle > east_grace_until && east_mode == EAST_CHECK) begin
        indicators_total++;
        if (!rx_active || ind_checked >= rx.indicators.size()) begin
          fail($sformatf("east indicator %0b seen at edge %0d with none due from the model", east_ind, seen));
        end else begin
          expected_indicator = rx.indicators[ind_checked];
          if (east_ind !== expected_indicator.ind)
            fail($sformatf("indicator %0d (beat %0d): expected %0b, seen %0b",
                           ind_checked, expected_indicator.beat, expected_indicator.ind, east_ind));
          if (sym_checked == 0 || rx.symbols[sym_checked - 1].last_beat != expected_indicator.beat)
            fail($sformatf("indicator %0d (beat %0d) is not between the symbol that ends its period and the next one",
                           ind_checked, expected_indicator.beat));
          ind_checked++;
        end
      end

      // Report model outputs that never reached the port
      if (rx_active && east_mode == EAST_CHECK) begin
        if (sym_checked < rx.symbols.size()) begin
          expected = rx.symbols[sym_checked];
          if (seen > sym_deadline[sym_checked]) begin
            fail($sformatf("symbol %0d (last beat %0d, soft %0d) never came out", sym_checked,
                           expected.last_beat, expected.soft_value));
            sym_checked++;
          end
        end
        if (ind_checked < rx.indicators.size()) begin
          expected_indicator = rx.indicators[ind_checked];
          if (seen > ind_deadline[ind_checked]) begin
            fail($sformatf("indicator %0d (beat %0d) never came out", ind_checked, expected_indicator.beat));
            ind_checked++;
          end
        end
      end
    endtask

    // Start the stream: count beats, then gaps of gap_min..gap_max idle cycles
    task automatic west_go(input longint count, input int gap_min, input int gap_max);
      west_mode = WEST_STREAM;
      west_gap_min = gap_min;
      west_gap_max = gap_max;
      west_remaining = count;
    endtask

    task automatic west_wait_done(input int timeout_cycles);
      int waited;
      waited = 0;
      while (west_remaining > 0) begin
        core_wait(1);
        waited++;
        if (waited > timeout_cycles) begin
          fail($sformatf("stream still has %0d beats to send", west_remaining));
          west_remaining = 0;
        end
      end
    endtask

    // Stop the stream and let the finger pipeline drain
    task automatic west_stop();
      west_remaining = 0;
      west_gap_left = 0;
      if (west_mode == WEST_RANDOM)
        west_mode = WEST_STREAM;
      core_wait(24);
    endtask

    function automatic void model_restart();
      rx = new();
      rx_active = 1'b1;
      east_mode = EAST_CHECK;
      sym_checked = 0;
      ind_checked = 0;
      sym_deadline.delete();
      sym_timed.delete();
      ind_deadline.delete();
      beat_edge.delete();
      for (int f = 0; f < 4; f++) begin
        slip_last[f] = 0;
        slip_early[f] = 0;
        slip_late[f] = 0;
      end
    endfunction

    task automatic check_drained(input string label);
      if (rx_active && sym_checked != rx.symbols.size())
        fail($sformatf("%s: %0d of %0d model symbols came out", label, sym_checked, rx.symbols.size()));
      if (rx_active && ind_checked != rx.indicators.size())
        fail($sformatf("%s: %0d of %0d model indicators came out", label, ind_checked, rx.indicators.size()));
    endtask

    // ------------------------------------------------------------------
    // Bus access
    // ------------------------------------------------------------------

    logic [31:0] shadow [int];
    int     accesses = 0;

    function automatic logic [31:0] rw_mask(input logic [11:0] addr);
      int offset;
      case (addr)
        A_START_ROW:  return 32'h0000_00FF;
        A_COHERENT:   return 32'h0000_0003;
        A_DUMPS:      return 32'h0000_007F;
        A_SWEEPS:     return 32'h0000_003F;
        A_PILOTS:     return 32'h0000_003F;
        A_COMBINER:   return 32'h0000_1F01;
        A_INDICATOR:  return 32'h0FFF_000F;
        A_IRQ_ENABLE: return 32'h0000_0003;
        default: ;
      endcase
      if (addr >= A_NEIGHBOR && addr < A_NEIGHBOR + 12'h080 && addr[1:0] == 2'b00)
        return 32'h0000_7FFF;
      if (addr >= A_FINGER && addr < A_FINGER + 12'h100 && addr[1:0] == 2'b00) begin
        offset = int'(addr[5:0]);
        case (offset)
          F_CTRL:  return 32'h0000_0033;
          F_START: return 32'hFFFF_FFFF;
          F_PN_I:  return 32'h0000_7FFF;
          F_PN_Q:  return 32'h0000_7FFF;
          F_CODE:  return 32'h113F_3F3F;
          F_TRACK: return 32'h0000_FFFF;
          default: ;
        endcase
      end
      return 32'h0000_0000;
    endfunction

    function automatic logic [11:0] finger_reg(input int f, input int offset);
      return A_FINGER + 12'(64 * f + offset);
    endfunction

    logic [11:0] config_list [$];

    function automatic void build_config_list();
      config_list.delete();
      for (int a = int'(A_START_ROW); a <= int'(A_INDICATOR); a += 4)
        config_list.push_back(12'(a));
      for (int j = 0; j < 32; j++)
        config_list.push_back(A_NEIGHBOR + 12'(4 * j));
      for (int f = 0; f < 4; f++)
        for (int offset = 0; offset <= F_TRACK; offset += 4)
          config_list.push_back(finger_reg(f, offset));
      config_list.push_back(A_IRQ_ENABLE);
      foreach (config_list[i])
        shadow[int'(config_list[i])] = 32'h0;
    endfunction

    function automatic void note_write(input logic [11:0] addr, input logic [31:0] data);
      logic [31:0] mask;
      mask = rw_mask(addr);
      if (mask != 0)
        shadow[int'(addr)] = data & mask;
    endfunction

    function automatic void shadow_core_reset();
      foreach (config_list[i])
        if (config_list[i] != A_IRQ_ENABLE)
          shadow[int'(config_list[i])] = 32'h0;
    endfunction

    task automatic bus(input logic [11:0] addr, input bit write, input logic [2:0] size, input logic [31:0] wdata,
                       output logic [31:0] rdata, output bit error, output bit aborted);
      u_ahb.access(addr, write, size, wdata, rdata, error, aborted);
      accesses++;
    endtask

    task automatic reg_write(input logic [11:0] addr, input logic [31:0] data);
      logic [31:0] rdata;
      bit error;
      bit aborted;
      bus(addr, 1'b1, 3'd2, data, rdata, error, aborted);
      if (aborted)
        fail($sformatf("write 0x%03h = 0x%08h was aborted", addr, data));
      else if (error)
        fail($sformatf("write 0x%03h = 0x%08h: ERROR response, expected OKAY", addr, data));
      else
        note_write(addr, data);
    endtask

    task automatic reg_write_refused(input logic [11:0] addr, input logic [31:0] data, input logic [2:0] size,
                                     input string why);
      logic [31:0] rdata;
      bit error;
      bit aborted;
      bus(addr, 1'b1, size, data, rdata, error, aborted);
      if (aborted)
        fail($sformatf("write 0x%03h (%s) was aborted", addr, why));
      else if (!error)
        fail($sformatf("write 0x%03h = 0x%08h size %0d (%s): OKAY response, expected ERROR", addr, data, size, why));
    endtask

    task automatic reg_read(input logic [11:0] addr, output logic [31:0] data);
      bit error;
      bit aborted;
      bus(addr, 1'b0, 3'd2, 32'h0, data, error, aborted);
      if (aborted)
        fail($sformatf("read 0x%03h was aborted", addr));
      else if (error)
        fail($sformatf("read 0x%03h: ERROR response, expected OKAY", addr));
    endtask

    task automatic reg_read_refused(input logic [11:0] addr, input logic [2:0] size, input string why);
      logic [31:0] data;
      bit error;
      bit aborted;
      bus(addr, 1'b0, size, 32'h0, data, error, aborted);
      if (aborted)
        fail($sformatf("read 0x%03h (%s) was aborted", addr, why));
      else if (!error)
        fail($sformatf("read 0x%03h size %0d (%s): OKAY response, expected ERROR", addr, size, why));
    endtask

    task automatic reg_check(input logic [11:0] addr, input logic [31:0] expected, input logic [31:0] mask,
                             input string label);
      logic [31:0] data;
      reg_read(addr, data);
      if ((data & mask) !== (expected & mask))
        fail($sformatf("%s: read 0x%03h = 0x%08h, expected 0x%08h (mask 0x%08h)", label, addr, data, expected, mask));
    endtask

    // Write many registers back to back and expect OKAY for each
    task automatic write_burst(input logic [11:0] addrs [$], input logic [31:0] values [$]);
      u_ahb.queue_clear();
      foreach (addrs[i])
        u_ahb.queue_add(addrs[i], 1'b1, 3'd2, values[i]);
      u_ahb.queue_run();
      accesses += addrs.size();
      foreach (addrs[i]) begin
        if (u_ahb.answer_aborted(i))
          fail($sformatf("burst write 0x%03h aborted", addrs[i]));
        else if (u_ahb.answer_error(i))
          fail($sformatf("burst write 0x%03h = 0x%08h: ERROR response, expected OKAY", addrs[i], values[i]));
        else
          note_write(addrs[i], values[i]);
      end
    endtask

    // Read every configuration register and compare with what was written.
    // One register may hold either of two values after an interrupted write.
    task automatic readback_config(input string label, input logic [11:0] either_addr, input logic [31:0] either_value);
      logic [31:0] data;
      logic [31:0] expected;
      u_ahb.queue_clear();
      foreach (config_list[i])
        u_ahb.queue_add(config_list[i], 1'b0, 3'd2, 32'h0);
      u_ahb.queue_run();
      accesses += config_list.size();
      foreach (config_list[i]) begin
        if (u_ahb.answer_aborted(i) || u_ahb.answer_error(i)) begin
          fail($sformatf("%s: read back 0x%03h failed (error %0b)", label, config_list[i], u_ahb.answer_error(i)));
          continue;
        end
        data = u_ahb.answer_rdata(i);
        expected = shadow[int'(config_list[i])];
        if (config_list[i] == either_addr && data == (either_value & rw_mask(either_addr))) begin
          shadow[int'(config_list[i])] = data;
          continue;
        end
        if (data !== expected)
          fail($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h", label, config_list[i], data, expected));
      end
    endtask

    // Wait until the fabric side sees the core out of reset
    task automatic wait_core_ready(input string label);
      logic [31:0] status;
      int tries;
      tries = 0;
      do begin
        reg_read(A_STATUS, status);
        tries++;
        if (tries > 100) begin
          fail($sformatf("%s: STATUS still shows the core in reset", label));
          break;
        end
      end while (status[2]);
    endtask

    // ------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------

    // Hold core_rst_n low for its minimum length. The fall comes at an arbitrary
    // phase. With aligned_release the rise comes at the drive point after a
    // fabric edge, so that the caller's next access is in the first fabric cycle
    // after the reset. Beats that were streaming turn random during the reset
    // and stop two cycles before it ends, so that the count after it is known.
    task automatic core_reset(input bit aligned_release);
      real length_ns;
      length_ns = real'(CORE_RESET_CYCLES) * core_period_ns;
      if (aligned_release) begin
        u_ahb.align();
        #((4.0 * fabric_period_ns - length_ns) * 1ns);
      end else begin
        #((0.05 + 0.9 * rand_real()) * core_period_ns * 1ns);
      end
      core_rst_n = 1'b0;
      -> ports_written;
      core_reset_asserted();
      #(length_ns * 1ns - 2.0 * core_period_ns * 1ns);
      if (west_mode == WEST_RANDOM) begin
        west_mode = WEST_STREAM;
        west_remaining = 0;
      end
      #(2.0 * core_period_ns * 1ns);
      if (aligned_release && background_busy) begin
        note("core reset held past its minimum until the bus was free");
        wait (!background_busy);
        u_ahb.align();
      end
      if (!aligned_release)
        #(0.05 * rand_real() * 1ns);
      core_rst_n = 1'b1;
      -> ports_written;
    endtask

    // Assert fabric_rst_n after a fabric edge for its minimum length
    task automatic fabric_reset();
      u_ahb.align();
      fabric_reset_now();
    endtask

    // The caller stands at the drive point after a fabric edge
    task automatic fabric_reset_now();
      int edges;
      fabric_rst_n = 1'b0;
      -> ports_written;
      fabric_reset_asserted();
      edges = 0;
      while (edges < FABRIC_RESET_EDGES) begin
        @(posedge fabric_clk);
        edges++;
        #(0.3ns);
        if (ahb_irq !== 1'b0)
          fail("ahb_irq high during the fabric reset");
      end
      #(u_ahb.drive_delay_ns * 1ns - 0.3ns);
      fabric_rst_n = 1'b1;
      -> ports_written;
    endtask

    // Both resets together
    task automatic both_resets();
      fork
        core_reset(1'b0);
        begin
          #((0.3 + 2.0 * rand_real()) * 1ns);
          fabric_reset();
        end
      join
    endtask

    int          readable_bank = -1;
    int          search_count = 0;
    bit          search_running = 1'b0;
    logic [27:0] bank_word [2][64];
    bit          bank_known [2][64];

    function automatic void core_reset_asserted();
      east_grace_until = core_cycle + 6;
      for (int f = 0; f < 4; f++)
        finger_armed[f] = 1'b0;
      combiner_on = 1'b0;
      if (west_remaining > 0 || west_mode == WEST_RANDOM) begin
        west_remaining = 0;
        west_mode = WEST_RANDOM;
      end
      rx_active = 1'b0;
      east_mode = EAST_IGNORE;
      beat_count = 0;
      capture_on = 1'b0;
      capture_done_expected = 1'b0;
      for (int w = 0; w < 64; w++) begin
        bank_known[0][w] = 1'b0;
        bank_known[1][w] = 1'b0;
      end
      search_running = 1'b0;
      search_count = 0;
      readable_bank = 0;
      config_error_expected = 1'b0;
      shadow_core_reset();
    endfunction

    function automatic void fabric_reset_asserted();
      shadow[int'(A_IRQ_ENABLE)] = 32'h0;
    endfunction

    // ------------------------------------------------------------------
    // Searcher
    // ------------------------------------------------------------------

    search_cfg_t  search_config;
    logic [27:0]  expected_result [64];
    int           window_rows;

    function automatic search_cfg_t make_search(input int start_row, input int coh_sel, input int dumps,
                                                 input int sweeps, input int pilots);
      search_cfg_t cfg;
      cfg.start_row = start_row;
      cfg.coh_sel = coh_sel;
      cfg.dumps = dumps;
      cfg.sweeps = sweeps;
      cfg.pilots = pilots;
      for (int j = 0; j < 32; j++)
        cfg.nbr_phase[j] = 0;
      return cfg;
    endfunction

    // Start rules on the settings alone
    function automatic bit settings_rule(input search_cfg_t cfg);
      int chips;
      int step;
      int base_last;
      int last_row;
      if (cfg.dumps < 1 || cfg.dumps > 64)
        return 1'b0;
      if (cfg.sweeps < 1 || cfg.sweeps > 32)
        return 1'b0;
      if (cfg.pilots < 1 || cfg.pilots > 32)
        return 1'b0;
      if (cfg.sweeps * entries > 1024)
        return 1'b0;
      chips = (64 << cfg.coh_sel) * cfg.dumps;
      step = (cfg.sweeps - 1) * entries / 2;
      base_last = 16 * cfg.start_row + step - (step % 16);
      last_row = base_last / 16 + chips / 16 + window_rows - 2;
      return last_row <= 255;
    endfunction

    // Highest start row that still keeps every read inside the buffer
    function automatic int last_start_row(input search_cfg_t cfg);
      search_cfg_t probe;
      probe = cfg;
      for (int row = 255; row >= 0; row--) begin
        probe.start_row = row;
        if (settings_rule(probe))
          return row;
      end
      return -1;
    endfunction

    function automatic int lane_cycles_ideal(input search_cfg_t cfg);
      return cfg.pilots * cfg.sweeps * ((64 << cfg.coh_sel) * cfg.dumps / 16) * (entries / 4);
    endfunction

    task automatic program_search(input search_cfg_t cfg);
      logic [11:0] addrs [$];
      logic [31:0] values [$];
      addrs.push_back(A_START_ROW);
      values.push_back(32'(cfg.start_row));
      addrs.push_back(A_COHERENT);
      values.push_back(32'(cfg.coh_sel));
      addrs.push_back(A_DUMPS);
      values.push_back(32'(cfg.dumps));
      addrs.push_back(A_SWEEPS);
      values.push_back(32'(cfg.sweeps));
      addrs.push_back(A_PILOTS);
      values.push_back(32'(cfg.pilots));
      for (int j = 0; j < 32; j++) begin
        if (shadow[int'(A_NEIGHBOR) + 4 * j] != 32'(cfg.nbr_phase[j] & 32'h7FFF)) begin
          addrs.push_back(A_NEIGHBOR + 12'(4 * j));
          values.push_back(32'(cfg.nbr_phase[j] & 32'h7FFF));
        end
      end
      write_burst(addrs, values);
    endtask

    // Start a search and check the start response against the rules
    task automatic launch_search(input search_cfg_t cfg, input string label, output bit accepted);
      logic [31:0] status;
      logic [31:0] rdata;
      bit error;
      bit aborted;
      bit model_ok;
      bit expect_ok;
      int count_before;
      int bank_before;
      accepted = 1'b0;
      model_ok = search_settings_ok(cfg);
      if (model_ok != settings_rule(cfg))
        fail($sformatf("%s: model search_settings_ok gives %0b, the start rules give %0b", label, model_ok,
                       settings_rule(cfg)));
      expect_ok = model_ok && capture_done_expected && !capture_on && !search_running;
      if (!search_running)
        program_search(cfg);
      reg_write(A_IRQ_STATUS, 32'h1);
      reg_read(A_CORE_STATUS, status);
      count_before = int'(status[15:8]);
      bank_before = int'(status[4]);
      if (readable_bank >= 0 && bank_before != readable_bank)
        fail($sformatf("%s: CORE_STATUS shows bank %0d readable, expected %0d", label, bank_before, readable_bank));
      readable_bank = bank_before;
      if (count_before != (search_count & 255))
        fail($sformatf("%s: completed search count %0d, expected %0d", label, count_before, search_count & 255));
      bus(A_CONTROL, 1'b1, 3'd2, 32'h1, rdata, error, aborted);
      if (aborted) begin
        fail($sformatf("%s: search start aborted", label));
        return;
      end
      if (expect_ok) begin
        if (error) begin
          fail($sformatf("%s: search start refused, expected it to run (rows %0d..)", label, cfg.start_row));
          return;
        end
        accepted = 1'b1;
        config_error_expected = 1'b0;
        search_running = 1'b1;
        search_config = cfg;
        search(capture_buf, cfg, expected_result);
      end else begin
        if (!error)
          fail($sformatf("%s: search start accepted, expected ERROR", label));
        config_error_expected = 1'b1;
        reg_read(A_CORE_STATUS, status);
        if (status[3] !== 1'b1)
          fail($sformatf("%s: refused start left config error clear (CORE_STATUS 0x%08h)", label, status));
        if (!search_running && status[0] !== 1'b0)
          fail($sformatf("%s: refused start left the searcher busy", label));
        if (int'(status[15:8]) != (search_count & 255) || int'(status[4]) != readable_bank)
          fail($sformatf("%s: refused start changed CORE_STATUS to 0x%08h", label, status));
      end
    endtask

    // Wait for the end of the running search and check every result word
    task automatic finish_search(input string label);
      logic [31:0] status;
      int tries;
      int limit;
      limit = 400 + lane_cycles_ideal(search_config) / 6;
      tries = 0;
      do begin
        reg_read(A_STATUS, status);
        tries++;
        if (tries > limit) begin
          fail($sformatf("%s: search did not finish", label));
          search_running = 1'b0;
          return;
        end
      end while (!status[1]);
      search_running = 1'b0;
      search_count++;
      reg_read(A_CORE_STATUS, status);
      if (status[0] !== 1'b0)
        fail($sformatf("%s: CORE_STATUS busy after done", label));
      if (status[3] !== config_error_expected)
        fail($sformatf("%s: config error reads %0b after the search, expected %0b", label, status[3],
                       config_error_expected));
      if (int'(status[15:8]) != (search_count & 255))
        fail($sformatf("%s: completed search count %0d, expected %0d", label, status[15:8], search_count & 255));
      if (int'(status[4]) == readable_bank)
        fail($sformatf("%s: readable bank did not swap (still %0d)", label, readable_bank));
      readable_bank = int'(status[4]);
      reg_check(A_LANE_CYCLES, 32'(lane_cycles_ideal(search_config)), 32'hFFFF_FFFF,
                $sformatf("%s lane cycles", label));
      check_results(label);
    endtask

    task automatic check_results(input string label);
      logic [31:0] word;
      logic [27:0] expected;
      int bank;
      int mismatches;
      u_ahb.queue_clear();
      for (int w = 0; w < 64; w++)
        u_ahb.queue_add(A_RESULT + 12'(4 * w), 1'b0, 3'd2, 32'h0);
      u_ahb.queue_run();
      accesses += 64;
      mismatches = 0;
      for (int w = 0; w < 64; w++) begin
        if (u_ahb.answer_aborted(w) || u_ahb.answer_error(w)) begin
          fail($sformatf("%s: RESULT_%0d read failed", label, w));
          continue;
        end
        word = u_ahb.answer_rdata(w);
        bank = int'(word[28]);
        if (bank != readable_bank || word[31:29] != 3'b000)
          fail($sformatf("%s: RESULT_%0d = 0x%08h, bank bit should be %0d", label, w, word, readable_bank));
        if (w < 2 * search_config.pilots) begin
          expected = expected_result[w];
        end else if (bank_known[bank][w]) begin
          expected = bank_word[bank][w];
        end else begin
          continue;
        end
        if (word[27:0] !== expected) begin
          mismatches++;
          if (mismatches <= 6)
            fail($sformatf("%s: RESULT_%0d (pilot %0d peak %0d): expected energy %0d pos %0d, seen energy %0d pos %0d",
                           label, w, w / 2, w % 2, expected[27:10], expected[9:0], word[27:10], word[9:0]));
        end
      end
      if (mismatches > 6)
        fail($sformatf("%s: %0d result words differ in all", label, mismatches));
      for (int w = 0; w < 2 * search_config.pilots; w++) begin
        bank_word[readable_bank][w] = expected_result[w];
        bank_known[readable_bank][w] = 1'b1;
      end
    endtask

    task automatic run_search(input search_cfg_t cfg, input string label);
      bit accepted;
      launch_search(cfg, label, accepted);
      if (accepted)
        finish_search(label);
      note($sformatf("%s: search of %0d pilots, %0d sweeps, Nc %0d, M %0d from row %0d %s", label, cfg.pilots,
                     cfg.sweeps, 64 << cfg.coh_sel, cfg.dumps, cfg.start_row, accepted ? "checked" : "refused"));
    endtask

    // Neighbor phase of a station whose zero-delay path has PN offset pn_offset, for a slot
    // captured from stream beat capture_start and a window starting at start_row
    function automatic int neighbor_phase(input int pn_offset, input longint capture_start, input int start_row);
      return int'((longint'(pn_offset) + capture_start + 16 * longint'(start_row)) % 32768);
    endfunction

    longint capture_stream_start = 0;

    task automatic start_capture();
      logic [31:0] status;
      if (west_remaining > 0)
        west_stop();
      reg_write(A_CONTROL, 32'h2);
      beat_count = 0;
      capture_on = 1'b1;
      capture_fill = 0;
      capture_done_expected = 1'b0;
      capture_stream_start = stream_index;
      beat_edge.delete();

      // Check the restart while the stream is stopped, so that no beat can fill the buffer meanwhile
      reg_read(A_CORE_STATUS, status);
      if (status[1] !== 1'b1 || status[2] !== 1'b0)
        fail($sformatf("capture start: CORE_STATUS 0x%08h, expected capture busy set and capture done clear", status));
      reg_check(A_BEAT_COUNT, 32'h0, 32'hFFFF_FFFF, "capture start");
      reg_read(A_STATUS, status);
      if (status[3] !== 1'b0)
        fail($sformatf("capture start: STATUS 0x%08h still shows capture done", status));
    endtask

    task automatic wait_capture_done(input string label);
      logic [31:0] status;
      int tries;
      tries = 0;
      while (capture_on) begin
        core_wait(16);
        tries++;
        if (tries > 2000) begin
          fail($sformatf("%s: the stream never filled the capture", label));
          return;
        end
      end
      tries = 0;
      do begin
        reg_read(A_CORE_STATUS, status);
        tries++;
        if (tries > 50) begin
          fail($sformatf("%s: capture done never set (CORE_STATUS 0x%08h)", label, status));
          return;
        end
      end while (!status[2] || status[1]);
      capture_done_expected = 1'b1;
    endtask

    // Capture a whole slot with the stream back to back
    task automatic capture_slot(input string label);
      start_capture();
      west_go(4096, 0, 0);
      wait_capture_done(label);
      west_wait_done(100);
    endtask

    // ------------------------------------------------------------------
    // Fingers and combiner
    // ------------------------------------------------------------------

    function automatic int modulo(input longint value, input longint base);
      longint r;
      r = value % base;
      if (r < 0)
        r += base;
      return int'(r);
    endfunction

    // Finger configuration for a path of the given delay (half chips) and PN offset,
    // starting at beat start_beat of the given stream offset
    function automatic finger_cfg_t finger_on_path(input int delay, input int pn_offset, input longint start_beat,
                                                   input longint beat_to_stream, input int walsh_data,
                                                   input int walsh_qp, input bit track, input int filter_code,
                                                   input int thresh);
      finger_cfg_t cfg;
      longint k;
      int t;
      k = start_beat + beat_to_stream - (longint'(delay) >>> 1);
      t = modulo(longint'(pn_offset) + k, 32768);
      cfg.enable = 1'b1;
      cfg.track_enable = track;
      cfg.filter_code = filter_code;
      cfg.start_beat = int'(start_beat);
      cfg.pn_i = int'(pn_state(t, 1'b0));
      cfg.pn_q = int'(pn_state(t, 1'b1));
      cfg.walsh_data = walsh_data;
      cfg.walsh_qp = walsh_qp;
      cfg.start_chip = modulo(k, 64);
      cfg.start_phase = delay & 1;
      cfg.start_parity = modulo((k - longint'(modulo(k, 64))) / 64, 2);
      cfg.track_thresh = thresh;
      return cfg;
    endfunction

    function automatic logic [31:0] finger_ctrl_word(input finger_cfg_t cfg);
      logic [31:0] word;
      word = 32'h0;
      word[0] = cfg.enable;
      word[1] = cfg.track_enable;
      word[5:4] = 2'(cfg.filter_code);
      return word;
    endfunction

    function automatic logic [31:0] finger_code_word(input finger_cfg_t cfg);
      logic [31:0] word;
      word = 32'h0;
      word[5:0] = 6'(cfg.walsh_data);
      word[13:8] = 6'(cfg.walsh_qp);
      word[21:16] = 6'(cfg.start_chip);
      word[24] = cfg.start_phase[0];
      word[28] = cfg.start_parity[0];
      return word;
    endfunction

    // Program and arm a finger with the stream paused
    task automatic arm_finger(input int f, input finger_cfg_t cfg);
      logic [11:0] addrs [$];
      logic [31:0] values [$];
      if (west_remaining > 0)
        fail("arm_finger called with the stream running");
      if (combiner_on)
        fail("arm_finger called with the combiner enabled");
      addrs.push_back(finger_reg(f, F_START));
      values.push_back(32'(cfg.start_beat));
      addrs.push_back(finger_reg(f, F_PN_I));
      values.push_back(32'(cfg.pn_i));
      addrs.push_back(finger_reg(f, F_PN_Q));
      values.push_back(32'(cfg.pn_q));
      addrs.push_back(finger_reg(f, F_CODE));
      values.push_back(finger_code_word(cfg));
      addrs.push_back(finger_reg(f, F_TRACK));
      values.push_back(32'(cfg.track_thresh));
      addrs.push_back(finger_reg(f, F_CTRL));
      values.push_back(finger_ctrl_word(cfg));
      write_burst(addrs, values);
      finger_armed[f] = cfg.enable;
      finger_start_beat[f] = longint'(cfg.start_beat);
      finger_parity[f] = cfg.start_parity;
      if (rx_active) begin
        rx.set_finger(f, cfg);
        note_model_outputs(1'b0);
        slip_last[f] = rx.slip_count(f);
      end
    endtask

    task automatic disable_finger(input int f);
      if (west_remaining > 0)
        fail("disable_finger called with the stream running");
      reg_write(finger_reg(f, F_CTRL), 32'h0);
      finger_armed[f] = 1'b0;
      if (rx_active) begin
        rx.disable_finger(f);
        note_model_outputs(1'b0);
      end
    endtask

    task automatic set_combiner(input bit enable, input int shift, input int period_minus1, input int thresh);
      logic [31:0] word;
      if (west_remaining > 0)
        fail("set_combiner called with the stream running");
      word = 32'h0;
      word[3:0] = 4'(period_minus1);
      word[27:16] = 12'(thresh);
      reg_write(A_INDICATOR, word);
      word = 32'h0;
      word[0] = enable;
      word[12:8] = 5'(shift);
      reg_write(A_COMBINER, word);
      combiner_on = enable;
      if (rx_active) begin
        rx.set_combiner(enable, shift, period_minus1, thresh);
        note_model_outputs(1'b0);
      end
    endtask

    // Run the stream until every armed finger has started, then enable the
    // combiner within the 64 beats that the interface allows
    task automatic combine_when_started(input int shift, input int period_minus1, input int thresh);
      longint latest;
      latest = -1;
      for (int f = 0; f < 4; f++) begin
        if (finger_armed[f] && finger_start_beat[f] > latest)
          latest = finger_start_beat[f];
        if (finger_armed[f] && finger_parity[f] != 0)
          fail($sformatf("finger %0d starts with an odd symbol, the combiner expects an even one", f));
      end
      if (latest >= beat_count) begin
        west_go(latest - beat_count + 2, 0, 0);
        west_wait_done(int'(latest - beat_count) + 200);
      end
      west_stop();
      for (int f = 0; f < 4; f++)
        if (finger_armed[f])
          check_finger_status(f, 1'b1, "before the combiner is enabled");
      set_combiner(1'b1, shift, period_minus1, thresh);
    endtask

    task automatic check_finger_status(input int f, input bit running, input string label);
      logic [31:0] word;
      int slip;
      reg_read(finger_reg(f, F_STATUS), word);
      slip = int'($signed(word[31:16]));
      if (word[0] !== running)
        fail($sformatf("%s: finger %0d running reads %0b, expected %0b", label, f, word[0], running));
      if (rx_active && slip != rx.slip_count(f))
        fail($sformatf("%s: finger %0d slip count %0d, model %0d", label, f, slip, rx.slip_count(f)));
    endtask

    // Every finger has slipped both ways since the counts were taken
    task automatic check_slips_both_ways(input int early_before [4], input int late_before [4], input string label);
      for (int f = 0; f < 4; f++) begin
        note($sformatf("%s: finger %0d slipped %0d early and %0d late, net %0d", label, f, slip_early[f] - early_before[f],
                       slip_late[f] - late_before[f], rx.slip_count(f)));
        if (slip_early[f] == early_before[f] || slip_late[f] == late_before[f])
          fail($sformatf("%s: finger %0d slipped %0d early and %0d late, both are needed", label, f,
                         slip_early[f] - early_before[f], slip_late[f] - late_before[f]));
      end
    endtask

    // ------------------------------------------------------------------
    // Bring-up
    // ------------------------------------------------------------------

    task automatic bring_up();
      logic [31:0] data;
      int mismatches;
      build_config_list();
      for (int w = 0; w < 64; w++) begin
        bank_known[0][w] = 1'b0;
        bank_known[1][w] = 1'b0;
      end
      window_rows = (16 + entries / 2 + 15) / 16;
      mismatches = u_src.init();
      if (mismatches != 0)
        fail($sformatf("short PN from the model differs from the standard at %0d probes", mismatches));

      // Hold both resets from time zero for their minimum lengths
      core_rst_n = 1'b0;
      fabric_rst_n = 1'b0;
      -> ports_written;
      wait (core_cycle >= longint'(CORE_RESET_CYCLES) + 2 && fabric_cycle >= longint'(FABRIC_RESET_EDGES) + 2);
      u_ahb.align();
      fabric_rst_n = 1'b1;
      -> ports_written;
      #((0.2 + rand_real()) * 1ns);
      core_rst_n = 1'b1;
      -> ports_written;
      core_reset_asserted();
      wait_core_ready("bring-up");

      reg_check(A_ID, ID_VALUE, 32'hFFFF_FFFF, "bring-up");
      reg_read(A_ENTRIES, data);
      if (int'(data[7:0]) != ENTRIES || data[31:8] != 0)
        fail($sformatf("SEARCH_ENTRIES reads 0x%08h, model has %0d", data, ENTRIES));
      reg_check(A_CORE_STATUS, 32'h0, 32'hFFFF_FFFF, "bring-up");
      reg_check(A_LANE_CYCLES, 32'h0, 32'hFFFF_FFFF, "bring-up");
      readable_bank = 0;
      model_restart();
    endtask

    // ------------------------------------------------------------------
    // Runs
    // ------------------------------------------------------------------

    localparam int SERVING = 7 * 64;


    // Check that the model put a pilot's strongest peak where the stimulus placed it
    function automatic void expect_peak(input int pilot, input int low, input int high, input string label);
      int pos;
      pos = int'(expected_result[2 * pilot][9:0]);
      if (pos < low || pos > high)
        fail($sformatf("%s: model puts pilot %0d at %0d, the stimulus at %0d..%0d", label, pilot, pos, low, high));
    endfunction

    // Start beat of chip 0 of the first even symbol of a path that begins after margin beats
    function automatic longint symbol_start_beat(input int delay, input longint beat_to_stream, input int margin);
      longint k;
      longint start;
      k = beat_count + longint'(margin) + beat_to_stream - (longint'(delay) >>> 1);
      k = ((k + 127) / 128) * 128;
      start = k - beat_to_stream + (longint'(delay) >>> 1);
      return start;
    endfunction

    // Repeated bus reads while other traffic runs
    task automatic background_reads();
      logic [31:0] data;
      bit error;
      bit aborted;
      background_busy = 1'b1;
      while (background_on) begin
        bus(A_BEAT_COUNT, 1'b0, 3'd2, 32'h0, data, error, aborted);
        if (!background_on)
          break;
        bus(finger_reg(0, F_STATUS), 1'b0, 3'd2, 32'h0, data, error, aborted);
      end
      background_busy = 1'b0;
    endtask

    task automatic background_stop();
      background_on = 1'b0;
      wait (!background_busy);
    endtask

    // ------------------------------------------------------------------
    // workload: capture, full search and fingers on the live stream
    // ------------------------------------------------------------------

    task automatic test_workload();
      search_cfg_t cfg;
      finger_cfg_t finger;
      int delays [4];
      int neighbors [3];
      int neighbor_delays [3];
      logic [31:0] data;
      int lane_cycles;
      int entries_read;
      longint hypotheses;
      real figure;

      delays = '{10, 17, 50, 75};
      neighbors = '{50 * 64, 123 * 64, 301 * 64};

      // Place the neighbors in sweeps 0, 2 and 3 of the four searched
      neighbor_delays = '{entries - 8, 2 * entries + 13, 3 * entries + 5};
      u_src.clear();
      u_src.noise_sigma = 1.0;
      u_src.add_path(0, delays[0], SERVING, 1.3, 1.1, 5, 0.9, 19, 4, 0.4);
      u_src.add_path(0, delays[1], SERVING, 1.0, 0.8, 5, 0.7, 19, 4, 2.1);
      u_src.add_path(0, delays[2], SERVING, 0.8, 0.7, 5, 0.6, 19, 4, -1.2);
      u_src.add_path(0, delays[3], SERVING, 0.6, 0.5, 5, 0.4, 19, 4, 0.9);
      for (int n = 0; n < 3; n++)
        u_src.add_path(n + 1, neighbor_delays[n], neighbors[n], 1.0 - 0.1 * n, 0.0, 0, 0.0, 0, 1, 0.7 * n);

      reg_write(A_IRQ_ENABLE, 32'h3);
      start_capture();
      for (int f = 0; f < 4; f++) begin
        finger = finger_on_path(delays[f], SERVING, (longint'(delays[f]) >>> 1) + 128, capture_stream_start, 5, 19,
                                f == 1 || f == 3, f, 300 + 100 * f);
        arm_finger(f, finger);
      end
      combine_when_started(12, 3, 96);
      note("capture started, four fingers combined on the live stream");
      west_go(64'd1 << 40, 0, 0);
      wait_capture_done("workload");
      reg_check(A_IRQ_STATUS, 32'h2, 32'h2, "capture done interrupt");
      note("capture done");

      cfg = make_search(0, 2, 4, 4, 4);
      cfg.nbr_phase[0] = neighbor_phase(SERVING, capture_stream_start, 0);
      for (int n = 0; n < 3; n++)
        cfg.nbr_phase[n + 1] = neighbor_phase(neighbors[n], capture_stream_start, 0);
      run_search(cfg, "full search");
      expect_peak(0, delays[0], delays[0] + 1, "workload");
      for (int n = 0; n < 3; n++)
        expect_peak(n + 1, neighbor_delays[n], neighbor_delays[n] + 1, "workload");
      if (ahb_irq !== 1'b1)
        fail("ahb_irq low after search done with IRQ_ENABLE set");
      reg_write(A_IRQ_STATUS, 32'h3);
      u_ahb.wait_cycles(3);
      if (ahb_irq !== 1'b0)
        fail("ahb_irq still high after IRQ_STATUS was cleared");

      reg_read(A_LANE_CYCLES, data);
      lane_cycles = int'(data);
      reg_read(A_ENTRIES, data);
      entries_read = int'(data[7:0]);
      hypotheses = longint'(cfg.pilots) * cfg.sweeps * (64 << cfg.coh_sel) * cfg.dumps * entries_read;
      figure = (lane_cycles > 0) ? real'(hypotheses) / real'(lane_cycles) : 0.0;
      note($sformatf("%0d chip hypotheses in %0d lane cycles", hypotheses, lane_cycles));

      // Let the fingers run on past the search
      core_wait(2000);
      west_stop();
      check_drained("workload");
      for (int f = 0; f < 4; f++)
        check_finger_status(f, 1'b1, "workload");
      if (sym_checked < 150 || ind_checked < 30)
        fail($sformatf("workload produced only %0d symbols and %0d indicators", sym_checked, ind_checked));
      note($sformatf("%0d symbols, %0d indicators, latency %0d..%0d cycles, slips %0d/%0d/%0d/%0d", sym_checked,
                     ind_checked, latency_best, latency_worst, rx.slip_count(0), rx.slip_count(1),
                     rx.slip_count(2), rx.slip_count(3)));
      $display("FIGURE chip_hypotheses_per_cycle %0.3f", figure);
      $display("FIGURE symbol_latency_cycles %0d", latency_worst);
    endtask

    // ------------------------------------------------------------------
    // raw: every entry revisited at the minimum interval over many passes
    // ------------------------------------------------------------------

    task automatic test_raw();
      search_cfg_t cfg;
      int pilots;
      int delay [32];
      int offset [32];
      pilots = (entries < 32) ? entries : 32;
      u_src.clear();
      u_src.noise_sigma = 0.8;
      for (int j = 0; j < pilots; j++) begin
        delay[j] = (j * entries) / pilots;
        offset[j] = ((3 + 17 * j) * 64) % 32768;
        u_src.add_path(j, delay[j], offset[j], 0.6, 0.0, 0, 0.0, 0, 1, 0.37 * j);
      end
      capture_slot("raw");
      note("slot captured");

      cfg = make_search(0, 3, 2, 1, pilots);
      for (int j = 0; j < pilots; j++)
        cfg.nbr_phase[j] = neighbor_phase(offset[j], capture_stream_start, 0);
      run_search(cfg, "raw Nc 512 M 2");
      for (int j = 0; j < pilots; j++)
        expect_peak(j, delay[j], delay[j] + 1, "raw");

      cfg = make_search(0, 3, 1, 2, pilots);
      for (int j = 0; j < pilots; j++)
        cfg.nbr_phase[j] = neighbor_phase(offset[j], capture_stream_start, 0);
      run_search(cfg, "raw Nc 512 M 1 two sweeps");

      // Give every pilot its own phase, so that a result word from the wrong neighbor entry differs
      for (int j = pilots; j < 32; j++)
        offset[j] = ((3 + 17 * j) * 64) % 32768;
      cfg = make_search(1, 0, 3, 1, 32);
      for (int j = 0; j < 32; j++)
        cfg.nbr_phase[j] = neighbor_phase(offset[j], capture_stream_start, 1);
      run_search(cfg, "raw all result words");

      // Start the PN around the inserted zero, directly and after a sweep's pull-back
      cfg = make_search(2, 0, 2, 2, 6);
      cfg.nbr_phase[0] = 32752;
      cfg.nbr_phase[1] = 32753;
      cfg.nbr_phase[2] = 32754;
      cfg.nbr_phase[3] = 32753 + (entries / 2) % 16;
      cfg.nbr_phase[4] = 0;
      cfg.nbr_phase[5] = (entries / 2) % 16 - 1;
      run_search(cfg, "raw PN starts around the inserted zero");
    endtask

    // ------------------------------------------------------------------
    // latency: beat spacing, both phases, slips at symbol boundaries
    // ------------------------------------------------------------------

    task automatic latency_segments(input string label, input int symbols_spaced, input int symbols_fast);
      note($sformatf("%s: %0d symbols with beats 16..20 cycles apart", label, symbols_spaced));
      west_go(64 * symbols_spaced, 16, 20);
      west_wait_done(64 * symbols_spaced * 21 + 100);
      note($sformatf("%s: %0d symbols back to back", label, symbols_fast));
      west_go(64 * symbols_fast, 0, 0);
      west_wait_done(64 * symbols_fast + 100);
      note($sformatf("%s: %0d symbols with beats 0..2 cycles apart", label, symbols_fast / 2));
      west_go(32 * symbols_fast, 0, 2);
      west_wait_done(32 * symbols_fast * 3 + 100);
      note($sformatf("%s: 2 symbols with beats 16 cycles apart", label));
      west_go(128, 16, 16);
      west_wait_done(128 * 17 + 100);
      west_stop();
    endtask

    // Arm all four fingers with tracking on, from a common symbol, and run them at every beat spacing
    task automatic tracking_round(input longint to_stream, input int delays [4], input int thresholds [4],
                                  input string label);
      finger_cfg_t finger;
      longint start;
      int latest;
      latest = 0;
      for (int f = 0; f < 4; f++)
        if (delays[f] > latest)
          latest = delays[f];
      start = symbol_start_beat(latest, to_stream, 64) - (longint'(latest) >>> 1);
      set_combiner(1'b0, 12, 2, 90);
      for (int f = 0; f < 4; f++) begin
        finger = finger_on_path(delays[f], SERVING, start + (longint'(delays[f]) >>> 1), to_stream, 3, 40, 1'b1, f,
                                thresholds[f]);
        arm_finger(f, finger);
        check_finger_status(f, 1'b0, $sformatf("%s, armed", label));
      end
      combine_when_started(12, 2, 90);
      latency_segments(label, 2, 10);
      check_drained(label);
      for (int f = 0; f < 4; f++)
        check_finger_status(f, 1'b1, label);
    endtask

    // One early slip on a silent stream. The fingers sit on phase 0 at delay 40, and a path half a chip
    // earlier is let through for the on-time samples of symbol 2 alone, so that the loop slips early there.
    // Symbol 4 then begins in the beat of chip 63 of symbol 3, and silence keeps its loop sum at 0. Gaps of
    // one to three cycles make the early tap of that shared beat wait for the next beat.
    task automatic single_slip_source(input longint to_stream, output longint start);
      longint first;
      start = symbol_start_beat(40, to_stream, 64);
      first = 2 * (start + to_stream + 2 * 64);
      u_src.clear();
      u_src.add_path(0, 39, SERVING, 1.5, 0.0, 0, 0.0, 0, 1, 0.3);
      u_src.add_gate(first, first + 126);
    endtask

    task automatic single_slip_round(input longint to_stream, input int thresholds [4], input string label);
      finger_cfg_t finger;
      longint start;
      single_slip_source(to_stream, start);
      set_combiner(1'b0, 12, 2, 90);
      for (int f = 0; f < 4; f++) begin
        finger = finger_on_path(40, SERVING, start, to_stream, 3, 40, 1'b1, f, thresholds[f]);
        arm_finger(f, finger);
      end
      combine_when_started(12, 2, 90);
      west_go(64 * 7, 1, 3);
      west_wait_done(64 * 7 * 4 + 200);
      west_stop();
      check_drained(label);
      for (int f = 0; f < 4; f++)
        check_finger_status(f, 1'b1, label);
    endtask

    // Check from the model that finger f slipped early once, at symbol 2 with the loop sum given (any
    // for -1), and that symbol 4 began in a shared beat with the loop sum at 0
    task automatic check_single_slip(input int f, input int loop_sum, input string label);
      loop_step_t steps [$];
      int slips;
      bit shared;
      rx.loop_history(f, steps);
      slips = 0;
      shared = 1'b0;
      foreach (steps[i]) begin
        if (steps[i].slip != 0)
          slips++;
        if (steps[i].symbol == 2 && (steps[i].slip != -1 || (loop_sum >= 0 && steps[i].loop_sum != loop_sum)))
          fail($sformatf("%s: finger %0d symbol 2 has loop sum %0d and slip %0d, expected %0d and an early slip", label, f,
                         steps[i].loop_sum, steps[i].slip, loop_sum));
        if (steps[i].symbol == 4)
          shared = steps[i].shared_beat && steps[i].loop_sum == 0;
      end
      if (slips != 1 || !shared)
        fail($sformatf("%s: finger %0d slipped %0d times, symbol 4 %s", label, f, slips,
                       shared ? "as planned" : "not in a shared beat with loop sum 0"));
    endtask

    task automatic test_latency();
      finger_cfg_t finger;
      longint to_stream;
      longint start;
      receiver_model ahead;
      loop_step_t steps [$];
      int peak_sum;
      int delays [4];
      int thresholds [4];
      int early_before [4];
      int late_before [4];
      u_src.clear();
      u_src.noise_sigma = 0.6;
      u_src.add_path(0, 20, SERVING, 1.6, 1.2, 3, 0.8, 40, 2, 0.3);
      u_src.add_path(0, 33, SERVING, 1.4, 1.0, 3, 0.7, 40, 2, 1.9);
      u_src.add_path(0, 46, SERVING, 1.2, 0.9, 3, 0.6, 40, 2, -2.2);
      to_stream = stream_index - beat_count;

      // The tracking finger is the latest one, so its dither moves the last sample between phases
      finger = finger_on_path(33, SERVING, symbol_start_beat(33, to_stream, 64), to_stream, 3, 40, 1'b1, 1, 3);
      arm_finger(0, finger);
      finger = finger_on_path(20, SERVING, symbol_start_beat(20, to_stream, 64), to_stream, 3, 40, 1'b0, 0, 0);
      arm_finger(1, finger);
      combine_when_started(11, 1, 100);
      latency_segments("phase 1 latest, tracking", 5, 16);
      check_drained("latency first part");
      check_finger_status(0, 1'b1, "latency first part");
      check_finger_status(1, 1'b1, "latency first part");
      note($sformatf("tracking finger slipped %0d early and %0d late", slip_early[0], slip_late[0]));
      if (slip_early[0] == 0 || slip_late[0] == 0)
        fail($sformatf("the tracking finger slipped %0d early and %0d late, both are needed", slip_early[0],
                       slip_late[0]));

      // Latest finger on sample 0, the middle one tracking
      disable_finger(0);
      disable_finger(1);
      set_combiner(1'b0, 11, 1, 100);
      finger = finger_on_path(46, SERVING, symbol_start_beat(46, to_stream, 64), to_stream, 3, 40, 1'b0, 2, 0);
      arm_finger(0, finger);
      finger = finger_on_path(33, SERVING, symbol_start_beat(33, to_stream, 64), to_stream, 3, 40, 1'b1, 0, 2);
      arm_finger(1, finger);
      finger = finger_on_path(20, SERVING, symbol_start_beat(20, to_stream, 64), to_stream, 3, 40, 1'b0, 3, 0);
      arm_finger(2, finger);
      combine_when_started(12, 2, 90);
      latency_segments("phase 0 latest", 3, 12);
      check_drained("latency second part");
      for (int f = 0; f < 3; f++)
        check_finger_status(f, 1'b1, "latency second part");

      // Every finger tracking. Fingers at 19 and 32 start half a chip early on the paths at 20 and 33
      // and slip late first, those at 35 and 48 start a chip late and slip early first.
      for (int f = 0; f < 3; f++)
        disable_finger(f);
      delays = '{19, 35, 32, 48};
      thresholds = '{40, 24, 100, 0};
      early_before = slip_early;
      late_before = slip_late;
      tracking_round(to_stream, delays, thresholds, "every finger tracking");
      check_slips_both_ways(early_before, late_before, "every finger tracking");

      // Arm every finger again while it runs, so that each loop restarts in the middle of a symbol
      early_before = slip_early;
      late_before = slip_late;
      tracking_round(to_stream, delays, thresholds, "every finger armed again while running");
      check_slips_both_ways(early_before, late_before, "every finger armed again while running");

      // On a silent stream every metric is 0, so a threshold of 0 slips early at every symbol
      u_src.clear();
      u_src.noise_sigma = 0.0;
      thresholds = '{0, 0, 0, 0};
      early_before = slip_early;
      late_before = slip_late;
      tracking_round(to_stream, delays, thresholds, "silent stream");
      for (int f = 0; f < 4; f++) begin
        note($sformatf("silent stream: finger %0d slipped %0d early and %0d late", f, slip_early[f] - early_before[f],
                       slip_late[f] - late_before[f]));
        if (slip_late[f] != late_before[f] || slip_early[f] - early_before[f] < 12)
          fail($sformatf("silent stream: the model slipped finger %0d %0d early and %0d late, expected early at every symbol",
                         f, slip_early[f] - early_before[f], slip_late[f] - late_before[f]));
      end

      // One early slip with a threshold of 1, after which the loop sum rests one short of it
      thresholds = '{1, 1, 1, 1};
      single_slip_round(to_stream, thresholds, "single slip, loop one short after it");
      for (int f = 0; f < 4; f++)
        check_single_slip(f, -1, "single slip, loop one short after it");

      // The same slip with the threshold at the loop sum of symbol 2, taken from a copy of the model run
      // ahead with tracking off
      single_slip_source(to_stream, start);
      ahead = rx.copy();
      finger = finger_on_path(40, SERVING, start, to_stream, 3, 40, 1'b0, 0, 0);
      ahead.set_finger(0, finger);
      for (longint b = beat_count; b < start + 64 * 4; b++)
        ahead.beat(u_src.beat(b + to_stream), b & 64'hFFFF_FFFF);
      ahead.loop_history(0, steps);
      peak_sum = -1;
      foreach (steps[i])
        if (steps[i].symbol == 2)
          peak_sum = steps[i].loop_sum;
      if (peak_sum <= 1)
        fail($sformatf("the path of symbol 2 gives a loop sum of only %0d", peak_sum));
      thresholds = '{peak_sum, peak_sum, peak_sum, peak_sum};
      single_slip_round(to_stream, thresholds, "single slip with the loop sum at the threshold");
      for (int f = 0; f < 4; f++)
        check_single_slip(f, peak_sum, "single slip with the loop sum at the threshold");
      note($sformatf("one early slip at threshold 1 and one at threshold %0d, each followed by a shared beat", peak_sum));

      note($sformatf("%0d symbols, latency %0d..%0d cycles", sym_checked, latency_best, latency_worst));
      if (sym_checked < 50)
        fail($sformatf("latency run checked only %0d symbols", sym_checked));
      $display("FIGURE symbol_latency_cycles %0d", latency_worst);
    endtask

    // ------------------------------------------------------------------
    // deskew: fingers 20 and 63.5 chips apart
    // ------------------------------------------------------------------

    task automatic test_deskew();
      finger_cfg_t finger;
      longint to_stream;
      longint start;
      int delays [4];
      delays = '{8, 48, 135, 96};
      u_src.clear();
      u_src.noise_sigma = 0.8;
      u_src.add_path(0, delays[0], SERVING, 1.3, 1.0, 7, 0.8, 33, 4, 0.5);
      u_src.add_path(0, delays[1], SERVING, 1.1, 0.9, 7, 0.7, 33, 4, -0.8);
      u_src.add_path(0, delays[2], SERVING, 1.0, 0.8, 7, 0.6, 33, 4, 2.6);
      u_src.add_path(0, delays[3], SERVING, 0.8, 0.6, 7, 0.5, 33, 4, 1.4);
      to_stream = stream_index - beat_count;

      // Each finger starts at chip 0 of the same symbol
      for (int f = 0; f < 4; f++) begin
        finger = finger_on_path(delays[f], SERVING, symbol_start_beat(delays[2], to_stream, 64)
                                - (longint'(delays[2]) >>> 1) + (longint'(delays[f]) >>> 1), to_stream, 7, 33,
                                1'b0, f, 0);
        arm_finger(f, finger);
      end
      combine_when_started(12, 3, 110);
      note("fingers at 4, 24, 67.5 and 48 chips from chip 0 of one symbol");
      west_go(64 * 20, 0, 0);
      west_wait_done(64 * 20 + 200);
      west_go(64 * 4, 3, 6);
      west_wait_done(64 * 4 * 7 + 200);
      west_stop();
      check_drained("deskew aligned start");

      // All fingers start on one beat, in one symbol, from chip 63 down to chip 0
      for (int f = 0; f < 4; f++)
        disable_finger(f);
      set_combiner(1'b0, 12, 3, 110);
      start = ((beat_count + to_stream + 256) / 128) * 128 + 67 - to_stream;
      for (int f = 0; f < 4; f++) begin
        finger = finger_on_path(delays[f], SERVING, start, to_stream, 7, 33, 1'b0, 1, 0);
        arm_finger(f, finger);
        if (finger.start_parity != 0)
          fail("deskew: fingers of the common start fall in different symbols");
      end
      combine_when_started(12, 3, 110);
      note("fingers started on one beat at chips 63, 43, 0 and 19 of one symbol");
      west_go(64 * 12, 0, 0);
      west_wait_done(64 * 12 + 200);
      west_stop();
      check_drained("deskew common start");
      note($sformatf("%0d symbols, latency %0d..%0d cycles", sym_checked, latency_best, latency_worst));
      if (sym_checked < 30)
        fail($sformatf("deskew checked only %0d symbols", sym_checked));
      $display("FIGURE symbol_latency_cycles %0d", latency_worst);
    endtask

    // ------------------------------------------------------------------
    // sweep_edge: paths on the boundary between two sweeps
    // ------------------------------------------------------------------

    // First beat that position pos reads in its sweep
    function automatic int position_first_beat(input int start_row, input int pos);
      int step;
      step = (pos / entries) * entries / 2;
      return 16 * start_row + step - step % 16 + ((pos % entries) >> 1);
    endfunction

    task automatic test_sweep_edge();
      search_cfg_t cfg;
      int pos [5];
      int offset [5];
      int pair_first;
      int first_latest;
      int first_earliest;
      int coherent;
      int dump_first;
      int dump_last;
      longint live_first;
      longint live_last;
      pos = '{entries - 1, 2 * entries - 1, 3 * entries - 1, 1, 4 * entries - 1};
      for (int j = 0; j < 5; j++)
        offset[j] = ((11 + 29 * j) * 64) % 32768;

      // Find the chips that every edge pair integrates in the same dump. Odd
      // position p reads sample 1 of beat u where p + 1 reads sample 0 of beat
      // u + 1, with the same PN chip, so p + 1 counts from one beat earlier.
      first_latest = -1000000;
      first_earliest = 1000000;
      for (int j = 0; j < 4; j++) begin
        for (int side = 0; side < 2; side++) begin
          pair_first = position_first_beat(0, pos[j] + side) - side;
          if (pair_first > first_latest)
            first_latest = pair_first;
          if (pair_first < first_earliest)
            first_earliest = pair_first;
        end
      end
      cfg = make_search(0, 1, 2, 4, 5);
      coherent = 64 << cfg.coh_sel;
      note($sformatf("edge pairs start at beats %0d..%0d of the slot, so %0d chips of each %0d-chip dump are common",
                     first_earliest, first_latest, coherent - (first_latest - first_earliest), coherent));
      if (first_latest - first_earliest >= coherent)
        fail("sweep edge: no chip lies in the same dump of every window");

      // Without noise, with every path on an odd position and the signal only in
      // chip slots that each edge pair integrates in the same dump, both sides of
      // an edge sum the same products, so their energies tie exactly
      for (int pass = 0; pass < 2; pass++) begin
        u_src.clear();
        u_src.noise_sigma = (pass == 0) ? 0.0 : 0.9;
        for (int j = 0; j < 5; j++)
          u_src.add_path(j, pos[j], offset[j], 1.0, 0.0, 0, 0.0, 0, 1, 0.0);
        start_capture();
        if (pass == 0) begin
          for (int d = 0; d < cfg.dumps; d++) begin
            dump_first = coherent * d;
            dump_last = coherent * d + coherent - 1;
            live_first = capture_stream_start + longint'(first_latest) + longint'(dump_first);
            live_last = capture_stream_start + longint'(first_earliest) + longint'(dump_last);
            u_src.add_gate(2 * live_first + 1, 2 * live_last + 2);
          end
        end
        west_go(4096, 0, 0);
        wait_capture_done("sweep edge");
        west_wait_done(100);
        for (int j = 0; j < 5; j++)
          cfg.nbr_phase[j] = neighbor_phase(offset[j], capture_stream_start, 0);
        if (pass == 0)
          run_search(cfg, "sweep edge without noise, signal in the common chips");
        else
          run_search(cfg, "sweep edge with noise");
        for (int j = 0; j < 4; j++) begin
          expect_peak(j, pos[j], pos[j] + 1, "sweep edge");
          if (pass == 0) begin
            if (expected_result[2 * j][27:10] != expected_result[2 * j + 1][27:10]
                || int'(expected_result[2 * j][9:0]) != pos[j] || int'(expected_result[2 * j + 1][9:0]) != pos[j] + 1)
              fail($sformatf("sweep edge: model peaks of pilot %0d are 0x%07h and 0x%07h, expected a tie at %0d and %0d",
                             j, expected_result[2 * j], expected_result[2 * j + 1], pos[j], pos[j] + 1));
          end
        end
        expect_peak(4, pos[4], pos[4], "sweep edge");
        if (pass == 0)
          note($sformatf("sweep edge: ties of energy %0d, %0d, %0d and %0d at positions %0d, %0d, %0d and %0d",
                         expected_result[0][27:10], expected_result[2][27:10], expected_result[4][27:10],
                         expected_result[6][27:10], pos[0], pos[1], pos[2], pos[3]));
      end
    endtask

    // ------------------------------------------------------------------
    // bridge_reset: each reset alone in every cycle of a bridge transfer
    // ------------------------------------------------------------------

    int bridge_accesses = 0;

    // Fill the configuration with a pattern that still makes a valid one-pilot search
    task automatic write_pattern(input int trial, input bit everything);
      logic [11:0] addrs [$];
      logic [31:0] values [$];
      longint unsigned r;
      addrs.push_back(A_START_ROW);
      values.push_back(32'((trial * 37 + 5) % 200 + 1));
      addrs.push_back(A_COHERENT);
      values.push_back(32'(trial % 2));
      addrs.push_back(A_DUMPS);
      values.push_back(32'h1);
      addrs.push_back(A_SWEEPS);
      values.push_back(32'h1);
      addrs.push_back(A_PILOTS);
      values.push_back(32'h1);
      if (everything) begin
        r = rand64();
        addrs.push_back(A_COMBINER);
        values.push_back({19'h0, 5'(r[4:0] | 5'h1), 7'h0, 1'b0});
        addrs.push_back(A_INDICATOR);
        values.push_back({4'h0, 12'(r[27:16] | 12'h1), 12'h0, 4'(r[35:32] | 4'h1)});
        // A quarter of the neighbor list and one finger per trial, in turn
        for (int j = trial % 4; j < 32; j += 4) begin
          addrs.push_back(A_NEIGHBOR + 12'(4 * j));
          values.push_back(32'((trial * 1009 + j * 331 + 1) % 32768));
        end
        for (int f = trial % 4; f <= trial % 4; f++) begin
          r = rand64();
          addrs.push_back(finger_reg(f, F_START));
          values.push_back(32'h8000_0000 | r[31:0]);
          addrs.push_back(finger_reg(f, F_PN_I));
          values.push_back(32'(r[46:32] | 15'h1));
          addrs.push_back(finger_reg(f, F_PN_Q));
          values.push_back(32'(r[62:48] | 15'h1));
          r = rand64();
          addrs.push_back(finger_reg(f, F_CODE));
          values.push_back((r[31:0] & 32'h113F_3F3F) | 32'h1);
          addrs.push_back(finger_reg(f, F_TRACK));
          values.push_back(32'(r[47:32] | 16'h1));
          addrs.push_back(finger_reg(f, F_CTRL));
          values.push_back(32'h30 | 32'(r[49:48]) | 32'h1);
        end
      end
      addrs.push_back(A_IRQ_ENABLE);
      values.push_back(32'(trial % 3 + 1));
      write_burst(addrs, values);
      foreach (addrs[i])
        if (addrs[i] != A_IRQ_ENABLE)
          bridge_accesses++;
    endtask

    task automatic poll_no_search(input string label, input int polls);
      logic [31:0] status;
      for (int i = 0; i < polls; i++) begin
        reg_read(A_STATUS, status);
        if (status[0] !== 1'b0 || status[1] !== 1'b0 || status[4] !== 1'b0) begin
          fail($sformatf("%s: STATUS 0x%08h shows a search or a config error that nobody requested", label, status));
          return;
        end
        u_ahb.wait_cycles(12);
      end
    endtask

    function automatic string parity_name(input int parity);
      if (parity != 0)
        return "odd";
      return "even";
    endfunction

    function automatic string side_name(input bit core_side);
      if (core_side)
        return "core";
      return "fabric";
    endfunction

    task automatic bridge_trial(input bit core_side, input int parity, input int offset, input int trial);
      logic [31:0] status;
      logic [31:0] data;
      logic [11:0] flight_addr;
      logic [31:0] flight_data;
      bit flight_write;
      bit error;
      bit aborted;
      string label;
      int kind;
      label = $sformatf("%s reset, %s count, cycle %0d", side_name(core_side), parity_name(parity), offset);

      write_pattern(trial, core_side);

      // Set the count parity, then leave a search start as the last completed access
      if ((bridge_accesses + 1) % 2 != parity) begin
        reg_read(A_ID, data);
        bridge_accesses++;
      end
      bus(A_CONTROL, 1'b1, 3'd2, 32'h1, data, error, aborted);
      bridge_accesses++;
      if (core_side) begin
        if (!error)
          fail($sformatf("%s: search start without a capture was accepted", label));
      end else begin
        if (error) begin
          fail($sformatf("%s: search start refused", label));
        end else begin
          search_count++;
          for (int tries = 0; tries < 100; tries++) begin
            reg_read(A_STATUS, status);
            if (status[1])
              break;
          end
          if (!status[1])
            fail($sformatf("%s: the requested search did not finish", label));
          readable_bank ^= 1;
          bank_known[readable_bank][0] = 1'b0;
          bank_known[readable_bank][1] = 1'b0;
          reg_write(A_IRQ_STATUS, 32'h3);
        end
      end

      // The transfer in flight when the reset comes
      kind = core_side ? trial % 3 : trial % 2;
      flight_write = kind != 2 && !(kind == 1 && !core_side);
      flight_addr = (kind == 0) ? A_START_ROW : (kind == 1 && core_side) ? A_CONTROL : A_CORE_STATUS;
      flight_data = (kind == 0) ? 32'(200 + trial % 50) : 32'h1;
      if (kind == 2)
        flight_addr = A_BEAT_COUNT;
      u_ahb.align();
      fork
        bus(flight_addr, flight_write, 3'd2, flight_data, data, error, aborted);
        begin
          if (core_side) begin
            repeat (offset) @(posedge core_clk);
            core_reset(1'b0);
          end else begin
            repeat (offset) @(posedge fabric_clk);
            fabric_reset();
          end
        end
      join
      bridge_accesses = 0;
      if (!core_side && !aborted && !error && flight_write)
        note_write(flight_addr, flight_data);

      // Nothing may run or change that was not asked for
      wait_core_ready(label);
      if (core_side)
        readback_config(label, 12'hFFF, 32'h0);
      else
        readback_config(label, flight_write ? flight_addr : 12'hFFF, flight_data);
      reg_read(A_CORE_STATUS, status);
      if (core_side) begin
        if ((status & 32'hFFFF_FFEF) !== 32'h0)
          fail($sformatf("%s: CORE_STATUS 0x%08h after the core reset", label, status));
        readable_bank = int'(status[4]);
        search_count = 0;
      end else begin
        if (status[0] !== 1'b0 || status[3] !== 1'b0 || int'(status[15:8]) != (search_count & 255)
            || status[2] !== 1'b1 || int'(status[4]) != readable_bank)
          fail($sformatf("%s: CORE_STATUS 0x%08h, expected idle with %0d searches done", label, status,
                         search_count & 255));
      end
      poll_no_search(label, 4);
      reg_read(A_CORE_STATUS, status);
      if (int'(status[15:8]) != (search_count & 255) || status[0] !== 1'b0)
        fail($sformatf("%s: CORE_STATUS 0x%08h shows a search that nobody requested", label, status));
    endtask

    task automatic test_bridge_reset();
      logic [31:0] data;
      bit error;
      bit aborted;
      int span_fabric;
      int span_core;
      int trial;

      // Measure one undisturbed transfer to the core
      reg_write(A_START_ROW, 32'h33);
      bus(A_START_ROW, 1'b1, 3'd2, 32'h34, data, error, aborted);
      note_write(A_START_ROW, 32'h34);
      span_fabric = 2 * u_ahb.last_wait_cycles + 4;
      span_core = int'($ceil(real'(span_fabric) * fabric_period_ns / core_period_ns));
      note($sformatf("a core register access waits %0d fabric cycles, sweeping %0d core and %0d fabric cycles",
                     u_ahb.last_wait_cycles, span_core, span_fabric));
      trial = 0;
      for (int parity = 0; parity < 2; parity++) begin
        for (int offset = 0; offset < span_core; offset++) begin
          bridge_trial(1'b1, parity, offset, trial);
          trial++;
        end
        note($sformatf("core reset swept over the transfer after %s access counts", parity_name(parity)));
      end

      // A replayed start would find a capture and run
      model_restart();
      u_src.clear();
      u_src.noise_sigma = 1.0;
      capture_slot("bridge reset");
      for (int parity = 0; parity < 2; parity++) begin
        for (int offset = 0; offset < span_fabric; offset++) begin
          bridge_trial(1'b0, parity, offset, trial);
          trial++;
        end
        note($sformatf("fabric reset swept over the transfer after %s access counts", parity_name(parity)));
      end
    endtask

    // ------------------------------------------------------------------
    // fabric_reset: first-cycle accesses and a reset during a waited access
    // ------------------------------------------------------------------

    task automatic test_fabric_reset();
      logic [31:0] data;
      logic [31:0] previous;
      bit error;
      bit aborted;
      int waited;
      int wait_limit;

      // An access in the first fabric cycle after the reset ends
      fabric_reset();
      reg_write(A_IRQ_ENABLE, 32'h2);
      reg_check(A_IRQ_ENABLE, 32'h2, 32'hFFFF_FFFF, "first cycle fabric register write");
      fabric_reset();
      reg_write(A_START_ROW, 32'h5A);
      reg_check(A_START_ROW, 32'h5A, 32'hFFFF_FFFF, "first cycle core register write");
      fabric_reset();
      reg_check(A_ID, ID_VALUE, 32'hFFFF_FFFF, "first cycle core register read");
      fabric_reset();
      reg_check(A_IRQ_ENABLE, 32'h0, 32'hFFFF_FFFF, "first cycle fabric register read");
      fabric_reset();
      u_ahb.queue_clear();
      u_ahb.queue_add(A_DUMPS, 1'b1, 3'd2, 32'h21);
      u_ahb.queue_add(A_DUMPS, 1'b0, 3'd2, 32'h0);
      u_ahb.queue_add(A_IRQ_ENABLE, 1'b1, 3'd2, 32'h1);
      u_ahb.queue_add(A_IRQ_ENABLE, 1'b0, 3'd2, 32'h0);
      u_ahb.queue_run();
      if (u_ahb.answer_error(0) || u_ahb.answer_error(1) || u_ahb.answer_rdata(1) != 32'h21
          || u_ahb.answer_error(2) || u_ahb.answer_error(3) || u_ahb.answer_rdata(3) != 32'h1)
        fail($sformatf("first cycle burst after the fabric reset: errors %0b%0b%0b%0b, DUMPS 0x%08h, IRQ_ENABLE 0x%08h",
                       u_ahb.answer_error(0), u_ahb.answer_error(1), u_ahb.answer_error(2), u_ahb.answer_error(3),
                       u_ahb.answer_rdata(1), u_ahb.answer_rdata(3)));
      note_write(A_DUMPS, 32'h21);
      note_write(A_IRQ_ENABLE, 32'h1);
      note("accesses in the first cycle after fabric_rst_n rises work");

      // The reset arrives while a core access waits: hreadyout must be high during the reset
      bus(A_SWEEPS, 1'b0, 3'd2, 32'h0, data, error, aborted);
      wait_limit = u_ahb.last_wait_cycles - 2;
      note($sformatf("a core register read waits %0d fabric cycles", u_ahb.last_wait_cycles));
      for (int delay = 0; delay < wait_limit; delay++) begin
        for (int write = 0; write < 2; write++) begin
          previous = shadow[int'(A_SWEEPS)];
          fork
            bus(A_SWEEPS, write[0], 3'd2, 32'(10 + delay), data, error, aborted);
            begin
              waited = 0;
              do begin
                @(posedge fabric_clk);
                #(u_ahb.drive_delay_ns * 1ns);
                waited++;
              end while (ahb_hreadyout === 1'b1 && waited < 20);
              repeat (delay) begin
                @(posedge fabric_clk);
                #(u_ahb.drive_delay_ns * 1ns);
              end
              if (ahb_hreadyout !== 1'b0)
                fail($sformatf("a core register access was not waited %0d cycles into its data phase", delay));
              fabric_reset_now();
            end
          join
          if (!aborted)
            fail($sformatf("access completed through the fabric reset (wait %0d)", delay));
          reg_read(A_SWEEPS, data);
          if (data != previous && !(write == 1 && data == 32'(10 + delay)))
            fail($sformatf("SWEEPS reads 0x%08h after a reset during a waited access, expected 0x%08h or %0d", data,
                           previous, 10 + delay));
          shadow[int'(A_SWEEPS)] = data;
          readback_config($sformatf("reset during a waited access, %0d cycles in", delay), 12'hFFF, 32'h0);
        end
      end
      note("fabric resets during waited accesses left the bus ready and the registers intact");

      // A search and the fingers run on through a fabric reset
      fabric_traffic_reset("fabric reset during traffic");
    endtask

    // ------------------------------------------------------------------
    // reset_random: resets from busy, disabled and random states
    // ------------------------------------------------------------------

    finger_cfg_t traffic_fingers [4];

    // Capture a slot, start two fingers (or four tracking ones), the combiner and a long search, and
    // keep the stream running
    task automatic traffic_start(input string label, input int coh_sel, input int dumps, input bit every_finger);
      search_cfg_t cfg;
      int delays [4];
      int thresholds [4];
      longint start;
      u_src.clear();
      u_src.noise_sigma = 0.9;
      u_src.add_path(0, 12, SERVING, 1.3, 1.0, 9, 0.8, 21, 2, 0.6);
      u_src.add_path(0, 41, SERVING, 1.0, 0.8, 9, 0.6, 21, 2, -1.1);
      u_src.add_path(1, 70, 90 * 64, 1.0, 0.0, 0, 0.0, 0, 1, 0.2);
      start_capture();
      set_combiner(1'b0, 11, 1, 100);
      if (every_finger) begin
        // Start each finger half a chip early or a chip late on the path at 12 or 41, so that its net
        // slip count leaves 0 with its first slip and stays away from it while the finger dithers
        delays = '{11, 43, 14, 40};
        thresholds = '{30, 20, 25, 35};
        start = symbol_start_beat(43, capture_stream_start, 64) - 21;
        for (int f = 0; f < 4; f++) begin
          traffic_fingers[f] = finger_on_path(delays[f], SERVING, start + (longint'(delays[f]) >>> 1),
                                              capture_stream_start, 9, 21, 1'b1, f, thresholds[f]);
          arm_finger(f, traffic_fingers[f]);
        end
      end else begin
        traffic_fingers[0] = finger_on_path(12, SERVING, symbol_start_beat(41, capture_stream_start, 64) - 14,
                                            capture_stream_start, 9, 21, 1'b1, 1, 200);
        traffic_fingers[1] = finger_on_path(41, SERVING, symbol_start_beat(41, capture_stream_start, 64),
                                            capture_stream_start, 9, 21, 1'b0, 2, 0);
        arm_finger(0, traffic_fingers[0]);
        arm_finger(1, traffic_fingers[1]);
      end
      combine_when_started(11, 1, 100);
      west_go(64'd1 << 40, 0, 0);
      wait_capture_done(label);
      cfg = make_search(0, coh_sel, dumps, 2, 2);
      cfg.nbr_phase[0] = neighbor_phase(SERVING, capture_stream_start, 0);
      cfg.nbr_phase[1] = neighbor_phase(90 * 64, capture_stream_start, 0);
      launch_search_checked(cfg, label);
    endtask

    task automatic launch_search_checked(input search_cfg_t cfg, input string label);
      bit accepted;
      launch_search(cfg, label, accepted);
      if (!accepted)
        fail($sformatf("%s: search was refused", label));
    endtask

    // Short end-to-end check after a reset: capture, search and two fingers
    task automatic functional_check(input string label);
      search_cfg_t cfg;
      logic [31:0] data;
      model_restart();

      // Integrate 1024 chips, because over 128 the weaker path at 41 half chips often came out strongest
      traffic_start(label, 1, 8, 1'b0);
      finish_search(label);
      expect_peak(0, 12, 13, label);
      core_wait(600);
      west_stop();
      check_drained(label);
      check_finger_status(0, 1'b1, label);
      check_finger_status(1, 1'b1, label);
      if (sym_checked < 40)
        fail($sformatf("%s: only %0d symbols after the reset", label, sym_checked));
      note($sformatf("%s: search and %0d symbols checked", label, sym_checked));
    endtask

    // Every register and status at its reset value
    task automatic check_reset_state(input string label, input bit core_was_reset, input bit fabric_was_reset);
      logic [31:0] data;
      readback_config(label, 12'hFFF, 32'h0);
      if (core_was_reset) begin
        reg_read(A_CORE_STATUS, data);
        if ((data & 32'hFFFF_FFEF) !== 32'h0)
          fail($sformatf("%s: CORE_STATUS 0x%08h after reset", label, data));
        readable_bank = int'(data[4]);
        reg_check(A_BEAT_COUNT, 32'h0, 32'hFFFF_FFFF, label);
        for (int f = 0; f < 4; f++)
          reg_check(finger_reg(f, F_STATUS), 32'h0, 32'hFFFF_FFFF, label);
      end
      reg_read(A_STATUS, data);
      if (data[0] !== 1'b0 || data[2] !== 1'b0 || (core_was_reset && (data[3] !== 1'b0 || data[4] !== 1'b0))
          || (fabric_was_reset && data[1] !== 1'b0))
        fail($sformatf("%s: STATUS 0x%08h after reset", label, data));
      if (fabric_was_reset && core_was_reset)
        reg_check(A_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, label);
      if (fabric_was_reset && ahb_irq !== 1'b0)
        fail($sformatf("%s: ahb_irq high after reset", label));
    endtask

    // Random bus traffic over the whole map
    task automatic random_bus(input int count);
      logic [11:0] addr;
      logic [31:0] data;
      logic [31:0] rdata;
      logic [2:0] size;
      bit write;
      bit error;
      bit aborted;
      int pick;
      longint unsigned r;
      for (int i = 0; i < count; i++) begin
        r = rand64();
        size = 3'd2;
        write = r[8];
        data = r[63:32];
        case (r[3:0])
          0, 1, 2, 3, 4: begin
            pick = int'(r[15:10]) % config_list.size();
            addr = config_list[pick];
          end
          5: begin
            addr = A_CONTROL;
            data = 32'(r[33:32]);
            write = 1'b1;
          end
          6: addr = A_RESULT + 12'(4 * r[21:16]);
          7: addr = {10'h3C0 | 10'(r[17:16]), 2'b00};
          8: addr = {r[27:18], 2'b00};
          9: begin
            addr = r[27:16];
            size = 3'(r[30:28]);
          end
          10: addr = finger_reg(int'(r[17:16]), F_CTRL);
          default: addr = 12'(4 * (int'(r[21:16]) % 13));
        endcase
        bus(addr, write, size, data, rdata, error, aborted);
      end
    endtask

    task automatic core_traffic_reset(input string label);
      logic [31:0] data;
      bit error;
      bit aborted;
      model_restart();
      traffic_start(label, 3, 2, 1'b0);
      core_wait(300);
      background_on = 1'b1;
      fork
        background_reads();
      join_none
      core_wait(200);
      note($sformatf("%s: core reset with the search, capture stream, fingers and bus busy", label));
      fork
        begin
          core_wait(2);
          background_stop();
        end
        core_reset(1'b1);
      join
      bus(A_START_ROW, 1'b1, 3'd2, 32'hA5, data, error, aborted);
      if (aborted)
        fail($sformatf("%s: first access after the core reset aborted", label));
      wait_core_ready(label);
      if (!error)
        note_write(A_START_ROW, 32'hA5);
      if (error)
        note($sformatf("%s: the first access after the core reset was refused", label));
      else
        note($sformatf("%s: the first access after the core reset was taken", label));
      check_reset_state(label, 1'b1, 1'b0);
    endtask

    task automatic capture_reset(input string label);
      logic [31:0] data;

      // Stop a capture part way with a core reset
      start_capture();
      west_go(64'd1 << 40, 0, 0);
      core_wait(1500);
      note($sformatf("%s: core reset with %0d beats of the capture taken", label, beat_count));
      core_reset(1'b0);
      wait_core_ready(label);

      // Send more than a buffer of beats, which must not finish the stopped capture
      west_go(64'd4400, 0, 0);
      west_wait_done(6000);
      core_wait(20);
      reg_read(A_CORE_STATUS, data);
      if (data[2:1] !== 2'b00)
        fail($sformatf("%s: CORE_STATUS 0x%08h, the capture went on after the core reset", label, data));
      reg_read(A_STATUS, data);
      if (data[3] !== 1'b0)
        fail($sformatf("%s: STATUS 0x%08h shows a capture done after the core reset", label, data));
      note($sformatf("%s: 4400 beats after the reset left the capture stopped", label));
    endtask

    task automatic fabric_traffic_reset(input string label);
      logic [31:0] data;
      bit error;
      bit aborted;
      traffic_start(label, 3, 2, 1'b0);
      core_wait(300);
      background_on = 1'b1;
      fork
        background_reads();
      join_none
      core_wait(200);
      note($sformatf("%s: fabric reset with the search, fingers and bus busy", label));
      background_on = 1'b0;
      fabric_reset();
      bus(A_IRQ_ENABLE, 1'b1, 3'd2, 32'h1, data, error, aborted);
      if (error || aborted)
        fail($sformatf("%s: first access after the fabric reset failed", label));
      else
        note_write(A_IRQ_ENABLE, 32'h1);
      wait (!background_busy);
      reg_read(A_CORE_STATUS, data);
      if (data[0] !== 1'b1)
        fail($sformatf("%s: the search stopped at the fabric reset (CORE_STATUS 0x%08h)", label, data));
      finish_search(label);
      if (ahb_irq !== 1'b1)
        fail($sformatf("%s: no interrupt for the search that ended after the fabric reset", label));
      core_wait(200);
      west_stop();
      check_drained(label);
      check_finger_status(0, 1'b1, label);
      check_finger_status(1, 1'b1, label);
      readback_config(label, 12'hFFF, 32'h0);
      note($sformatf("%s: the search and %0d symbols went on through the fabric reset", label, sym_checked));
    endtask

    task automatic test_reset_random();
      logic [31:0] data;

      // Every unit busy, then disabled and holding its state, then reset. Each finger has slipped, so its
      // slip count must read 0 only because the reset cleared it.
      model_restart();
      traffic_start("disabled units", 3, 2, 1'b1);
      core_wait(400);
      west_stop();
      for (int f = 0; f < 4; f++) begin
        check_finger_status(f, 1'b1, "disabled units, running");
        if (rx.slip_count(f) == 0)
          fail($sformatf("disabled units: finger %0d has a net slip count of 0 before the reset", f));
      end
      for (int f = 0; f < 4; f++)
        disable_finger(f);
      set_combiner(1'b0, 11, 1, 100);
      for (int f = 0; f < 4; f++)
        check_finger_status(f, 1'b0, "disabled units, stopped");
      note($sformatf("net slip counts %0d, %0d, %0d and %0d held by the disabled fingers", rx.slip_count(0),
                     rx.slip_count(1), rx.slip_count(2), rx.slip_count(3)));
      core_wait(50);
      note("core reset with the fingers and combiner disabled, holding state, and a search running");
      core_reset(1'b0);
      wait_core_ready("disabled units");
      check_reset_state("after reset of disabled units", 1'b1, 1'b0);
      functional_check("after reset of disabled units");

      // Random inputs everywhere, then both resets together
      note("random inputs on every port");
      rx_active = 1'b0;
      east_mode = EAST_IGNORE;
      west_mode = WEST_RANDOM;
      west_random_density = 2;
      scan_in = 8'(rand64());
      random_bus(60);
      scan_in = 8'(rand64());
      bus(A_CONTROL, 1'b1, 3'd2, 32'h2, bus_rdata, bus_error, bus_aborted);
      random_bus(30);
      note("both resets together from the random state");
      both_resets();
      west_mode = WEST_STREAM;
      wait_core_ready("both resets");
      check_reset_state("after both resets", 1'b1, 1'b1);
      functional_check("after both resets");

      // A core reset in the middle of a capture
      capture_reset("core reset in a capture");

      // Each reset alone in mid-traffic, with an access in the first cycle after it
      core_traffic_reset("core reset in traffic");
      functional_check("after core reset in traffic");
      fabric_traffic_reset("fabric reset in traffic");
    endtask

    // ------------------------------------------------------------------
    // limits: settings at and past the buffer bound, start refusals
    // ------------------------------------------------------------------

    task automatic refuse_search(input search_cfg_t cfg, input string label);
      bit accepted;
      int bank_before;
      bank_before = readable_bank;
      launch_search(cfg, label, accepted);
      if (accepted) begin
        fail($sformatf("%s: search started", label));
        finish_search(label);
        return;
      end
      reg_check(A_STATUS, 32'h10, 32'h13, $sformatf("%s STATUS", label));
      if (readable_bank != bank_before)
        fail($sformatf("%s: bank changed", label));
      note($sformatf("%s: refused", label));
    endtask

    task automatic limit_pair(input search_cfg_t cfg, input string label);
      search_cfg_t over;
      cfg.start_row = last_start_row(cfg);
      if (cfg.start_row < 0) begin
        fail($sformatf("%s: no start row fits", label));
        return;
      end
      for (int j = 0; j < cfg.pilots; j++)
        cfg.nbr_phase[j] = neighbor_phase(((5 + 41 * j) * 64) % 32768, capture_stream_start, cfg.start_row);
      run_search(cfg, $sformatf("%s at the last row (start row %0d)", label, cfg.start_row));
      if (cfg.start_row < 255) begin
        over = cfg;
        over.start_row = cfg.start_row + 1;
        refuse_search(over, $sformatf("%s one row past the buffer", label));
      end
    endtask

    // Restart the running capture from an aligned fabric edge while a beat comes on every core cycle,
    // and return the beat, counted from that edge, that the new capture takes as buffer chip 0
    task automatic restart_capture_streaming(output int first_new);
      logic [31:0] count;
      int sent;
      sent = 64;
      align_clocks();
      west_go(sent, 0, 0);
      reg_write(A_CONTROL, 32'h2);
      west_wait_done(sent + 200);
      west_stop();
      reg_read(A_BEAT_COUNT, count);
      first_new = sent - int'(count);

      // The new capture holds the beats from first_new on
      beat_count = longint'(count);
      capture_stream_start = stream_index - longint'(count);
      capture_on = 1'b1;
      capture_done_expected = 1'b0;
      capture_fill = 0;
      for (longint b = capture_stream_start; b < stream_index; b++) begin
        capture_buf[capture_fill] = u_src.beat(b);
        capture_fill++;
      end
    endtask

    task automatic test_limits();
      search_cfg_t cfg;
      logic [31:0] data;
      logic [31:0] count_before;
      int most_sweeps;
      int first_new;
      int last_old;
      u_src.clear();
      u_src.noise_sigma = 1.0;
      for (int j = 0; j < 4; j++)
        u_src.add_path(j, 3 + 17 * j, ((5 + 41 * j) * 64) % 32768, 0.9, 0.0, 0, 0.0, 0, 1, 0.5 * j);

      // Refused while no capture is complete
      cfg = make_search(0, 0, 1, 1, 1);
      refuse_search(cfg, "search before any capture");
      start_capture();
      west_go(1500, 0, 0);
      core_wait(200);
      refuse_search(cfg, "search during the capture");
      west_wait_done(2000);
      west_stop();

      // A second capture start restarts the capture from chip 0
      capture_slot("limits");
      note("capture restarted and completed");

      // Each buffer bound exactly met, then passed by one row
      limit_pair(make_search(0, 0, 1, 1, 2), "Nc 64 M 1");
      most_sweeps = (1024 / entries < 32) ? 1024 / entries : 32;
      if (32 * entries < 1024)
        note($sformatf("32 sweeps of %0d entries cover %0d half chips, so the sweep range binds first: 32 must run",
                       entries, 32 * entries));
      else if (32 * entries == 1024)
        note("32 sweeps of 32 entries meet the sweep range and the 1024 limit together");
      else
        note($sformatf("the 1024 limit binds at %0d sweeps of %0d entries, before the sweep range", most_sweeps,
                       entries));
      limit_pair(make_search(0, 0, 1, most_sweeps, 1), $sformatf("most sweeps (%0d)", most_sweeps));
      limit_pair(make_search(0, 0, 63, 1, 1), "Nc 64 M 63");
      limit_pair(make_search(0, 3, 7, 1, 1), "Nc 512 M 7");
      limit_pair(make_search(0, 2, 2, 7, 3), "seven sweeps");
      limit_pair(make_search(0, 0, 1, 1, 32), "32 pilots");

      // Settings out of range
      if (most_sweeps < 32) begin
        cfg = make_search(0, 0, 1, most_sweeps + 1, 1);
        refuse_search(cfg, $sformatf("%0d sweeps, sweeps times ENTRIES over 1024", most_sweeps + 1));
      end else if (32 * entries == 1024) begin
        note("33 sweeps of 32 entries break the sweep range and the 1024 limit together, refused below");
      end else begin
        note($sformatf("sweeps times ENTRIES passes 1024 only beyond 32 sweeps at ENTRIES %0d, 33 sweeps refused below",
                       entries));
      end
      refuse_search(make_search(0, 0, 64, 1, 1), "4096 chips");
      refuse_search(make_search(0, 0, 0, 1, 1), "no dumps");
      refuse_search(make_search(0, 0, 65, 1, 1), "65 dumps");
      refuse_search(make_search(0, 0, 127, 1, 1), "127 dumps");
      refuse_search(make_search(0, 0, 1, 0, 1), "no sweeps");
      refuse_search(make_search(0, 0, 1, 33, 1), "33 sweeps");
      refuse_search(make_search(0, 0, 1, 63, 1), "63 sweeps");
      refuse_search(make_search(0, 0, 1, 1, 0), "no pilots");
      refuse_search(make_search(0, 0, 1, 1, 33), "33 pilots");
      refuse_search(make_search(0, 0, 1, 1, 63), "63 pilots");

      // Capture and search starts while a search runs
      cfg = make_search(3, 3, 6, 1, 2);
      for (int j = 0; j < 2; j++)
        cfg.nbr_phase[j] = neighbor_phase(((5 + 41 * j) * 64) % 32768, capture_stream_start, 3);
      launch_search_checked(cfg, "long search");
      reg_read(A_BEAT_COUNT, count_before);
      reg_write_refused(A_CONTROL, 32'h2, 3'd2, "capture start during a search");
      reg_write_refused(A_CONTROL, 32'h3, 3'd2, "search and capture start together");
      bus(A_CONTROL, 1'b1, 3'd2, 32'h1, data, bus_error, bus_aborted);
      if (!bus_error)
        fail("search start during a search was accepted");
      config_error_expected = 1'b1;
      reg_read(A_CORE_STATUS, data);
      if (data[0] !== 1'b1 || data[1] !== 1'b0 || data[2] !== 1'b1 || data[3] !== 1'b1)
        fail($sformatf("CORE_STATUS 0x%08h during the search after refused starts", data));
      reg_check(A_BEAT_COUNT, count_before, 32'hFFFF_FFFF, "beat count after a refused capture start");
      finish_search("long search");
      reg_read(A_CORE_STATUS, data);
      if (data[2] !== 1'b1 || data[1] !== 1'b0)
        fail($sformatf("capture state changed by a refused capture start (CORE_STATUS 0x%08h)", data));

      // Both start bits together are refused with no search running too
      reg_write_refused(A_CONTROL, 32'h3, 3'd2, "both start bits");
      reg_read(A_CORE_STATUS, data);
      if (data[0] !== 1'b0 || data[1] !== 1'b0 || data[2] !== 1'b1)
        fail($sformatf("both start bits changed CORE_STATUS to 0x%08h", data));
      cfg = make_search(10, 1, 3, 2, 2);
      for (int j = 0; j < 2; j++)
        cfg.nbr_phase[j] = neighbor_phase(((5 + 41 * j) * 64) % 32768, capture_stream_start, 10);
      run_search(cfg, "search after the refusals");

      // A capture that follows a complete one clears capture done until the buffer is full again
      start_capture();
      west_go(4096, 0, 0);
      core_wait(300);
      refuse_search(cfg, "search during a capture that follows a complete one");
      reg_read(A_CORE_STATUS, data);
      if (data[1] !== 1'b1 || data[2] !== 1'b0 || data[3] !== 1'b1)
        fail($sformatf("CORE_STATUS 0x%08h during the second capture after a refused start", data));
      wait_capture_done("second capture");
      west_wait_done(100);
      for (int j = 0; j < 2; j++)
        cfg.nbr_phase[j] = neighbor_phase(((5 + 41 * j) * 64) % 32768, capture_stream_start, 10);
      run_search(cfg, "search of the second capture");

      // A restart that takes effect as the last beat of the running capture arrives leaves capture done
      // clear until the new capture has filled the buffer
      start_capture();
      restart_capture_streaming(first_new);
      note($sformatf("a capture start issued from an aligned edge takes effect before beat %0d of the stream", first_new));
      west_go(4096 - longint'(first_new) - beat_count, 0, 0);
      west_wait_done(5000);
      west_stop();
      restart_capture_streaming(last_old);
      if (last_old != first_new)
        fail($sformatf("capture start took effect before beat %0d, %0d before", last_old, first_new));
      note("capture restarted in the cycle of beat 4095 of the old count");
      reg_read(A_CORE_STATUS, data);
      if (data[1] !== 1'b1 || data[2] !== 1'b0)
        fail($sformatf("CORE_STATUS 0x%08h after a restart at the last beat, expected capture busy and not done", data));
      refuse_search(make_search(0, 0, 1, 1, 1), "search after a restart at the last beat");
      west_go(4096 - beat_count, 0, 0);
      wait_capture_done("capture restarted at the last beat");
      west_wait_done(100);
      for (int j = 0; j < 2; j++)
        cfg.nbr_phase[j] = neighbor_phase(((5 + 41 * j) * 64) % 32768, capture_stream_start, 10);
      run_search(cfg, "search of the capture restarted at the last beat");

      // Search ends read back to back
      status_at_search_ends(96);
    endtask

    // Read CORE_STATUS back to back across the ends of short searches
    // A read that sees search busy low must already show the new bank and the new count. Each start
    // is followed by a different number of idle fabric cycles, so that the reads meet each end at
    // another core edge.
    task automatic status_at_search_ends(input int searches);
      search_cfg_t cfg;
      logic [31:0] status;
      bit accepted;
      bit ended;
      int reads;
      int torn;
      torn = 0;
      for (int i = 0; i < searches; i++) begin
        cfg = make_search(0, 0, 1, 1, 1 + i % 3);
        for (int j = 0; j < 3; j++)
          cfg.nbr_phase[j] = (977 * (i + 1) + 4099 * j) % 32768;
        launch_search(cfg, "status at the search end", accepted);
        if (!accepted)
          return;
        u_ahb.wait_cycles(i % 7);
        u_ahb.queue_clear();
        reads = 4 + 2 * cfg.pilots;
        for (int r = 0; r < reads; r++)
          u_ahb.queue_add(A_CORE_STATUS, 1'b0, 3'd2, 32'h0);
        u_ahb.queue_run();
        accesses += reads;
        ended = 1'b0;
        for (int r = 0; r <= reads; r++) begin
          if (r < reads) begin
            if (u_ahb.answer_aborted(r) || u_ahb.answer_error(r)) begin
              fail("CORE_STATUS read failed while a search ended");
              continue;
            end
            status = u_ahb.answer_rdata(r);
          end else if (!ended) begin
            // Poll until the end if the queued reads did not reach it
            int polls;
            polls = 0;
            do begin
              reg_read(A_CORE_STATUS, status);
              polls++;
            end while (status[0] && polls < 200);
          end else begin
            break;
          end
          if (status[0])
            continue;
          ended = 1'b1;
          if (int'(status[15:8]) != ((search_count + 1) & 255) || int'(status[4]) == readable_bank) begin
            torn++;
            if (torn <= 4)
              fail($sformatf("CORE_STATUS 0x%08h shows search busy low with count %0d and bank %0d, expected count %0d and bank %0d",
                             status, status[15:8], status[4], (search_count + 1) & 255, 1 - readable_bank));
          end
        end
        if (!ended) begin
          fail("short search did not end");
          return;
        end
        search_running = 1'b0;
        search_count++;
        readable_bank = 1 - readable_bank;
        for (int w = 0; w < 2 * cfg.pilots; w++) begin
          bank_word[readable_bank][w] = expected_result[w];
          bank_known[readable_bank][w] = 1'b1;
        end
      end
      if (torn > 4)
        fail($sformatf("%0d CORE_STATUS reads in all showed search busy low with the old bank or count", torn));
      check_results("status at the search end");
      note($sformatf("%0d search ends read back to back, %0d reads with busy low and an old bank or count", searches,
                     torn));
    endtask

    // ------------------------------------------------------------------
    // errors: bus errors, busy writes and reads across a bank swap
    // ------------------------------------------------------------------

    function automatic string access_name(input bit write);
      if (write)
        return "write";
      return "read";
    endfunction

    function automatic string response_name(input bit error);
      if (error)
        return "ERROR";
      return "OKAY";
    endfunction

    // One access, alone on the bus, with its response and wait states checked
    task automatic check_access(input logic [11:0] addr, input bit write, input logic [2:0] size,
                                input logic [31:0] data, input bit expect_error, input int min_wait,
                                input int max_wait, input string label);
      logic [31:0] rdata;
      bit error;
      bit aborted;
      u_ahb.wait_cycles(4);
      bus(addr, write, size, data, rdata, error, aborted);
      if (aborted)
        fail($sformatf("%s: %s 0x%03h size %0d was aborted", label, access_name(write), addr, size));
      else if (error != expect_error)
        fail($sformatf("%s: %s 0x%03h size %0d answered %s", label, access_name(write), addr, size,
                       response_name(error)));
      else if (u_ahb.last_wait_states < min_wait || u_ahb.last_wait_states > max_wait)
        fail($sformatf("%s: %s 0x%03h took %0d wait states, specified %0d to %0d", label, access_name(write),
                       addr, u_ahb.last_wait_states, min_wait, max_wait));
      if (!aborted && !error && write)
        note_write(addr, data);
    endtask

    task automatic test_errors();
      search_cfg_t cfg;
      logic [31:0] data;
      logic [11:0] unmapped [$];
      logic [11:0] read_only [$];
      logic [11:0] addrs [$];
      logic [31:0] values [$];
      logic [27:0] first_result [64];
      int first_bank;
      int second_bank;
      int pilots;
      int reads_first;
      int reads_second;
      int w;
      bit swapped;

      // Known contents everywhere
      for (int i = 0; i < config_list.size(); i++) begin
        addrs.push_back(config_list[i]);
        values.push_back(32'h5A5A_5A5A ^ 32'(i * 32'h0101_0101));
        if (config_list[i] == A_COMBINER || config_list[i][5:0] == 6'(F_CTRL) && config_list[i] >= A_FINGER
            && config_list[i] < A_FINGER + 12'h100)
          values[i][0] = 1'b0;
      end
      write_burst(addrs, values);
      readback_config("pattern", 12'hFFF, 32'h0);

      // Wait states of single accesses
      check_access(A_STATUS, 1'b0, 3'd2, 32'h0, 1'b0, 1, 1, "fabric register");
      check_access(A_IRQ_ENABLE, 1'b1, 3'd2, 32'h2, 1'b0, 1, 1, "fabric register");
      check_access(A_IRQ_STATUS, 1'b0, 3'd2, 32'h0, 1'b0, 1, 1, "fabric register");
      check_access(A_ID, 1'b0, 3'd2, 32'h0, 1'b0, 5, 5, "core register");
      check_access(A_START_ROW, 1'b1, 3'd2, 32'h21, 1'b0, 5, 5, "core register");
      check_access(finger_reg(3, F_TRACK), 1'b0, 3'd2, 32'h0, 1'b0, 5, 5, "core register");
      check_access(A_RESULT + 12'h004, 1'b0, 3'd2, 32'h0, 1'b0, 5, 6, "result word");
      check_access(A_START_ROW, 1'b1, 3'd1, 32'h77, 1'b1, 0, 0, "halfword");
      check_access(A_ID + 12'h2, 1'b0, 3'd2, 32'h0, 1'b1, 0, 0, "misaligned");
      check_access(12'hF0C, 1'b0, 3'd2, 32'h0, 1'b1, 0, 0, "unmapped fabric address");
      check_access(A_STATUS, 1'b1, 3'd2, 32'h1F, 1'b1, 0, 0, "STATUS write");
      check_access(12'h034, 1'b0, 3'd2, 32'h0, 1'b1, 5, 5, "unmapped core address");
      check_access(A_BEAT_COUNT, 1'b1, 3'd2, 32'h5, 1'b1, 5, 5, "read-only core register");
      readback_config("after single accesses", 12'hFFF, 32'h0);
      note("wait states of single accesses as specified");

      // The same counts at every phase of the fabric clock against the core clock. Gaps of 4 to 9 idle
      // cycles move the next access by a different part of a core cycle each time.
      for (int i = 0; i < 48; i++) begin
        u_ahb.wait_cycles(i % 6);
        check_access(A_ID, 1'b0, 3'd2, 32'h0, 1'b0, 5, 5, "core register at a new clock phase");
        u_ahb.wait_cycles((i * 5) % 6);
        check_access(A_START_ROW, 1'b1, 3'd2, 32'(i + 1), 1'b0, 5, 5, "core register at a new clock phase");
        u_ahb.wait_cycles((i * 7 + 3) % 6);
        check_access(A_RESULT + 12'(4 * (i % 64)), 1'b0, 3'd2, 32'h0, 1'b0, 5, 6, "result word at a new clock phase");
      end
      readback_config("after the phase sweep", 12'hFFF, 32'h0);
      note("core-domain wait states as specified over 144 accesses at shifting clock phases");

      // IDLE and BUSY answer OKAY at once and do nothing, SEQ is a transfer like NONSEQ
      u_ahb.queue_clear();
      u_ahb.queue_add_trans(A_START_ROW, 1'b1, 3'd2, 32'h44, 2'b00);
      u_ahb.queue_add_trans(A_DUMPS, 1'b1, 3'd2, 32'h45, 2'b01);
      u_ahb.queue_add_trans(A_SWEEPS, 1'b1, 3'd2, 32'h2A, 2'b11);
      u_ahb.queue_add_trans(A_SWEEPS, 1'b0, 3'd2, 32'h0, 2'b11);
      u_ahb.queue_add_trans(12'h034, 1'b1, 3'd0, 32'h0, 2'b00);
      u_ahb.queue_add_trans(A_IRQ_ENABLE, 1'b1, 3'd2, 32'h0, 2'b01);
      u_ahb.queue_run();
      for (int i = 0; i < 6; i++) begin
        if (u_ahb.answer_aborted(i) || u_ahb.answer_error(i))
          fail($sformatf("transfer type test %0d answered ERROR", i));
        else if (i != 2 && i != 3 && u_ahb.answer_waits(i) != 0)
          fail($sformatf("transfer type test %0d (IDLE or BUSY) took %0d wait states", i, u_ahb.answer_waits(i)));
      end
      if (u_ahb.answer_rdata(3) != 32'h2A)
        fail($sformatf("SEQ read of SWEEPS returned 0x%08h after a SEQ write of 0x2A", u_ahb.answer_rdata(3)));
      note_write(A_SWEEPS, 32'h2A);
      readback_config("after IDLE and BUSY transfers", 12'hFFF, 32'h0);

      // Sizes other than a word
      for (int size = 0; size < 8; size++) begin
        if (size == 2)
          continue;
        reg_write_refused(A_START_ROW, 32'h77, 3'(size), "size");
        reg_read_refused(A_ID, 3'(size), "size");
      end

      // Misaligned addresses
      reg_write_refused(A_START_ROW + 12'h1, 32'h77, 3'd2, "misaligned");
      reg_write_refused(A_START_ROW + 12'h2, 32'h77, 3'd2, "misaligned");
      reg_write_refused(A_START_ROW + 12'h3, 32'h77, 3'd2, "misaligned");
      reg_write_refused(A_NEIGHBOR + 12'h6, 32'h77, 3'd2, "misaligned");
      reg_write_refused(finger_reg(1, F_CODE) + 12'h1, 32'h77, 3'd2, "misaligned");
      reg_write_refused(A_IRQ_ENABLE + 12'h2, 32'h0, 3'd2, "misaligned");
      reg_read_refused(A_ID + 12'h1, 3'd2, "misaligned");
      reg_read_refused(A_RESULT + 12'h2, 3'd2, "misaligned");
      reg_read_refused(A_STATUS + 12'h3, 3'd2, "misaligned");

      // Unmapped words
      unmapped = '{12'h034, 12'h038, 12'h0FC, 12'h180, 12'h1FC, 12'h21C, 12'h23C, 12'h25C, 12'h2FC, 12'h300,
                   12'h3FC, 12'h500, 12'h7FC, 12'h800, 12'hEFC, 12'hF0C, 12'hFFC};
      foreach (unmapped[i]) begin
        reg_write_refused(unmapped[i], 32'hFFFF_FFFF, 3'd2, "unmapped");
        reg_read_refused(unmapped[i], 3'd2, "unmapped");
      end

      // Read-only registers
      read_only = '{A_ID, A_CORE_STATUS, A_BEAT_COUNT, A_LANE_CYCLES, A_ENTRIES, finger_reg(0, F_STATUS),
                    finger_reg(1, F_STATUS), finger_reg(2, F_STATUS), finger_reg(3, F_STATUS), A_RESULT,
                    A_RESULT + 12'h0FC, A_STATUS};
      foreach (read_only[i])
        reg_write_refused(read_only[i], 32'hFFFF_FFFF, 3'd2, "read-only");
      reg_check(A_CONTROL, 32'h0, 32'hFFFF_FFFF, "CONTROL reads 0");
      reg_check(A_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after writes");
      reg_check(A_ENTRIES, 32'(entries), 32'hFFFF_FFFF, "SEARCH_ENTRIES after writes");
      readback_config("after refused accesses", 12'hFFF, 32'h0);
      reg_read(A_CORE_STATUS, data);
      if (data[0] !== 1'b0 || data[15:8] !== 8'h0 || data[3] !== 1'b0)
        fail($sformatf("refused accesses changed CORE_STATUS to 0x%08h", data));
      note("size, alignment, unmapped and read-only errors answered, nothing changed");

      // Errors inside a pipelined burst
      u_ahb.queue_clear();
      u_ahb.queue_add(A_START_ROW, 1'b1, 3'd2, 32'h12);
      u_ahb.queue_add(12'h034, 1'b1, 3'd2, 32'h1);
      u_ahb.queue_add(A_START_ROW, 1'b0, 3'd2, 32'h0);
      u_ahb.queue_add(12'h800, 1'b0, 3'd2, 32'h0);
      u_ahb.queue_add(A_DUMPS + 12'h1, 1'b1, 3'd2, 32'h7);
      u_ahb.queue_add(A_ID, 1'b0, 3'd2, 32'h0);
      u_ahb.queue_add(A_IRQ_ENABLE, 1'b1, 3'd0, 32'h3);
      u_ahb.queue_add(A_IRQ_ENABLE, 1'b0, 3'd2, 32'h0);
      u_ahb.queue_run();
      if (u_ahb.answer_error(0) || !u_ahb.answer_error(1) || u_ahb.answer_error(2) || u_ahb.answer_rdata(2) != 32'h12
          || !u_ahb.answer_error(3) || !u_ahb.answer_error(4) || u_ahb.answer_error(5)
          || u_ahb.answer_rdata(5) != ID_VALUE || !u_ahb.answer_error(6) || u_ahb.answer_error(7)
          || u_ahb.answer_rdata(7) != shadow[int'(A_IRQ_ENABLE)])
        fail("pipelined burst with errors: wrong responses or data");
      note_write(A_START_ROW, 32'h12);
      readback_config("after the burst", 12'hFFF, 32'h0);

      // Search configuration is locked while a search runs
      u_src.clear();
      u_src.noise_sigma = 1.0;
      u_src.add_path(0, 30, 12 * 64, 1.0, 0.0, 0, 0.0, 0, 1, 0.0);
      u_src.add_path(1, 61, 44 * 64, 0.8, 0.0, 0, 0.0, 0, 1, 1.0);
      u_src.add_path(2, 5, 70 * 64, 0.8, 0.0, 0, 0.0, 0, 1, 2.0);
      capture_slot("errors");
      cfg = make_search(0, 3, 2, 2, 2);
      cfg.nbr_phase[0] = neighbor_phase(12 * 64, capture_stream_start, 0);
      cfg.nbr_phase[1] = neighbor_phase(44 * 64, capture_stream_start, 0);
      launch_search_checked(cfg, "locked configuration");
      for (int a = int'(A_START_ROW); a <= int'(A_PILOTS); a += 4)
        reg_write_refused(12'(a), 32'h1, 3'd2, "search configuration during a search");
      reg_write_refused(A_NEIGHBOR, 32'h1, 3'd2, "neighbor during a search");
      reg_write_refused(A_NEIGHBOR + 12'h044, 32'h1, 3'd2, "neighbor during a search");
      reg_write_refused(A_NEIGHBOR + 12'h07C, 32'h1, 3'd2, "neighbor during a search");
      reg_write(A_COMBINER, 32'h0000_0500);
      reg_write(A_INDICATOR, 32'h0123_0004);
      reg_write(finger_reg(2, F_TRACK), 32'h0000_0042);
      reg_read(A_STATUS, data);
      if (data[0] !== 1'b1)
        fail("search ended before the locked writes were tried");
      readback_config("during the search", 12'hFFF, 32'h0);
      finish_search("locked configuration");
      note("search configuration writes refused during the search, other writes taken");

      // Reads of the results while the next search ends
      first_bank = readable_bank;
      for (int i = 0; i < 64; i++)
        first_result[i] = bank_known[first_bank][i] ? bank_word[first_bank][i] : 28'h0;
      cfg = make_search(1, 2, 2, 1, 3);
      cfg.nbr_phase[0] = neighbor_phase(12 * 64, capture_stream_start, 1);
      cfg.nbr_phase[1] = neighbor_phase(44 * 64, capture_stream_start, 1);
      cfg.nbr_phase[2] = neighbor_phase(70 * 64, capture_stream_start, 1);
      launch_search_checked(cfg, "second search");
      second_bank = 1 - first_bank;
      pilots = cfg.pilots;
      reads_first = 0;
      reads_second = 0;
      swapped = 1'b0;
      w = 0;
      for (int i = 0; i < 400 && reads_second < 6; i++) begin
        reg_read(A_RESULT + 12'(4 * w), data);
        if (int'(data[28]) == first_bank) begin
          if (swapped)
            fail($sformatf("RESULT_%0d came from bank %0d again after the swap", w, first_bank));
          reads_first++;
          if (w < 4 && data[27:0] !== first_result[w])
            fail($sformatf("RESULT_%0d from the old bank reads 0x%07h, expected 0x%07h", w, data[27:0],
                           first_result[w]));
        end else begin
          swapped = 1'b1;
          reads_second++;
          if (data[27:0] !== expected_result[w])
            fail($sformatf("RESULT_%0d from the new bank reads 0x%07h, expected 0x%07h", w, data[27:0],
                           expected_result[w]));
        end
        w = (w + 1) % (2 * pilots);
      end
      if (reads_first < 2 || reads_second < 1)
        fail($sformatf("result reads saw %0d words of the old bank and %0d of the new one", reads_first, reads_second));
      note($sformatf("%0d result reads from bank %0d, then %0d from bank %0d", reads_first, first_bank, reads_second,
                     second_bank));
      finish_search("second search");

      // Repeat a start until it is taken right after a search ends
      // The accepted start lands within one access of the end, so the done interrupt of the search
      // before it must still be raised. Each trial spaces its attempts differently, so that the
      // accepted one lands at a different distance from the end.
      cfg = make_search(0, 3, 7, 2, 1);
      cfg.nbr_phase[0] = neighbor_phase(12 * 64, capture_stream_start, 0);
      for (int trial = 0; trial < 8; trial++) begin
        bit start_error;
        bit start_aborted;
        int attempts;
        if (trial == 0)
          launch_search_checked(cfg, "back-to-back search");
        attempts = 0;
        do begin
          u_ahb.wait_cycles(trial);
          bus(A_CONTROL, 1'b1, 3'd2, 32'h1, data, start_error, start_aborted);
          attempts++;
          if (start_error)
            config_error_expected = 1'b1;
        end while ((start_error || start_aborted) && attempts < 2000);
        if (start_error || start_aborted) begin
          fail("back-to-back start never accepted");
          break;
        end
        reg_read(A_IRQ_STATUS, data);
        if (data[0] !== 1'b1)
          fail($sformatf("back-to-back start %0d after %0d refusals: the done interrupt of the search before it is lost (IRQ_STATUS 0x%08h)",
                         trial, attempts - 1, data));
        reg_write(A_IRQ_STATUS, 32'h1);
        reg_read(A_STATUS, data);
        if (data[0] !== 1'b1)
          fail($sformatf("back-to-back search %0d ended before its interrupt was cleared", trial + 1));
        config_error_expected = 1'b0;
        search_count++;
        readable_bank = 1 - readable_bank;
        check_results($sformatf("back-to-back search %0d", trial));
        search(capture_buf, cfg, expected_result);
        note($sformatf("back-to-back start %0d taken after %0d refusals, the previous done interrupt kept", trial,
                       attempts - 1));
      end
      finish_search("back-to-back search");

      // Core-domain accesses while the core is held in reset
      core_rst_n = 1'b0;
      -> ports_written;
      core_reset_asserted();
      core_wait(12);
      reg_check(A_STATUS, 32'h4, 32'h4, "core held in reset");
      check_access(A_START_ROW, 1'b0, 3'd2, 32'h0, 1'b1, 1, 1, "core in reset");
      check_access(A_START_ROW, 1'b1, 3'd2, 32'h9, 1'b1, 1, 1, "core in reset");
      check_access(A_RESULT, 1'b0, 3'd2, 32'h0, 1'b1, 1, 1, "core in reset");
      check_access(12'h034, 1'b0, 3'd2, 32'h0, 1'b1, 1, 1, "core in reset");
      check_access(A_IRQ_ENABLE, 1'b1, 3'd2, 32'h1, 1'b0, 1, 1, "core in reset");
      check_access(A_IRQ_ENABLE, 1'b0, 3'd2, 32'h0, 1'b0, 1, 1, "core in reset");
      core_rst_n = 1'b1;
      -> ports_written;
      wait_core_ready("core held in reset");
      readback_config("after the core was held in reset", 12'hFFF, 32'h0);
      note("core-domain accesses refused while the core was in reset, fabric registers served");
    endtask

    // ------------------------------------------------------------------
    // saturation: strongest signal and long integration, soft symbol limits
    // ------------------------------------------------------------------

    // Threshold whose level (thresh * SE) >> 8 is the lowest above SQ, or the highest at or below it
    function automatic int threshold_near(input longint paging, input longint energy, input bit above);
      longint thresh;
      if (energy <= 0)
        return 0;
      thresh = (256 * (paging + 1) + energy - 1) / energy;
      if (paging + 1 <= 0)
        thresh = 0;
      if (!above)
        thresh--;
      if (thresh < 0)
        thresh = 0;
      if (thresh > 4095)
        thresh = 4095;
      return int'(thresh);
    endfunction

    // Decide an indicator at every symbol, each within one threshold step of its sum: twice just below
    // the level, then twice at it, so that both kinds meet both parities. A copy of the model runs ahead
    // on the coming beats to give SQ and SE, and the threshold is written while the stream pauses.
    task automatic indicator_at_threshold(input int decisions, input int shift, output int below, output int at,
                                          output int step_largest);
      receiver_model ahead;
      indicator_t next;
      longint level;
      longint step;
      int thresh;
      int k;
      bit above;
      below = 0;
      at = 0;
      step_largest = 0;
      for (int i = 0; i < decisions; i++) begin
        ahead = rx.copy();
        k = 0;
        while (ahead.indicators.size() <= rx.indicators.size() && k < 512) begin
          ahead.beat(u_src.beat(stream_index + longint'(k)), (beat_count + longint'(k)) & 64'hFFFF_FFFF);
          k++;
        end
        if (ahead.indicators.size() <= rx.indicators.size()) begin
          fail("the model decides no indicator within 512 beats");
          return;
        end
        next = ahead.indicators[rx.indicators.size()];
        above = (i % 4) < 2;
        thresh = threshold_near(next.paging_sum, next.energy_sum, above);
        set_combiner(1'b1, shift, 0, thresh);
        west_go(next.beat - beat_count + 1, 0, 0);
        west_wait_done(k + 200);
        west_stop();

        // Count the decisions that came within one step of the level
        level = (longint'(thresh) * next.energy_sum) >>> 8;
        step = (next.energy_sum + 255) / 256;
        if (next.energy_sum > 0 && step > step_largest)
          step_largest = int'(step);
        if (next.energy_sum > 0 && above && next.paging_sum < level && level - next.paging_sum <= step)
          below++;
        if (next.energy_sum > 0 && !above && next.paging_sum >= level && next.paging_sum - level < step)
          at++;
      end
    endtask

    task automatic test_saturation();
      search_cfg_t cfg;
      finger_cfg_t finger;
      longint to_stream;
      longint start;
      int peak;
      int delays [4];
      int below;
      int at;
      int step_largest;
      int symbols_before;
      delays = '{12, 31, 58, 77};
      for (int sign = 0; sign < 2; sign++) begin
        u_src.clear();
        u_src.add_path(0, 0, 3 * 64, (sign != 0) ? -20.0 : 20.0, 0.0, 0, 0.0, 0, 1, 0.0);
        u_src.add_path(1, 9, 40 * 64, 0.0, 0.0, 0, 0.0, 0, 1, 0.0);
        capture_slot("saturation");
        cfg = make_search(0, 3, 7, 1, 2);
        cfg.nbr_phase[0] = neighbor_phase(3 * 64, capture_stream_start, 0);
        cfg.nbr_phase[1] = neighbor_phase(40 * 64, capture_stream_start, 0);
        if (sign != 0)
          run_search(cfg, "full-scale negative signal");
        else
          run_search(cfg, "full-scale positive signal");
        peak = int'(expected_result[0][27:10]);
        note($sformatf("peak energy %0d of 262143", peak));
        if (peak < 50000)
          fail($sformatf("full-scale signal gives only energy %0d", peak));
      end

      // Soft symbols beyond six bits in both directions
      u_src.clear();
      u_src.alternate_data = 1'b1;
      u_src.add_path(0, 6, SERVING, 2.5, 4.0, 11, 1.0, 50, 1, 0.0);
      to_stream = stream_index - beat_count;
      finger = finger_on_path(6, SERVING, symbol_start_beat(6, to_stream, 64), to_stream, 11, 50, 1'b0, 0, 0);
      arm_finger(0, finger);
      finger = finger_on_path(7, SERVING, symbol_start_beat(6, to_stream, 64), to_stream, 11, 50, 1'b0, 0, 0);
      arm_finger(1, finger);
      combine_when_started(0, 0, 4095);
      soft_max_seen = -100;
      soft_min_seen = 100;
      west_go(64 * 12, 0, 1);
      west_wait_done(64 * 12 * 2 + 200);
      west_stop();
      check_drained("soft saturation");
      note($sformatf("soft symbols from %0d to %0d with no shift", soft_min_seen, soft_max_seen));
      if (soft_max_seen != 31 || soft_min_seen != -32)
        fail($sformatf("soft symbols span %0d..%0d, saturation at both ends not reached", soft_min_seen, soft_max_seen));

      // Largest shift
      disable_finger(0);
      disable_finger(1);
      set_combiner(1'b0, 31, 15, 0);
      finger = finger_on_path(6, SERVING, symbol_start_beat(6, to_stream, 64), to_stream, 11, 50, 1'b0, 3, 0);
      arm_finger(0, finger);
      combine_when_started(31, 15, 0);
      west_go(64 * 20, 0, 0);
      west_wait_done(64 * 20 + 200);
      west_stop();
      check_drained("largest shift");
      if (sym_checked < 25)
        fail($sformatf("saturation checked only %0d symbols", sym_checked));

      // Indicator decisions at the threshold. Weak paths keep SE, and so the threshold step, small, and the
      // quick-paging code is the pilot's, so that SQ is positive and within the levels that a threshold reaches.
      disable_finger(0);
      set_combiner(1'b0, 10, 0, 0);
      u_src.clear();
      u_src.noise_sigma = 0.8;
      for (int f = 0; f < 4; f++)
        u_src.add_path(0, delays[f], SERVING, 0.35, 0.3, 13, 0.0, 0, 1, 0.4 + 0.9 * f);
      to_stream = stream_index - beat_count;
      start = symbol_start_beat(delays[3], to_stream, 64) - (longint'(delays[3]) >>> 1);
      for (int f = 0; f < 4; f++) begin
        finger = finger_on_path(delays[f], SERVING, start + (longint'(delays[f]) >>> 1), to_stream, 13, 0, 1'b0, 1, 0);
        arm_finger(f, finger);
      end
      combine_when_started(10, 0, 0);
      symbols_before = sym_checked;
      indicator_at_threshold(32, 10, below, at, step_largest);
      check_drained("indicator at the threshold");
      note($sformatf("%0d decisions one step below the level and %0d at it, steps up to %0d", below, at, step_largest));
      if (below < 12 || at < 12)
        fail($sformatf("only %0d decisions came within a step below the level and %0d at it", below, at));
      if (sym_checked - symbols_before < 32)
        fail($sformatf("the indicator step checked only %0d symbols", sym_checked - symbols_before));
    endtask

    // ------------------------------------------------------------------
    // finger_start: place a finger on a searched path from BEAT_COUNT
    // ------------------------------------------------------------------

    // Write every finger register but the control register, whose write arms the finger
    task automatic program_finger(input int f, input finger_cfg_t cfg);
      logic [11:0] addrs [$];
      logic [31:0] values [$];
      addrs.push_back(finger_reg(f, F_START));
      values.push_back(32'(cfg.start_beat));
      addrs.push_back(finger_reg(f, F_PN_I));
      values.push_back(32'(cfg.pn_i));
      addrs.push_back(finger_reg(f, F_PN_Q));
      values.push_back(32'(cfg.pn_q));
      addrs.push_back(finger_reg(f, F_CODE));
      values.push_back(finger_code_word(cfg));
      addrs.push_back(finger_reg(f, F_TRACK));
      values.push_back(32'(cfg.track_thresh));
      write_burst(addrs, values);
    endtask

    // Arm finger f from an aligned fabric edge while a beat comes on every core cycle, with its start
    // beat lead beats after that edge, and tell whether it took that beat
    task automatic start_trial(input int f, input int lead, output bit started);
      finger_cfg_t cfg;
      logic [31:0] word;
      cfg = finger_on_path(0, SERVING, beat_count + longint'(lead), stream_index - beat_count, 9, 0, 1'b0, 0, 0);
      program_finger(f, cfg);
      align_clocks();
      west_go(longint'(lead) + 16, 0, 0);
      reg_write(finger_reg(f, F_CTRL), 32'h1);
      west_wait_done(lead + 200);
      west_stop();
      reg_read(finger_reg(f, F_STATUS), word);
      started = word[0];
      reg_write(finger_reg(f, F_CTRL), 32'h0);
    endtask

    // Find the earliest start beat that finger f still takes after an aligned arm, trying the lead of
    // the previous finger first
    task automatic earliest_lead(input int f, inout int lead);
      int low;
      int high;
      int middle;
      bit started;
      if (lead > 0) begin
        start_trial(f, lead, started);
        if (started) begin
          start_trial(f, lead - 1, started);
          if (!started)
            return;
        end
      end
      low = 0;
      high = 48;
      start_trial(f, high, started);
      if (!started) begin
        fail($sformatf("finger %0d armed %0d beats ahead of its start beat did not start", f, high));
        return;
      end
      while (high - low > 1) begin
        middle = (low + high) / 2;
        start_trial(f, middle, started);
        if (started)
          high = middle;
        else
          low = middle;
      end
      lead = high;
    endtask

    // Start finger f on the first beat that comes after its arm, on a path placed so that this beat
    // carries chip 0 of an even symbol, and combine it alone
    task automatic start_after_arm(input int f, input int lead);
      finger_cfg_t cfg;
      longint to_stream;
      longint start;
      int delay;
      to_stream = stream_index - beat_count;
      start = beat_count + longint'(lead);
      delay = 2 * modulo(start + to_stream, 128) + (f & 1);
      u_src.clear();
      u_src.noise_sigma = 0.8;
      u_src.add_path(0, delay, SERVING, 1.4, 1.2, 9, 0.0, 0, 1, 0.6 * f);
      cfg = finger_on_path(delay, SERVING, start, to_stream, 9, 0, 1'b0, f, 0);
      if (cfg.start_chip != 0 || cfg.start_parity != 0)
        fail($sformatf("finger %0d starts at chip %0d of a symbol of parity %0d", f, cfg.start_chip, cfg.start_parity));
      program_finger(f, cfg);

      // Arm the model first, which is safe because no beat before the start beat can start it
      finger_armed[f] = 1'b1;
      finger_start_beat[f] = start;
      finger_parity[f] = 0;
      rx.set_finger(f, cfg);
      note_model_outputs(1'b0);
      slip_last[f] = rx.slip_count(f);
      align_clocks();
      west_go(longint'(lead) + 16, 0, 0);
      reg_write(finger_reg(f, F_CTRL), finger_ctrl_word(cfg));
      west_wait_done(lead + 200);
      combine_when_started(11, 0, 0);
      west_go(64 * 5, 0, 1);
      west_wait_done(64 * 5 * 2 + 200);
      west_stop();
      check_drained($sformatf("finger %0d started on the beat after its arm", f));
      check_finger_status(f, 1'b1, $sformatf("finger %0d started on the beat after its arm", f));
      disable_finger(f);
      set_combiner(1'b0, 11, 0, 0);
    endtask

    task automatic test_finger_start();
      search_cfg_t cfg;
      finger_cfg_t finger;
      logic [31:0] data;
      int pos;
      int start_row;
      longint now;
      longint start;
      longint k;
      int t;
      int agree;
      int judged;
      int first;
      int strong_count;
      int lead;
      u_src.clear();
      u_src.noise_sigma = 1.0;
      u_src.add_path(0, 37, SERVING, 1.5, 1.5, 9, 0.0, 0, 1, 0.8);
      u_src.add_path(0, 80, SERVING, 0.5, 0.5, 9, 0.0, 0, 1, 2.0);
      u_src.add_path(1, 20, 200 * 64, 1.0, 1.0, 9, 0.0, 0, 1, -0.5);
      capture_slot("finger start");

      start_row = 1;
      cfg = make_search(start_row, 2, 2, 4, 2);
      cfg.nbr_phase[0] = neighbor_phase(SERVING, capture_stream_start, start_row);
      cfg.nbr_phase[1] = neighbor_phase(200 * 64, capture_stream_start, start_row);
      run_search(cfg, "finger start search");
      reg_read(A_RESULT, data);
      pos = int'(data[9:0]);
      note($sformatf("strongest path of pilot 0 at %0d half chips", pos));
      if (pos != 37 && pos != 38)
        fail($sformatf("search found pilot 0 at %0d, the stimulus has it at 37", pos));

      // The PN index at beat B on the found path is nbr_phase + B - S - pos/2
      reg_read(A_BEAT_COUNT, data);
      now = longint'(data);
      if (now != beat_count)
        fail($sformatf("BEAT_COUNT reads %0d, %0d beats were sent", now, beat_count));
      // Start in an even symbol, which the combiner expects first
      start = now + 200;
      t = modulo(longint'(cfg.nbr_phase[0]) + start - 16 * longint'(start_row) - (longint'(pos) >>> 1), 32768);
      if (((t - SERVING) / 64) % 2 != 0) begin
        start += 64;
        t = modulo(longint'(t) + 64, 32768);
      end
      k = longint'(t) - longint'(SERVING);
      finger.enable = 1'b1;
      finger.track_enable = 1'b0;
      finger.filter_code = 0;
      finger.start_beat = int'(start);
      finger.pn_i = int'(pn_state(t, 1'b0));
      finger.pn_q = int'(pn_state(t, 1'b1));
      finger.walsh_data = 9;
      finger.walsh_qp = 0;
      finger.start_chip = modulo(k, 64);
      finger.start_phase = pos & 1;
      finger.start_parity = modulo((k - longint'(modulo(k, 64))) / 64, 2);
      finger.track_thresh = 0;
      arm_finger(0, finger);
      check_finger_status(0, 1'b0, "before the start beat");
      combine_when_started(11, 0, 0);
      west_go(64 * 24, 0, 0);
      west_wait_done(64 * 24 + 200);
      west_stop();
      check_drained("finger start");

      // Data signs follow the transmitted bits once the pilot filter has settled
      first = int'((k - longint'(modulo(k, 64))) / 64);
      agree = 0;
      judged = 0;
      strong_count = 0;
      for (int i = 3; i < soft_seen.size(); i++) begin
        judged++;
        if ((soft_seen[i] > 0) == (u_src.data_sign(0, first + i) > 0))
          agree++;
        if (soft_seen[i] >= 8 || soft_seen[i] <= -8)
          strong_count++;
      end
      note($sformatf("%0d of %0d symbols carry the transmitted sign, %0d strong", agree, judged, strong_count));
      if (judged < 15 || agree * 10 < judged * 9 || strong_count * 10 < judged * 8)
        fail($sformatf("finger on the searched path does not demodulate (%0d of %0d signs, %0d strong)", agree,
                       judged, strong_count));

      // Each finger in turn takes the first beat that comes after its arm as its start beat
      set_combiner(1'b0, 11, 0, 0);
      disable_finger(0);
      lead = 0;
      for (int f = 0; f < 4; f++) begin
        earliest_lead(f, lead);
        note($sformatf("finger %0d takes a start beat %0d beats after the aligned edge of its arm, not %0d", f, lead,
                       lead - 1));
        start_after_arm(f, lead);
      end
      note($sformatf("%0d symbols checked from fingers started on the beat after their arm", sym_checked));
    endtask

    task automatic main();
      int watchdog_us;
      $timeformat(-9, 3, " ns", 12);
      if (!$value$plusargs("test=%s", test_name))
        test_name = "workload";
      if (!$value$plusargs("seed=%d", seed))
        seed = 1;
      rng = 64'h9E3779B97F4A7C15 ^ (longint'(seed) * 64'd6364136223846793005);
      repeat (4) void'(rand64());
      u_src.noise_seed = longint'(seed) * 977 + 13;
      u_src.data_seed = longint'(seed) * 131 + 7;
      case (test_name)
        "workload":     watchdog_us = 50;
        "raw":          watchdog_us = 120;
        "latency":      watchdog_us = 60;
        "deskew":       watchdog_us = 20;
        "sweep_edge":   watchdog_us = 45;
        "bridge_reset": watchdog_us = 500;
        "fabric_reset": watchdog_us = 40;
        "reset_random": watchdog_us = 120;
        "limits":       watchdog_us = 140;
        "errors":       watchdog_us = 60;
        "saturation":   watchdog_us = 60;
        "finger_start": watchdog_us = 60;
        default:        watchdog_us = 10;
      endcase
      fork
        begin
          #(real'(watchdog_us) * 1us);
          $display("[%t] ERROR %s: watchdog expired after %0d us", $realtime, test_name, watchdog_us);
          $display("BENCH FAIL: %s watchdog", test_name);
          $finish;
        end
      join_none
      note($sformatf("seed %0d, core period %0.3f ns, fabric period %0.3f ns", seed, core_period_ns, fabric_period_ns));
      bring_up();
      case (test_name)
        "workload":     test_workload();
        "raw":          test_raw();
        "latency":      test_latency();
        "deskew":       test_deskew();
        "sweep_edge":   test_sweep_edge();
        "bridge_reset": test_bridge_reset();
        "fabric_reset": test_fabric_reset();
        "reset_random": test_reset_random();
        "limits":       test_limits();
        "errors":       test_errors();
        "saturation":   test_saturation();
        "finger_start": test_finger_start();
        default:        fail($sformatf("no run named %s", test_name));
      endcase
      core_wait(20);
      error_count += u_ahb.protocol_errors;
      note($sformatf("%0d bus accesses, %0d beats, %0d symbols and %0d indicators checked, %0d core cycles",
                     accesses, beats_sent, symbols_total, indicators_total, core_cycle));
      if (error_count == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL: %s with %0d errors", test_name, error_count);
      end
      $finish;
    endtask

  endclass

  bench run;

  initial begin
    run = new();
    run.main();
  end

  // Drive the west port and check the east port once a core cycle
  initial begin
    forever begin
      @(posedge core_clk);
      core_cycle++;
      core_edge_time = $realtime;
      #(core_period_ns * 0.25ns);
      if (run != null) begin
        run.monitor_east();
        run.drive_west();
      end
    end
  end

endmodule
