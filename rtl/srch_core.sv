// Searcher core

module srch_core
  import srch_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            test_enable,
  input  logic            beat,
  input  logic [15:0]     beat_data,
  input  logic            capture_start,
  input  logic            search_start,
  input  logic [7:0]      cfg_start_row,
  input  logic [1:0]      cfg_coh_sel,
  input  logic [6:0]      cfg_dumps,
  input  logic [5:0]      cfg_sweeps,
  input  logic [5:0]      cfg_pilots,
  input  logic [32*15-1:0] cfg_nbr_phase,
  output logic            capture_busy,
  output logic            capture_done,
  output logic [31:0]     beat_count,
  output logic            search_busy,
  output logic            search_done,
  output logic            read_bank,
  input  logic            res_rd_en,
  input  logic [5:0]      res_rd_addr,
  output logic [27:0]     res_rd_data,
  output logic            res_rd_bank,
  output logic [31:0]     lane_cycles
);

  localparam int ROW_BITS = $clog2(PASS_CYCLES);

  // Pipeline step of one lane cycle
  typedef struct packed {
    logic                valid;
    logic [ROW_BITS-1:0] row;
    logic                last;
    logic                pilot_end;
    logic [4:0]          sweep;
    logic [4:0]          pilot;
    logic                last_pilot;
  } step_t;

  logic                reset;
  logic                capture_clk;
  logic                window_clk;
  logic                lane_clk;
  logic [3:0]          file_clk;

  logic                sequencer_busy;
  logic                sequencer_done;
  logic                ld_start;
  logic [7:0]          ld_row;
  logic                win_swap;
  logic                ln_valid;
  logic [ROW_BITS-1:0] ln_k;
  logic                ln_first;
  logic                ln_dump;
  logic                ln_last;
  logic                ln_pilot_end;
  logic [4:0]          ln_sweep;
  logic [4:0]          ln_pilot;
  logic [15:0]         ln_pn_i;
  logic [15:0]         ln_pn_q;
  logic                seq_idle;

  logic                capture_wr_en;
  logic [1:0]          capture_wr_bank;
  logic [7:0]          capture_wr_row;
  logic [63:0]         capture_wr_data;
  logic                window_rd_en;
  logic [7:0]          window_rd_row;
  logic [255:0]        buffer_rd_data;
  logic [16*17-1:0]    taps;

  logic [9:0]          corr_i [4];
  logic [9:0]          corr_q [4];

  logic [15:0]         lane_pn_i;
  logic [15:0]         lane_pn_q;
  step_t               lane_step;
  step_t               read_step;
  step_t               coherent_step;
  step_t               energy_step;
  step_t               write_step;
  logic                lane_first;
  logic                lane_dump;
  logic                read_first;
  logic                read_dump;
  logic                coherent_first;
  logic                coherent_dump;
  logic                energy_dump;

  (* keep *) logic [45:0] rf_rd_data_0;
  (* keep *) logic [45:0] rf_rd_data_1;
  (* keep *) logic [45:0] rf_rd_data_2;
  (* keep *) logic [45:0] rf_rd_data_3;
  (* keep *) logic [45:0] rf_wr_data_0;
  (* keep *) logic [45:0] rf_wr_data_1;
  (* keep *) logic [45:0] rf_wr_data_2;
  (* keep *) logic [45:0] rf_wr_data_3;

  logic                result_wr_en;
  logic [5:0]          result_wr_addr;
  logic [27:0]         result_wr_data;
  logic                result_wr_final;

  assign reset = !rst_n;

  // Clock gates
  // Each enable includes the reset, so gated flops are clocked while the reset is asserted.
  mgv_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (beat || capture_start || capture_busy || reset),
    .test_enable (test_enable),
    .gclk        (capture_clk)
  );

  mgv_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (search_busy || reset),
    .test_enable (test_enable),
    .gclk        (window_clk)
  );

  mgv_clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (search_busy || reset),
    .test_enable (test_enable),
    .gclk        (lane_clk)
  );

  for (genvar bank = 0; bank < 4; bank++) begin : g_file_gate
    mgv_clock_gate u_file_gate (
      .clk         (clk),
      .enable      (search_busy || reset),
      .test_enable (test_enable),
      .gclk        (file_clk[bank])
    );
  end

  // Sequencer
  srch_sequencer u_sequencer (
    .clk           (clk),
    .rst_n         (rst_n),
    .start         (search_start),
    .cfg_start_row (cfg_start_row),
    .cfg_coh_sel   (cfg_coh_sel),
    .cfg_dumps     (cfg_dumps),
    .cfg_sweeps    (cfg_sweeps),
    .cfg_pilots    (cfg_pilots),
    .cfg_nbr_phase (cfg_nbr_phase),
    .busy          (sequencer_busy),
    .done          (sequencer_done),
    .ld_start      (ld_start),
    .ld_row        (ld_row),
    .win_swap      (win_swap),
    .ln_valid      (ln_valid),
    .ln_k          (ln_k),
    .ln_first      (ln_first),
    .ln_dump       (ln_dump),
    .ln_last       (ln_last),
    .ln_pilot_end  (ln_pilot_end),
    .ln_sweep      (ln_sweep),
    .ln_pilot      (ln_pilot),
    .ln_pn_i       (ln_pn_i),
    .ln_pn_q       (ln_pn_q),
    .seq_idle      (seq_idle),
    .lane_cycles   (lane_cycles)
  );

  // Capture and sample buffer
  srch_capture u_capture (
    .clk           (capture_clk),
    .rst_n         (rst_n),
    .beat          (beat),
    .beat_data     (beat_data),
    .capture_start (capture_start),
    .capture_busy  (capture_busy),
    .capture_done  (capture_done),
    .beat_count    (beat_count),
    .wr_en         (capture_wr_en),
    .wr_bank       (capture_wr_bank),
    .wr_row        (capture_wr_row),
    .wr_data       (capture_wr_data)
  );

  srch_sample_buffer u_sample_buffer (
    .clk         (clk),
    .test_enable (test_enable),
    .wr_en       (capture_wr_en),
    .wr_bank     (capture_wr_bank),
    .wr_row      (capture_wr_row),
    .wr_data     (capture_wr_data),
    .rd_en       (window_rd_en),
    .rd_row      (window_rd_row),
    .rd_data     (buffer_rd_data)
  );

  // Window
  srch_window u_window (
    .clk      (window_clk),
    .rst_n    (rst_n),
    .ld_start (ld_start),
    .ld_row   (ld_row),
    .win_swap (win_swap),
    .rd_en    (window_rd_en),
    .rd_row   (window_rd_row),
    .rd_data  (buffer_rd_data),
    .taps     (taps)
  );

  // Lanes
  // Lane l takes sample l&1 of window chips (l>>1)+0..15 for hypothesis 4k+l.
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic [127:0] samples;

    for (genvar m = 0; m < 16; m++) begin : g_chip
      assign samples[8*m +: 8] = taps[16*((lane >> 1) + m) + 8*(lane & 1) +: 8];
    end

    srch_lane u_lane (
      .clk     (lane_clk),
      .samples (samples),
      .pn_i    (lane_pn_i),
      .pn_q    (lane_pn_q),
      .corr_i  (corr_i[lane]),
      .corr_q  (corr_q[lane])
    );
  end

  // Carry the lane cycle to the file and the sorter
  // For sequencer cycle t: lane stage one at t+1, lane stage two and file read at t+2, coherent add at t+3,
  // energy add at t+4, write-back at t+5. The PN chips are registered here, beside the lanes.
  always_ff @(posedge lane_clk) begin
    lane_pn_i <= ln_pn_i;
    lane_pn_q <= ln_pn_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_step <= '0;
      read_step <= '0;
      coherent_step <= '0;
      energy_step <= '0;
      write_step <= '0;
    end else begin
      lane_step.valid <= ln_valid;
      lane_step.row <= ln_k;
      lane_step.last <= ln_last;
      lane_step.pilot_end <= ln_pilot_end;
      lane_step.sweep <= ln_sweep;
      lane_step.pilot <= ln_pilot;
      lane_step.last_pilot <= 6'(ln_pilot) + 6'd1 == cfg_pilots;
      read_step <= lane_step;
      coherent_step <= read_step;
      energy_step <= coherent_step;
      write_step <= energy_step;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_first <= 1'b0;
      lane_dump <= 1'b0;
      read_first <= 1'b0;
      read_dump <= 1'b0;
      coherent_first <= 1'b0;
      coherent_dump <= 1'b0;
      energy_dump <= 1'b0;
    end else begin
      lane_first <= ln_first;
      lane_dump <= ln_dump;
      read_first <= lane_first;
      read_dump <= lane_dump;
      coherent_first <= read_first;
      coherent_dump <= read_dump;
      energy_dump <= coherent_dump;
    end
  end

  // Accumulate and register file, one bank per lane
  srch_accumulate u_accumulate_0 (
    .clk     (lane_clk),
    .rd_data (rf_rd_data_0),
    .corr_i  (corr_i[0]),
    .corr_q  (corr_q[0]),
    .first   (coherent_first),
    .dump    (energy_dump),
    .wr_data (rf_wr_data_0)
  );

  srch_regfile_bank #(
    .LANE (0)
  ) u_bank_0 (
    .clk            (file_clk[0]),
    .rst_n          (rst_n),
    .rd_request     (lane_step.valid),
    .rd_request_row (lane_step.row),
    .rd_data        (rf_rd_data_0),
    .wr_request     (energy_step.valid),
    .wr_request_row (energy_step.row),
    .wr_data        (rf_wr_data_0)
  );

  srch_accumulate u_accumulate_1 (
    .clk     (lane_clk),
    .rd_data (rf_rd_data_1),
    .corr_i  (corr_i[1]),
    .corr_q  (corr_q[1]),
    .first   (coherent_first),
    .dump    (energy_dump),
    .wr_data (rf_wr_data_1)
  );

  srch_regfile_bank #(
    .LANE (1)
  ) u_bank_1 (
    .clk            (file_clk[1]),
    .rst_n          (rst_n),
    .rd_request     (lane_step.valid),
    .rd_request_row (lane_step.row),
    .rd_data        (rf_rd_data_1),
    .wr_request     (energy_step.valid),
    .wr_request_row (energy_step.row),
    .wr_data        (rf_wr_data_1)
  );

  srch_accumulate u_accumulate_2 (
    .clk     (lane_clk),
    .rd_data (rf_rd_data_2),
    .corr_i  (corr_i[2]),
    .corr_q  (corr_q[2]),
    .first   (coherent_first),
    .dump    (energy_dump),
    .wr_data (rf_wr_data_2)
  );

  srch_regfile_bank #(
    .LANE (2)
  ) u_bank_2 (
    .clk            (file_clk[2]),
    .rst_n          (rst_n),
    .rd_request     (lane_step.valid),
    .rd_request_row (lane_step.row),
    .rd_data        (rf_rd_data_2),
    .wr_request     (energy_step.valid),
    .wr_request_row (energy_step.row),
    .wr_data        (rf_wr_data_2)
  );

  srch_accumulate u_accumulate_3 (
    .clk     (lane_clk),
    .rd_data (rf_rd_data_3),
    .corr_i  (corr_i[3]),
    .corr_q  (corr_q[3]),
    .first   (coherent_first),
    .dump    (energy_dump),
    .wr_data (rf_wr_data_3)
  );

  srch_regfile_bank #(
    .LANE (3)
  ) u_bank_3 (
    .clk            (file_clk[3]),
    .rst_n          (rst_n),
    .rd_request     (lane_step.valid),
    .rd_request_row (lane_step.row),
    .rd_data        (rf_rd_data_3),
    .wr_request     (energy_step.valid),
    .wr_request_row (energy_step.row),
    .wr_data        (rf_wr_data_3)
  );

  // Peak sorter and result buffer
  srch_peak_sorter u_peak_sorter (
    .clk           (clk),
    .rst_n         (rst_n),
    .in_valid      (write_step.valid && write_step.last),
    .in_row        (write_step.row),
    .in_sweep      (write_step.sweep),
    .in_pilot      (write_step.pilot),
    .in_pilot_end  (write_step.pilot_end),
    .in_last_pilot (write_step.last_pilot),
    .in_energy     ({rf_wr_data_3[45:28], rf_wr_data_2[45:28], rf_wr_data_1[45:28], rf_wr_data_0[45:28]}),
    .wr_en         (result_wr_en),
    .wr_addr       (result_wr_addr),
    .wr_data       (result_wr_data),
    .wr_final      (result_wr_final)
  );

  // End the search with its last result write
  // The count, the readable bank and search busy all change at this edge, so that a status read
  // never sees one of them without the others.
  assign search_done = result_wr_en && result_wr_final;

  srch_result_buffer u_result_buffer (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .wr_en       (result_wr_en),
    .wr_addr     (result_wr_addr),
    .wr_data     (result_wr_data),
    .swap        (search_done),
    .read_bank   (read_bank),
    .rd_en       (res_rd_en),
    .rd_addr     (res_rd_addr),
    .rd_data     (res_rd_data),
    .rd_bank     (res_rd_bank)
  );

  // Search status
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      search_busy <= 1'b0;
    end else begin
      if (search_start) begin
        search_busy <= 1'b1;
      end else if (search_done) begin
        search_busy <= 1'b0;
      end
    end
  end

  // Check the schedule that the units rely on
  always @(posedge clk) begin
    if (rst_n) begin
      capture_during_search: assert (!(capture_wr_en && window_rd_en));
      start_while_busy: assert (!(search_start && (search_busy || capture_busy)));
      capture_start_while_busy: assert (!(capture_start && search_busy));
      lane_cycle_outside_search: assert (!ln_valid || (search_busy && sequencer_busy));
      sequencer_done_outside_search: assert (!sequencer_done || search_busy);
      if (search_done) begin
        sequencer_idle_at_end: assert (seq_idle && !ln_valid);
      end
    end
  end

endmodule
