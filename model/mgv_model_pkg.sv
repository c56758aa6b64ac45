// Mangrove-SRCH reference model

package mgv_model_pkg;

  localparam int ENTRIES = 24;
  localparam int WINDOW_CHIPS = ENTRIES / 2;
  localparam int WINDOW_ROWS = (16 + ENTRIES / 2 + 15) / 16;
  localparam int BUFFER_CHIPS = 4096;
  localparam int PN_PERIOD = 32768;
  localparam int PLAIN_PERIOD = PN_PERIOD - 1;
  localparam int COHERENT_LIMIT = 8191;
  localparam int ENERGY_LIMIT = 262143;
  localparam int TRACK_LIMIT = 131071;

  // Short PN tables, filled on first use. They sit in a class because Verilator
  // would otherwise inline the table build into every caller of pn_chip.
  class pn_table;
    static bit ready = 1'b0;
    static bit sequence_bits [2][PN_PERIOD];
    static int position [2][PN_PERIOD];

    static function void build();
      bit plain [PLAIN_PERIOD + 14];
      bit run_found;
      int run_one;
      int state;

      for (int code = 0; code < 2; code++) begin
        // run the plain recurrence from the all-ones state
        for (int n = 0; n < 15; n++)
          plain[n] = 1'b1;
        for (int n = 15; n < PLAIN_PERIOD + 14; n++) begin
          if (code == 0)
            plain[n] = plain[n-15] ^ plain[n-10] ^ plain[n-8] ^ plain[n-7] ^ plain[n-6] ^ plain[n-2];
          else
            plain[n] = plain[n-15] ^ plain[n-12] ^ plain[n-11] ^ plain[n-10] ^ plain[n-9] ^ plain[n-5] ^ plain[n-4] ^ plain[n-3];
        end

        // find the one that precedes the run of 14 zeros
        run_one = -1;
        for (int n = 0; n < PLAIN_PERIOD; n++) begin
          run_found = plain[n];
          for (int i = 1; i < 15; i++)
            if (plain[n+i])
              run_found = 1'b0;
          if (run_found)
            run_one = n;
        end
        if (run_one < 0)
          $fatal(1, "mgv_model_pkg: no run of 14 zeros in PN sequence %0d", code);

        // start at the one after the run and insert the extra zero at the end
        for (int t = 0; t < PLAIN_PERIOD; t++)
          sequence_bits[code][t] = plain[(run_one + 15 + t) % PLAIN_PERIOD];
        sequence_bits[code][PN_PERIOD - 1] = 1'b0;

        // index every generator state
        for (int t = 0; t < PN_PERIOD; t++) begin
          state = 0;
          for (int i = 0; i < 15; i++)
            state = state | (int'(sequence_bits[code][(t + i) % PN_PERIOD]) << i);
          position[code][state] = t;
        end
      end
      ready = 1'b1;
    endfunction

    static function bit chip(int index, bit is_q);
      if (!ready)
        build();
      return sequence_bits[is_q][index];
    endfunction

    static function int find(logic [14:0] state, bit is_q);
      if (!ready)
        build();
      return position[is_q][state];
    endfunction
  endclass

  function automatic int pn_wrap(input int t);
    int index;
    index = t % PN_PERIOD;
    if (index < 0)
      index = index + PN_PERIOD;
    return index;
  endfunction

  function automatic bit pn_chip(input int t, input bit is_q);
    return pn_table::chip(pn_wrap(t), is_q);
  endfunction

  function automatic logic [14:0] pn_state(input int t, input bit is_q);
    logic [14:0] state;
    for (int i = 0; i < 15; i++)
      state[i] = pn_chip(t + i, is_q);
    return state;
  endfunction

  // Index of a generator state in the augmented sequence
  function automatic int pn_index(input logic [14:0] state, input bit is_q);
    return pn_table::find(state, is_q);
  endfunction

  // Arithmetic helpers
  function automatic int chip_sign(input bit chip);
    return chip ? -1 : 1;
  endfunction

  function automatic int walsh_sign(input int code, input int chip);
    return chip_sign(^(6'(code) & 6'(chip)));
  endfunction

  function automatic int sample_i(input logic [15:0] data, input int phase);
    return int'($signed(data[8*phase +: 4]));
  endfunction

  function automatic int sample_q(input logic [15:0] data, input int phase);
    return int'($signed(data[8*phase+4 +: 4]));
  endfunction

  function automatic void despread(input int s_i, input int s_q, input int p_i, input int p_q,
                                   output int y_i, output int y_q);
    y_i = s_i * p_i + s_q * p_q;
    y_q = s_q * p_i - s_i * p_q;
  endfunction

  function automatic int magnitude(input int a, input int b);
    int abs_a;
    int abs_b;
    abs_a = (a < 0) ? -a : a;
    abs_b = (b < 0) ? -b : b;
    if (abs_a >= abs_b)
      return abs_a + (abs_b >> 1);
    return abs_b + (abs_a >> 1);
  endfunction

  function automatic int saturate(input int value, input int low, input int high);
    if (value > high)
      return high;
    if (value < low)
      return low;
    return value;
  endfunction

  // Searcher
  typedef struct {
    int start_row;
    int coh_sel;
    int dumps;
    int sweeps;
    int pilots;
    int nbr_phase[32];
  } search_cfg_t;

  function automatic int sweep_offset(input int sweep);
    return (sweep * WINDOW_CHIPS) % 16;
  endfunction

  function automatic int sweep_base(input int start_row, input int sweep);
    return 16 * start_row + sweep * WINDOW_CHIPS - sweep_offset(sweep);
  endfunction

  // Range and buffer-bound rules, on the fields as the registers hold them
  function automatic bit search_settings_ok(input search_cfg_t cfg);
    int start_row;
    int chips;
    int dumps;
    int sweeps;
    int pilots;
    int last_row;

    start_row = cfg.start_row & 255;
    dumps = cfg.dumps & 127;
    sweeps = cfg.sweeps & 63;
    pilots = cfg.pilots & 63;
    chips = (64 << (cfg.coh_sel & 3)) * dumps;

    if (dumps < 1 || dumps > 64)
      return 1'b0;
    if (sweeps < 1 || sweeps > 32)
      return 1'b0;
    if (pilots < 1 || pilots > 32)
      return 1'b0;
    if (sweeps * ENTRIES > 1024)
      return 1'b0;
    last_row = sweep_base(start_row, sweeps - 1) / 16 + chips / 16 + WINDOW_ROWS - 2;
    return last_row <= 255;
  endfunction

  function automatic bit peak_better(input int energy_a, input int position_a,
                                     input int energy_b, input int position_b);
    return (energy_a > energy_b) || (energy_a == energy_b && position_a < position_b);
  endfunction

  // Searcher body, in a class for the same reason as the PN tables
  class searcher;
    static int half_i [2*BUFFER_CHIPS];
    static int half_q [2*BUFFER_CHIPS];
    static int code_i [BUFFER_CHIPS];
    static int code_q [BUFFER_CHIPS];

    // Final energy of one hypothesis over one sweep
    static function int hypothesis_energy(int base, int h, int chips, int passes_per_dump);
      int half;
      int y_i;
      int y_q;
      int corr_i;
      int corr_q;
      int coh_i;
      int coh_q;
      int energy;

      coh_i = 0;
      coh_q = 0;
      energy = 0;
      for (int pass = 0; pass < chips / 16; pass++) begin
        // correlate the pass's 16 data chips
        corr_i = 0;
        corr_q = 0;
        for (int m = 16 * pass; m < 16 * pass + 16; m++) begin
          half = 2 * (base + m) + h;
          if (half >= 2 * BUFFER_CHIPS)
            $fatal(1, "mgv_model_pkg: search reads past the buffer (half chip %0d)", half);
          despread(half_i[half], half_q[half], code_i[m], code_q[m], y_i, y_q);
          corr_i += y_i;
          corr_q += y_q;
        end

        coh_i = saturate(coh_i + corr_i, -COHERENT_LIMIT - 1, COHERENT_LIMIT);
        coh_q = saturate(coh_q + corr_q, -COHERENT_LIMIT - 1, COHERENT_LIMIT);

        // dump at the end of each coherent interval
        if ((pass + 1) % passes_per_dump == 0) begin
          energy = saturate(energy + magnitude(coh_i, coh_q), 0, ENERGY_LIMIT);
          coh_i = 0;
          coh_q = 0;
        end
      end
      return energy;
    endfunction

    static function void run(input logic [15:0] buffer[4096], input search_cfg_t cfg,
                             output logic [27:0] result[64]);
      int start_row;
      int coherent_chips;
      int chips;
      int base;
      int pn_start;
      int energy;
      int position;
      int best_energy [2];
      int best_position [2];
      logic [17:0] word_energy;
      logic [9:0] word_position;

      for (int w = 0; w < 64; w++)
        result[w] = '0;
      if (!search_settings_ok(cfg))
        return;

      start_row = cfg.start_row & 255;
      coherent_chips = 64 << (cfg.coh_sel & 3);
      chips = coherent_chips * (cfg.dumps & 127);

      // split the buffer into half-chip samples
      for (int b = 0; b < BUFFER_CHIPS; b++) begin
        for (int phase = 0; phase < 2; phase++) begin
          half_i[2*b + phase] = sample_i(buffer[b], phase);
          half_q[2*b + phase] = sample_q(buffer[b], phase);
        end
      end

      for (int pilot = 0; pilot < (cfg.pilots & 63); pilot++) begin
        best_energy[0] = -1;
        best_energy[1] = -1;
        best_position[0] = 0;
        best_position[1] = 0;

        for (int sweep = 0; sweep < (cfg.sweeps & 63); sweep++) begin
          base = sweep_base(start_row, sweep);
          pn_start = pn_wrap((cfg.nbr_phase[pilot] & 32'h7FFF) - sweep_offset(sweep));

          // read the code for the whole sweep
          for (int m = 0; m < chips; m++) begin
            code_i[m] = chip_sign(pn_chip(pn_start + m, 1'b0));
            code_q[m] = chip_sign(pn_chip(pn_start + m, 1'b1));
          end

          // keep the two strongest positions, the smaller position on a tie
          for (int h = 0; h < ENTRIES; h++) begin
            energy = hypothesis_energy(base, h, chips, coherent_chips / 16);
            position = sweep * ENTRIES + h;
            if (peak_better(energy, position, best_energy[0], best_position[0])) begin
              best_energy[1] = best_energy[0];
              best_position[1] = best_position[0];
              best_energy[0] = energy;
              best_position[0] = position;
            end
            else if (peak_better(energy, position, best_energy[1], best_position[1])) begin
              best_energy[1] = energy;
              best_position[1] = position;
            end
          end
        end

        for (int i = 0; i < 2; i++) begin
          word_energy = best_energy[i][17:0];
          word_position = best_position[i][9:0];
          result[2*pilot + i] = {word_energy, word_position};
        end
      end
    endfunction
  endclass

  function automatic void search(input logic [15:0] buffer[4096], input search_cfg_t cfg,
                                 output logic [27:0] result[64]);
    searcher::run(buffer, cfg, result);
  endfunction

  // Fingers, combiner and indicator
  typedef struct {
    bit enable;
    bit track_enable;
    int filter_code;
    int start_beat;
    int pn_i;
    int pn_q;
    int walsh_data;
    int walsh_qp;
    int start_chip;
    int start_phase;
    int start_parity;
    int track_thresh;
  } finger_cfg_t;

  typedef struct {
    int soft_value;
    longint last_beat;
  } symbol_t;

  typedef struct {
    bit ind;
    longint beat;
    longint paging_sum;
    longint energy_sum;
  } indicator_t;

  typedef struct {
    int symbol;
    int loop_sum;
    int slip;
    bit shared_beat;
  } loop_step_t;

  typedef struct {
    longint position;
    int code_i;
    int code_q;
    int symbol;
    bit symbol_end;
  } tracking_tap_t;

  class finger_model;
    finger_cfg_t settings;
    bit armed;
    bit running;
    longint next_position;
    int pn_index_i;
    int pn_index_q;
    int chip_in_symbol;
    int symbol_number;
    int pilot_i;
    int pilot_q;
    int data_i;
    int data_q;
    int paging_i;
    int paging_q;
    int early_i;
    int early_q;
    int late_i;
    int late_q;
    int filter_i;
    int filter_q;
    int track_sum;
    int slip_total;
    int slip_plan [4];
    bit shared_start [4];
    loop_step_t loop_steps [$];
    longint held_data [2];
    longint held_paging [2];
    longint held_energy [2];
    bit held_valid [2];
    longint held_beat [2];
    longint held_order [2];
    tracking_tap_t taps [$];

    function new();
      settings = '{default: 0};
      armed = 1'b0;
      slip_total = 0;
      clear();
    endfunction

    function void clear();
      running = 1'b0;
      next_position = 0;
      pn_index_i = 0;
      pn_index_q = 0;
      chip_in_symbol = 0;
      symbol_number = 0;
      pilot_i = 0;
      pilot_q = 0;
      data_i = 0;
      data_q = 0;
      paging_i = 0;
      paging_q = 0;
      early_i = 0;
      early_q = 0;
      late_i = 0;
      late_q = 0;
      filter_i = 0;
      filter_q = 0;
      track_sum = 0;
      for (int i = 0; i < 4; i++) begin
        slip_plan[i] = 0;
        shared_start[i] = 1'b0;
      end
      loop_steps.delete();
      for (int p = 0; p < 2; p++) begin
        held_data[p] = 0;
        held_paging[p] = 0;
        held_energy[p] = 0;
        held_valid[p] = 1'b0;
        held_beat[p] = 0;
        held_order[p] = 0;
      end
      taps.delete();
    endfunction

    function void arm(finger_cfg_t cfg);
      clear();
      settings = cfg;
      settings.filter_code = cfg.filter_code & 3;
      settings.pn_i = cfg.pn_i & 32'h7FFF;
      settings.pn_q = cfg.pn_q & 32'h7FFF;
      settings.walsh_data = cfg.walsh_data & 63;
      settings.walsh_qp = cfg.walsh_qp & 63;
      settings.start_chip = cfg.start_chip & 63;
      settings.start_phase = cfg.start_phase & 1;
      settings.start_parity = cfg.start_parity & 1;
      settings.track_thresh = cfg.track_thresh & 32'hFFFF;
      armed = 1'b1;
      slip_total = 0;
    endfunction

    function void stop();
      clear();
      armed = 1'b0;
    endfunction

    function void try_start(longint count, longint beat_index);
      logic [31:0] count_word;
      logic [31:0] start_word;
      count_word = count[31:0];
      start_word = settings.start_beat;
      if (!armed || running || count_word != start_word)
        return;
      running = 1'b1;
      armed = 1'b0;
      next_position = 2 * beat_index + longint'(settings.start_phase);
      pn_index_i = pn_index(settings.pn_i[14:0], 1'b0);
      pn_index_q = pn_index(settings.pn_q[14:0], 1'b1);
      chip_in_symbol = settings.start_chip;
      symbol_number = 0;
    endfunction

    function int symbol_parity();
      return (settings.start_parity + symbol_number) & 1;
    endfunction

    function void sample_at(longint position, longint beat_index, logic [15:0] data_now,
                            logic [15:0] data_prev, output int s_i, output int s_q);
      longint beat_of_sample;
      int phase;
      logic [15:0] data;
      beat_of_sample = position >>> 1;
      phase = int'(position & 1);
      if (beat_of_sample == beat_index)
        data = data_now;
      else if (beat_of_sample == beat_index - 1)
        data = data_prev;
      else
        $fatal(1, "mgv_model_pkg: finger sample %0d outside the last two beats", position);
      s_i = sample_i(data, phase);
      s_q = sample_q(data, phase);
    endfunction

    // Multiply by the filter value before this symbol's update, then update the filter
    function void dump(longint count, longint beat_index);
      int parity;
      int shift;
      parity = symbol_parity();
      held_data[parity] = longint'(data_i) * filter_i + longint'(data_q) * filter_q;
      held_paging[parity] = longint'(paging_i) * filter_i + longint'(paging_q) * filter_q;
      held_energy[parity] = longint'(filter_i) * filter_i + longint'(filter_q) * filter_q;
      held_valid[parity] = 1'b1;
      held_beat[parity] = count;
      held_order[parity] = beat_index;

      shift = settings.filter_code + 1;
      filter_i = filter_i + ((pilot_i - filter_i) >>> shift);
      filter_q = filter_q + ((pilot_q - filter_q) >>> shift);

      pilot_i = 0;
      pilot_q = 0;
      data_i = 0;
      data_q = 0;
      paging_i = 0;
      paging_q = 0;
    endfunction

    function void on_time_chip(longint count, longint beat_index, logic [15:0] data_now,
                               logic [15:0] data_prev);
      longint position;
      int s_i;
      int s_q;
      int code_i;
      int code_q;
      int y_i;
      int y_q;
      int sign_data;
      int sign_paging;

      position = next_position;
      sample_at(position, beat_index, data_now, data_prev, s_i, s_q);
      code_i = chip_sign(pn_chip(pn_index_i, 1'b0));
      code_q = chip_sign(pn_chip(pn_index_q, 1'b1));
      despread(s_i, s_q, code_i, code_q, y_i, y_q);

      // accumulate pilot, data and quick paging
      sign_data = walsh_sign(settings.walsh_data, chip_in_symbol);
      sign_paging = walsh_sign(settings.walsh_qp, chip_in_symbol);
      pilot_i += y_i;
      pilot_q += y_q;
      data_i += sign_data * y_i;
      data_q += sign_data * y_q;
      paging_i += sign_paging * y_i;
      paging_q += sign_paging * y_q;

      // queue the chip for the early and late correlators
      taps.push_back('{position: position, code_i: code_i, code_q: code_q,
                       symbol: symbol_number, symbol_end: (chip_in_symbol == 63)});

      pn_index_i = pn_wrap(pn_index_i + 1);
      pn_index_q = pn_wrap(pn_index_q + 1);

      // place the next chip, moved by a planned slip at a symbol start
      if (chip_in_symbol == 63) begin
        dump(count, beat_index);
        symbol_number++;
        chip_in_symbol = 0;
        next_position = position + 2 + longint'(slip_plan[symbol_number % 4]);
        slip_plan[symbol_number % 4] = 0;
        shared_start[symbol_number % 4] = (next_position >>> 1) == (position >>> 1);
      end
      else begin
        chip_in_symbol++;
        next_position = position + 2;
      end
    endfunction

    function void track(int symbol);
      int metric;
      loop_step_t step;
      metric = magnitude(early_i, early_q) - magnitude(late_i, late_q);
      track_sum = saturate(track_sum + metric, -TRACK_LIMIT - 1, TRACK_LIMIT);
      step = '{symbol: symbol, loop_sum: track_sum, slip: 0, shared_beat: shared_start[symbol % 4]};
      if (settings.track_enable) begin
        if (track_sum >= settings.track_thresh) begin
          slip_plan[(symbol + 2) % 4] = -1;
          slip_total--;
          track_sum = 0;
          step.slip = -1;
        end
        else if (track_sum <= -settings.track_thresh) begin
          slip_plan[(symbol + 2) % 4] = 1;
          slip_total++;
          track_sum = 0;
          step.slip = 1;
        end
      end
      loop_steps.push_back(step);
      early_i = 0;
      early_q = 0;
      late_i = 0;
      late_q = 0;
    endfunction

    function void process(longint count, longint beat_index, logic [15:0] data_now,
                          logic [15:0] data_prev);
      tracking_tap_t tap;
      int s_i;
      int s_q;
      int y_i;
      int y_q;

      // despread every chip whose on-time sample is in this beat
      while (running && next_position <= 2 * beat_index + 1)
        on_time_chip(count, beat_index, data_now, data_prev);

      // correlate early and late once the late sample has arrived
      while (running && taps.size() > 0 && taps[0].position + 1 <= 2 * beat_index + 1) begin
        tap = taps.pop_front();
        sample_at(tap.position - 1, beat_index, data_now, data_prev, s_i, s_q);
        despread(s_i, s_q, tap.code_i, tap.code_q, y_i, y_q);
        early_i += y_i;
        early_q += y_q;
        sample_at(tap.position + 1, beat_index, data_now, data_prev, s_i, s_q);
        despread(s_i, s_q, tap.code_i, tap.code_q, y_i, y_q);
        late_i += y_i;
        late_q += y_q;
        if (tap.symbol_end)
          track(tap.symbol);
      end
    endfunction
  endclass

  class receiver_model;
    symbol_t symbols [$];
    indicator_t indicators [$];

    local finger_model fingers [4];
    local bit combiner_enable;
    local int combiner_shift;
    local int indicator_period;
    local int indicator_threshold;
    local int combine_parity;
    local int indicator_count;
    local longint indicator_paging;
    local longint indicator_energy;
    local longint beat_index;
    local logic [15:0] data_now;
    local logic [15:0] data_prev;

    function new();
      for (int f = 0; f < 4; f++)
        fingers[f] = new();
      combiner_enable = 1'b0;
      combiner_shift = 0;
      indicator_period = 1;
      indicator_threshold = 0;
      combine_parity = 0;
      indicator_count = 0;
      indicator_paging = 0;
      indicator_energy = 0;
      beat_index = -1;
      data_now = '0;
      data_prev = '0;
    endfunction

    function void set_finger(int f, finger_cfg_t cfg);
      if (cfg.enable)
        fingers[f].arm(cfg);
      else
        fingers[f].stop();
      combine();
    endfunction

    function void disable_finger(int f);
      fingers[f].stop();
      combine();
    endfunction

    // Restart the parity and the indicator period only when the combiner turns on
    function void set_combiner(bit enable, int shift, int ind_period_minus1, int ind_thresh);
      if (enable && !combiner_enable) begin
        combine_parity = 0;
        indicator_count = 0;
        indicator_paging = 0;
        indicator_energy = 0;
      end
      combiner_enable = enable;
      combiner_shift = shift & 31;
      indicator_period = (ind_period_minus1 & 15) + 1;
      indicator_threshold = ind_thresh & 32'hFFF;
      combine();
    endfunction

    function void beat(logic [15:0] data, longint count);
      beat_index++;
      data_prev = data_now;
      data_now = data;
      for (int f = 0; f < 4; f++)
        fingers[f].try_start(count, beat_index);
      for (int f = 0; f < 4; f++)
        fingers[f].process(count, beat_index, data_now, data_prev);
      combine();
    endfunction

    function int slip_count(int f);
      return fingers[f].slip_total;
    endfunction

    // Loop sums of a finger since it was last armed
    function void loop_history(int f, output loop_step_t steps [$]);
      steps = fingers[f].loop_steps;
    endfunction

    // Independent copy, which a bench can run ahead on the coming beats
    function receiver_model copy();
      receiver_model twin;
      twin = new this;
      for (int f = 0; f < 4; f++)
        twin.fingers[f] = new fingers[f];
      return twin;
    endfunction

    local function int round_saturate(longint sum);
      longint rounded;
      rounded = sum;
      if (combiner_shift > 0)
        rounded = rounded + (longint'(1) << (combiner_shift - 1));
      rounded = rounded >>> combiner_shift;
      if (rounded > 31)
        return 31;
      if (rounded < -32)
        return -32;
      return int'(rounded);
    endfunction

    // Release held products while every running finger has the expected parity
    local function void combine();
      bit ready;
      int participants;
      int latest;
      longint sum_data;
      longint sum_paging;
      longint sum_energy;
      symbol_t symbol;
      indicator_t decision;

      while (combiner_enable) begin
        ready = 1'b1;
        participants = 0;
        latest = -1;
        for (int f = 0; f < 4; f++) begin
          if (fingers[f].running) begin
            participants++;
            if (!fingers[f].held_valid[combine_parity])
              ready = 1'b0;
            else if (latest < 0 || fingers[f].held_order[combine_parity] > fingers[latest].held_order[combine_parity])
              latest = f;
          end
        end
        if (participants == 0 || !ready)
          return;

        sum_data = 0;
        sum_paging = 0;
        sum_energy = 0;
        for (int f = 0; f < 4; f++) begin
          if (fingers[f].running) begin
            sum_data += fingers[f].held_data[combine_parity];
            sum_paging += fingers[f].held_paging[combine_parity];
            sum_energy += fingers[f].held_energy[combine_parity];
            fingers[f].held_valid[combine_parity] = 1'b0;
          end
        end

        symbol.soft_value = round_saturate(sum_data);
        symbol.last_beat = fingers[latest].held_beat[combine_parity];
        symbols.push_back(symbol);
        combine_parity ^= 1;

        // decide the indicator at the end of each period
        indicator_paging += sum_paging;
        indicator_energy += sum_energy;
        indicator_count++;
        if (indicator_count >= indicator_period) begin
          decision.ind = indicator_paging >= ((longint'(indicator_threshold) * indicator_energy) >>> 8);
          decision.beat = symbol.last_beat;
          decision.paging_sum = indicator_paging;
          decision.energy_sum = indicator_energy;
          indicators.push_back(decision);
          indicator_count = 0;
          indicator_paging = 0;
          indicator_energy = 0;
        end
      end
    endfunction
  endclass

endpackage
