`timescale 1ns/1ps

module dfe_tb;

  localparam int unsigned NTAPS = 9;
  localparam int LANES = 56;
  localparam int COEFS = NTAPS + 2;
  localparam int C_INDEX = NTAPS;
  localparam int A_INDEX = NTAPS + 1;

  // register map
  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_STATUS = 16'h0004;
  localparam logic [15:0] ADDR_IRQ_STATUS = 16'h0008;
  localparam logic [15:0] ADDR_IRQ_ENABLE = 16'h000C;
  localparam logic [15:0] ADDR_FREEZE = 16'h0010;
  localparam logic [15:0] ADDR_STEP = 16'h0014;
  localparam logic [15:0] ADDR_REL_SHIFT = 16'h0018;
  localparam logic [15:0] ADDR_COMMAND = 16'h0020;
  localparam logic [15:0] ADDR_CAPTURE_STATUS = 16'h0024;
  localparam logic [15:0] ADDR_FIFO_STATUS = 16'h0030;
  localparam logic [15:0] ADDR_FIFO_DROPS = 16'h0034;
  localparam logic [15:0] ADDR_FIFO_PEAK = 16'h0038;
  localparam logic [15:0] ADDR_COEF_LOAD = 16'h0100;
  localparam logic [15:0] ADDR_C_LOAD = 16'h0140;
  localparam logic [15:0] ADDR_AMP_LOAD = 16'h0144;
  localparam logic [15:0] ADDR_COEF = 16'h0200;
  localparam logic [15:0] ADDR_C = 16'h0240;
  localparam logic [15:0] ADDR_AMP = 16'h0244;
  localparam logic [15:0] ADDR_CAPTURE = 16'h4000;

  localparam logic [31:0] ID_VALUE = {16'hDFE0, 8'd56, 8'(NTAPS)};
  localparam logic [31:0] FREEZE_MASK = 32'h0003_0000 | ((32'h1 << NTAPS) - 32'h1);
  localparam logic [31:0] STEP_MASK = 32'h0007_0707;
  localparam logic [31:0] FREEZE_RESET = 32'h0002_0000;

  localparam int SRC_RANDOM = 0;
  localparam int SRC_CHANNEL = 1;
  localparam int SRC_SMALL = 2;
  localparam int SRC_EXTREME = 3;

  localparam int MAX_SYMBOLS = 56 * 8192;

  // run options
  string test_name = "workload";
  int seed = 1;
  real dsp_period = 1.111;
  real pclk_period = 5.0;
  real dsp_high = 0.556;
  real dsp_low = 0.555;
  real pclk_phase = 0.0;
  real reset_min_ns = 20.0;
  real watchdog_ns = 2.0e6;
  bit setup_done = 1'b0;

  // clocks and resets
  logic clk_dsp = 1'b0;
  logic pclk = 1'b0;
  logic rst_dsp_n = 1'b0;
  logic presetn = 1'b0;

  // ports
  logic [335:0] adc_data = '0;
  logic adc_valid = 1'b0;
  logic ldpc_ready = 1'b1;
  wire [223:0] ldpc_data;
  wire ldpc_valid;
  logic [15:0] paddr = '0;
  logic psel = 1'b0;
  logic penable = 1'b0;
  logic pwrite = 1'b0;
  logic [31:0] pwdata = '0;
  wire [31:0] prdata;
  wire pready;
  wire pslverr;
  wire irq;
  wire [11:0] scan_out;
  wire [223:0] ref_data;
  wire ref_valid;

  dfe_top dut (
    .clk_dsp   (clk_dsp),
    .pclk      (pclk),
    .rst_dsp_n (rst_dsp_n),
    .presetn   (presetn),
    .adc_data  (adc_data),
    .adc_valid (adc_valid),
    .ldpc_data (ldpc_data),
    .ldpc_valid(ldpc_valid),
    .ldpc_ready(ldpc_ready),
    .paddr     (paddr),
    .psel      (psel),
    .penable   (penable),
    .pwrite    (pwrite),
    .pwdata    (pwdata),
    .prdata    (prdata),
    .pready    (pready),
    .pslverr   (pslverr),
    .irq       (irq),
    .scan_en   (1'b0),
    .scan_in   (12'h000),
    .scan_out  (scan_out)
  );

  dfe_model model (
    .clk_dsp   (clk_dsp),
    .rst_dsp_n (rst_dsp_n),
    .adc_data  (adc_data),
    .adc_valid (adc_valid),
    .ldpc_ready(ldpc_ready),
    .ldpc_data (ref_data),
    .ldpc_valid(ref_valid)
  );

  // random numbers: one generator for traffic, one for the test sequence
  logic [63:0] traffic_state = 64'h0123_4567_89AB_CDEF;
  logic [63:0] test_state = 64'hFEDC_BA98_7654_3210;

  function automatic logic [31:0] traffic_rand();
    traffic_state ^= traffic_state << 13;
    traffic_state ^= traffic_state >> 7;
    traffic_state ^= traffic_state << 17;
    return traffic_state[63:32];
  endfunction

  function automatic logic [31:0] test_rand();
    test_state ^= test_state << 13;
    test_state ^= test_state >> 7;
    test_state ^= test_state << 17;
    return test_state[63:32];
  endfunction

  function automatic int test_range(input int low, input int high);
    return low + int'(test_rand() % 32'(high - low + 1));
  endfunction

  // failures
  int errors = 0;
  longint tb_cycle = 0;
  bit compare_enable = 1'b0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 40)
      $display("BENCH FAIL [%s] cycle %0d time %0.3f ns: %s", test_name, tb_cycle, $realtime, message);
  endfunction

  task automatic finish_run();
    if (errors == 0) begin
      $display("test %s: %0d clk_dsp cycles", test_name, tb_cycle);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL [%s] %0d errors", test_name, errors);
    end
    $finish;
  endtask

  initial begin
    wait (errors >= 40);
    $display("too many errors, stopping");
    finish_run();
  end

  initial begin
    wait (setup_done);
    while ($realtime < watchdog_ns)
      #(1000.0);
    fail($sformatf("watchdog: run longer than %0.0f ns", watchdog_ns));
    finish_run();
  end

  // clock generation
  initial begin
    real value;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if ($value$plusargs("period_ns=%f", value))
      dsp_period = value;
    traffic_state = 64'h0123_4567_89AB_CDEF ^ (64'(seed) * 64'h9E37_79B9_7F4A_7C15);
    test_state = 64'hFEDC_BA98_7654_3210 ^ (64'(seed) * 64'hC2B2_AE3D_27D4_EB4F);
    for (int i = 0; i < 8; i++) begin
      void'(traffic_rand());
      void'(test_rand());
    end
    dsp_high = $floor(dsp_period * 500.0 + 0.5) / 1000.0;
    dsp_low = dsp_period - dsp_high;
    pclk_phase = real'(test_rand() % 5000) / 1000.0;
    reset_min_ns = 20.0;
    if (reset_min_ns < 18.0 * dsp_period)
      reset_min_ns = 18.0 * dsp_period;
    if (reset_min_ns < 4.0 * pclk_period)
      reset_min_ns = 4.0 * pclk_period;
    $display("test %s seed %0d clk_dsp %0.3f ns pclk %0.3f ns phase %0.3f ns", test_name, seed,
             dsp_period, pclk_period, pclk_phase);
    setup_done = 1'b1;
    fork
      forever begin
        #(dsp_low) clk_dsp = 1'b1;
        #(dsp_high) clk_dsp = 1'b0;
      end
      begin
        #(pclk_phase);
        forever begin
          #(pclk_period / 2.0) pclk = 1'b1;
          #(pclk_period / 2.0) pclk = 1'b0;
        end
      end
    join
  end

  // reset state of each domain as its two-flop synchronizer sees it
  logic [1:0] dsp_sync = 2'b00;
  logic [1:0] pclk_sync = 2'b00;
  int dsp_reset_edges = 0;
  longint dsp_resets = 0;
  realtime last_dsp_edge = 0.0;

  always @(posedge clk_dsp) begin
    tb_cycle <= tb_cycle + 1;
    last_dsp_edge = $realtime;
    if (!dsp_sync[1]) begin
      dsp_reset_edges <= dsp_reset_edges + 1;
      if (dsp_reset_edges == 0)
        dsp_resets <= dsp_resets + 1;
    end else begin
      dsp_reset_edges <= 0;
    end
    dsp_sync <= {dsp_sync[0], rst_dsp_n};
  end

  always @(posedge pclk)
    pclk_sync <= {pclk_sync[0], presetn};

  // no APB transfer ends while the pclk domain's registers are in reset
  int pclk_reset_edges = 0;

  always @(posedge pclk) begin
    if (!pclk_sync[1] && pclk_reset_edges >= 1 && psel && penable && pready === 1'b1)
      fail("pready is 1 while the pclk domain is in reset");
    if (pclk_sync[1] && pclk_reset_edges == 0 && setup_done && compare_enable && $isunknown(irq))
      fail("irq is unknown after reset");
    if (!pclk_sync[1])
      pclk_reset_edges <= pclk_reset_edges + 1;
    else
      pclk_reset_edges <= 0;
  end

  wire dsp_in_reset = !dsp_sync[1];
  wire pclk_in_reset = !pclk_sync[1];

  // the model's accept flag as the bench set it; a clk_dsp reset clears it
  bit accepting = 1'b0;

  always @(posedge clk_dsp)
    if (!dsp_sync[1])
      accepting <= 1'b0;

  task automatic model_accept(input bit on);
    model.set_accept(on);
    accepting = on;
  endtask

  // traffic source
  int source = SRC_RANDOM;
  int valid_permille = 0;
  int ready_permille = 1000;
  logic [1:0] pattern [$];
  longint last_valid_cycle = -1000;
  longint words_in = 0;
  longint in_cycles [$];
  bit record_inputs = 1'b0;

  // channel: NRZ bits through h0 + h1 D + h2 D^2 with gaussian noise
  real chan_h0 = 16.0;
  real chan_h1 = 6.0;
  real chan_h2 = 2.0;
  real chan_sigma = 1.5;
  int chan_prev1 = 1;
  int chan_prev2 = -1;
  bit record_bits = 1'b0;
  bit tx_bits [MAX_SYMBOLS];
  longint tx_symbols = 0;

  function automatic real gaussian();
    real sum = 0.0;
    for (int k = 0; k < 12; k++)
      sum += real'(traffic_rand() % 65536) / 65536.0;
    return sum - 6.0;
  endfunction

  function automatic logic [335:0] next_word();
    logic [335:0] word;
    logic [31:0] r;
    int x;
    int b;
    real level;
    for (int i = 0; i < LANES; i++) begin
      r = traffic_rand();
      case (source)
        SRC_SMALL:
          x = int'(r % 32'd15) - 7;
        SRC_EXTREME:
          if (r[3:0] == 4'd0)
            x = int'(r[31:26]) - 32;
          else
            x = r[4] ? 31 : -32;
        SRC_CHANNEL: begin
          b = r[0] ? 1 : -1;
          level = chan_h0 * b + chan_h1 * chan_prev1 + chan_h2 * chan_prev2 + chan_sigma * gaussian();
          x = int'($floor(level + 0.5));
          if (x > 31)
            x = 31;
          if (x < -32)
            x = -32;
          chan_prev2 = chan_prev1;
          chan_prev1 = b;
          if (record_bits && tx_symbols < MAX_SYMBOLS) begin
            tx_bits[tx_symbols] = r[0];
            tx_symbols++;
          end
        end
        default:
          x = int'(r[31:26]) - 32;
      endcase
      word[6*i +: 6] = 6'(x);
    end
    return word;
  endfunction

  // the bench's own arithmetic, for frozen coefficients
  bit spec_active = 1'b0;
  logic [335:0] spec_in [$];
  logic [335:0] spec_prev_word = '0;
  bit spec_prev_decision = 1'b0;
  int spec_coef [NTAPS];
  int spec_c = 0;
  int spec_shift = 3;
  longint spec_words = 0;
  int reliability_count [8];

  function automatic logic [223:0] spec_word(input logic [335:0] word, input logic [335:0] previous,
                                             input bit carry);
    logic [223:0] out;
    int x [LANES + NTAPS - 1];
    int sum;
    int y;
    int magnitude;
    int r;
    bit d;
    bit decision;
    for (int m = 0; m < NTAPS - 1; m++)
      x[m] = int'($signed(previous[6*(LANES-NTAPS+1+m) +: 6]));
    for (int i = 0; i < LANES; i++)
      x[NTAPS-1+i] = int'($signed(word[6*i +: 6]));
    d = carry;
    for (int i = 0; i < LANES; i++) begin
      sum = 0;
      for (int j = 0; j < NTAPS; j++)
        sum += spec_coef[j] * x[NTAPS-1+i-j];
      y = (sum + 32) >>> 6;
      if (y > 127)
        y = 127;
      if (y < -128)
        y = -128;
      decision = d ? (y >= spec_c) : (y >= -spec_c);
      magnitude = d ? y - spec_c : y + spec_c;
      if (magnitude < 0)
        magnitude = -magnitude;
      r = magnitude >> spec_shift;
      if (r > 7)
        r = 7;
      out[4*i+3] = decision;
      out[4*i +: 3] = 3'(r);
      d = decision;
    end
    return out;
  endfunction

  always @(posedge clk_dsp)
    if (!dsp_sync[1]) begin
      spec_in.delete();
      spec_prev_word = '0;
      spec_prev_decision = 1'b0;
    end

  // inputs change an eighth of a period after the falling edge
  always @(negedge clk_dsp) begin
    logic v;
    logic r;
    logic [335:0] junk;
    logic valid_before;
    #(dsp_period / 8.0);
    valid_before = ldpc_valid;
    if (pattern.size() > 0) begin
      {v, r} = pattern.pop_front();
    end else begin
      v = (traffic_rand() % 32'd1000) < 32'(valid_permille);
      r = (traffic_rand() % 32'd1000) < 32'(ready_permille);
    end
    ldpc_ready = r;
    adc_valid = v;
    if (v) begin
      adc_data = next_word();
      last_valid_cycle = tb_cycle;
      if (accepting) begin
        words_in++;
        spec_in.push_back(adc_data);
        if (record_inputs)
          in_cycles.push_back(tb_cycle);
      end
    end else begin
      for (int k = 0; k < 11; k++)
        junk[32*k +: 32] = traffic_rand();
      adc_data = junk;
    end

    // ldpc_valid must not follow ldpc_ready within the cycle
    #(dsp_period / 8.0);
    if (compare_enable && ldpc_valid !== valid_before)
      fail("ldpc_valid changed with ldpc_ready between clock edges");
  end

  task automatic run(input int cycles);
    repeat (cycles) @(negedge clk_dsp);
  endtask

  task automatic traffic(input int valid_pm, input int ready_pm);
    valid_permille = valid_pm;
    ready_permille = ready_pm;
  endtask

  task automatic push(input bit v, input bit r, input int count);
    repeat (count) pattern.push_back({v, r});
  endtask

  task automatic play();
    while (pattern.size() > 0)
      @(negedge clk_dsp);
    @(negedge clk_dsp);
  endtask

  // stop the input and wait until the pipeline and adaptation loop are empty
  task automatic quiesce();
    valid_permille = 0;
    play();
    while (tb_cycle - last_valid_cycle < 34)
      @(negedge clk_dsp);
  endtask

  // quiesce and empty the output queue and FIFO
  task automatic drain();
    int limit = 0;
    quiesce();
    ready_permille = 1000;
    while ((ref_valid || model.fifo_level() != 0) && limit < 2000) begin
      @(negedge clk_dsp);
      limit++;
    end
    @(negedge clk_dsp);
    if (ref_valid || model.fifo_level() != 0)
      fail("output did not drain");
  endtask

  // output scoreboard, sampled at the falling edge
  logic prev_valid = 1'b0;
  logic [223:0] prev_data = '0;
  longint prev_resets = 0;
  longint words_out = 0;
  longint mismatches = 0;

  // latency
  bit measure_latency = 1'b0;
  longint last_out_in_cycle = -1;
  int latency_worst = 0;
  longint latency_same = 0;
  longint latency_next = 0;

  // decisions against the transmitted bits
  bit ber_active = 1'b0;
  longint ber_words = 0;
  longint ber_skip = 0;
  longint ber_bits = 0;
  longint ber_errors = 0;

  function automatic string lane_diff(input logic [223:0] a, input logic [223:0] b);
    string text = "";
    int shown = 0;
    for (int i = 0; i < LANES; i++)
      if (a[4*i +: 4] !== b[4*i +: 4]) begin
        if (shown < 6)
          text = {text, $sformatf(" lane %0d dut %h model %h", i, a[4*i +: 4], b[4*i +: 4])};
        shown++;
      end
    return $sformatf("%0d lanes differ:%s", shown, text);
  endfunction

  function automatic void check_ber(input logic [223:0] data);
    int d;
    longint symbol;
    d = model.main_tap();
    for (int i = 0; i < LANES; i++) begin
      symbol = ber_words * 56 + i - d;
      if (ber_words >= ber_skip && symbol >= 0 && symbol < tx_symbols) begin
        ber_bits++;
        if (data[4*i+3] != tx_bits[symbol])
          ber_errors++;
      end
    end
    ber_words++;
  endfunction

  function automatic void note_new_word();
    longint in_cycle;
    int d;
    int same;
    int next;
    if (in_cycles.size() == 0) begin
      fail("an output word appeared with no accepted input word left");
      return;
    end
    in_cycle = in_cycles.pop_front();
    d = model.main_tap();
    same = int'(tb_cycle - in_cycle);
    if (d < LANES) begin
      latency_same++;
      if (same != 12)
        fail($sformatf("latency %0d for a decision in the same word, the specification gives 12", same));
      if (same > latency_worst)
        latency_worst = same;
    end
    if (d > 0 && last_out_in_cycle >= 0 && in_cycle == last_out_in_cycle + 1) begin
      next = int'(tb_cycle - last_out_in_cycle);
      latency_next++;
      if (next != 13)
        fail($sformatf("latency %0d for a decision in the next word, the specification gives 13", next));
      if (next > latency_worst)
        latency_worst = next;
    end
    last_out_in_cycle = in_cycle;
  endfunction

  always @(negedge clk_dsp) begin
    bit popped;
    bit reset_between;
    popped = prev_valid && ldpc_ready === 1'b1;
    reset_between = dsp_resets != prev_resets || dsp_reset_edges != 0 || !dsp_sync[1];
    if (compare_enable) begin
      if ($isunknown(ldpc_valid)) begin
        fail("ldpc_valid is unknown");
      end else if (ldpc_valid !== ref_valid) begin
        mismatches++;
        fail($sformatf("ldpc_valid dut %b model %b", ldpc_valid, ref_valid));
      end else if (ldpc_valid && ldpc_data !== ref_data) begin
        mismatches++;
        fail($sformatf("ldpc_data: %s", lane_diff(ldpc_data, ref_data)));
      end
      if ((dsp_reset_edges != 0 || !dsp_sync[1]) && ldpc_valid === 1'b1)
        fail("ldpc_valid is 1 while the clk_dsp domain is in reset");
      if (!reset_between && prev_valid === 1'b1 && !popped) begin
        if (ldpc_valid !== 1'b1)
          fail("ldpc_valid fell without a transfer");
        else if (ldpc_data !== prev_data)
          fail("ldpc_data changed while ldpc_ready was 0");
      end
      if (popped && !reset_between) begin
        words_out++;
        if (ber_active)
          check_ber(prev_data);
        if (spec_in.size() == 0) begin
          fail("a word left with no accepted input word");
        end else begin
          logic [335:0] word;
          logic [223:0] expected;
          word = spec_in.pop_front();
          if (spec_active) begin
            expected = spec_word(word, spec_prev_word, spec_prev_decision);
            spec_words++;
            if (prev_data !== expected)
              fail($sformatf("ldpc_data against the bench's arithmetic: %s", lane_diff(prev_data, expected)));
            for (int i = 0; i < LANES; i++)
              reliability_count[prev_data[4*i +: 3]]++;
          end
          spec_prev_word = word;
          spec_prev_decision = prev_data[4*(LANES-1)+3];
        end
      end
      if (measure_latency && ldpc_valid === 1'b1 && (prev_valid !== 1'b1 || popped))
        note_new_word();
    end
    prev_valid = ldpc_valid;
    prev_data = ldpc_data;
    prev_resets = dsp_resets;
  end

  // the model's state in recent cycles, for snapshots read while words flow
  localparam int HISTORY = 256;
  logic [19:0] integrator_history [HISTORY][COEFS];
  logic [31:0] fifo_history [HISTORY];

  always @(negedge clk_dsp) begin
    for (int k = 0; k < COEFS; k++)
      integrator_history[int'(tb_cycle % HISTORY)][k] = model.integrator(k);
    fifo_history[int'(tb_cycle % HISTORY)] = {15'd0, model.overflow(), 7'd0, 9'(model.fifo_level())};
  end

  // the bench's own FIFO peak: the highest level the model held after any edge since the last
  // reset edge or CLEAR; apply_clear restarts it
  int peak_level = 0;
  bit peak_watch = 1'b0;
  int model_peak_history [HISTORY];

  function automatic int model_peak();
    return model.fifo_peak();
  endfunction

  always @(negedge clk_dsp) begin
    if (model.in_reset)
      peak_level = 0;
    else if (model.fifo_level() > peak_level)
      peak_level = model.fifo_level();
    model_peak_history[int'(tb_cycle % HISTORY)] = model_peak();
    if (peak_watch && model_peak() != peak_level)
      fail($sformatf("the model's FIFO peak is %0d, the bench's %0d", model_peak(), peak_level));
  end

  // APB master; outputs are sampled half a nanosecond before the rising edge
  bit apb_abort_on_reset = 1'b1;
  int apb_wait_limit = 4000;
  longint apb_start_cycle = 0;
  longint apb_end_cycle = 0;
  realtime apb_start_time = 0.0;
  realtime apb_end_time = 0.0;
  bit apb_busy = 1'b0;

  task automatic apb_transfer(input bit write, input logic [15:0] addr, input logic [31:0] wdata,
                              output logic [31:0] rdata, output bit error, output int waits,
                              output bit aborted);
    rdata = '0;
    error = 1'b0;
    waits = 0;
    aborted = 1'b0;
    @(negedge pclk);
    apb_busy = 1'b1;
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = addr;
    pwdata = write ? wdata : test_rand();
    apb_start_cycle = tb_cycle;
    apb_start_time = $realtime;
    @(negedge pclk);
    penable = 1'b1;
    forever begin
      #(pclk_period / 2.0 - 0.5);
      if (apb_abort_on_reset && presetn !== 1'b1) begin
        aborted = 1'b1;
        break;
      end
      if (pready === 1'b1)
        break;
      if (pready !== 1'b0 && !pclk_in_reset)
        fail($sformatf("pready unknown in an access to %h", addr));
      waits++;
      if (waits > apb_wait_limit) begin
        fail($sformatf("APB access to %h did not end after %0d wait states", addr, waits));
        aborted = 1'b1;
        break;
      end
      @(negedge pclk);
    end
    apb_end_cycle = tb_cycle;
    apb_end_time = $realtime + 0.5;
    if (aborted) begin
      psel = 1'b0;
      penable = 1'b0;
      apb_busy = 1'b0;
      return;
    end
    rdata = prdata;
    error = pslverr;
    if ($isunknown(pslverr))
      fail($sformatf("pslverr unknown in an access to %h", addr));
    else if (!write && !pslverr && $isunknown(prdata) && addr < ADDR_CAPTURE)
      fail($sformatf("prdata unknown in a read of %h", addr));
    @(negedge pclk);
    psel = 1'b0;
    penable = 1'b0;
    apb_busy = 1'b0;
  endtask

  task automatic read_reg(input logic [15:0] addr, output logic [31:0] data);
    bit error;
    bit aborted;
    int waits;
    apb_transfer(1'b0, addr, '0, data, error, waits, aborted);
    if (error)
      fail($sformatf("read of %h ended with pslverr", addr));
  endtask

  task automatic write_reg(input logic [15:0] addr, input logic [31:0] data);
    bit error;
    bit aborted;
    int waits;
    logic [31:0] rdata;
    apb_transfer(1'b1, addr, data, rdata, error, waits, aborted);
    if (error)
      fail($sformatf("write of %h to %h ended with pslverr", data, addr));
  endtask

  // a pclk-local access ends in its first access cycle
  task automatic read_local(input logic [15:0] addr, output logic [31:0] data);
    bit error;
    bit aborted;
    int waits;
    apb_transfer(1'b0, addr, '0, data, error, waits, aborted);
    if (error)
      fail($sformatf("read of %h ended with pslverr", addr));
    if (waits != 0)
      fail($sformatf("local read of %h took %0d wait states", addr, waits));
  endtask

  task automatic write_local(input logic [15:0] addr, input logic [31:0] data);
    bit error;
    bit aborted;
    int waits;
    logic [31:0] rdata;
    apb_transfer(1'b1, addr, data, rdata, error, waits, aborted);
    if (error)
      fail($sformatf("write of %h to %h ended with pslverr", data, addr));
    if (waits != 0)
      fail($sformatf("local write of %h took %0d wait states", addr, waits));
  endtask

  task automatic expect_local(input logic [15:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] data;
    read_local(addr, data);
    if (data !== expected)
      fail($sformatf("%s (%h) reads %h, expected %h", what, addr, data, expected));
  endtask

  task automatic expect_reg(input logic [15:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] data;
    read_reg(addr, data);
    if (data !== expected)
      fail($sformatf("%s (%h) reads %h, expected %h", what, addr, data, expected));
  endtask

  // settings: the pclk shadows the bench expects, and the model's copy
  logic [31:0] shadow_freeze = FREEZE_RESET;
  logic [31:0] shadow_step = '0;
  logic [31:0] shadow_rel = 32'd3;
  logic [19:0] shadow_load [COEFS];
  logic [1:0] shadow_irq_enable = 2'b00;

  function automatic logic [19:0] reset_integrator(input int k);
    if (k == 1)
      return 20'h40000;
    if (k == A_INDEX)
      return 20'h10000;
    return 20'h00000;
  endfunction

  function automatic logic [15:0] load_address(input int k);
    if (k == C_INDEX)
      return ADDR_C_LOAD;
    if (k == A_INDEX)
      return ADDR_AMP_LOAD;
    return ADDR_COEF_LOAD + 16'(4 * k);
  endfunction

  function automatic logic [15:0] coef_address(input int k);
    if (k == C_INDEX)
      return ADDR_C;
    if (k == A_INDEX)
      return ADDR_AMP;
    return ADDR_COEF + 16'(4 * k);
  endfunction

  function automatic string coef_name(input int k);
    if (k == C_INDEX)
      return "C";
    if (k == A_INDEX)
      return "AMP";
    return $sformatf("COEF[%0d]", k);
  endfunction

  task automatic default_shadows();
    shadow_freeze = FREEZE_RESET;
    shadow_step = '0;
    shadow_rel = 32'd3;
    for (int k = 0; k < COEFS; k++)
      shadow_load[k] = reset_integrator(k);
    shadow_irq_enable = 2'b00;
  endtask

  // the integrator index that a load address writes, or -1
  function automatic int load_index(input logic [15:0] addr);
    logic [15:0] a;
    a = {addr[15:2], 2'b00};
    if (a == ADDR_C_LOAD)
      return C_INDEX;
    if (a == ADDR_AMP_LOAD)
      return A_INDEX;
    if (a >= ADDR_COEF_LOAD && a < ADDR_COEF_LOAD + 16'd36 && int'((a - ADDR_COEF_LOAD) >> 2) < NTAPS)
      return int'((a - ADDR_COEF_LOAD) >> 2);
    return -1;
  endfunction

  task automatic note_shadow(input logic [15:0] addr, input logic [31:0] value);
    logic [15:0] a;
    int k;
    a = {addr[15:2], 2'b00};
    k = load_index(addr);
    if (a == ADDR_FREEZE)
      shadow_freeze = value & FREEZE_MASK;
    else if (a == ADDR_STEP)
      shadow_step = value & STEP_MASK;
    else if (a == ADDR_REL_SHIFT)
      shadow_rel = value & 32'h7;
    else if (a == ADDR_IRQ_ENABLE)
      shadow_irq_enable = value[1:0];
    else if (k >= 0)
      shadow_load[k] = value[19:0];
  endtask

  task automatic model_apply(input logic [15:0] addr, input logic [31:0] value);
    logic [15:0] a;
    int k;
    a = {addr[15:2], 2'b00};
    k = load_index(addr);
    if (a == ADDR_FREEZE)
      model.set_freeze(value[17:0] & FREEZE_MASK[17:0]);
    else if (a == ADDR_STEP)
      model.set_step(value[2:0], value[10:8], value[18:16]);
    else if (a == ADDR_REL_SHIFT)
      model.set_rel_shift(value[2:0]);
    else if (k >= 0)
      model.load(k, value[19:0]);
  endtask

  task automatic model_mirror();
    model.set_freeze(shadow_freeze[17:0]);
    model.set_step(shadow_step[2:0], shadow_step[10:8], shadow_step[18:16]);
    model.set_rel_shift(shadow_rel[2:0]);
    for (int k = 0; k < COEFS; k++)
      model.load(k, shadow_load[k]);
  endtask

  // a setting is written only while the input is idle and the pipeline empty
  task automatic set_setting(input logic [15:0] addr, input logic [31:0] value);
    bit error;
    bit aborted;
    int waits;
    logic [31:0] rdata;
    if (valid_permille != 0 || pattern.size() != 0 || tb_cycle - last_valid_cycle < 32)
      quiesce();
    apb_transfer(1'b1, addr, value, rdata, error, waits, aborted);
    if (error || aborted) begin
      fail($sformatf("setting write of %h to %h failed", value, addr));
      return;
    end
    note_shadow(addr, value);
    model_apply(addr, value);
  endtask

  task automatic random_settings(input bit loads);
    set_setting(ADDR_FREEZE, test_rand() & (test_rand() | 32'hFFFC_FFFF));
    set_setting(ADDR_STEP, test_rand());
    set_setting(ADDR_REL_SHIFT, test_rand());
    if (loads) begin
      set_setting(load_address(test_range(0, NTAPS - 1)), 32'(test_range(-40000, 40000)));
      if (test_rand() % 2 == 0)
        set_setting(ADDR_C_LOAD, 32'(test_range(0, 40000)));
    end
  endtask

  task automatic check_shadows(input string where);
    expect_local(ADDR_FREEZE, shadow_freeze, {where, ": FREEZE"});
    expect_local(ADDR_STEP, shadow_step, {where, ": STEP"});
    expect_local(ADDR_REL_SHIFT, shadow_rel, {where, ": REL_SHIFT"});
    for (int k = 0; k < COEFS; k++)
      expect_local(load_address(k), {12'h000, shadow_load[k]}, $sformatf("%s: load shadow %0d", where, k));
    expect_local(ADDR_IRQ_ENABLE, {30'd0, shadow_irq_enable}, {where, ": IRQ_ENABLE"});
  endtask

  // live integrators against the model; only meaningful with the input idle
  task automatic check_integrators(input string where);
    logic [31:0] data;
    for (int k = 0; k < COEFS; k++) begin
      read_reg(coef_address(k), data);
      if (data !== {12'h000, model.integrator(k)})
        fail($sformatf("%s: %s reads %h, the model holds %h", where, coef_name(k), data,
                       model.integrator(k)));
    end
  endtask

  // a snapshot taken in traffic holds the value of one cycle of the access
  task automatic check_snapshot(input int k, input string where);
    logic [31:0] data;
    bit found;
    found = 1'b0;
    if (k < 0)
      read_reg(ADDR_FIFO_STATUS, data);
    else
      read_reg(coef_address(k), data);
    if (apb_end_cycle - apb_start_cycle >= HISTORY - 4) begin
      fail($sformatf("%s: the snapshot read took %0d cycles", where, apb_end_cycle - apb_start_cycle));
      return;
    end
    for (longint c = apb_start_cycle; c <= apb_end_cycle; c++)
      if (k < 0 ? data === fifo_history[int'(c % HISTORY)] : data === {12'h000, integrator_history[int'(c % HISTORY)][k]})
        found = 1'b1;
    if (!found)
      fail($sformatf("%s: %s read %h in traffic, a value the model did not hold in cycles %0d to %0d", where,
                     k < 0 ? "FIFO_STATUS" : coef_name(k), data, apb_start_cycle, apb_end_cycle));
  endtask

  task automatic check_fifo_status(input string where);
    logic [31:0] data;
    read_reg(ADDR_FIFO_STATUS, data);
    if (data !== {15'd0, model.overflow(), 7'd0, 9'(model.fifo_level())})
      fail($sformatf("%s: FIFO_STATUS reads %h, the model has level %0d overflow %0d", where, data,
                     model.fifo_level(), model.overflow()));
    read_reg(ADDR_FIFO_DROPS, data);
    if (data !== 32'(model.drops()))
      fail($sformatf("%s: FIFO_DROPS reads %h, the model counts %0d", where, data, model.drops()));
  endtask

  // CLEAR with the level steady or rising, so that the highest level since its edge is the level now
  task automatic apply_clear();
    write_reg(ADDR_COMMAND, 32'h2);
    model.clear_overflow();
    peak_level = model.fifo_level();
  endtask

  // FIFO_STATUS and FIFO_PEAK with the level steady, against the model and against the level and
  // peak that the stimulus gives (-1 where it gives none)
  task automatic check_peak(input string where, input int level, input int peak);
    logic [31:0] data;
    read_reg(ADDR_FIFO_STATUS, data);
    if (data !== {15'd0, model.overflow(), 7'd0, 9'(model.fifo_level())})
      fail($sformatf("%s: FIFO_STATUS reads %h, the model has level %0d overflow %0d", where, data,
                     model.fifo_level(), model.overflow()));
    if (level >= 0 && data[8:0] !== 9'(level))
      fail($sformatf("%s: FIFO_STATUS reads level %0d, the stimulus gives %0d", where, data[8:0], level));
    read_reg(ADDR_FIFO_PEAK, data);
    if (data !== 32'(model_peak()))
      fail($sformatf("%s: FIFO_PEAK reads %h, the model holds %0d", where, data, model_peak()));
    if (peak >= 0 && data !== 32'(peak))
      fail($sformatf("%s: FIFO_PEAK reads %h, the stimulus gives %0d", where, data, peak));
  endtask

  // a FIFO_PEAK snapshot taken in traffic holds the model's peak of one cycle of the access
  task automatic check_peak_snapshot(input string where);
    logic [31:0] data;
    bit found;
    found = 1'b0;
    read_reg(ADDR_FIFO_PEAK, data);
    if (apb_end_cycle - apb_start_cycle >= HISTORY - 4) begin
      fail($sformatf("%s: the snapshot read took %0d cycles", where, apb_end_cycle - apb_start_cycle));
      return;
    end
    for (longint c = apb_start_cycle; c <= apb_end_cycle; c++)
      if (data === 32'(model_peak_history[int'(c % HISTORY)]))
        found = 1'b1;
    if (!found)
      fail($sformatf("%s: FIFO_PEAK read %h in traffic, a peak the model did not hold in cycles %0d to %0d",
                     where, data, apb_start_cycle, apb_end_cycle));
  endtask

  task automatic wait_pclk_running();
    while (pclk_in_reset || pclk_reset_edges != 0)
      @(negedge pclk);
  endtask

  // resend: STATUS goes from DSP_RESET through RESEND to 0
  task automatic wait_resend(input string where, input bit expect_resend);
    logic [31:0] status;
    bit seen_resend;
    bit seen_zero;
    realtime start;
    seen_resend = 1'b0;
    seen_zero = 1'b0;
    start = $realtime;
    wait_pclk_running();
    forever begin
      read_local(ADDR_STATUS, status);
      if ((status & ~32'h3) != 0)
        fail($sformatf("%s: STATUS reads %h", where, status));
      if (status == 32'h2)
        seen_resend = 1'b1;
      if (status == 32'h0)
        break;
      if ($realtime - start > 20000.0) begin
        fail($sformatf("%s: STATUS still %h after 20 us", where, status));
        break;
      end
    end
    if (expect_resend && !seen_resend)
      fail($sformatf("%s: STATUS went to 0 without showing RESEND", where));
    // one more read: RESEND must stay low
    read_local(ADDR_STATUS, status);
    if (status != 32'h0)
      fail($sformatf("%s: STATUS reads %h after reading 0", where, status));
  endtask

  // after a reset: shadows read back, the model takes them, input accepted again
  task automatic after_reset(input string where, input bit dsp_reset, input bit full_check,
                             input bit expect_resend = 1'b1);
    logic [31:0] data;
    wait_resend(where, expect_resend);
    check_shadows(where);
    if (valid_permille != 0 || pattern.size() != 0 || tb_cycle - last_valid_cycle < 32)
      quiesce();
    model_mirror();
    model_accept(1'b1);
    if (full_check) begin
      for (int k = 0; k < COEFS; k++) begin
        read_reg(coef_address(k), data);
        if (data !== {12'h000, shadow_load[k]})
          fail($sformatf("%s: %s reads %h after the resend, its load shadow is %h", where, coef_name(k),
                         data, shadow_load[k]));
      end
    end else begin
      int k;
      k = test_range(0, COEFS - 1);
      read_reg(coef_address(k), data);
      if (data !== {12'h000, shadow_load[k]})
        fail($sformatf("%s: %s reads %h after the resend, its load shadow is %h", where, coef_name(k),
                       data, shadow_load[k]));
    end
    if (dsp_reset) begin
      expect_reg(ADDR_FIFO_STATUS, 32'h0, {where, ": FIFO_STATUS after a clk_dsp reset"});
      expect_reg(ADDR_FIFO_DROPS, 32'h0, {where, ": FIFO_DROPS after a clk_dsp reset"});
      expect_reg(ADDR_CAPTURE_STATUS, 32'h0, {where, ": CAPTURE_STATUS after a clk_dsp reset"});
    end else if (full_check) begin
      check_fifo_status(where);
    end
  endtask

  // reset pulses, placed away from the edges of both clocks
  task automatic settle_off_edges();
    while ($realtime - last_dsp_edge < 0.08 || $realtime - last_dsp_edge > dsp_period - 0.08)
      #(0.05);
  endtask

  task automatic pulse_resets(input bit dsp, input bit apb, input real length_ns);
    @(negedge pclk);
    #(real'(test_range(200, 2000)) / 1000.0);
    settle_off_edges();
    if (dsp)
      rst_dsp_n = 1'b0;
    if (apb)
      presetn = 1'b0;
    #(length_ns);
    if (dsp)
      rst_dsp_n = 1'b1;
    if (apb)
      presetn = 1'b1;
  endtask

  // power-up: both resets from time 0, released in a random order
  task automatic power_up();
    logic [31:0] data;
    rst_dsp_n = 1'b0;
    presetn = 1'b0;
    valid_permille = 0;
    ready_permille = 1000;
    run(20);
    compare_enable = 1'b1;
    run(test_range(10, 40));
    if (test_rand() % 2 == 0) begin
      settle_off_edges();
      rst_dsp_n = 1'b1;
      #(real'(test_range(0, 40)));
      presetn = 1'b1;
    end else begin
      presetn = 1'b1;
      #(real'(test_range(0, 40)));
      settle_off_edges();
      rst_dsp_n = 1'b1;
    end
    run(4);
    if (tb_cycle != model.cycle)
      fail($sformatf("bench cycle %0d and model cycle %0d differ", tb_cycle, model.cycle));
    default_shadows();
    after_reset("power-up", 1'b1, 1'b0);
    expect_local(ADDR_ID, ID_VALUE, "ID (the bench is built for this NTAPS)");
    if ($isunknown(irq) || irq !== 1'b0)
      fail($sformatf("irq is %b after reset", irq));
  endtask

  // spec reference: take the coefficients in use from the design's own readback
  task automatic spec_start();
    logic [31:0] data;
    if ((shadow_freeze & FREEZE_MASK & 32'h0001_FFFF) != (FREEZE_MASK & 32'h0001_FFFF))
      fail("the bench's arithmetic needs every tap and c frozen");
    for (int k = 0; k < NTAPS; k++) begin
      read_reg(coef_address(k), data);
      spec_coef[k] = int'($signed(data[19:12]));
    end
    read_reg(ADDR_C, data);
    spec_c = int'($signed(data[19:12]));
    spec_shift = int'(shadow_rel[2:0]);
    for (int r = 0; r < 8; r++)
      reliability_count[r] = 0;
    spec_active = 1'b1;
  endtask

  task automatic spec_stop();
    drain();
    spec_active = 1'b0;
  endtask

  task automatic load_coefficients(input int taps [NTAPS], input int c, input int amp);
    for (int k = 0; k < NTAPS; k++)
      set_setting(load_address(k), 32'(taps[k] * 4096 + test_range(0, 4095)));
    set_setting(ADDR_C_LOAD, 32'(c * 4096 + test_range(0, 4095)));
    set_setting(ADDR_AMP_LOAD, 32'(amp * 4096 + test_range(0, 4095)));
  endtask

  // workload: sustained traffic, latency, throughput, adaptation timing
  task automatic test_workload();
    longint in_start;
    longint out_start;
    longint symbols;
    longint valid_words;
    source = SRC_CHANNEL;
    chan_h0 = 15.0;
    chan_h1 = 5.0;
    chan_h2 = -2.0;
    chan_sigma = 1.5;
    set_setting(ADDR_STEP, 32'h0002_0303);

    // sustained traffic, 99% valid
    drain();
    in_cycles.delete();
    last_out_in_cycle = -1;
    record_inputs = 1'b1;
    measure_latency = 1'b1;
    in_start = words_in;
    out_start = words_out;
    traffic(990, 1000);
    run(2000);
    repeat (40)
      check_snapshot(test_range(0, COEFS - 1), "sustained traffic");
    run(10000);
    drain();
    measure_latency = 1'b0;
    record_inputs = 1'b0;
    symbols = 56 * (words_out - out_start);
    valid_words = words_in - in_start;
    if (in_cycles.size() != 0)
      fail($sformatf("%0d accepted words never reached ldpc_data", in_cycles.size()));
    if (symbols != 56 * valid_words)
      fail($sformatf("%0d symbols out for %0d valid input cycles", symbols, valid_words));
    if (latency_same == 0 || latency_next == 0)
      fail("latency was not measured for both kinds of lane");
    check_integrators("after the sustained traffic");
    if (valid_words == 0) begin
      fail("no valid input words in the workload");
    end else if (symbols % valid_words == 0) begin
      $display("FIGURE symbols_per_valid_cycle %0d", symbols / valid_words);
    end else begin
      $display("FIGURE symbols_per_valid_cycle %0.3f", real'(symbols) / real'(valid_words));
    end
    $display("FIGURE latency_cycles %0d", latency_worst);
    $display("latency measured on %0d words (same word) and %0d word pairs (next word), main tap %0d",
             latency_same, latency_next, model.main_tap());

    // one word, then a gap of every length from 1 to 12, with fast adaptation
    set_setting(ADDR_FREEZE, 32'h0);
    set_setting(ADDR_STEP, 32'h0007_0707);
    for (int round = 0; round < 6; round++) begin
      source = round % 2 == 0 ? SRC_CHANNEL : SRC_SMALL;
      for (int gap = 1; gap <= 12; gap++)
        for (int repeat_count = 0; repeat_count < 3; repeat_count++) begin
          push(1'b1, 1'b1, test_range(1, 2));
          push(1'b0, 1'b1, gap);
        end
      play();
      quiesce();
      check_integrators($sformatf("gap sweep round %0d", round));
    end
    if (model.adapt_latency != 6)
      fail($sformatf("the model measures an adaptation latency of %0d, the specification gives 6",
                     model.adapt_latency));
    $display("FIGURE adapt_latency_cycles %0d", model.adapt_latency);
    $display("FIGURE cycles %0d", tb_cycle);
  endtask

  // gaps: single-cycle gaps, gaps at every stage, isolated words, a long pause
  task automatic test_gaps();
    logic [31:0] held [COEFS];
    logic [31:0] data;
    source = SRC_CHANNEL;
    chan_h0 = 14.0;
    chan_h1 = 6.0;
    chan_h2 = 2.0;
    chan_sigma = 2.0;
    set_setting(ADDR_STEP, 32'h0003_0404);
    push(1'b1, 1'b1, 30);
    repeat (60) begin
      push(1'b1, 1'b1, 1);
      push(1'b0, 1'b1, 1);
    end
    for (int k = 1; k <= 16; k++)
      repeat (3) begin
        push(1'b1, 1'b1, k);
        push(1'b0, 1'b1, 1);
      end
    play();

    // runs of k words between gaps of g put a gap at every stage
    for (int g = 1; g <= 4; g++)
      for (int k = 1; k <= 15; k++) begin
        push(1'b1, 1'b1, k);
        push(1'b0, 1'b1, g);
      end
    play();

    repeat (16) begin
      push(1'b1, 1'b1, 1);
      push(1'b0, 1'b1, test_range(12, 40));
    end
    play();

    // a long pause: the loop state holds
    push(1'b1, 1'b1, 40);
    quiesce();
    for (int k = 0; k < COEFS; k++)
      read_reg(coef_address(k), held[k]);
    run(900);
    for (int k = 0; k < COEFS; k++) begin
      read_reg(coef_address(k), data);
      if (data !== held[k])
        fail($sformatf("%s moved from %h to %h in an input pause", coef_name(k), held[k], data));
      if (data !== {12'h000, model.integrator(k)})
        fail($sformatf("%s reads %h, the model holds %h", coef_name(k), data, model.integrator(k)));
    end
    push(1'b1, 1'b1, 60);
    play();

    // gaps with back pressure
    source = SRC_RANDOM;
    traffic(700, 800);
    run(300);
    repeat (30) begin
      check_snapshot(-1, "gaps with back pressure");
      check_snapshot(test_range(0, COEFS - 1), "gaps with back pressure");
    end
    quiesce();
    check_integrators("gaps");
    check_fifo_status("gaps");
  endtask

  // stalls: ready drops, the DR5 sequence, overflow, interrupt, recovery
  task automatic test_stalls();
    logic [31:0] data;
    longint dropped;
    int stall_lengths [4] = '{5, 17, 64, 150};
    dropped = 0;
    source = SRC_RANDOM;
    set_setting(ADDR_STEP, 32'h0002_0202);

    // single-cycle ready drops under sustained traffic
    repeat (40) begin
      push(1'b1, 1'b1, test_range(3, 20));
      push(1'b1, 1'b0, 1);
    end
    play();

    // ready drops of 1 to 3 cycles, then m words, then a gap, then words
    for (int a = 1; a <= 3; a++)
      for (int m = 0; m <= 3; m++)
        for (int g = 1; g <= 5; g++) begin
          push(1'b1, 1'b1, 14);
          push(1'b1, 1'b0, a);
          push(1'b1, 1'b1, m);
          push(1'b0, 1'b1, g);
          push(1'b1, 1'b1, 3);
          push(1'b0, 1'b1, test_range(0, 2));
        end
    play();

    // the same with the gap while ready is low
    for (int a = 1; a <= 4; a++)
      for (int g = 1; g <= 4; g++) begin
        push(1'b1, 1'b1, 14);
        push(1'b0, 1'b0, a);
        push(1'b0, 1'b1, g);
        push(1'b1, 1'b1, 5);
      end
    play();

    // long stalls, then the FIFO drains in input gaps
    foreach (stall_lengths[i]) begin
      push(1'b1, 1'b0, stall_lengths[i]);
      push(1'b1, 1'b1, test_range(20, 60));
    end
    play();
    traffic(990, 1000);
    run(200);
    if (model.fifo_level() == 0)
      fail("the long stalls left the FIFO empty, so draining in gaps was not tested");
    traffic(700, 1000);
    run(800);
    drain();
    check_fifo_status("after the long stalls");

    // from an empty block with ldpc_ready 0, 259 words are kept and the 260th is dropped
    if (model.drops() != 0)
      fail("words were dropped before the overflow section");
    write_local(ADDR_IRQ_ENABLE, 32'h0);
    note_shadow(ADDR_IRQ_ENABLE, 32'h0);
    traffic(0, 0);
    push(1'b1, 1'b0, 259);
    push(1'b0, 1'b0, 40);
    play();
    expect_reg(ADDR_FIFO_STATUS, 32'h0000_0100, "FIFO_STATUS after 259 words");
    expect_reg(ADDR_FIFO_DROPS, 32'h0, "FIFO_DROPS after 259 words");
    check_fifo_status("259 words");
    expect_local(ADDR_IRQ_STATUS, 32'h0, "IRQ_STATUS before any drop");
    push(1'b1, 1'b0, 1);
    push(1'b0, 1'b0, 40);
    play();
    expect_reg(ADDR_FIFO_STATUS, 32'h0001_0100, "FIFO_STATUS after the 260th word");
    expect_reg(ADDR_FIFO_DROPS, 32'h1, "FIFO_DROPS after the 260th word");
    push(1'b1, 1'b0, 30);
    push(1'b0, 1'b0, 40);
    play();
    expect_reg(ADDR_FIFO_DROPS, 32'd31, "FIFO_DROPS after 31 drops");
    check_fifo_status("overflow");

    // the event sets IRQ_STATUS.OVERFLOW; irq follows IRQ_ENABLE
    expect_local(ADDR_IRQ_STATUS, 32'h1, "IRQ_STATUS after an overflow");
    repeat (3) @(negedge pclk);
    if (irq !== 1'b0)
      fail("irq is set with IRQ_ENABLE 0");
    write_local(ADDR_IRQ_ENABLE, 32'h1);
    note_shadow(ADDR_IRQ_ENABLE, 32'h1);
    repeat (3) @(negedge pclk);
    if (irq !== 1'b1)
      fail("irq is not set with IRQ_STATUS.OVERFLOW and IRQ_ENABLE 1");
    write_local(ADDR_IRQ_STATUS, 32'h1);
    expect_local(ADDR_IRQ_STATUS, 32'h0, "IRQ_STATUS after a write of 1");
    repeat (3) @(negedge pclk);
    if (irq !== 1'b0)
      fail("irq is still set after IRQ_STATUS was cleared");

    // drops with the flag still set raise no event
    push(1'b1, 1'b0, 5);
    push(1'b0, 1'b0, 40);
    play();
    repeat (6) @(negedge pclk);
    expect_local(ADDR_IRQ_STATUS, 32'h0, "IRQ_STATUS after drops with the flag set");
    expect_reg(ADDR_FIFO_DROPS, 32'd36, "FIFO_DROPS after 36 drops");

    // CLEAR, then a new overflow is a new event
    dropped += model.drops();
    write_reg(ADDR_COMMAND, 32'h2);
    model.clear_overflow();
    expect_reg(ADDR_FIFO_STATUS, 32'h0000_0100, "FIFO_STATUS after CLEAR");
    expect_reg(ADDR_FIFO_DROPS, 32'h0, "FIFO_DROPS after CLEAR");
    push(1'b1, 1'b0, 3);
    push(1'b0, 1'b0, 40);
    play();
    repeat (6) @(negedge pclk);
    expect_local(ADDR_IRQ_STATUS, 32'h1, "IRQ_STATUS after a second overflow");
    if (irq !== 1'b1)
      fail("irq is not set after the second overflow");
    expect_reg(ADDR_FIFO_DROPS, 32'd3, "FIFO_DROPS after the second overflow");
    write_local(ADDR_IRQ_STATUS, 32'h1);

    // recovery: words keep coming and the FIFO drains in the gaps
    traffic(800, 1000);
    for (int k = 0; k < 4000 && model.fifo_level() != 0; k++)
      run(1);
    if (model.fifo_level() != 0)
      fail("the FIFO did not drain in input gaps");
    run(50);
    quiesce();
    check_fifo_status("recovered");
    dropped += model.drops();
    write_reg(ADDR_COMMAND, 32'h2);
    model.clear_overflow();
    expect_reg(ADDR_FIFO_STATUS, 32'h0, "FIFO_STATUS after recovery and CLEAR");
    expect_local(ADDR_IRQ_STATUS, 32'h0, "IRQ_STATUS after recovery");

    // the drop counter saturates at 0xFFFF
    dropped += model.drops();
    write_reg(ADDR_COMMAND, 32'h2);
    model.clear_overflow();
    traffic(0, 0);
    push(1'b1, 1'b0, 259 + 65535 + 20);
    push(1'b0, 1'b0, 40);
    play();
    expect_reg(ADDR_FIFO_DROPS, 32'h0000_FFFF, "FIFO_DROPS after 65555 drops");
    expect_reg(ADDR_FIFO_STATUS, 32'h0001_0100, "FIFO_STATUS after 65555 drops");
    check_fifo_status("saturated drop counter");
    dropped += 65555;
    write_reg(ADDR_COMMAND, 32'h2);
    model.clear_overflow();
    expect_reg(ADDR_FIFO_DROPS, 32'h0, "FIFO_DROPS after CLEAR");

    // random back pressure
    traffic(950, 600);
    run(1500);
    drain();
    dropped += model.drops();
    check_fifo_status("random back pressure");
    check_integrators("stalls");
    if (words_out + dropped != words_in)
      fail($sformatf("%0d words out and %0d dropped for %0d accepted", words_out, dropped, words_in));
  endtask

  // checks on an access that a rst_dsp_n pulse falling at 'fall' overlapped
  task automatic check_dsp_reset_access(input string where, input realtime fall, input realtime bound,
                                        input realtime start, input realtime finish, input bit error,
                                        input int waits);
    if (start < bound && finish > bound + 0.01)
      fail($sformatf("%s: an access waiting when DSP_RESET rose ended at %0.3f ns, after %0.3f ns", where,
                     finish, bound));
    if (error && finish < fall)
      fail($sformatf("%s: pslverr before the reset", where));
    if (error && start > bound && waits != 0)
      fail($sformatf("%s: pslverr after %0d wait states in a reset", where, waits));
  endtask

  // a clk_dsp access of the given kind; returns the address and data to use
  task automatic pick_access(input int kind, output bit write, output logic [15:0] addr,
                             output logic [31:0] data);
    int k;
    k = test_range(0, COEFS - 1);
    write = 1'b0;
    data = '0;
    case (kind % 6)
      0: begin
        write = 1'b1;
        addr = ADDR_STEP;
        data = test_rand() & STEP_MASK;
      end
      1: begin
        write = 1'b1;
        addr = load_address(k);
        data = 32'(test_range(-200000, 200000)) & 32'h000F_FFFF;
      end
      2: addr = coef_address(k);
      3: addr = ADDR_FIFO_STATUS;
      4: addr = ADDR_CAPTURE + 16'(64 * test_range(0, 255) + 4 * test_range(0, 9));
      default: begin
        write = 1'b1;
        addr = ADDR_COMMAND;
        data = 32'h2;
      end
    endcase
  endtask

  // rst_dsp_n alone in mid-traffic, with a read, a capture read or an arm waiting
  task automatic dsp_reset_mid_traffic(input int index);
    bit error;
    bit aborted;
    int waits;
    logic [31:0] rdata;
    logic [15:0] addr;
    realtime fall;
    realtime bound;
    realtime start;
    realtime finish;
    realtime reset_end;
    string where;
    where = $sformatf("rst_dsp_n in traffic %0d", index);
    if (index % 2 == 0)
      random_settings(1'b1);
    traffic(test_range(900, 1000), test_range(400, 1000));
    run(test_range(60, 400));
    if (index % 3 == 1)
      write_reg(ADDR_COMMAND, 32'h1);
    case (index % 4)
      0: addr = ADDR_FIFO_STATUS;
      1: addr = ADDR_CAPTURE + 16'(64 * test_range(0, 255));
      2: addr = coef_address(test_range(0, COEFS - 1));
      default: addr = ADDR_CAPTURE_STATUS;
    endcase
    fall = 0.0;
    bound = 0.0;
    fork
      begin
        apb_transfer(1'b0, addr, '0, rdata, error, waits, aborted);
        start = apb_start_time;
        finish = apb_end_time;
      end
      begin
        #(real'(test_range(0, 30000)) / 1000.0);
        settle_off_edges();
        rst_dsp_n = 1'b0;
        fall = $realtime;
        repeat (3) @(posedge pclk);
        bound = $realtime;
        #(real'(test_range(0, 120)));
        settle_off_edges();
        rst_dsp_n = 1'b1;
      end
    join
    check_dsp_reset_access(where, fall, bound, start, finish, error, waits);

    // input keeps coming through the end of the reset and into the resend; the block discards it
    while (dsp_in_reset)
      @(negedge clk_dsp);
    reset_end = $realtime;
    while ($realtime < reset_end + 120.0)
      @(negedge clk_dsp);
    quiesce();
    after_reset(where, 1'b1, index == 0);
    traffic(990, 1000);
    run(120);
  endtask

  // presetn alone in mid-traffic, with a snapshot read dropped by the master
  task automatic apb_reset_mid_traffic(input int index);
    bit error;
    bit aborted;
    int waits;
    logic [31:0] rdata;
    realtime reset_end;
    string where;
    logic [15:0] addr;
    where = $sformatf("presetn in traffic %0d", index);
    traffic(test_range(900, 1000), test_range(600, 1000));
    run(test_range(60, 400));
    // index 2 drops a capture readback that waits for a running capture
    if (index == 2)
      write_reg(ADDR_COMMAND, 32'h1);
    case (index % 3)
      0: addr = ADDR_FIFO_STATUS;
      1: addr = coef_address(test_range(0, COEFS - 1));
      default: addr = ADDR_CAPTURE + 16'(64 * test_range(0, 255));
    endcase
    fork
      apb_transfer(1'b0, addr, '0, rdata, error, waits, aborted);
      begin
        #(real'(test_range(0, 25000)) / 1000.0);
        presetn = 1'b0;
        default_shadows();
        #(real'(test_range(20, 100)));
        // clk_dsp keeps going until the resend discards input; the bench stops at the rise
        valid_permille = 0;
        presetn = 1'b1;
      end
    join
    @(posedge pclk);
    @(posedge pclk);
    reset_end = $realtime;
    quiesce();
    model_accept(1'b0);

    // input offered during the resend is discarded
    while ($realtime < reset_end + 60.0)
      @(negedge clk_dsp);
    traffic(1000, test_range(500, 1000));
    while ($realtime < reset_end + 120.0)
      @(negedge clk_dsp);
    quiesce();
    after_reset(where, 1'b0, index == 0);
    if (irq !== 1'b0)
      fail($sformatf("%s: irq is %b after presetn", where, irq));
    if (index == 2) begin
      expect_reg(ADDR_CAPTURE_STATUS, 32'h2, {where, ": CAPTURE_STATUS"});
      read_reg(ADDR_CAPTURE + 16'(64 * test_range(0, 255)), rdata);
    end
    traffic(990, 1000);
    run(120);
  endtask

  // a setting write waiting when a reset comes, input idle
  task automatic reset_mid_write(input bit dsp, input bit apb, input int index);
    bit error;
    bit aborted;
    int waits;
    logic [31:0] rdata;
    bit write;
    logic [15:0] addr;
    logic [31:0] data;
    realtime fall;
    realtime bound;
    string where;
    where = $sformatf("%s%s during a write %0d", dsp ? "rst_dsp_n" : "", apb ? " presetn" : "", index);
    quiesce();
    pick_access(index % 2, write, addr, data);
    fall = 0.0;
    bound = 0.0;
    fork
      apb_transfer(1'b1, addr, data, rdata, error, waits, aborted);
      begin
        #(real'(test_range(0, 20000)) / 1000.0);
        settle_off_edges();
        if (dsp)
          rst_dsp_n = 1'b0;
        if (apb)
          presetn = 1'b0;
        fall = $realtime;
        fork
          begin
            repeat (3) @(posedge pclk);
            bound = $realtime;
          end
          #(reset_min_ns + real'(test_range(0, 60)));
        join
        settle_off_edges();
        rst_dsp_n = 1'b1;
        presetn = 1'b1;
      end
    join
    if (dsp && !apb)
      check_dsp_reset_access(where, fall, bound, apb_start_time, apb_end_time, error, waits);
    if (apb)
      default_shadows();
    else if (!error && !aborted)
      note_shadow(addr, data);
    after_reset(where, dsp, 1'b1);
    traffic(990, 1000);
    run(150);
    quiesce();
    check_integrators(where);
  endtask

  // clk_dsp accesses while DSP_RESET is 1 end at once with pslverr and change nothing
  task automatic dsp_reset_accesses();
    bit error;
    bit aborted;
    int waits;
    logic [31:0] rdata;
    bit write;
    logic [15:0] addr;
    logic [31:0] data;
    quiesce();
    settle_off_edges();
    rst_dsp_n = 1'b0;
    repeat (4) @(posedge pclk);
    read_local(ADDR_STATUS, data);
    if (data[0] !== 1'b1 || data[31:2] != 0)
      fail($sformatf("STATUS reads %h in a clk_dsp reset", data));
    for (int kind = 0; kind < 6; kind++) begin
      pick_access(kind, write, addr, data);
      apb_transfer(write, addr, data, rdata, error, waits, aborted);
      if (!error || waits != 0)
        fail($sformatf("access to %h in a clk_dsp reset: pslverr %b after %0d wait states", addr, error, waits));
    end
    expect_local(ADDR_ID, ID_VALUE, "ID in a clk_dsp reset");
    write_local(ADDR_IRQ_ENABLE, 32'h2);
    note_shadow(ADDR_IRQ_ENABLE, 32'h2);
    check_shadows("clk_dsp reset");
    #(60.0);
    settle_off_edges();
    rst_dsp_n = 1'b1;
    after_reset("accesses in a clk_dsp reset", 1'b1, 1'b0);
  endtask

  // DSP_RESET rises two pclk edges after rst_dsp_n falls, and falls two pclk edges after the
  // clk_dsp domain has left reset; the cycle is seen through clk_dsp accesses placed around it
  task automatic dsp_reset_edges_timing();
    bit error;
    bit aborted;
    int waits;
    logic [31:0] rdata;
    for (int trial = 0; trial < 4; trial++) begin
      quiesce();
      if (trial == 0) begin
        // access cycle P1..P2 after the fall: waits one cycle, then pslverr
        fork
          apb_transfer(1'b0, ADDR_FIFO_STATUS, '0, rdata, error, waits, aborted);
          begin
            @(negedge pclk);
            #(1.0);
            rst_dsp_n = 1'b0;
          end
        join
        if (!error || waits != 1)
          fail($sformatf("access in the cycle after rst_dsp_n fell: pslverr %b after %0d wait states, expected 1 after 1",
                         error, waits));
      end else if (trial == 1) begin
        // access cycle P2..P3 after the fall: pslverr at once
        @(negedge pclk);
        #(1.0);
        rst_dsp_n = 1'b0;
        apb_transfer(1'b0, ADDR_FIFO_STATUS, '0, rdata, error, waits, aborted);
        if (!error || waits != 0)
          fail($sformatf("access two cycles after rst_dsp_n fell: pslverr %b after %0d wait states, expected 1 after 0",
                         error, waits));
      end else begin
        // rise shortly before a pclk edge P1, so that the clk_dsp domain leaves reset after P1
        settle_off_edges();
        rst_dsp_n = 1'b0;
        #(reset_min_ns + 10.0);
        @(posedge pclk);
        #(pclk_period - real'(test_range(400, 900)) / 1000.0);
        settle_off_edges();
        rst_dsp_n = 1'b1;
        if (trial == 3)
          @(negedge pclk);
        apb_transfer(1'b0, ADDR_FIFO_STATUS, '0, rdata, error, waits, aborted);
        if (trial == 2 && (!error || waits != 0))
          fail($sformatf("access in cycle P2..P3 after rst_dsp_n rose: pslverr %b after %0d wait states, expected 1 after 0",
                         error, waits));
        if (trial == 3 && error)
          fail("access in cycle P3..P4 after rst_dsp_n rose ended with pslverr, expected to wait for the resend");
      end
      if (trial < 2) begin
        #(reset_min_ns);
        settle_off_edges();
        rst_dsp_n = 1'b1;
      end
      after_reset($sformatf("DSP_RESET timing %0d", trial), 1'b1, 1'b0, trial != 3);
    end
  endtask

  // an access in the first cycle after a reset ends
  task automatic first_access_after(input bit apb, input int kind);
    bit error;
    bit aborted;
    int waits;
    logic [31:0] rdata;
    bit write;
    logic [15:0] addr;
    logic [31:0] data;
    string where;
    where = $sformatf("first access after %s, kind %0d", apb ? "presetn" : "rst_dsp_n", kind);
    quiesce();
    if (kind == 0) begin
      write = 1'b0;
      addr = apb ? ADDR_ID : ADDR_FREEZE;
      data = '0;
    end else begin
      pick_access(kind - 1, write, addr, data);
    end
    pulse_resets(!apb, apb, reset_min_ns + real'(test_range(0, 20)));
    if (apb) begin
      default_shadows();
      @(posedge pclk);
      @(posedge pclk);
    end else begin
      @(posedge clk_dsp);
      @(posedge clk_dsp);
      @(posedge pclk);
    end
    apb_transfer(write, addr, data, rdata, error, waits, aborted);
    if (kind == 0) begin
      if (error || waits != 0)
        fail($sformatf("%s: local access with pslverr %b after %0d wait states", where, error, waits));
      if (rdata !== (apb ? ID_VALUE : shadow_freeze))
        fail($sformatf("%s: read %h", where, rdata));
    end else if (apb) begin
      if (error)
        fail($sformatf("%s: clk_dsp access ended with pslverr", where));
      if (waits == 0)
        fail($sformatf("%s: clk_dsp access did not wait for the resend", where));
    end else begin
      if (error && waits != 0)
        fail($sformatf("%s: pslverr after %0d wait states", where, waits));
    end
    if (!error && write)
      note_shadow(addr, data);
    after_reset(where, !apb, 1'b0, kind == 0 || error);
    traffic(990, 1000);
    run(80);
  endtask

  // a transfer started while the pclk domain is in reset waits and is carried out after it
  task automatic transfer_across_presetn();
    bit error;
    bit aborted;
    int waits;
    logic [31:0] rdata;
    logic [31:0] value;
    realtime rise;
    quiesce();
    apb_abort_on_reset = 1'b0;
    for (int kind = 0; kind < 2; kind++) begin
      value = test_rand() & STEP_MASK;
      @(negedge pclk);
      presetn = 1'b0;
      default_shadows();
      repeat (3) @(posedge pclk);
      rise = 0.0;
      fork
        if (kind == 0)
          apb_transfer(1'b0, ADDR_ID, '0, rdata, error, waits, aborted);
        else
          apb_transfer(1'b1, ADDR_STEP, value, rdata, error, waits, aborted);
        begin
          #(40.0);
          presetn = 1'b1;
          rise = $realtime;
        end
      join
      if (aborted || error)
        fail($sformatf("transfer across presetn (kind %0d): aborted %b pslverr %b", kind, aborted, error));
      if (apb_end_time < rise)
        fail($sformatf("transfer across presetn (kind %0d) ended in the reset", kind));
      if (kind == 0 && rdata !== ID_VALUE)
        fail($sformatf("ID read across presetn gave %h", rdata));
      if (kind == 1 && !error)
        note_shadow(ADDR_STEP, value);
      after_reset($sformatf("transfer across presetn %0d", kind), 1'b0, 1'b0, kind == 0);
    end
    apb_abort_on_reset = 1'b1;
    traffic(990, 1000);
    run(150);
    quiesce();
    check_integrators("transfer across presetn");
  endtask

  // presetn alone, traffic, later rst_dsp_n alone; the coefficients in use equal the readback
  task automatic preset_then_dsp_reset();
    logic [31:0] data;
    random_settings(1'b1);
    for (int k = 0; k < COEFS; k++)
      set_setting(load_address(k), 32'(test_range(-60000, 60000)) & 32'h000F_FFFF);
    traffic(990, 1000);
    run(300);
    quiesce();
    pulse_resets(1'b0, 1'b1, reset_min_ns);
    default_shadows();
    after_reset("presetn alone", 1'b0, 1'b1);
    traffic(990, 1000);
    run(1500);
    quiesce();
    check_integrators("adapted after presetn");
    pulse_resets(1'b1, 1'b0, reset_min_ns);
    after_reset("rst_dsp_n after presetn", 1'b1, 1'b1);
    traffic(990, 1000);
    run(300);
    quiesce();
    check_integrators("traffic after both resets");
  endtask

  // a resend cut by the other reset, and overlapping resets in every order
  task automatic resend_cut(input bit dsp_first);
    logic [31:0] status;
    int polls;
    string where;
    where = dsp_first ? "resend after rst_dsp_n cut by presetn" : "resend after presetn cut by rst_dsp_n";
    quiesce();
    random_settings(1'b1);
    pulse_resets(dsp_first, !dsp_first, reset_min_ns);
    if (!dsp_first)
      default_shadows();
    wait_pclk_running();
    polls = 0;
    do begin
      read_local(ADDR_STATUS, status);
      polls++;
    end while (status != 32'h2 && polls < 200);
    if (status != 32'h2)
      fail($sformatf("%s: STATUS never showed RESEND", where));
    #(real'(test_range(0, 300)));
    pulse_resets(!dsp_first, dsp_first, reset_min_ns + real'(test_range(0, 30)));
    default_shadows();
    after_reset(where, 1'b1, 1'b1);
    traffic(990, 1000);
    run(200);
    quiesce();
    check_integrators(where);
  endtask

  task automatic overlapping_resets(input int order);
    realtime later_end;
    string where;
    where = $sformatf("overlapping resets, order %0d", order);
    random_settings(1'b1);
    traffic(test_range(900, 1000), test_range(500, 1000));
    run(test_range(50, 200));
    @(negedge pclk);
    settle_off_edges();
    if (order < 2)
      rst_dsp_n = 1'b0;
    else
      presetn = 1'b0;
    #(real'(test_range(3, 30)));
    settle_off_edges();
    rst_dsp_n = 1'b0;
    presetn = 1'b0;
    default_shadows();
    #(reset_min_ns + real'(test_range(0, 30)));
    settle_off_edges();
    if (order == 0 || order == 3)
      rst_dsp_n = 1'b1;
    else
      presetn = 1'b1;
    #(real'(test_range(3, 30)));
    settle_off_edges();
    rst_dsp_n = 1'b1;
    presetn = 1'b1;
    later_end = $realtime;

    // the clk_dsp reset cleared accept, so input offered until well before the commit is discarded
    while ($realtime < later_end + 100.0)
      @(negedge clk_dsp);
    quiesce();
    after_reset(where, 1'b1, order == 0);
    traffic(990, 1000);
    run(150);
  endtask

  task automatic test_resets();
    source = SRC_RANDOM;
    random_settings(1'b1);
    write_local(ADDR_IRQ_ENABLE, 32'h3);
    note_shadow(ADDR_IRQ_ENABLE, 32'h3);
    for (int i = 0; i < 8; i++)
      dsp_reset_mid_traffic(i);
    for (int i = 0; i < 6; i++)
      apb_reset_mid_traffic(i);
    for (int i = 0; i < 4; i++) begin
      reset_mid_write(1'b1, 1'b0, i);
      reset_mid_write(1'b0, 1'b1, i);
      reset_mid_write(1'b1, 1'b1, i);
    end
    dsp_reset_accesses();
    dsp_reset_edges_timing();
    for (int kind = 0; kind < 5; kind++) begin
      first_access_after(1'b1, kind);
      first_access_after(1'b0, kind);
    end
    transfer_across_presetn();
    resend_cut(1'b1);
    resend_cut(1'b0);
    for (int order = 0; order < 4; order++)
      overlapping_resets(order);
    preset_then_dsp_reset();
  endtask

  // resets at their minimum length, alone and together, in every cycle of a transfer
  task automatic test_reset_min();
    bit error;
    bit aborted;
    int waits;
    logic [31:0] rdata;
    bit write;
    logic [15:0] addr;
    logic [31:0] data;
    int span;
    int length;
    realtime fall;
    realtime bound;
    string where;
    span = 0;
    source = SRC_RANDOM;
    for (int kind = 0; kind < 6; kind++) begin
      quiesce();
      pick_access(kind, write, addr, data);
      if (kind == 5)
        data = 32'h0;
      apb_transfer(write, addr, data, rdata, error, waits, aborted);
      if (error)
        fail($sformatf("calibration access to %h ended with pslverr", addr));
      if (write)
        note_shadow(addr, data);
      model_apply(addr, data);
      length = int'(apb_end_cycle - apb_start_cycle);
      if (length > span)
        span = length;
    end
    span += 14;
    $display("reset offsets swept over %0d clk_dsp cycles from the setup phase", span);

    // presetn reaches only pclk flops, so its sweep steps two clk_dsp cycles at a random phase
    for (int mode = 0; mode < 3; mode++)
      for (int offset = 0; offset < span; offset += mode == 1 ? 2 : 1) begin
        bit dsp;
        bit apb;
        dsp = mode != 1;
        apb = mode != 0;
        where = $sformatf("%s reset at offset %0d", mode == 0 ? "clk_dsp" : mode == 1 ? "pclk" : "double", offset);

        // random start state, sometimes with a capture running
        if (test_rand() % 4 == 0)
          random_settings(1'b1);
        traffic(test_range(500, 1000), test_range(300, 1000));
        run(test_range(30, 120));
        quiesce();
        if (test_rand() % 5 == 0)
          write_reg(ADDR_COMMAND, 32'h1);

        // a CLEAR that presetn may or may not let act must find nothing to clear
        if (model.overflow() || model.drops() != 0) begin
          write_reg(ADDR_COMMAND, 32'h2);
          model.clear_overflow();
        end
        pick_access(test_range(0, 5), write, addr, data);
        fall = 0.0;
        bound = 0.0;
        fork
          apb_transfer(write, addr, data, rdata, error, waits, aborted);
          begin
            wait (apb_busy);
            #(real'(offset) * dsp_period + real'(test_range(0, 1000)) / 1000.0 * dsp_period);
            settle_off_edges();
            if (dsp)
              rst_dsp_n = 1'b0;
            if (apb)
              presetn = 1'b0;
            fall = $realtime;
            fork
              begin
                repeat (3) @(posedge pclk);
                bound = $realtime;
              end
              #(reset_min_ns);
            join
            rst_dsp_n = 1'b1;
            presetn = 1'b1;
          end
        join
        if (dsp && !apb)
          check_dsp_reset_access(where, fall, bound, apb_start_time, apb_end_time, error, waits);
        if (apb)
          default_shadows();
        else if (write && !error && !aborted)
          note_shadow(addr, data);
        after_reset(where, dsp, offset % 8 == 0);
        traffic(990, test_range(700, 1000));
        run(50);
      end
    quiesce();
    check_integrators("after the reset sweep");
  endtask

  // DR2: reset and coefficient loads with adc_valid held low, then traffic
  task automatic test_idle_load();
    int taps [NTAPS];
    source = SRC_RANDOM;
    for (int round = 0; round < 3; round++) begin
      if (round > 0) begin
        quiesce();
        pulse_resets(1'b1, round == 2, reset_min_ns + 10.0);
        if (round == 2)
          default_shadows();
        after_reset($sformatf("idle reset %0d", round), 1'b1, 1'b1);
      end
      // adc_valid has been 0 since the reset
      for (int k = 0; k < NTAPS; k++)
        taps[k] = test_range(-40, 40);
      taps[test_range(0, NTAPS - 1)] = test_range(50, 90);
      if (round == 1)
        set_setting(ADDR_FREEZE, FREEZE_MASK);
      load_coefficients(taps, test_range(0, 30), test_range(10, 40));
      set_setting(ADDR_STEP, test_rand() & STEP_MASK);
      set_setting(ADDR_REL_SHIFT, test_rand());
      check_integrators($sformatf("loads with adc_valid low, round %0d", round));
      if (round == 1)
        spec_start();
      traffic(990, 1000);
      run(300);
      traffic(950, 700);
      run(300);
      if (round == 1)
        spec_stop();
      quiesce();
      check_integrators($sformatf("after traffic, round %0d", round));
    end
  endtask

  // registers: reset values, access types, unmapped addresses, taps beyond NTAPS
  task automatic test_registers();
    bit error;
    bit aborted;
    int waits;
    logic [31:0] rdata;
    logic [31:0] value;
    logic [15:0] unmapped [24] = '{16'h001C, 16'h0028, 16'h002C, 16'h003C, 16'h0040, 16'h0080, 16'h00FC,
                                 16'h0124, 16'h0128, 16'h013C, 16'h0148, 16'h01FC, 16'h0224, 16'h023C,
                                 16'h0248, 16'h0300, 16'h1000, 16'h1038, 16'h3FFC, 16'h8000, 16'h8038,
                                 16'hC000, 16'hC038, 16'hFFFC};
    logic [15:0] read_only [14] = '{ADDR_ID, ADDR_STATUS, ADDR_CAPTURE_STATUS, ADDR_FIFO_STATUS, ADDR_FIFO_DROPS,
                                  ADDR_FIFO_PEAK, ADDR_COEF, ADDR_COEF + 16'h4, ADDR_COEF + 16'h20, ADDR_C,
                                  ADDR_AMP, ADDR_CAPTURE, ADDR_CAPTURE + 16'h1FE4, ADDR_CAPTURE + 16'h3FFC};

    // reset values
    expect_local(ADDR_ID, ID_VALUE, "ID");
    expect_local(ADDR_STATUS, 32'h0, "STATUS");
    expect_local(ADDR_IRQ_STATUS, 32'h0, "IRQ_STATUS");
    expect_local(ADDR_IRQ_ENABLE, 32'h0, "IRQ_ENABLE");
    expect_local(ADDR_FREEZE, FREEZE_RESET, "FREEZE");
    expect_local(ADDR_STEP, 32'h0, "STEP");
    expect_local(ADDR_REL_SHIFT, 32'h3, "REL_SHIFT");
    expect_local(ADDR_COMMAND, 32'h0, "COMMAND");
    for (int j = 0; j < 9; j++)
      expect_local(ADDR_COEF_LOAD + 16'(4 * j), j < NTAPS ? {12'h0, reset_integrator(j)} : 32'h0,
                   $sformatf("COEF_LOAD[%0d]", j));
    expect_local(ADDR_C_LOAD, 32'h0, "C_LOAD");
    expect_local(ADDR_AMP_LOAD, 32'h0001_0000, "AMP_LOAD");
    expect_reg(ADDR_CAPTURE_STATUS, 32'h0, "CAPTURE_STATUS");
    expect_reg(ADDR_FIFO_STATUS, 32'h0, "FIFO_STATUS");
    expect_reg(ADDR_FIFO_DROPS, 32'h0, "FIFO_DROPS");
    expect_reg(ADDR_FIFO_PEAK, 32'h0, "FIFO_PEAK");
    for (int j = 0; j < 9; j++)
      expect_reg(ADDR_COEF + 16'(4 * j), j < NTAPS ? {12'h0, reset_integrator(j)} : 32'h0,
                 $sformatf("COEF[%0d]", j));
    expect_reg(ADDR_C, 32'h0, "C");
    expect_reg(ADDR_AMP, 32'h0001_0000, "AMP");
    if (irq !== 1'b0)
      fail("irq after reset");

    // paddr[1:0] is ignored
    expect_local(16'h0001, ID_VALUE, "ID at offset 1");
    expect_local(16'h0003, ID_VALUE, "ID at offset 3");
    expect_local(16'h001A, 32'h3, "REL_SHIFT at offset 2");

    // unmapped addresses: pslverr, prdata 0, no wait state
    foreach (unmapped[i]) begin
      apb_transfer(1'b0, unmapped[i], '0, rdata, error, waits, aborted);
      if (!error || rdata !== 32'h0 || waits != 0)
        fail($sformatf("read of unmapped %h: pslverr %b prdata %h after %0d wait states", unmapped[i], error,
                       rdata, waits));
      apb_transfer(1'b1, unmapped[i], 32'hFFFF_FFFF, rdata, error, waits, aborted);
      if (!error || waits != 0)
        fail($sformatf("write of unmapped %h: pslverr %b after %0d wait states", unmapped[i], error, waits));
    end

    // writes to read-only registers are local and ignored
    foreach (read_only[i]) begin
      apb_transfer(1'b1, read_only[i], 32'hFFFF_FFFF, rdata, error, waits, aborted);
      if (error || waits != 0)
        fail($sformatf("write of read-only %h: pslverr %b after %0d wait states", read_only[i], error, waits));
    end
    expect_local(ADDR_ID, ID_VALUE, "ID after a write");
    expect_local(ADDR_STATUS, 32'h0, "STATUS after a write");
    expect_reg(ADDR_CAPTURE_STATUS, 32'h0, "CAPTURE_STATUS after a write");
    expect_reg(ADDR_FIFO_STATUS, 32'h0, "FIFO_STATUS after a write");
    expect_reg(ADDR_FIFO_DROPS, 32'h0, "FIFO_DROPS after a write");
    expect_reg(ADDR_FIFO_PEAK, 32'h0, "FIFO_PEAK after a write");
    check_integrators("after writes to read-only registers");

    // read-write fields and unused bits
    write_local(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF);
    expect_local(ADDR_IRQ_ENABLE, 32'h3, "IRQ_ENABLE all ones");
    write_local(ADDR_IRQ_ENABLE, 32'h0);
    expect_local(ADDR_IRQ_ENABLE, 32'h0, "IRQ_ENABLE cleared");
    write_local(ADDR_IRQ_STATUS, 32'hFFFF_FFFF);
    expect_local(ADDR_IRQ_STATUS, 32'h0, "IRQ_STATUS after writing ones");
    set_setting(ADDR_FREEZE, 32'hFFFF_FFFF);
    expect_local(ADDR_FREEZE, FREEZE_MASK, "FREEZE all ones");
    set_setting(ADDR_STEP, 32'hFFFF_FFFF);
    expect_local(ADDR_STEP, STEP_MASK, "STEP all ones");
    set_setting(ADDR_REL_SHIFT, 32'hFFFF_FFFF);
    expect_local(ADDR_REL_SHIFT, 32'h7, "REL_SHIFT all ones");
    expect_local(ADDR_COMMAND, 32'h0, "COMMAND");
    write_reg(ADDR_COMMAND, 32'hFFFF_FFFC);
    expect_local(ADDR_COMMAND, 32'h0, "COMMAND after a write");
    expect_reg(ADDR_CAPTURE_STATUS, 32'h0, "CAPTURE_STATUS after a write of COMMAND without ARM");

    // loads: every tap register, beyond NTAPS too
    for (int j = 0; j < 9; j++) begin
      set_setting(ADDR_COEF_LOAD + 16'(4 * j), 32'hFFFF_FFFF);
      expect_local(ADDR_COEF_LOAD + 16'(4 * j), j < NTAPS ? 32'h000F_FFFF : 32'h0,
                   $sformatf("COEF_LOAD[%0d] all ones", j));
      value = test_rand();
      set_setting(ADDR_COEF_LOAD + 16'(4 * j), value);
      expect_local(ADDR_COEF_LOAD + 16'(4 * j), j < NTAPS ? {12'h0, value[19:0]} : 32'h0,
                   $sformatf("COEF_LOAD[%0d]", j));
      expect_reg(ADDR_COEF + 16'(4 * j), j < NTAPS ? {12'h0, value[19:0]} : 32'h0,
                 $sformatf("COEF[%0d] after its load", j));
    end
    value = test_rand();
    set_setting(ADDR_C_LOAD, value);
    expect_local(ADDR_C_LOAD, {12'h0, value[19:0]}, "C_LOAD");
    expect_reg(ADDR_C, {12'h0, value[19:0]}, "C after its load");
    value = test_rand();
    set_setting(ADDR_AMP_LOAD, value);
    expect_local(ADDR_AMP_LOAD, {12'h0, value[19:0]}, "AMP_LOAD");
    expect_reg(ADDR_AMP, {12'h0, value[19:0]}, "AMP after its load");
    check_integrators("after the loads");
    check_shadows("registers");

    // the settings reach the datapath
    for (int k = 0; k < COEFS; k++)
      set_setting(load_address(k), 32'(test_range(-50000, 50000)) & 32'h000F_FFFF);
    set_setting(ADDR_FREEZE, 32'h0);
    set_setting(ADDR_STEP, 32'h0001_0203);
    set_setting(ADDR_REL_SHIFT, 32'h2);
    traffic(990, 900);
    run(400);
    quiesce();
    check_integrators("traffic with the written settings");

    // capture DONE sets IRQ_STATUS bit 1; W1C clears only the bits written
    write_reg(ADDR_COMMAND, 32'h1);
    run(300);
    expect_reg(ADDR_CAPTURE_STATUS, 32'h2, "CAPTURE_STATUS after a capture");
    expect_local(ADDR_IRQ_STATUS, 32'h2, "IRQ_STATUS after a capture");
    if (irq !== 1'b0)
      fail("irq is set with IRQ_ENABLE 0");
    write_local(ADDR_IRQ_ENABLE, 32'h1);
    repeat (3) @(negedge pclk);
    if (irq !== 1'b0)
      fail("irq is set by CAPTURE_DONE with only the OVERFLOW enable");
    write_local(ADDR_IRQ_ENABLE, 32'h2);
    note_shadow(ADDR_IRQ_ENABLE, 32'h2);
    repeat (3) @(negedge pclk);
    if (irq !== 1'b1)
      fail("irq is not set by CAPTURE_DONE with its enable");
    write_local(ADDR_IRQ_STATUS, 32'h1);
    expect_local(ADDR_IRQ_STATUS, 32'h2, "IRQ_STATUS after clearing the other bit");
    write_local(ADDR_IRQ_STATUS, 32'h2);
    expect_local(ADDR_IRQ_STATUS, 32'h0, "IRQ_STATUS after clearing CAPTURE_DONE");
    repeat (3) @(negedge pclk);
    if (irq !== 1'b0)
      fail("irq is still set after IRQ_STATUS was cleared");
    expect_reg(ADDR_CAPTURE_STATUS, 32'h2, "CAPTURE_STATUS stays DONE");
    check_shadows("end of registers");
  endtask

  // FIFO_PEAK: peaks set by ldpc_ready stalls, CLEAR with and without words stored, rst_dsp_n
  task automatic test_fifo_peak();
    logic [31:0] data;
    logic [31:0] held;
    longint start;
    longint finish;
    bit found;
    int level;
    int cleared;
    int high;
    source = SRC_RANDOM;
    peak_watch = 1'b1;
    check_peak("after power-up", 0, 0);

    // the output queue takes the first three words of a stall and the FIFO the rest
    traffic(0, 0);
    push(1'b1, 1'b0, 8);
    push(1'b0, 1'b0, 40);
    play();
    check_peak("8 words in a stall", 5, 5);
    push(1'b1, 1'b0, 35);
    push(1'b0, 1'b0, 40);
    play();
    check_peak("35 more words", 40, 40);

    // the level falls and the peak holds
    push(1'b0, 1'b1, 12);
    push(1'b0, 1'b0, 20);
    play();
    level = model.fifo_level();
    if (level == 0 || level + 6 >= 40)
      fail($sformatf("12 cycles of ready left the level at %0d", level));
    check_peak("level fallen from 40", level, 40);

    // words stored below the peak leave it
    push(1'b1, 1'b0, 6);
    push(1'b0, 1'b0, 40);
    play();
    level += 6;
    check_peak("6 words stored below the peak", level, 40);

    // full, with four words dropped
    push(1'b1, 1'b0, 256 - level + 4);
    push(1'b0, 1'b0, 40);
    play();
    check_peak("FIFO full", 256, 256);
    expect_reg(ADDR_FIFO_DROPS, 32'd4, "FIFO_DROPS with the FIFO full");

    // capture words 12 to 14 of row 0 share their low address bits with the FIFO registers
    for (int k = 0; k < 3; k++)
      expect_reg(ADDR_CAPTURE + ADDR_FIFO_STATUS + 16'(4 * k), 32'h0, $sformatf("capture row 0 word %0d", 12 + k));

    // CLEAR while every word is dropped: the drops go on after it, the peak stays 256
    traffic(1000, 0);
    run(20);
    apply_clear();
    traffic(0, 0);
    run(30);
    check_peak("CLEAR while words are dropped", 256, 256);
    read_reg(ADDR_FIFO_DROPS, data);
    if (data == 0 || data < 32'(model.drops()))
      fail($sformatf("FIFO_DROPS reads %h after a CLEAR among drops, the model counts %0d since its own clear",
                     data, model.drops()));
    push(1'b0, 1'b1, 90);
    push(1'b0, 1'b0, 20);
    play();
    level = model.fifo_level();
    if (level < 150 || level > 200)
      fail($sformatf("90 cycles of ready left the level at %0d", level));
    check_peak("level fallen from 256", level, 256);

    // writes to the read-only register are ignored
    write_local(ADDR_FIFO_PEAK, 32'h0);
    write_local(ADDR_FIFO_PEAK, 32'hFFFF_FFFF);
    check_peak("writes to FIFO_PEAK", level, 256);

    // empty, then stored again from the first slot, below the peak of 256
    drain();
    traffic(0, 0);
    check_peak("drained below 256", 0, 256);
    push(1'b1, 1'b0, level + 3);
    push(1'b0, 1'b0, 40);
    play();
    check_peak("refilled below 256", level, 256);

    // CLEAR with words stored sets the peak to the level, not to 0
    cleared = level;
    apply_clear();
    check_peak("CLEAR with words stored", cleared, cleared);
    expect_reg(ADDR_FIFO_DROPS, 32'h0, "FIFO_DROPS after CLEAR");
    push(1'b1, 1'b0, 30);
    push(1'b0, 1'b0, 40);
    play();
    check_peak("30 words after CLEAR", cleared + 30, cleared + 30);
    push(1'b0, 1'b1, 40);
    push(1'b0, 1'b0, 20);
    play();
    check_peak("level fallen after CLEAR", -1, cleared + 30);

    // CLEAR while the level falls: the peak is the level after the edge at which it acted, which
    // the bench finds among the model's levels during the write; the model takes the level at
    // the write's end, so the two agree again only after the next CLEAR
    traffic(0, 1000);
    run(10);
    write_reg(ADDR_COMMAND, 32'h2);
    start = apb_start_cycle;
    finish = apb_end_cycle;
    model.clear_overflow();
    peak_level = model.fifo_level();
    read_reg(ADDR_FIFO_PEAK, data);
    found = 1'b0;
    for (longint c = start; c <= finish; c++)
      if (data === {23'd0, fifo_history[int'(c % HISTORY)][8:0]})
        found = 1'b1;
    if (!found || data <= 32'(model.fifo_level()))
      fail($sformatf("FIFO_PEAK reads %h after a CLEAR while the level fell, not a level of cycles %0d to %0d",
                     data, start, finish));
    drain();
    traffic(0, 0);
    read_reg(ADDR_FIFO_PEAK, held);
    if (held !== data)
      fail($sformatf("FIFO_PEAK moved from %h to %h while the FIFO drained", data, held));

    // CLEAR with the FIFO empty
    apply_clear();
    check_peak("CLEAR with the FIFO empty", 0, 0);

    // reads while words flow: the peak grows, then holds while the FIFO drains
    traffic(950, 700);
    repeat (10) begin
      check_peak_snapshot("rising traffic");
      check_snapshot(-1, "rising traffic");
    end
    traffic(700, 1000);
    repeat (6) begin
      check_peak_snapshot("draining traffic");
      check_snapshot(-1, "draining traffic");
    end
    quiesce();
    traffic(0, 0);
    run(20);
    if (model_peak() == 0)
      fail("the traffic stored no word");
    check_peak("after the traffic", -1, peak_level);

    // CLEAR while the level rises from a few words, below an older and higher peak
    drain();
    traffic(0, 0);
    push(1'b1, 1'b0, 253);
    push(1'b0, 1'b0, 40);
    play();
    high = peak_level > 250 ? peak_level : 250;
    check_peak("250 words", 250, high);
    traffic(0, 1000);
    while (model.fifo_level() > 10)
      run(1);
    traffic(0, 0);
    run(20);
    level = model.fifo_level();
    check_peak("drained to a few words", level, high);
    traffic(1000, 0);
    apply_clear();
    check_peak_snapshot("rising level after CLEAR");
    traffic(0, 0);
    run(30);
    level = model.fifo_level();
    if (level >= high || level <= 10)
      fail($sformatf("the level after CLEAR rose to %0d, the old peak is %0d", level, high));
    check_peak("CLEAR while the level rises", level, level);

    // rst_dsp_n while words flow with the level below the peak, so that the reset alone must clear
    // it; input stops during the resend, before COMMIT
    traffic(900, 300);
    run(100);
    traffic(600, 1000);
    run(40);
    if (model.fifo_level() == 0 || model.fifo_level() >= model_peak())
      fail($sformatf("the level is %0d and the peak %0d before rst_dsp_n", model.fifo_level(), model_peak()));
    pulse_resets(1'b1, 1'b0, reset_min_ns);
    run(100);
    quiesce();
    after_reset("rst_dsp_n with words stored", 1'b1, 1'b0);
    traffic(0, 0);
    check_peak("after rst_dsp_n", 0, 0);
    push(1'b1, 1'b0, 10);
    push(1'b0, 1'b0, 40);
    play();
    check_peak("7 words after rst_dsp_n", 7, 7);
    drain();
    check_peak("drained after rst_dsp_n", 0, 7);
  endtask

  // capture: arm, 256 cycles, flags, readback of every row against the model
  logic [319:0] capture_ref [600];
  logic [319:0] capture_rows [256];
  bit capture_read [256];

  task automatic capture_once(input string where, input bit read_while_running, input bit arm_twice,
                              input int traffic_valid, input int traffic_ready, input bit every_row);
    longint window_start;
    longint window_end;
    longint early_end;
    longint start_cycle;
    logic [31:0] data;
    logic [31:0] early_data;
    int early_row;
    int early_word;
    int start_matches;
    int best;
    int best_rows;
    int rows_equal;
    int polls;
    int shown;
    traffic(traffic_valid, traffic_ready);
    run(test_range(20, 60));
    write_reg(ADDR_COMMAND, 32'h1);
    window_start = apb_start_cycle;
    window_end = apb_end_cycle;
    early_end = 0;
    early_row = test_range(0, 255);
    early_word = test_range(0, 9);
    if (read_while_running) begin
      read_reg(ADDR_CAPTURE + 16'(64 * early_row + 4 * early_word), early_data);
      early_end = apb_end_cycle;
    end
    if (arm_twice) begin
      expect_reg(ADDR_CAPTURE_STATUS, 32'h1, {where, ": CAPTURE_STATUS while running"});
      write_reg(ADDR_COMMAND, 32'h1);
    end
    while (tb_cycle < window_end + 262)
      @(negedge clk_dsp);
    for (longint c = window_start; c <= window_end + 257; c++)
      capture_ref[int'(c - window_start)] = model.row_at(c);
    quiesce();

    // DONE, and the interrupt event
    polls = 0;
    do begin
      read_reg(ADDR_CAPTURE_STATUS, data);
      polls++;
    end while (data != 32'h2 && polls < 50);
    if (data != 32'h2)
      fail($sformatf("%s: CAPTURE_STATUS reads %h after the capture", where, data));
    repeat (4) @(negedge pclk);
    read_local(ADDR_IRQ_STATUS, data);
    if (data[1] !== 1'b1 || data[31:2] != 0)
      fail($sformatf("%s: IRQ_STATUS reads %h after the capture", where, data));
    if (irq !== shadow_irq_enable[1])
      fail($sformatf("%s: irq is %b with IRQ_ENABLE %b", where, irq, shadow_irq_enable));
    write_local(ADDR_IRQ_STATUS, 32'h3);
    repeat (3) @(negedge pclk);
    if (irq !== 1'b0)
      fail($sformatf("%s: irq is still set after clearing CAPTURE_DONE", where));

    // readback of every row, or of one row in four
    for (int row = 0; row < 256; row++) begin
      capture_read[row] = every_row || test_rand() % 4 == 0 || row == early_row;
      if (capture_read[row])
        for (int word = 0; word < 10; word++) begin
          read_reg(ADDR_CAPTURE + 16'(64 * row + 4 * word), data);
          capture_rows[row][32*word +: 32] = data;
        end
    end
    for (int i = 0; i < 3; i++)
      expect_reg(ADDR_CAPTURE + 16'(64 * test_range(0, 255) + 4 * test_range(10, 15)), 32'h0,
                 {where, ": capture words 10 to 15"});

    // the first row was taken in the cycle after the arm was applied, somewhere in the write
    start_matches = 0;
    best = -1;
    best_rows = -1;
    start_cycle = -1;
    for (longint c = window_start; c <= window_end + 1; c++) begin
      rows_equal = 0;
      for (int row = 0; row < 256; row++)
        if (!capture_read[row] || capture_rows[row] === capture_ref[int'(c - window_start) + row])
          rows_equal++;
      if (rows_equal == 256) begin
        start_matches++;
        if (start_cycle < 0)
          start_cycle = c;
      end
      if (rows_equal > best_rows) begin
        best_rows = rows_equal;
        best = int'(c - window_start);
      end
    end
    if (start_matches == 0) begin
      fail($sformatf("%s: no start cycle in %0d..%0d gives the captured rows; the best gives %0d of 256", where,
                     window_start, window_end + 1, best_rows));
      shown = 0;
      for (int row = 0; row < 256 && shown < 3; row++)
        if (capture_read[row] && capture_rows[row] !== capture_ref[best + row]) begin
          $display("  row %0d: dut %h", row, capture_rows[row]);
          $display("  row %0d: ref %h", row, capture_ref[best + row]);
          shown++;
        end
    end else begin
      $display("%s: rows match a start in cycle %0d (%0d candidates in a window of %0d)", where, start_cycle,
               start_matches, window_end - window_start + 2);
    end

    // a readback requested while running returns the new contents after the end
    if (read_while_running && start_cycle >= 0) begin
      if (early_data !== capture_rows[early_row][32*early_word +: 32])
        fail($sformatf("%s: readback while running gave %h, the row holds %h", where, early_data,
                       capture_rows[early_row][32*early_word +: 32]));
      if (early_end < start_cycle + 255)
        fail($sformatf("%s: readback while running ended in cycle %0d, before the capture ended (%0d)", where,
                       early_end, start_cycle + 255));
    end
  endtask

  task automatic test_capture();
    source = SRC_RANDOM;
    set_setting(ADDR_STEP, 32'h0002_0303);
    write_local(ADDR_IRQ_ENABLE, 32'h2);
    note_shadow(ADDR_IRQ_ENABLE, 32'h2);
    capture_once("first capture", 1'b1, 1'b0, 850, 700, 1'b1);
    capture_once("re-arm", 1'b0, 1'b1, 950, 500, 1'b0);

    // a capture with the FIFO full and the overflow flag set
    traffic(1000, 0);
    run(320);
    traffic(1000, 300);
    capture_once("overflow", 1'b1, 1'b0, 900, 300, 1'b0);
    check_fifo_status("capture");
    check_integrators("capture");
  endtask

  // DR7: settings loaded in idle windows during traffic
  task automatic test_settings();
    int taps [NTAPS];
    for (int round = 0; round < 8; round++) begin
      source = round % 2 == 0 ? SRC_RANDOM : SRC_CHANNEL;
      traffic(990, test_range(700, 1000));
      run(test_range(200, 400));
      quiesce();
      random_settings(1'b1);
      if (round % 3 == 0) begin
        for (int k = 0; k < NTAPS; k++)
          taps[k] = test_range(-30, 30);
        taps[test_range(0, 2)] = test_range(50, 100);
        load_coefficients(taps, test_range(-20, 40), test_range(5, 40));
      end
      check_integrators($sformatf("idle window %0d", round));
      if (round == 5) begin
        set_setting(ADDR_FREEZE, FREEZE_MASK);
        spec_start();
        traffic(990, 900);
        run(400);
        spec_stop();
      end
    end
    traffic(990, 900);
    run(300);
    quiesce();
    check_integrators("settings");
  endtask

  // DR8: extreme samples and coefficients, c = -128, saturated integrators
  task automatic test_extremes();
    int taps [NTAPS];
    int c;
    int amp;
    logic [31:0] data;
    bit saturated;
    source = SRC_EXTREME;
    set_setting(ADDR_FREEZE, FREEZE_MASK);
    for (int pattern_index = 0; pattern_index < 7; pattern_index++) begin
      for (int k = 0; k < NTAPS; k++)
        case (pattern_index)
          0: taps[k] = 127;
          1: taps[k] = -128;
          2: taps[k] = k % 2 == 0 ? 127 : -128;
          3: taps[k] = k % 2 == 0 ? -128 : 127;
          default: taps[k] = test_rand() % 2 == 0 ? 127 : -128;
        endcase
      case (pattern_index)
        0: c = -128;
        1: c = 127;
        2: c = -128;
        3: c = 0;
        4: c = -128;
        5: c = 127;
        default: c = test_range(-128, 127);
      endcase
      amp = pattern_index % 2 == 0 ? -128 : 127;
      load_coefficients(taps, c, amp);
      set_setting(ADDR_REL_SHIFT, 32'(pattern_index % 8));
      check_integrators($sformatf("extreme loads %0d", pattern_index));
      spec_start();
      traffic(1000, 1000);
      run(150);
      spec_stop();
    end

    // integrators pushed against their limits
    set_setting(ADDR_FREEZE, 32'h0);
    set_setting(ADDR_STEP, 32'h0007_0707);
    for (int k = 0; k < COEFS; k++)
      set_setting(load_address(k), k % 2 == 0 ? 32'h0007_FF00 : 32'h0008_0100);
    source = SRC_RANDOM;
    traffic(1000, 1000);
    saturated = 1'b0;
    repeat (300) begin
      run(1);
      for (int k = 0; k < COEFS; k++)
        if (model.integrator(k) == 20'h7FFFF || model.integrator(k) == 20'h80000)
          saturated = 1'b1;
    end
    quiesce();
    check_integrators("saturation");
    if (!saturated)
      fail("no integrator reached a limit, so saturation was not tested");
    source = SRC_EXTREME;
    traffic(1000, 1000);
    run(300);
    quiesce();
    check_integrators("extremes");
  endtask

  // DR9: reliability at two rel_shift settings
  task automatic test_reliability();
    int taps [NTAPS];
    int distinct;
    int bound;
    for (int setting = 0; setting < 2; setting++) begin
      int shift;
      shift = setting == 0 ? 1 : 6;
      source = setting == 0 ? SRC_SMALL : SRC_RANDOM;
      set_setting(ADDR_FREEZE, FREEZE_MASK);
      for (int k = 0; k < NTAPS; k++)
        taps[k] = 0;
      taps[1] = setting == 0 ? 64 : 127;
      taps[2] = setting == 0 ? 20 : -60;
      load_coefficients(taps, setting == 0 ? 3 : -100, 16);
      set_setting(ADDR_REL_SHIFT, 32'(shift));
      spec_start();
      traffic(990, 1000);
      run(600);
      spec_stop();
      distinct = 0;
      bound = 255 >> shift;
      for (int r = 0; r < 8; r++) begin
        if (reliability_count[r] != 0)
          distinct++;
        if (r > bound && reliability_count[r] != 0)
          fail($sformatf("reliability %0d at rel_shift %0d, above 255 >> %0d", r, shift, shift));
      end
      $display("rel_shift %0d: reliability counts %0d %0d %0d %0d %0d %0d %0d %0d", shift, reliability_count[0],
               reliability_count[1], reliability_count[2], reliability_count[3], reliability_count[4],
               reliability_count[5], reliability_count[6], reliability_count[7]);
      if (distinct < (setting == 0 ? 6 : 4))
        fail($sformatf("only %0d reliability values seen at rel_shift %0d", distinct, shift));

      // the same shift with adaptation running
      set_setting(ADDR_FREEZE, 32'h0002_0000);
      set_setting(ADDR_STEP, 32'h0002_0202);
      traffic(990, 900);
      run(400);
      quiesce();
      check_integrators($sformatf("rel_shift %0d", shift));
    end
  endtask

  // a long noisy adaptation from the reset defaults
  task automatic test_adaptation();
    logic [31:0] data;
    int tap1;
    int c;
    real ber;
    source = SRC_CHANNEL;
    chan_h0 = 14.0;
    chan_h1 = 6.0;
    chan_h2 = 2.0;
    chan_sigma = 2.0;
    drain();
    tx_symbols = 0;
    ber_words = 0;
    ber_skip = 1000;
    ber_bits = 0;
    ber_errors = 0;
    record_bits = 1'b1;
    ber_active = 1'b1;
    traffic(990, 1000);
    run(5000);
    drain();
    ber_active = 1'b0;
    record_bits = 1'b0;
    check_integrators("adaptation");
    expect_reg(ADDR_AMP, 32'h0001_0000, "AMP, frozen by default");
    read_reg(coef_address(1), data);
    tap1 = int'($signed(data[19:12]));
    read_reg(ADDR_C, data);
    c = int'($signed(data[19:12]));
    ber = ber_bits > 0 ? real'(ber_errors) / real'(ber_bits) : 1.0;
    $display("adaptation: %0d bit errors in %0d decisions, tap 1 = %0d, c = %0d, main tap %0d", ber_errors,
             ber_bits, tap1, c, model.main_tap());
    if (ber_bits < 100000)
      fail($sformatf("only %0d decisions checked against the transmitted bits", ber_bits));
    if (ber > 1.0e-3)
      fail($sformatf("bit error rate %0.2e above 1e-3", ber));
    if (tap1 < 64)
      fail($sformatf("the main tap shrank from 64 to %0d", tap1));
    if (model.main_tap() != 1)
      fail($sformatf("the main tap moved to %0d", model.main_tap()));
    if (c < 3 || c > 10)
      fail($sformatf("c adapted to %0d against a post-cursor of 6", c));
  endtask

  task automatic run_test(input string name);
    case (name)
      "workload":    test_workload();
      "gaps":        test_gaps();
      "stalls":      test_stalls();
      "resets":      test_resets();
      "reset_min":   test_reset_min();
      "idle_load":   test_idle_load();
      "registers":   test_registers();
      "fifo_peak":   test_fifo_peak();
      "capture":     test_capture();
      "settings":    test_settings();
      "extremes":    test_extremes();
      "reliability": test_reliability();
      "adaptation":  test_adaptation();
      default:       fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // +test takes several tests joined by +, each from its own power-up, because sign-off allows a
  // bench twelve runs
  initial begin : main
    string tests [$];
    int start;
    wait (setup_done);
    case (test_name)
      "workload":    watchdog_ns = 400000.0;
      "adaptation":  watchdog_ns = 400000.0;
      default:       watchdog_ns = 1500000.0;
    endcase
    start = 0;
    for (int i = 0; i <= test_name.len(); i++)
      if (i == test_name.len() || test_name[i] == "+") begin
        tests.push_back(test_name.substr(start, i - 1));
        start = i + 1;
      end
    foreach (tests[i]) begin
      power_up();
      run_test(tests[i]);
      drain();
    end
    if (words_out > words_in)
      fail($sformatf("%0d words out for %0d accepted", words_out, words_in));
    finish_run();
  end

endmodule
