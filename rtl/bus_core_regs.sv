// Core-domain registers

module bus_core_regs (
  input  logic           clk,
  input  logic           rst_n,

  // Access from the bridge
  input  logic           access_valid,
  input  logic [11:2]    access_addr,
  input  logic           access_write,
  input  logic [31:0]    access_wdata,
  output logic           access_done,
  output logic [31:0]    access_rdata,
  output logic           access_error,

  // Searcher control and status
  output logic           capture_start,
  output logic           search_start,
  input  logic           capture_busy,
  input  logic           capture_done,
  input  logic [31:0]    beat_count,
  input  logic           search_busy,
  input  logic           search_done,
  input  logic           read_bank,
  input  logic [31:0]    lane_cycles,
  input  logic           start_ok,
  output logic           search_active,
  output logic           capture_active,
  output logic           search_done_toggle,
  output logic           capture_done_toggle,
  output logic           config_error,

  // Search configuration
  output logic [7:0]     cfg_start_row,
  output logic [1:0]     cfg_coh_sel,
  output logic [6:0]     cfg_dumps,
  output logic [5:0]     cfg_sweeps,
  output logic [5:0]     cfg_pilots,
  output logic [32*15-1:0] cfg_nbr_phase,

  // Result read port
  output logic           res_rd_en,
  output logic [5:0]     res_rd_addr,
  input  logic [27:0]    res_rd_data,
  input  logic           res_rd_bank,

  // Finger configuration and status
  output logic [3:0]     cfg_enable,
  output logic [3:0]     cfg_track_enable,
  output logic [7:0]     cfg_filter_code,
  output logic [127:0]   cfg_start_beat,
  output logic [59:0]    cfg_pn_i,
  output logic [59:0]    cfg_pn_q,
  output logic [23:0]    cfg_walsh_data,
  output logic [23:0]    cfg_walsh_qp,
  output logic [23:0]    cfg_start_chip,
  output logic [3:0]     cfg_start_phase,
  output logic [3:0]     cfg_start_parity,
  output logic [63:0]    cfg_track_thresh,
  output logic [3:0]     cfg_arm,
  input  logic [3:0]     finger_running,
  input  logic [63:0]    finger_slip,

  // Combiner and indicator configuration
  output logic           comb_enable,
  output logic           comb_arm,
  output logic [4:0]     comb_shift,
  output logic [3:0]     ind_period,
  output logic [11:0]    ind_thresh
);

  localparam logic [31:0] IDENTITY = 32'h4D47_5331;

  // Word addresses
  localparam logic [9:0] WORD_ID          = 10'h000;
  localparam logic [9:0] WORD_CONTROL     = 10'h001;
  localparam logic [9:0] WORD_CORE_STATUS = 10'h002;
  localparam logic [9:0] WORD_BEAT_COUNT  = 10'h003;
  localparam logic [9:0] WORD_START_ROW   = 10'h004;
  localparam logic [9:0] WORD_COHERENT    = 10'h005;
  localparam logic [9:0] WORD_DUMPS       = 10'h006;
  localparam logic [9:0] WORD_SWEEPS      = 10'h007;
  localparam logic [9:0] WORD_PILOTS      = 10'h008;
  localparam logic [9:0] WORD_COMBINER    = 10'h009;
  localparam logic [9:0] WORD_INDICATOR   = 10'h00A;
  localparam logic [9:0] WORD_LANE_CYCLES = 10'h00B;
  localparam logic [9:0] WORD_ENTRIES     = 10'h00C;

  // Finger register offsets
  localparam logic [3:0] FINGER_CTRL       = 4'h0;
  localparam logic [3:0] FINGER_START_BEAT = 4'h1;
  localparam logic [3:0] FINGER_PN_I       = 4'h2;
  localparam logic [3:0] FINGER_PN_Q       = 4'h3;
  localparam logic [3:0] FINGER_CODE       = 4'h4;
  localparam logic [3:0] FINGER_TRACK      = 4'h5;
  localparam logic [3:0] FINGER_STATUS     = 4'h6;

  logic           capture_done_previous;
  logic [9:0]  word;
  logic        is_control;
  logic        is_neighbor;
  logic        is_finger;
  logic        is_result;
  logic        is_low;
  logic        mapped;
  logic        read_only;
  logic        search_config;
  logic [1:0]  finger;
  logic [3:0]  finger_offset;
  logic        control_error;
  logic        write_error;
  logic        write_accept;
  logic        write_commit;
  logic        start_ok_q;
  logic        search_accept;
  logic        search_refuse;
  logic        capture_accept;
  logic        result_read;
  logic [1:0]  result_pending;
  logic [31:0] read_data;
  logic [7:0]  search_count;

  logic [1:0]  finger_filter [4];
  logic [31:0] finger_start_beat [4];
  logic [14:0] finger_pn_i [4];
  logic [14:0] finger_pn_q [4];
  logic [5:0]  finger_walsh_data [4];
  logic [5:0]  finger_walsh_qp [4];
  logic [5:0]  finger_start_chip [4];
  logic [15:0] finger_track [4];
  logic [14:0] neighbor [32];

  // Decode the word address
  assign word = access_addr;
  assign is_low = (word[9:4] == 6'd0) & (word[3:0] <= WORD_ENTRIES[3:0]);
  assign is_control = word == WORD_CONTROL;
  assign is_neighbor = word[9:5] == 5'b00010;
  assign is_finger = (word[9:6] == 4'b0010) & (word[3:0] <= FINGER_STATUS);
  assign is_result = word[9:6] == 4'b0100;
  assign finger = word[5:4];
  assign finger_offset = word[3:0];
  assign mapped = is_low | is_neighbor | is_finger | is_result;

  // Classify the registers
  assign read_only = (word == WORD_ID)
                   | (word == WORD_CORE_STATUS)
                   | (word == WORD_BEAT_COUNT)
                   | (word == WORD_LANE_CYCLES)
                   | (word == WORD_ENTRIES)
                   | (is_finger & (finger_offset == FINGER_STATUS))
                   | is_result;
  assign search_config = ((word >= WORD_START_ROW) & (word <= WORD_PILOTS)) | is_neighbor;

  // Check the control word
  // The searcher raises busy a cycle after the start pulse, so the pulse itself counts as busy. The start check
  // is registered to keep it out of the bus path, which is safe because its settings came from earlier accesses.
  assign search_active = search_busy | search_start;
  assign capture_active = capture_busy | capture_start;
  assign control_error = (access_wdata[1:0] == 2'b11)
                       | (access_wdata[0] & !start_ok_q)
                       | (access_wdata[1] & search_active);

  // Check the write
  assign write_error = !mapped
                     | read_only
                     | (search_config & search_active)
                     | (is_control & control_error);
  assign write_accept = access_valid & access_write & !write_error;
  assign search_accept = write_accept & is_control & access_wdata[0];
  assign capture_accept = write_accept & is_control & access_wdata[1];
  assign search_refuse = access_valid & access_write & is_control & (access_wdata[1:0] == 2'b01) & !start_ok_q;

  // Pulse the starts and commit the write
  // Register writes land one cycle after the check, while the access registers still hold address and data.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_ok_q <= 1'b0;
      search_start <= 1'b0;
      capture_start <= 1'b0;
      write_commit <= 1'b0;
    end else begin
      start_ok_q <= start_ok;
      search_start <= search_accept;
      capture_start <= capture_accept;
      write_commit <= write_accept;
    end
  end

  // Track the sticky status
  // Each done event flips a toggle, so that a start accepted right after the event cannot hide
  // it from the fabric before the synchronizer has sampled it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      config_error <= 1'b0;
      search_done_toggle <= 1'b0;
      capture_done_toggle <= 1'b0;
      capture_done_previous <= 1'b0;
      search_count <= '0;
    end else begin
      if (search_refuse) begin
        config_error <= 1'b1;
      end else if (search_accept) begin
        config_error <= 1'b0;
      end
      if (search_done) begin
        search_done_toggle <= !search_done_toggle;
      end
      if (capture_done && !capture_done_previous) begin
        capture_done_toggle <= !capture_done_toggle;
      end
      capture_done_previous <= capture_done;
      if (search_done) begin
        search_count <= search_count + 8'd1;
      end
    end
  end

  // Write the search configuration
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_start_row <= '0;
      cfg_coh_sel <= '0;
      cfg_dumps <= '0;
      cfg_sweeps <= '0;
      cfg_pilots <= '0;
    end else if (write_commit) begin
      if (word == WORD_START_ROW) begin
        cfg_start_row <= access_wdata[7:0];
      end
      if (word == WORD_COHERENT) begin
        cfg_coh_sel <= access_wdata[1:0];
      end
      if (word == WORD_DUMPS) begin
        cfg_dumps <= access_wdata[6:0];
      end
      if (word == WORD_SWEEPS) begin
        cfg_sweeps <= access_wdata[5:0];
      end
      if (word == WORD_PILOTS) begin
        cfg_pilots <= access_wdata[5:0];
      end
    end
  end

  // Write the neighbor list
  always_ff @(posedge clk) begin
    for (int j = 0; j < 32; j++) begin
      if (!rst_n) begin
        neighbor[j] <= '0;
      end else if (write_commit && is_neighbor && (word[4:0] == 5'(j))) begin
        neighbor[j] <= access_wdata[14:0];
      end
    end
  end

  // Write the combiner and indicator controls
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      comb_enable <= 1'b0;
      comb_shift <= '0;
      comb_arm <= 1'b0;
      ind_period <= '0;
      ind_thresh <= '0;
    end else begin
      // Restart the combiner only when the enable rises, so that a new shift does not re-sync it
      comb_arm <= write_commit & (word == WORD_COMBINER) & access_wdata[0] & ~comb_enable;
      if (write_commit && (word == WORD_COMBINER)) begin
        comb_enable <= access_wdata[0];
        comb_shift <= access_wdata[12:8];
      end
      if (write_commit && (word == WORD_INDICATOR)) begin
        ind_period <= access_wdata[3:0];
        ind_thresh <= access_wdata[27:16];
      end
    end
  end

  // Write the finger registers
  always_ff @(posedge clk) begin
    for (int f = 0; f < 4; f++) begin
      if (!rst_n) begin
        cfg_enable[f] <= 1'b0;
        cfg_track_enable[f] <= 1'b0;
        finger_filter[f] <= '0;
        finger_start_beat[f] <= '0;
        finger_pn_i[f] <= '0;
        finger_pn_q[f] <= '0;
        finger_walsh_data[f] <= '0;
        finger_walsh_qp[f] <= '0;
        finger_start_chip[f] <= '0;
        cfg_start_phase[f] <= 1'b0;
        cfg_start_parity[f] <= 1'b0;
        finger_track[f] <= '0;
        cfg_arm[f] <= 1'b0;
      end else begin
        cfg_arm[f] <= write_commit & is_finger & (finger == 2'(f)) & (finger_offset == FINGER_CTRL) & access_wdata[0];
        if (write_commit && is_finger && (finger == 2'(f))) begin
          if (finger_offset == FINGER_CTRL) begin
            cfg_enable[f] <= access_wdata[0];
            cfg_track_enable[f] <= access_wdata[1];
            finger_filter[f] <= access_wdata[5:4];
          end
          if (finger_offset == FINGER_START_BEAT) begin
            finger_start_beat[f] <= access_wdata;
          end
          if (finger_offset == FINGER_PN_I) begin
            finger_pn_i[f] <= access_wdata[14:0];
          end
          if (finger_offset == FINGER_PN_Q) begin
            finger_pn_q[f] <= access_wdata[14:0];
          end
          if (finger_offset == FINGER_CODE) begin
            finger_walsh_data[f] <= access_wdata[5:0];
            finger_walsh_qp[f] <= access_wdata[13:8];
            finger_start_chip[f] <= access_wdata[21:16];
            cfg_start_phase[f] <= access_wdata[24];
            cfg_start_parity[f] <= access_wdata[28];
          end
          if (finger_offset == FINGER_TRACK) begin
            finger_track[f] <= access_wdata[15:0];
          end
        end
      end
    end
  end

  // Flatten the configuration buses
  always_comb begin
    for (int j = 0; j < 32; j++) begin
      cfg_nbr_phase[15*j +: 15] = neighbor[j];
    end
    for (int f = 0; f < 4; f++) begin
      cfg_filter_code[2*f +: 2] = finger_filter[f];
      cfg_start_beat[32*f +: 32] = finger_start_beat[f];
      cfg_pn_i[15*f +: 15] = finger_pn_i[f];
      cfg_pn_q[15*f +: 15] = finger_pn_q[f];
      cfg_walsh_data[6*f +: 6] = finger_walsh_data[f];
      cfg_walsh_qp[6*f +: 6] = finger_walsh_qp[f];
      cfg_start_chip[6*f +: 6] = finger_start_chip[f];
      cfg_track_thresh[16*f +: 16] = finger_track[f];
    end
  end

  // Select the read data
  always_comb begin
    read_data = '0;
    if (is_low) begin
      case (word[3:0])
        WORD_ID[3:0]:          read_data = IDENTITY;
        WORD_CORE_STATUS[3:0]: read_data = {16'd0, search_count, 3'd0, read_bank, config_error, capture_done, capture_busy, search_busy};
        WORD_BEAT_COUNT[3:0]:  read_data = beat_count;
        WORD_START_ROW[3:0]:   read_data = {24'd0, cfg_start_row};
        WORD_COHERENT[3:0]:    read_data = {30'd0, cfg_coh_sel};
        WORD_DUMPS[3:0]:       read_data = {25'd0, cfg_dumps};
        WORD_SWEEPS[3:0]:      read_data = {26'd0, cfg_sweeps};
        WORD_PILOTS[3:0]:      read_data = {26'd0, cfg_pilots};
        WORD_COMBINER[3:0]:    read_data = {19'd0, comb_shift, 7'd0, comb_enable};
        WORD_INDICATOR[3:0]:   read_data = {4'd0, ind_thresh, 12'd0, ind_period};
        WORD_LANE_CYCLES[3:0]: read_data = lane_cycles;
        WORD_ENTRIES[3:0]:     read_data = 32'(srch_pkg::ENTRIES);
        default:               read_data = '0;
      endcase
    end else if (is_neighbor) begin
      read_data = {17'd0, neighbor[word[4:0]]};
    end else if (is_finger) begin
      case (finger_offset)
        FINGER_CTRL:       read_data = {26'd0, finger_filter[finger], 2'd0, cfg_track_enable[finger], cfg_enable[finger]};
        FINGER_START_BEAT: read_data = finger_start_beat[finger];
        FINGER_PN_I:       read_data = {17'd0, finger_pn_i[finger]};
        FINGER_PN_Q:       read_data = {17'd0, finger_pn_q[finger]};
        FINGER_CODE:       read_data = {3'd0, cfg_start_parity[finger], 3'd0, cfg_start_phase[finger],
                                        2'd0, finger_start_chip[finger], 2'd0, finger_walsh_qp[finger],
                                        2'd0, finger_walsh_data[finger]};
        FINGER_TRACK:      read_data = {16'd0, finger_track[finger]};
        FINGER_STATUS:     read_data = {finger_slip[16*finger +: 16], 15'd0, finger_running[finger]};
        default:           read_data = '0;
      endcase
    end
  end

  // Read the result banks
  // The word returns two cycles after the enable, together with the bank it came from.
  assign result_read = access_valid & !access_write & is_result;
  assign res_rd_en = result_read;
  assign res_rd_addr = word[5:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_pending <= '0;
    end else begin
      result_pending <= {result_pending[0], result_read};
    end
  end

  // Answer the bridge
  assign access_done = (access_valid & !result_read) | result_pending[1];
  assign access_error = access_valid & !result_read & (access_write ? write_error : !mapped);
  assign access_rdata = result_pending[1] ? {3'd0, res_rd_bank, res_rd_data} : read_data;

endmodule
