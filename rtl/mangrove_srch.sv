// Mangrove-SRCH top level

module mangrove_srch (
  input  logic        core_clk,
  input  logic        fabric_clk,
  input  logic        core_rst_n,
  input  logic        fabric_rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out,

  // West samples
  input  logic        west_valid,
  input  logic [15:0] west_data,

  // East symbols and indicators
  output logic        east_sym_valid,
  output logic [5:0]  east_sym,
  output logic        east_ind_valid,
  output logic        east_ind,

  // AHB-Lite slave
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
  output logic        ahb_irq
);

  // Core domain resets
  logic          core_rst_n_sync;
  logic          fabric_rst_n_q;
  logic          fabric_rst_n_core;

  // West input
  logic          beat;
  logic [15:0]   beat_data;

  // Searcher
  logic          capture_start;
  logic          search_start;
  logic          capture_busy;
  logic          capture_done;
  logic [31:0]   beat_count;
  logic          search_busy;
  logic          search_done;
  logic          read_bank;
  logic [31:0]   lane_cycles;
  logic          res_rd_en;
  logic [5:0]    res_rd_addr;
  logic [27:0]   res_rd_data;
  logic          res_rd_bank;
  logic [7:0]    cfg_start_row;
  logic [1:0]    cfg_coh_sel;
  logic [6:0]    cfg_dumps;
  logic [5:0]    cfg_sweeps;
  logic [5:0]    cfg_pilots;
  logic [32*15-1:0] cfg_nbr_phase;
  logic          start_ok;
  logic          search_active;
  logic          capture_active;
  logic          search_done_toggle;
  logic          capture_done_toggle;
  logic          capture_toggle_fabric;
  logic          config_error;

  // Fingers and combiner
  logic [3:0]    cfg_enable;
  logic [3:0]    cfg_track_enable;
  logic [7:0]    cfg_filter_code;
  logic [127:0]  cfg_start_beat;
  logic [59:0]   cfg_pn_i;
  logic [59:0]   cfg_pn_q;
  logic [23:0]   cfg_walsh_data;
  logic [23:0]   cfg_walsh_qp;
  logic [23:0]   cfg_start_chip;
  logic [3:0]    cfg_start_phase;
  logic [3:0]    cfg_start_parity;
  logic [63:0]   cfg_track_thresh;
  logic [3:0]    cfg_arm;
  logic          comb_enable;
  logic          comb_arm;
  logic [4:0]    comb_shift;
  logic [3:0]    ind_period;
  logic [11:0]   ind_thresh;
  logic [3:0]    finger_running;
  logic [63:0]   finger_slip;

  // Core side of the bridge
  logic          bridge_req_core;
  logic          access_valid;
  logic [11:2]   access_addr;
  logic          access_write;
  logic [31:0]   access_wdata;
  logic          access_done;
  logic [31:0]   access_rdata;
  logic          access_error;

  // Crossing signals
  logic          bridge_req;
  logic [11:2]   bridge_addr;
  logic          bridge_write;
  logic [31:0]   bridge_wdata;
  logic          bridge_ack;
  logic [31:0]   bridge_rdata;
  logic          bridge_error;

  // Fabric side
  logic          bridge_ack_fabric;
  logic          core_rst_n_fabric;
  logic          core_in_reset;
  logic          search_busy_fabric;
  logic          search_done_fabric;
  logic          capture_done_fabric;
  logic          config_error_fabric;
  logic          local_write;
  logic [1:0]    local_index;
  logic [1:0]    local_wdata;
  logic [31:0]   local_rdata;
  logic          remote_request;
  logic [11:2]   remote_addr;
  logic          remote_write;
  logic [31:0]   remote_wdata;
  logic          remote_done;
  logic          remote_error;
  logic [31:0]   remote_rdata;

  // Scan chains are stitched after placement
  assign scan_out = '0;

  // Synchronize the core reset
  mgv_reset_sync u_core_reset_sync (
    .clk            (core_clk),
    .rst_n_async_in (core_rst_n),
    .test_mode      (test_mode),
    .rst_n_out      (core_rst_n_sync)
  );

  // Register the fabric reset in its own domain
  // The port carries a bus input delay of half the fabric period, which leaves nothing of the
  // crossing's bound for the wire into the core synchronizer, so the crossing starts at a flop.
  always_ff @(posedge fabric_clk) begin
    fabric_rst_n_q <= fabric_rst_n;
  end

  // Bring the fabric reset into the core domain
  mgv_reset_sync u_fabric_reset_sync (
    .clk            (core_clk),
    .rst_n_async_in (fabric_rst_n_q),
    .test_mode      (test_mode),
    .rst_n_out      (fabric_rst_n_core)
  );

  // Register the west samples
  mgv_west_input u_west_in (
    .clk        (core_clk),
    .rst_n      (core_rst_n_sync),
    .west_valid (west_valid),
    .west_data  (west_data),
    .beat       (beat),
    .beat_data  (beat_data)
  );

  // Searcher
  srch_core u_core (
    .clk           (core_clk),
    .rst_n         (core_rst_n_sync),
    .test_enable   (scan_en),
    .beat          (beat),
    .beat_data     (beat_data),
    .capture_start (capture_start),
    .search_start  (search_start),
    .cfg_start_row (cfg_start_row),
    .cfg_coh_sel   (cfg_coh_sel),
    .cfg_dumps     (cfg_dumps),
    .cfg_sweeps    (cfg_sweeps),
    .cfg_pilots    (cfg_pilots),
    .cfg_nbr_phase (cfg_nbr_phase),
    .capture_busy  (capture_busy),
    .capture_done  (capture_done),
    .beat_count    (beat_count),
    .search_busy   (search_busy),
    .search_done   (search_done),
    .read_bank     (read_bank),
    .res_rd_en     (res_rd_en),
    .res_rd_addr   (res_rd_addr),
    .res_rd_data   (res_rd_data),
    .res_rd_bank   (res_rd_bank),
    .lane_cycles   (lane_cycles)
  );

  // Check search settings before a start
  srch_start_check u_start_check (
    .cfg_start_row (cfg_start_row),
    .cfg_coh_sel   (cfg_coh_sel),
    .cfg_dumps     (cfg_dumps),
    .cfg_sweeps    (cfg_sweeps),
    .cfg_pilots    (cfg_pilots),
    .capture_done  (capture_done),
    .capture_busy  (capture_active),
    .search_busy   (search_active),
    .ok            (start_ok)
  );

  // Fingers and combiner
  fngr_top u_fingers (
    .clk              (core_clk),
    .rst_n            (core_rst_n_sync),
    .test_enable      (scan_en),
    .beat             (beat),
    .beat_data        (beat_data),
    .beat_count       (beat_count),
    .cfg_enable       (cfg_enable),
    .cfg_track_enable (cfg_track_enable),
    .cfg_filter_code  (cfg_filter_code),
    .cfg_start_beat   (cfg_start_beat),
    .cfg_pn_i         (cfg_pn_i),
    .cfg_pn_q         (cfg_pn_q),
    .cfg_walsh_data   (cfg_walsh_data),
    .cfg_walsh_qp     (cfg_walsh_qp),
    .cfg_start_chip   (cfg_start_chip),
    .cfg_start_phase  (cfg_start_phase),
    .cfg_start_parity (cfg_start_parity),
    .cfg_track_thresh (cfg_track_thresh),
    .cfg_arm          (cfg_arm),
    .comb_enable      (comb_enable),
    .comb_arm         (comb_arm),
    .comb_shift       (comb_shift),
    .ind_period       (ind_period),
    .ind_thresh       (ind_thresh),
    .east_sym_valid   (east_sym_valid),
    .east_sym         (east_sym),
    .east_ind_valid   (east_ind_valid),
    .east_ind         (east_ind),
    .finger_running   (finger_running),
    .finger_slip      (finger_slip)
  );

  // Core-domain registers
  bus_core_regs u_core_regs (
    .clk               (core_clk),
    .rst_n             (core_rst_n_sync),
    .access_valid      (access_valid),
    .access_addr       (access_addr),
    .access_write      (access_write),
    .access_wdata      (access_wdata),
    .access_done       (access_done),
    .access_rdata      (access_rdata),
    .access_error      (access_error),
    .capture_start     (capture_start),
    .search_start      (search_start),
    .capture_busy      (capture_busy),
    .capture_done      (capture_done),
    .beat_count        (beat_count),
    .search_busy       (search_busy),
    .search_done       (search_done),
    .read_bank         (read_bank),
    .lane_cycles       (lane_cycles),
    .start_ok          (start_ok),
    .search_active     (search_active),
    .capture_active    (capture_active),
    .search_done_toggle  (search_done_toggle),
    .capture_done_toggle (capture_done_toggle),
    .config_error      (config_error),
    .cfg_start_row     (cfg_start_row),
    .cfg_coh_sel       (cfg_coh_sel),
    .cfg_dumps         (cfg_dumps),
    .cfg_sweeps        (cfg_sweeps),
    .cfg_pilots        (cfg_pilots),
    .cfg_nbr_phase     (cfg_nbr_phase),
    .res_rd_en         (res_rd_en),
    .res_rd_addr       (res_rd_addr),
    .res_rd_data       (res_rd_data),
    .res_rd_bank       (res_rd_bank),
    .cfg_enable        (cfg_enable),
    .cfg_track_enable  (cfg_track_enable),
    .cfg_filter_code   (cfg_filter_code),
    .cfg_start_beat    (cfg_start_beat),
    .cfg_pn_i          (cfg_pn_i),
    .cfg_pn_q          (cfg_pn_q),
    .cfg_walsh_data    (cfg_walsh_data),
    .cfg_walsh_qp      (cfg_walsh_qp),
    .cfg_start_chip    (cfg_start_chip),
    .cfg_start_phase   (cfg_start_phase),
    .cfg_start_parity  (cfg_start_parity),
    .cfg_track_thresh  (cfg_track_thresh),
    .cfg_arm           (cfg_arm),
    .finger_running    (finger_running),
    .finger_slip       (finger_slip),
    .comb_enable       (comb_enable),
    .comb_arm          (comb_arm),
    .comb_shift        (comb_shift),
    .ind_period        (ind_period),
    .ind_thresh        (ind_thresh)
  );

  // Bridge, core side
  mgv_sync u_request_sync (
    .clk   (core_clk),
    .rst_n (1'b1),
    .d     (bridge_req),
    .q     (bridge_req_core)
  );

  bus_bridge_core u_bridge_core (
    .clk          (core_clk),
    .rst_n        (core_rst_n_sync),
    .fabric_rst_n (fabric_rst_n_core),
    .bridge_req   (bridge_req_core),
    .bridge_addr  (bridge_addr),
    .bridge_write (bridge_write),
    .bridge_wdata (bridge_wdata),
    .bridge_ack   (bridge_ack),
    .bridge_rdata (bridge_rdata),
    .bridge_error (bridge_error),
    .access_valid (access_valid),
    .access_addr  (access_addr),
    .access_write (access_write),
    .access_wdata (access_wdata),
    .access_done  (access_done),
    .access_rdata (access_rdata),
    .access_error (access_error)
  );

  // Synchronize the core state into the fabric domain
  // These stages take no reset, so they hold the true levels when the fabric leaves reset.
  mgv_sync u_acknowledge_sync (
    .clk   (fabric_clk),
    .rst_n (1'b1),
    .d     (bridge_ack),
    .q     (bridge_ack_fabric)
  );

  mgv_sync u_core_reset_status_sync (
    .clk   (fabric_clk),
    .rst_n (1'b1),
    .d     (core_rst_n_sync),
    .q     (core_rst_n_fabric)
  );

  mgv_sync #(
    .WIDTH (5)
  ) u_status_sync (
    .clk   (fabric_clk),
    .rst_n (1'b1),
    .d     ({capture_done_toggle, config_error, capture_done, search_done_toggle, search_busy}),
    .q     ({capture_toggle_fabric, config_error_fabric, capture_done_fabric, search_done_fabric, search_busy_fabric})
  );

  assign core_in_reset = !core_rst_n_fabric;

  // Bridge, fabric side
  bus_bridge_fabric u_bridge_fabric (
    .clk           (fabric_clk),
    .rst_n         (fabric_rst_n),
    .request       (remote_request),
    .addr          (remote_addr),
    .write         (remote_write),
    .wdata         (remote_wdata),
    .done          (remote_done),
    .error         (remote_error),
    .rdata         (remote_rdata),
    .core_in_reset (core_in_reset),
    .bridge_ack    (bridge_ack_fabric),
    .bridge_req    (bridge_req),
    .bridge_addr   (bridge_addr),
    .bridge_write  (bridge_write),
    .bridge_wdata  (bridge_wdata),
    .bridge_rdata  (bridge_rdata),
    .bridge_error  (bridge_error)
  );

  // AHB-Lite slave
  bus_ahb_slave u_ahb (
    .clk            (fabric_clk),
    .rst_n          (fabric_rst_n),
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
    .local_write    (local_write),
    .local_index    (local_index),
    .local_wdata    (local_wdata),
    .local_rdata    (local_rdata),
    .remote_request (remote_request),
    .remote_addr    (remote_addr),
    .remote_write   (remote_write),
    .remote_wdata   (remote_wdata),
    .remote_done    (remote_done),
    .remote_error   (remote_error),
    .remote_rdata   (remote_rdata)
  );

  // Fabric status and interrupt
  bus_fabric_status u_fabric_status (
    .clk               (fabric_clk),
    .rst_n             (fabric_rst_n),
    .search_busy       (search_busy_fabric),
    .search_done_toggle  (search_done_fabric),
    .capture_done_toggle (capture_toggle_fabric),
    .capture_done      (capture_done_fabric),
    .config_error      (config_error_fabric),
    .core_in_reset     (core_in_reset),
    .write             (local_write),
    .index             (local_index),
    .wdata             (local_wdata),
    .rdata             (local_rdata),
    .irq               (ahb_irq)
  );

endmodule
