module dfe_model #(
  parameter int unsigned NTAPS = 9
) (
  input  logic         clk_dsp,
  input  logic         rst_dsp_n,
  input  logic [335:0] adc_data,
  input  logic         adc_valid,
  input  logic         ldpc_ready,
  output logic [223:0] ldpc_data,
  output logic         ldpc_valid
);

  localparam int LANES = 56;
  localparam int TAPS = int'(NTAPS);
  localparam int COEFS = TAPS + 2;
  localparam int C_INDEX = TAPS;
  localparam int A_INDEX = TAPS + 1;
  localparam int HISTORY = TAPS - 1;
  localparam int WINDOW = LANES + HISTORY;
  localparam int LAST_STAGE = 13;
  localparam int RECORDS = 32;
  localparam longint ROWS = 4096;
  localparam int SLOTS = 256;
  localparam int QUEUE_DEPTH = 3;

  longint cycle;
  int adapt_latency;

  // edges so far, counted at once; cycle follows in the nonblocking region
  longint edges;

  // reset synchronizer, [0] first flop
  bit [1:0] reset_sync;
  bit in_reset;

  // clk_dsp copies of the settings
  bit accept;
  bit [COEFS-1:0] frozen;
  int step_ffe;
  int step_c;
  int step_amp;
  int rel_shift;

  // adaptation loop
  int integrators [COEFS];
  int broadcast [COEFS];
  int coefficients [COEFS];
  int coefficients_seen [COEFS];
  longint integrator_cause [COEFS];
  longint broadcast_cause [COEFS];

  // ring and wrap registers
  bit ring;
  int wrap [HISTORY];

  // stage registers: valid and the word record they hold
  bit valid [1:LAST_STAGE];
  int word_at [1:LAST_STAGE];
  int next_record;

  // word records, written stage by stage as a word advances
  int window [RECORDS][WINDOW];
  bit [63:0] sample_sign [RECORDS];
  int sum [RECORDS][LANES];
  int y [RECORDS][LANES];
  bit [LANES-1:0] above_plus [RECORDS];
  bit [LANES-1:0] above_minus [RECORDS];
  bit [LANES-1:0] decision [RECORDS];
  bit [LANES-1:0] previous [RECORDS];
  bit [LANES-1:0] error_sign [RECORDS];
  bit [279:0] cap_word [RECORDS];
  bit [223:0] dec_word [RECORDS];
  int correlation [RECORDS][COEFS];
  longint sign_edge [RECORDS];

  // output fifo and output queue
  bit [223:0] fifo_memory [SLOTS];
  int fifo_head;
  int fifo_count;
  bit inflight;
  bit [223:0] inflight_word;
  bit [223:0] queue [QUEUE_DEPTH];
  int queue_count;
  bit overflow_flag;
  int drop_count;
  int peak_level;
  bit out_valid;
  bit [223:0] out_data;

  // capture rows, one per cycle
  bit [319:0] rows [ROWS];
  int row_index;

  assign ldpc_valid = out_valid && reset_sync[1];
  assign ldpc_data = out_data;

  function automatic int reset_integrator(input int k);
    if (k == 1) return 'h40000;
    if (k == A_INDEX) return 'h10000;
    return 0;
  endfunction

  function automatic int saturate20(input int value);
    if (value > 524287) return 524287;
    if (value < -524288) return -524288;
    return value;
  endfunction

  function automatic int coefficient_of(input int acc);
    return acc >>> 12;
  endfunction

  function automatic int step_of(input int k);
    if (k < TAPS) return step_ffe;
    if (k == C_INDEX) return step_c;
    return step_amp;
  endfunction

  task automatic reset_settings();
    accept = 1'b0;
    frozen = '0;
    frozen[A_INDEX] = 1'b1;
    step_ffe = 0;
    step_c = 0;
    step_amp = 0;
    rel_shift = 3;
  endtask

  task automatic reset_integrators();
    for (int k = 0; k < COEFS; k++) begin
      integrators[k] = reset_integrator(k);
      integrator_cause[k] = -1;
    end
  endtask

  task automatic reset_fifo();
    fifo_head = 0;
    fifo_count = 0;
    inflight = 1'b0;
    queue_count = 0;
    overflow_flag = 1'b0;
    drop_count = 0;
    peak_level = 0;
  endtask

  // settings and status for the testbench

  task automatic set_accept(input bit on);
    accept = on;
  endtask

  task automatic set_freeze(input logic [17:0] bits);
    for (int k = 0; k < TAPS; k++) frozen[k] = bits[k];
    frozen[C_INDEX] = bits[16];
    frozen[A_INDEX] = bits[17];
  endtask

  task automatic set_step(input logic [2:0] ffe, input logic [2:0] c, input logic [2:0] amp);
    step_ffe = int'(ffe);
    step_c = int'(c);
    step_amp = int'(amp);
  endtask

  task automatic set_rel_shift(input logic [2:0] shift);
    rel_shift = int'(shift);
  endtask

  task automatic load(input int k, input logic [19:0] value);
    if (k >= 0 && k < COEFS) begin
      integrators[k] = int'($signed(value));
      integrator_cause[k] = -1;
    end
  endtask

  // the peak restarts from the present level, so call this while the level is still that of the clear's edge
  task automatic clear_overflow();
    overflow_flag = 1'b0;
    drop_count = 0;
    peak_level = fifo_count;
  endtask

  function automatic logic [19:0] integrator(input int k);
    if (k < 0 || k >= COEFS) return '0;
    return integrators[k][19:0];
  endfunction

  function automatic int fifo_level();
    return fifo_count;
  endfunction

  function automatic bit overflow();
    return overflow_flag;
  endfunction

  function automatic int drops();
    return drop_count;
  endfunction

  function automatic int fifo_peak();
    return peak_level;
  endfunction

  // a row is known once the edge that ends its cycle has passed
  function automatic logic [319:0] row_at(input longint c);
    if (c < 0 || c >= edges || c < edges - ROWS) return 'x;
    return rows[int'(c % ROWS)];
  endfunction

  function automatic int main_tap();
    int best;
    int best_size;
    int size;
    best = 0;
    best_size = -1;
    for (int j = 0; j < TAPS; j++) begin
      size = coefficient_of(integrators[j]);
      if (size < 0) size = -size;
      if (size > best_size) begin
        best = j;
        best_size = size;
      end
    end
    return best;
  endfunction

  // stage work, done when the stage register loads

  task automatic take_samples(input int r);
    for (int i = 0; i < LANES; i++) window[r][HISTORY + i] = int'($signed(adc_data[6 * i +: 6]));
  endtask

  task automatic form_window(input int r);
    for (int m = 0; m < HISTORY; m++) window[r][m] = wrap[m];
    for (int m = 0; m < HISTORY; m++) wrap[m] = window[r][LANES + m];
    sample_sign[r] = '0;
    for (int q = 0; q < WINDOW; q++) sample_sign[r][q] = window[r][q] >= 0;
  endtask

  // products and their sum are formed together at E5, since stage 6 only adds them
  task automatic filter(input int r);
    int total;
    for (int n = 0; n < LANES; n++) begin
      total = 0;
      for (int j = 0; j < TAPS; j++) total += coefficients_seen[j] * window[r][HISTORY + n - j];
      sum[r][n] = total;
    end
  endtask

  task automatic slice(input int r);
    int value;
    int c;
    c = coefficients_seen[C_INDEX];
    for (int n = 0; n < LANES; n++) begin
      value = (sum[r][n] + 32) >>> 6;
      if (value > 127) value = 127;
      if (value < -128) value = -128;
      y[r][n] = value;
      above_plus[r][n] = value >= c;
      above_minus[r][n] = value >= -c;
      cap_word[r][5 * n +: 5] = value[7:3];
    end
  endtask

  task automatic resolve(input int r);
    bit last;
    last = ring;
    for (int n = 0; n < LANES; n++) begin
      previous[r][n] = last;
      last = last ? above_plus[r][n] : above_minus[r][n];
      decision[r][n] = last;
    end
    ring = last;
  endtask

  task automatic grade(input int r);
    int a;
    int c;
    int amplitude;
    int cursor;
    int error;
    int size;
    int reliability;
    a = coefficients_seen[A_INDEX];
    c = coefficients_seen[C_INDEX];
    for (int n = 0; n < LANES; n++) begin
      amplitude = decision[r][n] ? a : -a;
      cursor = previous[r][n] ? c : -c;
      error = y[r][n] - amplitude - cursor;
      error_sign[r][n] = error >= 0;
      size = y[r][n] - cursor;
      if (size < 0) size = -size;
      reliability = size >> rel_shift;
      if (reliability > 7) reliability = 7;
      dec_word[r][4 * n +: 4] = {decision[r][n], reliability[2:0]};
    end
    sign_edge[r] = edges;
  endtask

  // each sum of sign products counts the lanes where two sign masks differ
  task automatic correlate(input int r);
    bit [LANES-1:0] past_sign;
    for (int j = 0; j < TAPS; j++) begin
      past_sign = LANES'(sample_sign[r] >> (HISTORY - j));
      correlation[r][j] = 2 * $countones(error_sign[r] ^ past_sign) - LANES;
    end
    correlation[r][C_INDEX] = LANES - 2 * $countones(error_sign[r] ^ previous[r]);
    correlation[r][A_INDEX] = LANES - 2 * $countones(error_sign[r] ^ decision[r]);
  endtask

  // integrators (E14)
  task automatic integrate();
    int r;
    int updated;
    if (in_reset) begin
      reset_integrators();
    end else if (valid[13]) begin
      r = word_at[13];
      for (int k = 0; k < COEFS; k++) begin
        if (!frozen[k]) begin
          updated = saturate20(integrators[k] + correlation[r][k] * (1 << step_of(k)));
          if (coefficient_of(updated) != coefficient_of(integrators[k])) integrator_cause[k] = sign_edge[r];
          integrators[k] = updated;
        end
      end
    end
  endtask

  // output fifo and output queue (E12)
  task automatic move_output();
    bit arriving;
    bit pop;
    bit room;
    bit can_read;
    bit bypass;
    bit [223:0] word;
    arriving = valid[11];
    word = dec_word[word_at[11]];
    pop = queue_count != 0 && ldpc_ready === 1'b1;
    room = queue_count + int'(inflight) + 1 <= QUEUE_DEPTH;
    can_read = fifo_count > 0 && room;
    bypass = arriving && fifo_count == 0 && !inflight && room;
    if (in_reset) begin
      reset_fifo();
      return;
    end

    if (pop) begin
      for (int q = 0; q < QUEUE_DEPTH - 1; q++) queue[q] = queue[q + 1];
      queue_count--;
    end
    if (inflight) begin
      queue[queue_count] = inflight_word;
      queue_count++;
    end
    inflight = 1'b0;

    if (bypass) begin
      queue[queue_count] = word;
      queue_count++;
    end else if (can_read) begin
      inflight_word = fifo_memory[fifo_head];
      inflight = 1'b1;
      if (arriving) fifo_memory[(fifo_head + fifo_count) % SLOTS] = word;
      else fifo_count--;
      fifo_head = (fifo_head + 1) % SLOTS;
    end else if (arriving && fifo_count < SLOTS) begin
      fifo_memory[(fifo_head + fifo_count) % SLOTS] = word;
      fifo_count++;
    end else if (arriving) begin
      overflow_flag = 1'b1;
      if (drop_count < 65535) drop_count++;
    end

    if (fifo_count > peak_level) peak_level = fifo_count;
  endtask

  initial begin
    cycle = 0;
    edges = 0;
    row_index = 0;
    adapt_latency = -1;
    reset_sync = 2'b00;
    out_valid = 1'b0;
    out_data = '0;
    reset_settings();
    reset_integrators();
    reset_fifo();
    for (int k = 0; k < COEFS; k++) begin
      broadcast[k] = coefficient_of(integrators[k]);
      coefficients[k] = broadcast[k];
      broadcast_cause[k] = -1;
    end
    for (int m = 0; m < HISTORY; m++) wrap[m] = 0;
    ring = 1'b0;
    for (int s = 1; s <= LAST_STAGE; s++) begin
      valid[s] = 1'b0;
      word_at[s] = 0;
    end
    next_record = 1;
  end

  always @(posedge clk_dsp) begin
    bit take;

    edges++;
    in_reset = !reset_sync[1];
    reset_sync = {reset_sync[0], rst_dsp_n === 1'b1};

    // capture row of the cycle that this edge ends
    rows[row_index] = {27'd0, 9'(fifo_count), overflow_flag, ldpc_ready === 1'b1,
                       queue_count != 0 && !in_reset, valid[7], cap_word[word_at[7]]};
    row_index = (row_index + 1) % int'(ROWS);

    // tile coefficient register (E16) and broadcast register (E15)
    coefficients_seen = coefficients;
    for (int k = 0; k < COEFS; k++) begin
      if (coefficients[k] != broadcast[k] && broadcast_cause[k] >= 0)
        adapt_latency = int'(edges - broadcast_cause[k]);
      coefficients[k] = broadcast[k];
      if (broadcast[k] != coefficient_of(integrators[k])) broadcast_cause[k] = integrator_cause[k];
      broadcast[k] = coefficient_of(integrators[k]);
    end

    integrate();
    move_output();

    // data stages, oldest first so that each reads the stage before it as it was
    for (int stage = LAST_STAGE; stage >= 2; stage--)
      if (valid[stage - 1]) word_at[stage] = word_at[stage - 1];
    if (valid[10]) correlate(word_at[11]);
    if (valid[9]) grade(word_at[10]);
    if (valid[8]) resolve(word_at[9]);
    if (valid[6]) slice(word_at[7]);
    if (valid[4]) filter(word_at[5]);
    if (valid[3]) form_window(word_at[4]);
    for (int stage = LAST_STAGE; stage >= 2; stage--) valid[stage] = valid[stage - 1] && !in_reset;

    take = adc_valid === 1'b1 && accept;
    if (take) begin
      word_at[1] = next_record;
      next_record = (next_record + 1) % RECORDS;
      take_samples(word_at[1]);
    end
    valid[1] = take && !in_reset;

    if (in_reset) begin
      ring = 1'b0;
      for (int m = 0; m < HISTORY; m++) wrap[m] = 0;
      reset_settings();
    end

    out_valid <= queue_count != 0;
    out_data <= queue[0];
    cycle <= edges;
  end

endmodule
