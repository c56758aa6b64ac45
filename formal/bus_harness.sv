// Clocks, resets and mode for the bus proofs

module bus_harness;

  (* gclk *) wire step;
  (* anyseq *) wire toggle_core;
  (* anyseq *) wire toggle_fabric;
  (* anyseq *) wire core_rst_n;
  (* anyseq *) wire fabric_rst_n;

  reg       core_clk;
  reg       fabric_clk;
  reg       fabric_started;
  reg [1:0] core_rises;
  reg [3:0] core_reset_rises;
  reg [2:0] fabric_reset_rises;
  reg       core_rst_n_q;
  reg       fabric_rst_n_q;

  wire core_rise = toggle_core && !core_clk;
  wire fabric_rise = toggle_fabric && !fabric_clk;

  // Move one clock at a time, in any order
  always @(posedge step) begin
    if (toggle_core)
      core_clk <= !core_clk;
    if (toggle_fabric)
      fabric_clk <= !fabric_clk;
    if (fabric_rise)
      fabric_started <= 1'b1;
  end

  // Count core edges within each fabric cycle, and the edges of each reset pulse
  always @(posedge step) begin
    if (fabric_rise)
      core_rises <= 2'd0;
    else if (core_rise)
      core_rises <= core_rises + 2'd1;
    if (core_rst_n)
      core_reset_rises <= 4'd0;
    else if (core_rise && core_reset_rises != 4'd15)
      core_reset_rises <= core_reset_rises + 4'd1;
    if (fabric_rst_n)
      fabric_reset_rises <= 3'd0;
    else if (fabric_rise && fabric_reset_rises != 3'd7)
      fabric_reset_rises <= fabric_reset_rises + 3'd1;
    core_rst_n_q <= core_rst_n;
    fabric_rst_n_q <= fabric_rst_n;
  end

  // Hold to the specified clocks, 0.888 ns and 2.5 ns, so that each fabric cycle holds two or three
  // core edges. Both resets start asserted, and each lasts its minimum length once asserted.
  always @* begin
    assume (!(toggle_core && toggle_fabric));
    if (core_rise)
      assume (core_rises < 2'd3);
    if (fabric_rise && fabric_started)
      assume (core_rises >= 2'd2);
    if ($initstate)
      assume (!core_rst_n && !fabric_rst_n);
    if (core_rst_n && !core_rst_n_q)
      assume (core_reset_rises >= 4'd10);
    if (fabric_rst_n && !fabric_rst_n_q)
      assume (fabric_reset_rises >= 3'd6);
  end

  // Run both copies in mode func, with every other input free
  wire to_clk;
  wire to_rst_n;
  wire to_access_valid;
  wire [9:0] to_access_addr;
  wire to_access_write;
  wire [31:0] to_access_wdata;
  wire to_capture_busy;
  wire to_capture_done;
  wire [31:0] to_beat_count;
  wire to_search_busy;
  wire to_search_done;
  wire to_read_bank;
  wire [31:0] to_lane_cycles;
  wire to_start_ok;
  wire [27:0] to_res_rd_data;
  wire to_res_rd_bank;
  wire [3:0] to_finger_running;
  wire [63:0] to_finger_slip;
  wire from_access_done;
  wire [31:0] from_access_rdata;
  wire from_access_error;
  wire from_capture_start;
  wire from_search_start;
  wire from_search_active;
  wire from_capture_active;
  wire from_search_done_toggle;
  wire from_capture_done_toggle;
  wire from_config_error;
  wire [7:0] from_cfg_start_row;
  wire [1:0] from_cfg_coh_sel;
  wire [6:0] from_cfg_dumps;
  wire [5:0] from_cfg_sweeps;
  wire [5:0] from_cfg_pilots;
  wire [479:0] from_cfg_nbr_phase;
  wire from_res_rd_en;
  wire [5:0] from_res_rd_addr;
  wire [3:0] from_cfg_enable;
  wire [3:0] from_cfg_track_enable;
  wire [7:0] from_cfg_filter_code;
  wire [127:0] from_cfg_start_beat;
  wire [59:0] from_cfg_pn_i;
  wire [59:0] from_cfg_pn_q;
  wire [23:0] from_cfg_walsh_data;
  wire [23:0] from_cfg_walsh_qp;
  wire [23:0] from_cfg_start_chip;
  wire [3:0] from_cfg_start_phase;
  wire [3:0] from_cfg_start_parity;
  wire [63:0] from_cfg_track_thresh;
  wire [3:0] from_cfg_arm;
  wire from_comb_enable;
  wire from_comb_arm;
  wire [4:0] from_comb_shift;
  wire [3:0] from_ind_period;
  wire [11:0] from_ind_thresh;

  miter u_miter (
    .in_core_clk     (core_clk),
    .in_fabric_clk   (fabric_clk),
    .in_core_rst_n   (core_rst_n),
    .in_fabric_rst_n (fabric_rst_n),
    .in_test_mode    (1'b0),
    .in_scan_en      (1'b0),
    .\gold_u_core_regs.clk (to_clk),
    .\gold_u_core_regs.rst_n (to_rst_n),
    .\gold_u_core_regs.access_valid (to_access_valid),
    .\gold_u_core_regs.access_addr (to_access_addr),
    .\gold_u_core_regs.access_write (to_access_write),
    .\gold_u_core_regs.access_wdata (to_access_wdata),
    .\gold_u_core_regs.capture_busy (to_capture_busy),
    .\gold_u_core_regs.capture_done (to_capture_done),
    .\gold_u_core_regs.beat_count (to_beat_count),
    .\gold_u_core_regs.search_busy (to_search_busy),
    .\gold_u_core_regs.search_done (to_search_done),
    .\gold_u_core_regs.read_bank (to_read_bank),
    .\gold_u_core_regs.lane_cycles (to_lane_cycles),
    .\gold_u_core_regs.start_ok (to_start_ok),
    .\gold_u_core_regs.res_rd_data (to_res_rd_data),
    .\gold_u_core_regs.res_rd_bank (to_res_rd_bank),
    .\gold_u_core_regs.finger_running (to_finger_running),
    .\gold_u_core_regs.finger_slip (to_finger_slip),
    .\in_u_core_regs.access_done (from_access_done),
    .\in_u_core_regs.access_rdata (from_access_rdata),
    .\in_u_core_regs.access_error (from_access_error),
    .\in_u_core_regs.capture_start (from_capture_start),
    .\in_u_core_regs.search_start (from_search_start),
    .\in_u_core_regs.search_active (from_search_active),
    .\in_u_core_regs.capture_active (from_capture_active),
    .\in_u_core_regs.search_done_toggle (from_search_done_toggle),
    .\in_u_core_regs.capture_done_toggle (from_capture_done_toggle),
    .\in_u_core_regs.config_error (from_config_error),
    .\in_u_core_regs.cfg_start_row (from_cfg_start_row),
    .\in_u_core_regs.cfg_coh_sel (from_cfg_coh_sel),
    .\in_u_core_regs.cfg_dumps (from_cfg_dumps),
    .\in_u_core_regs.cfg_sweeps (from_cfg_sweeps),
    .\in_u_core_regs.cfg_pilots (from_cfg_pilots),
    .\in_u_core_regs.cfg_nbr_phase (from_cfg_nbr_phase),
    .\in_u_core_regs.res_rd_en (from_res_rd_en),
    .\in_u_core_regs.res_rd_addr (from_res_rd_addr),
    .\in_u_core_regs.cfg_enable (from_cfg_enable),
    .\in_u_core_regs.cfg_track_enable (from_cfg_track_enable),
    .\in_u_core_regs.cfg_filter_code (from_cfg_filter_code),
    .\in_u_core_regs.cfg_start_beat (from_cfg_start_beat),
    .\in_u_core_regs.cfg_pn_i (from_cfg_pn_i),
    .\in_u_core_regs.cfg_pn_q (from_cfg_pn_q),
    .\in_u_core_regs.cfg_walsh_data (from_cfg_walsh_data),
    .\in_u_core_regs.cfg_walsh_qp (from_cfg_walsh_qp),
    .\in_u_core_regs.cfg_start_chip (from_cfg_start_chip),
    .\in_u_core_regs.cfg_start_phase (from_cfg_start_phase),
    .\in_u_core_regs.cfg_start_parity (from_cfg_start_parity),
    .\in_u_core_regs.cfg_track_thresh (from_cfg_track_thresh),
    .\in_u_core_regs.cfg_arm (from_cfg_arm),
    .\in_u_core_regs.comb_enable (from_comb_enable),
    .\in_u_core_regs.comb_arm (from_comb_arm),
    .\in_u_core_regs.comb_shift (from_comb_shift),
    .\in_u_core_regs.ind_period (from_ind_period),
    .\in_u_core_regs.ind_thresh (from_ind_thresh)
  );

  // One set of core registers answers both copies. This holds for two sets as well, because the miter
  // also requires both copies to present the registers with the same accesses in every cycle.
  bus_core_regs u_core_regs (
    .clk                 (to_clk),
    .rst_n               (to_rst_n),
    .access_valid        (to_access_valid),
    .access_addr         (to_access_addr),
    .access_write        (to_access_write),
    .access_wdata        (to_access_wdata),
    .capture_busy        (to_capture_busy),
    .capture_done        (to_capture_done),
    .beat_count          (to_beat_count),
    .search_busy         (to_search_busy),
    .search_done         (to_search_done),
    .read_bank           (to_read_bank),
    .lane_cycles         (to_lane_cycles),
    .start_ok            (to_start_ok),
    .res_rd_data         (to_res_rd_data),
    .res_rd_bank         (to_res_rd_bank),
    .finger_running      (to_finger_running),
    .finger_slip         (to_finger_slip),
    .access_done         (from_access_done),
    .access_rdata        (from_access_rdata),
    .access_error        (from_access_error),
    .capture_start       (from_capture_start),
    .search_start        (from_search_start),
    .search_active       (from_search_active),
    .capture_active      (from_capture_active),
    .search_done_toggle  (from_search_done_toggle),
    .capture_done_toggle (from_capture_done_toggle),
    .config_error        (from_config_error),
    .cfg_start_row       (from_cfg_start_row),
    .cfg_coh_sel         (from_cfg_coh_sel),
    .cfg_dumps           (from_cfg_dumps),
    .cfg_sweeps          (from_cfg_sweeps),
    .cfg_pilots          (from_cfg_pilots),
    .cfg_nbr_phase       (from_cfg_nbr_phase),
    .res_rd_en           (from_res_rd_en),
    .res_rd_addr         (from_res_rd_addr),
    .cfg_enable          (from_cfg_enable),
    .cfg_track_enable    (from_cfg_track_enable),
    .cfg_filter_code     (from_cfg_filter_code),
    .cfg_start_beat      (from_cfg_start_beat),
    .cfg_pn_i            (from_cfg_pn_i),
    .cfg_pn_q            (from_cfg_pn_q),
    .cfg_walsh_data      (from_cfg_walsh_data),
    .cfg_walsh_qp        (from_cfg_walsh_qp),
    .cfg_start_chip      (from_cfg_start_chip),
    .cfg_start_phase     (from_cfg_start_phase),
    .cfg_start_parity    (from_cfg_start_parity),
    .cfg_track_thresh    (from_cfg_track_thresh),
    .cfg_arm             (from_cfg_arm),
    .comb_enable         (from_comb_enable),
    .comb_arm            (from_comb_arm),
    .comb_shift          (from_comb_shift),
    .ind_period          (from_ind_period),
    .ind_thresh          (from_ind_thresh)
  );

endmodule
