module dfe_cfg_dsp #(
  parameter int unsigned NTAPS = 9
) (
  input  logic                    clk_dsp,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    request_sync,
  input  logic [12:0]             request_address,
  input  logic                    request_write,
  input  logic [19:0]             request_data,
  output logic                    acknowledge,
  output logic [31:0]             response_data,
  output logic                    accept,
  output logic [NTAPS+1:0]        freeze,
  output logic [2:0]              step_ffe,
  output logic [2:0]              step_c,
  output logic [2:0]              step_amp,
  output logic [2:0]              rel_shift,
  output logic [NTAPS+1:0]        load_strobe,
  output logic [19:0]             load_value,
  output logic                    cap_arm,
  output logic                    fifo_clear,
  input  logic [20*(NTAPS+2)-1:0] integrators,
  input  logic [8:0]              fifo_level,
  input  logic                    fifo_overflow,
  input  logic [15:0]             fifo_drops,
  input  logic                    cap_running,
  input  logic                    cap_done,
  output logic                    cap_rd_req,
  output logic [7:0]              cap_rd_row,
  output logic [2:0]              cap_rd_macro,
  input  logic                    cap_rd_done,
  input  logic [63:0]             cap_rd_data
);

  localparam int unsigned LOADS = NTAPS + 2;

  localparam logic [11:0] FREEZE_WORD = 12'h004;
  localparam logic [11:0] STEP_WORD = 12'h005;
  localparam logic [11:0] REL_SHIFT_WORD = 12'h006;
  localparam logic [11:0] COMMAND_WORD = 12'h008;
  localparam logic [11:0] CAPTURE_STATUS_WORD = 12'h009;
  // only the resend writes ACCEPT: 0 is DISCARD, 1 is COMMIT
  localparam logic [11:0] ACCEPT_WORD = 12'h00A;
  localparam logic [11:0] FIFO_STATUS_WORD = 12'h00C;
  localparam logic [11:0] FIFO_DROPS_WORD = 12'h00D;

  localparam logic [NTAPS+1:0] FREEZE_RESET = {1'b1, {(NTAPS + 1){1'b0}}};
  localparam logic [2:0] REL_SHIFT_RESET = 3'd3;

  // the acknowledge of a discard rises this many edges after accept falls
  localparam int unsigned DRAIN_CYCLES = 32;

  // word address of integrator k's load register (its snapshot is 0x040 words above)
  function automatic logic [11:0] load_word(input int unsigned k);
    if (k < NTAPS) begin
      return 12'h040 + 12'(k);
    end
    return 12'h050 + 12'(k - NTAPS);
  endfunction

  typedef enum logic [2:0] {
    WAIT_LOW,
    IDLE,
    EXECUTE,
    DRAIN,
    CAPTURE_WAIT,
    CAPTURE_READ,
    RESPOND,
    ACKNOWLEDGE
  } state_t;

  state_t      state;
  state_t      state_next;

  logic        take;
  logic        request_clk;
  logic [12:0] address;
  logic        write;
  logic [19:0] data;

  logic        capture_space;
  logic [11:0] word;
  logic        hit_freeze;
  logic        hit_step;
  logic        hit_rel_shift;
  logic        hit_command;
  logic        hit_accept;
  logic        hit_capture_status;
  logic        hit_fifo_status;
  logic        hit_fifo_drops;
  logic [LOADS-1:0] hit_load;
  logic [LOADS-1:0] hit_integrator;
  logic        in_macro;

  logic        go;
  logic        freeze_write;
  logic        step_write;
  logic        rel_shift_write;
  logic        command_write;
  logic        accept_write;
  logic        discard;
  logic        capture_read;

  logic [4:0]  drain_count;

  logic [31:0] snapshot;
  logic [31:0] capture_word;
  logic        response_load;
  logic        response_clk;

  logic        freeze_clk;
  logic        step_clk;
  logic        rel_shift_clk;

  // request capture, qualified by the synchronized request
  assign take = (state == IDLE) & request_sync;

  dfe_clock_gate u_request_gate (
    .clk        (clk_dsp),
    .enable     (take),
    .test_enable(scan_en),
    .gated_clk  (request_clk)
  );

  always_ff @(posedge request_clk) begin
    address <= request_address;
    write <= request_write;
    data <= request_data;
  end

  // decode
  assign capture_space = address[12];
  assign word = address[11:0];
  assign hit_freeze = !capture_space & (word == FREEZE_WORD);
  assign hit_step = !capture_space & (word == STEP_WORD);
  assign hit_rel_shift = !capture_space & (word == REL_SHIFT_WORD);
  assign hit_command = !capture_space & (word == COMMAND_WORD);
  assign hit_accept = !capture_space & (word == ACCEPT_WORD);
  assign hit_capture_status = !capture_space & (word == CAPTURE_STATUS_WORD);
  assign hit_fifo_status = !capture_space & (word == FIFO_STATUS_WORD);
  assign hit_fifo_drops = !capture_space & (word == FIFO_DROPS_WORD);

  for (genvar k = 0; k < LOADS; k++) begin : g_hit
    assign hit_load[k] = !capture_space & (word == load_word(k));
    assign hit_integrator[k] = !capture_space & (word == load_word(k) + 12'h040);
  end

  // capture words 10 to 15 lie beyond the five macros
  assign in_macro = (address[3:0] < 4'd10);

  // actions
  assign go = (state == EXECUTE);
  assign freeze_write = go & write & hit_freeze;
  assign step_write = go & write & hit_step;
  assign rel_shift_write = go & write & hit_rel_shift;
  assign command_write = go & write & hit_command;
  assign accept_write = go & write & hit_accept;
  assign discard = write & hit_accept & !data[0];
  assign capture_read = !write & capture_space;

  // the waits drop a request that falls, and RESPOND checks it once more before the acknowledge
  always_comb begin
    state_next = state;
    case (state)
      WAIT_LOW: begin
        if (!request_sync) begin
          state_next = IDLE;
        end
      end
      IDLE: begin
        if (request_sync) begin
          state_next = EXECUTE;
        end
      end
      EXECUTE: begin
        if (discard) begin
          state_next = DRAIN;
        end else if (capture_read) begin
          state_next = CAPTURE_WAIT;
        end else begin
          state_next = RESPOND;
        end
      end
      DRAIN: begin
        if (!request_sync) begin
          state_next = IDLE;
        end else if (drain_count == 5'(DRAIN_CYCLES - 2)) begin
          state_next = RESPOND;
        end
      end
      CAPTURE_WAIT: begin
        if (!request_sync) begin
          state_next = IDLE;
        end else if (!cap_running) begin
          state_next = in_macro ? CAPTURE_READ : RESPOND;
        end
      end
      CAPTURE_READ: begin
        if (cap_rd_done) begin
          state_next = RESPOND;
        end
      end
      RESPOND: begin
        state_next = request_sync ? ACKNOWLEDGE : IDLE;
      end
      ACKNOWLEDGE: begin
        if (!request_sync) begin
          state_next = IDLE;
        end
      end
    endcase
  end

  // a request seen at reset may be stale, so it is ignored until the request falls
  always_ff @(posedge clk_dsp) begin
    if (!rst_n) begin
      state <= WAIT_LOW;
      acknowledge <= 1'b0;
    end else begin
      state <= state_next;
      acknowledge <= (state_next == ACKNOWLEDGE);
    end
  end

  always_ff @(posedge clk_dsp) begin
    if (!rst_n) begin
      drain_count <= '0;
    end else if (state == DRAIN) begin
      drain_count <= drain_count + 5'd1;
    end else begin
      drain_count <= '0;
    end
  end

  // read data, held while acknowledge is high
  always_comb begin
    snapshot = '0;
    if (hit_capture_status) begin
      snapshot[1:0] = {cap_done, cap_running};
    end
    if (hit_fifo_status) begin
      snapshot[16] = fifo_overflow;
      snapshot[8:0] = fifo_level;
    end
    if (hit_fifo_drops) begin
      snapshot[15:0] = fifo_drops;
    end
    for (int k = 0; k < LOADS; k++) begin
      if (hit_integrator[k]) begin
        snapshot[19:0] = snapshot[19:0] | integrators[20*k +: 20];
      end
    end
  end

  assign capture_word = address[0] ? cap_rd_data[63:32] : cap_rd_data[31:0];
  assign response_load = ((state == EXECUTE) & !write) | ((state == CAPTURE_READ) & cap_rd_done);

  dfe_clock_gate u_response_gate (
    .clk        (clk_dsp),
    .enable     (response_load),
    .test_enable(scan_en),
    .gated_clk  (response_clk)
  );

  always_ff @(posedge response_clk) begin
    if (state == CAPTURE_READ) begin
      response_data <= capture_word;
    end else begin
      response_data <= snapshot;
    end
  end

  // settings copies
  dfe_clock_gate u_freeze_gate (
    .clk        (clk_dsp),
    .enable     (!rst_n | freeze_write),
    .test_enable(scan_en),
    .gated_clk  (freeze_clk)
  );

  always_ff @(posedge freeze_clk) begin
    if (!rst_n) begin
      freeze <= FREEZE_RESET;
    end else begin
      freeze <= {data[17], data[16], data[NTAPS-1:0]};
    end
  end

  dfe_clock_gate u_step_gate (
    .clk        (clk_dsp),
    .enable     (!rst_n | step_write),
    .test_enable(scan_en),
    .gated_clk  (step_clk)
  );

  always_ff @(posedge step_clk) begin
    if (!rst_n) begin
      step_ffe <= '0;
      step_c <= '0;
      step_amp <= '0;
    end else begin
      step_ffe <= data[2:0];
      step_c <= data[10:8];
      step_amp <= data[18:16];
    end
  end

  dfe_clock_gate u_rel_shift_gate (
    .clk        (clk_dsp),
    .enable     (!rst_n | rel_shift_write),
    .test_enable(scan_en),
    .gated_clk  (rel_shift_clk)
  );

  always_ff @(posedge rel_shift_clk) begin
    if (!rst_n) begin
      rel_shift <= REL_SHIFT_RESET;
    end else begin
      rel_shift <= data[2:0];
    end
  end

  // input accept flag, cleared by a discard and set by a commit
  always_ff @(posedge clk_dsp) begin
    if (!rst_n) begin
      accept <= 1'b0;
    end else if (accept_write) begin
      accept <= data[0];
    end
  end

  // one-cycle strobes
  always_ff @(posedge clk_dsp) begin
    if (!rst_n) begin
      load_strobe <= '0;
      cap_arm <= 1'b0;
      fifo_clear <= 1'b0;
      cap_rd_req <= 1'b0;
    end else begin
      load_strobe <= hit_load & {LOADS{go & write}};
      cap_arm <= command_write & data[0];
      fifo_clear <= command_write & data[1];
      cap_rd_req <= (state == CAPTURE_WAIT) & request_sync & !cap_running & in_macro;
    end
  end

  assign load_value = data;
  assign cap_rd_row = address[11:4];
  assign cap_rd_macro = address[3:1];

endmodule
