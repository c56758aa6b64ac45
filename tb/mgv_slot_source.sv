// Synthetic slot and live stream source

module mgv_slot_source;

  import mgv_model_pkg::*;

  localparam int PN_PERIOD = 32768;
  localparam int MAX_PATHS = 48;
  localparam int MAX_GATES = 8;

  typedef struct {
    int  station;
    int  delay;
    int  pn_offset;
    real pilot;
    real data;
    int  walsh_data;
    real quick_paging;
    int  walsh_qp;
    int  qp_period;
    real phase;
  } path_t;

  bit  pn_i_table [PN_PERIOD];
  bit  pn_q_table [PN_PERIOD];

  path_t paths [MAX_PATHS];
  int  path_count = 0;
  real noise_sigma = 0.0;
  longint unsigned noise_seed = 64'd1;
  longint unsigned data_seed = 64'd7;
  bit  alternate_data = 1'b0;
  longint gate_first [MAX_GATES];
  longint gate_last [MAX_GATES];
  int  gate_count = 0;

  // Step a generator state as the standard defines it, with the inserted zero
  function automatic logic [14:0] pn_step(input logic [14:0] state, input bit is_q);
    logic next_chip;
    if (state == 15'h0001)
      next_chip = 1'b0;
    else if (state == 15'h0000)
      next_chip = 1'b1;
    else if (is_q)
      next_chip = state[0] ^ state[3] ^ state[4] ^ state[5] ^ state[6] ^ state[10] ^ state[11] ^ state[12];
    else
      next_chip = state[0] ^ state[5] ^ state[7] ^ state[8] ^ state[9] ^ state[13];
    return {next_chip, state[14:1]};
  endfunction

  // Build both code tables from the all-zero state and compare with the model
  function automatic int init();
    logic [14:0] state;
    logic [14:0] expected;
    int mismatches;
    int probe;
    mismatches = 0;
    for (int q = 0; q < 2; q++) begin
      state = '0;
      repeat (15)
        state = pn_step(state, q[0]);
      for (int t = 0; t < PN_PERIOD; t++) begin
        if (q == 0)
          pn_i_table[t] = state[0];
        else
          pn_q_table[t] = state[0];
        if ((t % 4099) == 0 || t == 32751 || t == 32752 || t == 32753 || t == 32754 || t == 32767) begin
          expected = pn_state(t, q[0]);
          if (expected !== state) begin
            if (mismatches < 4)
              $display("[%t] ERROR pn: model pn_state(%0d, %0d) = 0x%04h, standard gives 0x%04h",
                       $realtime, t, q, expected, state);
            mismatches++;
          end
          if (pn_chip(t, q[0]) !== state[0]) begin
            if (mismatches < 4)
              $display("[%t] ERROR pn: model pn_chip(%0d, %0d) = %b, standard gives %b",
                       $realtime, t, q, pn_chip(t, q[0]), state[0]);
            mismatches++;
          end
        end
        state = pn_step(state, q[0]);
      end
      if (state != pn_state(0, q[0])) begin
        $display("[%t] ERROR pn: sequence %0d does not return to its start after 32768 chips", $realtime, q);
        mismatches++;
      end
    end
    probe = 0;
    for (int t = 0; t < PN_PERIOD; t++)
      probe += pn_i_table[t];
    if (probe != PN_PERIOD / 2) begin
      $display("[%t] ERROR pn: I sequence holds %0d ones, expected %0d", $realtime, probe, PN_PERIOD / 2);
      mismatches++;
    end
    return mismatches;
  endfunction

  function automatic int pn_index(input longint t);
    longint r;
    r = t % longint'(PN_PERIOD);
    if (r < 0)
      r += longint'(PN_PERIOD);
    return int'(r);
  endfunction

  function automatic int floor_div(input longint a, input longint b);
    longint q;
    q = a / b;
    if ((a % b != 0) && ((a < 0) != (b < 0)))
      q = q - 1;
    return int'(q);
  endfunction

  function automatic longint unsigned mix(input longint unsigned x);
    longint unsigned z;
    z = x + 64'h9E3779B97F4A7C15;
    z = (z ^ (z >> 30)) * 64'hBF58476D1CE4E5B9;
    z = (z ^ (z >> 27)) * 64'h94D049BB133111EB;
    return z ^ (z >> 31);
  endfunction

  function automatic real uniform(input longint unsigned key);
    longint unsigned bits;
    bits = mix(key) >> 11;
    return real'(bits) / 9007199254740992.0;
  endfunction

  // Approximate Gaussian from four uniforms
  function automatic real gaussian(input longint unsigned key);
    real sum;
    sum = 0.0;
    for (int i = 0; i < 4; i++)
      sum += uniform(key * 4 + longint'(i));
    return (sum - 2.0) * 1.7320508;
  endfunction

  function automatic void clear();
    path_count = 0;
    noise_sigma = 0.0;
    alternate_data = 1'b0;
    gate_count = 0;
  endfunction

  // Let the paths through only from half chip first to half chip last of the
  // stream. Once a gate is set, samples outside every gate carry noise alone.
  function automatic void add_gate(input longint first, input longint last);
    if (gate_count >= MAX_GATES)
      $fatal(1, "mgv_slot_source: more than %0d gates", MAX_GATES);
    gate_first[gate_count] = first;
    gate_last[gate_count] = last;
    gate_count++;
  endfunction

  function automatic bit gate_open(input longint tau);
    if (gate_count == 0)
      return 1'b1;
    for (int g = 0; g < gate_count; g++)
      if (tau >= gate_first[g] && tau <= gate_last[g])
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic void add_path(input int station, input int delay, input int pn_offset,
                                   input real pilot, input real data, input int walsh_data,
                                   input real quick_paging, input int walsh_qp, input int qp_period,
                                   input real phase);
    path_t path;
    path.station = station;
    path.delay = delay;
    path.pn_offset = pn_offset;
    path.pilot = pilot;
    path.data = data;
    path.walsh_data = walsh_data;
    path.quick_paging = quick_paging;
    path.walsh_qp = walsh_qp;
    path.qp_period = (qp_period < 1) ? 1 : qp_period;
    path.phase = phase;
    paths[path_count] = path;
    path_count++;
  endfunction

  // Data bit of symbol n of a station, as +1 or -1
  function automatic int data_sign(input int station, input int n);
    longint unsigned hash;
    if (alternate_data)
      return (n % 2 == 0) ? 1 : -1;
    hash = mix(data_seed * 1000003 + longint'(station) * 65537 + longint'(n));
    return hash[20] ? -1 : 1;
  endfunction

  function automatic int qp_on(input int station, input int period_index);
    longint unsigned hash;
    hash = mix((data_seed ^ 64'h5A5A) * 1000033 + longint'(station) * 8191 + longint'(period_index));
    return hash[33] ? 1 : 0;
  endfunction

  function automatic int walsh(input int code, input int chip);
    logic [5:0] common;
    common = code[5:0] & chip[5:0];
    return (^common) ? -1 : 1;
  endfunction

  // One sample at half-chip time tau, quantized to 4 bits
  function automatic void sample(input longint tau, output logic [3:0] sample_i, output logic [3:0] sample_q);
    real sum_i;
    real sum_q;
    real a;
    real a_i;
    real a_q;
    int k;
    int chip;
    int symbol;
    int t;
    int p_i;
    int p_q;
    int value_i;
    int value_q;
    int paths_live;
    sum_i = 0.0;
    sum_q = 0.0;
    paths_live = gate_open(tau) ? path_count : 0;
    for (int p = 0; p < paths_live; p++) begin
      k = floor_div(tau - longint'(paths[p].delay), 2);
      chip = k & 63;
      symbol = floor_div(longint'(k), 64);
      t = pn_index(longint'(paths[p].pn_offset) + longint'(k));
      p_i = pn_i_table[t] ? -1 : 1;
      p_q = pn_q_table[t] ? -1 : 1;
      a = paths[p].pilot;
      a += paths[p].data * real'(data_sign(paths[p].station, symbol) * walsh(paths[p].walsh_data, chip));
      a += paths[p].quick_paging * real'(qp_on(paths[p].station, floor_div(longint'(symbol), longint'(paths[p].qp_period)))
                                         * walsh(paths[p].walsh_qp, chip));
      a_i = a * $cos(paths[p].phase);
      a_q = a * $sin(paths[p].phase);
      sum_i += a_i * real'(p_i) - a_q * real'(p_q);
      sum_q += a_i * real'(p_q) + a_q * real'(p_i);
    end
    if (noise_sigma > 0.0) begin
      sum_i += noise_sigma * gaussian(noise_seed * 64'd2862933555777941757 + longint'(tau) * 2);
      sum_q += noise_sigma * gaussian(noise_seed * 64'd2862933555777941757 + longint'(tau) * 2 + 1);
    end
    value_i = $rtoi(sum_i + 1000.5) - 1000;
    value_q = $rtoi(sum_q + 1000.5) - 1000;
    if (value_i > 7) value_i = 7;
    if (value_i < -8) value_i = -8;
    if (value_q > 7) value_q = 7;
    if (value_q < -8) value_q = -8;
    sample_i = value_i[3:0];
    sample_q = value_q[3:0];
  endfunction

  // West beat b of the stream: on-time sample at 2b, late sample at 2b+1
  function automatic logic [15:0] beat(input longint b);
    logic [3:0] i0;
    logic [3:0] q0;
    logic [3:0] i1;
    logic [3:0] q1;
    sample(2 * b, i0, q0);
    sample(2 * b + 1, i1, q1);
    return {q1, i1, q0, i0};
  endfunction

endmodule
