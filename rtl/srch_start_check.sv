// Search start check

module srch_start_check
  import srch_pkg::*;
(
  input  logic [7:0] cfg_start_row,
  input  logic [1:0] cfg_coh_sel,
  input  logic [6:0] cfg_dumps,
  input  logic [5:0] cfg_sweeps,
  input  logic [5:0] cfg_pilots,
  input  logic       capture_done,
  input  logic       capture_busy,
  input  logic       search_busy,
  output logic       ok
);

  localparam int SPAN_SWEEPS = MAX_SPAN_HALF_CHIPS / ENTRIES;
  localparam int SWEEP_LIMIT = SPAN_SWEEPS < MAX_SWEEPS ? SPAN_SWEEPS : MAX_SWEEPS;

  logic        dumps_ok;
  logic        sweeps_ok;
  logic        pilots_ok;
  logic        rows_ok;
  logic        state_ok;
  logic [5:0]  final_sweep;
  logic [12:0] final_sweep_row;
  logic [12:0] sweep_rows;
  logic [12:0] last_row;

  // Check the ranges
  assign dumps_ok = cfg_dumps != 7'd0 && cfg_dumps <= 7'(MAX_DUMPS);
  assign sweeps_ok = cfg_sweeps != 6'd0 && cfg_sweeps <= 6'(SWEEP_LIMIT);
  assign pilots_ok = cfg_pilots != 6'd0 && cfg_pilots <= 6'(MAX_PILOTS);

  // Find the last row that the final sweep reads
  // A zero sweep count wraps here, but it is refused by the range check.
  assign final_sweep = cfg_sweeps - 6'd1;
  assign final_sweep_row = (13'(final_sweep) * 13'(WINDOW_CHIPS)) >> 4;
  assign sweep_rows = 13'(cfg_dumps) << (3'(cfg_coh_sel) + 3'd2);
  assign last_row = 13'(cfg_start_row) + final_sweep_row + sweep_rows + 13'(WINDOW_ROWS - 2);
  assign rows_ok = last_row < 13'(BUFFER_ROWS);

  // Check the capture and search state
  assign state_ok = capture_done && !capture_busy && !search_busy;

  assign ok = dumps_ok && sweeps_ok && pilots_ok && rows_ok && state_ok;

endmodule
