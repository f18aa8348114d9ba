module dfe_apb #(
  parameter int unsigned NTAPS = 9
) (
  input  logic        pclk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [15:0] paddr,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  output logic        irq,
  input  logic        dsp_reset,
  input  logic        overflow_sync,
  input  logic        capture_done_sync,
  input  logic        acknowledge_sync,
  input  logic [31:0] response_data,
  output logic        request,
  output logic [12:0] request_address,
  output logic        request_write,
  output logic [19:0] request_data
);

  localparam int unsigned LOADS = NTAPS + 2;
  localparam int unsigned STEPS = LOADS + 5;

  localparam logic [11:0] ID_WORD = 12'h000;
  localparam logic [11:0] STATUS_WORD = 12'h001;
  localparam logic [11:0] IRQ_STATUS_WORD = 12'h002;
  localparam logic [11:0] IRQ_ENABLE_WORD = 12'h003;
  localparam logic [11:0] FREEZE_WORD = 12'h004;
  localparam logic [11:0] STEP_WORD = 12'h005;
  localparam logic [11:0] REL_SHIFT_WORD = 12'h006;
  localparam logic [11:0] COMMAND_WORD = 12'h008;
  localparam logic [11:0] CAPTURE_STATUS_WORD = 12'h009;
  localparam logic [11:0] ACCEPT_WORD = 12'h00A;
  localparam logic [11:0] FIFO_STATUS_WORD = 12'h00C;
  localparam logic [11:0] FIFO_DROPS_WORD = 12'h00D;

  localparam logic [31:0] ID_VALUE = {16'hDFE0, 8'd56, 8'(NTAPS)};
  localparam logic [NTAPS+1:0] FREEZE_RESET = {1'b1, {(NTAPS + 1){1'b0}}};
  localparam logic [2:0] REL_SHIFT_RESET = 3'd3;

  // word address of integrator k's load register (its snapshot is 0x040 words above)
  function automatic logic [11:0] load_word(input int unsigned k);
    if (k < NTAPS) begin
      return 12'h040 + 12'(k);
    end
    return 12'h050 + 12'(k - NTAPS);
  endfunction

  function automatic logic [19:0] load_reset(input int unsigned k);
    if (k == 1) begin
      return 20'h40000;
    end
    if (k == NTAPS + 1) begin
      return 20'h10000;
    end
    return 20'h00000;
  endfunction

  typedef enum logic [1:0] {
    APB_IDLE,
    APB_QUEUE,
    APB_WAIT,
    APB_FINISH
  } apb_state_t;

  apb_state_t       apb_state;
  apb_state_t       apb_state_next;

  logic [11:0]      word;
  logic             register_space;
  logic             capture_space;
  logic             hit_id;
  logic             hit_status;
  logic             hit_irq_status;
  logic             hit_irq_enable;
  logic             hit_freeze;
  logic             hit_step;
  logic             hit_rel_shift;
  logic             hit_command;
  logic             hit_capture_status;
  logic             hit_fifo_status;
  logic             hit_fifo_drops;
  logic [LOADS-1:0] hit_load;
  logic [LOADS-1:0] hit_integrator;
  logic             hit_unused_load;
  logic             hit_unused_integrator;
  logic             mapped;
  logic             dsp_write;
  logic             dsp_read;
  logic             dsp_access;

  logic [31:0]      local_data;
  logic             local_write;

  logic             ready;
  logic             error;
  logic             dsp_abort;
  logic             dsp_finish;
  logic             respond;
  logic             respond_error;
  logic [31:0]      respond_data;
  logic             prdata_load;
  logic             apb_start;
  logic             can_start;
  logic             prdata_clk;

  logic             link_idle;
  logic             link_done;
  logic             link_start;
  logic [12:0]      start_address;
  logic             start_write;
  logic [19:0]      start_data;

  logic             resend_running;
  logic             resend;
  logic             resend_start;
  logic [3:0]       resend_step;
  logic [12:0]      resend_address;
  logic [19:0]      resend_data;

  logic [11:0]      request_word;
  logic             request_register;
  logic             settings_done;

  logic [NTAPS+1:0] freeze_shadow;
  logic [2:0]       step_ffe_shadow;
  logic [2:0]       step_c_shadow;
  logic [2:0]       step_amp_shadow;
  logic [2:0]       rel_shift_shadow;
  logic [19:0]      load_shadow [LOADS];
  logic             freeze_clk;
  logic             step_clk;
  logic             rel_shift_clk;
  logic [LOADS-1:0] load_clk;
  logic [31:0]      freeze_register;
  logic [31:0]      step_register;

  logic [1:0]       irq_status;
  logic [1:0]       irq_enable;
  logic             overflow_seen;
  logic             capture_done_seen;
  logic [1:0]       irq_event;
  logic [1:0]       irq_clear;

  // address decode
  assign word = paddr[13:2];
  assign register_space = (paddr[15:14] == 2'b00);
  assign capture_space = (paddr[15:14] == 2'b01);
  assign hit_id = register_space & (word == ID_WORD);
  assign hit_status = register_space & (word == STATUS_WORD);
  assign hit_irq_status = register_space & (word == IRQ_STATUS_WORD);
  assign hit_irq_enable = register_space & (word == IRQ_ENABLE_WORD);
  assign hit_freeze = register_space & (word == FREEZE_WORD);
  assign hit_step = register_space & (word == STEP_WORD);
  assign hit_rel_shift = register_space & (word == REL_SHIFT_WORD);
  assign hit_command = register_space & (word == COMMAND_WORD);
  assign hit_capture_status = register_space & (word == CAPTURE_STATUS_WORD);
  assign hit_fifo_status = register_space & (word == FIFO_STATUS_WORD);
  assign hit_fifo_drops = register_space & (word == FIFO_DROPS_WORD);

  for (genvar k = 0; k < LOADS; k++) begin : g_hit
    assign hit_load[k] = register_space & (word == load_word(k));
    assign hit_integrator[k] = register_space & (word == load_word(k) + 12'h040);
  end

  // taps NTAPS to 8 are mapped but absent: their accesses keep their class and change or return nothing
  assign hit_unused_load = register_space & (word[11:4] == 8'h04) & (word[3:0] >= 4'(NTAPS)) & (word[3:0] <= 4'd8);
  assign hit_unused_integrator = register_space & (word[11:4] == 8'h08) & (word[3:0] >= 4'(NTAPS)) & (word[3:0] <= 4'd8);

  assign dsp_write = pwrite & (hit_freeze | hit_step | hit_rel_shift | hit_command | (|hit_load) | hit_unused_load);
  assign dsp_read = !pwrite & (hit_capture_status | hit_fifo_status | hit_fifo_drops | (|hit_integrator) | hit_unused_integrator | capture_space);
  assign dsp_access = dsp_write | dsp_read;

  assign mapped = hit_id
                | hit_status
                | hit_irq_status
                | hit_irq_enable
                | hit_freeze
                | hit_step
                | hit_rel_shift
                | hit_command
                | hit_capture_status
                | hit_fifo_status
                | hit_fifo_drops
                | (|hit_load)
                | (|hit_integrator)
                | hit_unused_load
                | hit_unused_integrator
                | capture_space;

  // registers read in pclk
  assign freeze_register = {14'd0, freeze_shadow[NTAPS+1:NTAPS], 16'(freeze_shadow[NTAPS-1:0])};
  assign step_register = {13'd0, step_amp_shadow, 5'd0, step_c_shadow, 5'd0, step_ffe_shadow};

  always_comb begin
    local_data = '0;
    if (hit_id) begin
      local_data = ID_VALUE;
    end
    if (hit_status) begin
      local_data[1:0] = {resend, dsp_reset};
    end
    if (hit_irq_status) begin
      local_data[1:0] = irq_status;
    end
    if (hit_irq_enable) begin
      local_data[1:0] = irq_enable;
    end
    if (hit_freeze) begin
      local_data = freeze_register;
    end
    if (hit_step) begin
      local_data = step_register;
    end
    if (hit_rel_shift) begin
      local_data[2:0] = rel_shift_shadow;
    end
    for (int k = 0; k < LOADS; k++) begin
      if (hit_load[k]) begin
        local_data[19:0] = load_shadow[k];
      end
    end
  end

  // transfer control; local writes take effect as their transfer completes
  assign local_write = ready & psel & penable & pwrite;
  assign can_start = !resend & !dsp_reset & link_idle;

  always_comb begin
    apb_state_next = apb_state;
    respond = 1'b0;
    respond_error = 1'b0;
    respond_data = '0;
    prdata_load = 1'b0;
    apb_start = 1'b0;
    if (!ready) begin
      case (apb_state)
        APB_IDLE: begin
          if (psel) begin
            prdata_load = 1'b1;
            if (!mapped) begin
              respond = 1'b1;
              respond_error = 1'b1;
            end else if (dsp_access & can_start) begin
              apb_start = 1'b1;
              apb_state_next = APB_WAIT;
            end else if (dsp_access) begin
              apb_state_next = APB_QUEUE;
            end else begin
              respond = 1'b1;
              if (!pwrite) begin
                respond_data = local_data;
              end
            end
          end
        end
        APB_QUEUE: begin
          if (dsp_reset) begin
            apb_state_next = APB_IDLE;
          end else if (can_start) begin
            apb_start = 1'b1;
            apb_state_next = APB_WAIT;
          end
        end
        APB_WAIT: begin
          if (dsp_reset) begin
            apb_state_next = APB_IDLE;
          end else if (link_done) begin
            prdata_load = 1'b1;
            if (!request_write) begin
              respond_data = response_data;
            end
            apb_state_next = APB_FINISH;
          end
        end
        APB_FINISH: begin
          apb_state_next = APB_IDLE;
        end
      endcase
    end
  end

  // a clk_dsp access on the bus during the reset waits in the queue from the first cycle after it,
  // so that DSP_RESET can end its first access cycle
  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      apb_state <= (psel & dsp_access) ? APB_QUEUE : APB_IDLE;
      ready <= 1'b0;
      error <= 1'b0;
    end else begin
      apb_state <= apb_state_next;
      ready <= respond;
      error <= respond_error;
    end
  end

  // a clk_dsp access ends with pslverr in every cycle in which DSP_RESET is 1, so this
  // completion comes straight from the synchronizers
  assign dsp_abort = (apb_state != APB_IDLE) & dsp_reset;
  assign dsp_finish = (apb_state == APB_FINISH) & !dsp_reset;

  // no transfer completes in a cycle of a pclk reset
  assign pready = (ready | dsp_abort | dsp_finish) & rst_n;
  assign pslverr = error | dsp_abort;

  dfe_clock_gate u_prdata_gate (
    .clk        (pclk),
    .enable     (prdata_load),
    .test_enable(scan_en),
    .gated_clk  (prdata_clk)
  );

  always_ff @(posedge prdata_clk) begin
    prdata <= respond_data;
  end

  // resend sequence: discard, every setting from its shadow, commit
  dfe_resend #(
    .STEPS(STEPS)
  ) u_resend (
    .pclk     (pclk),
    .rst_n    (rst_n),
    .dsp_reset(dsp_reset),
    .link_idle(link_idle),
    .done     (link_done),
    .running  (resend_running),
    .resend   (resend),
    .start    (resend_start),
    .step     (resend_step)
  );

  // DISCARD and COMMIT are writes of 0 and 1 to ACCEPT, a word that APB cannot reach
  always_comb begin
    resend_address = {1'b0, ACCEPT_WORD};
    resend_data = 20'd0;
    if (resend_step == 4'd1) begin
      resend_address = {1'b0, FREEZE_WORD};
      resend_data = freeze_register[19:0];
    end
    if (resend_step == 4'd2) begin
      resend_address = {1'b0, STEP_WORD};
      resend_data = step_register[19:0];
    end
    if (resend_step == 4'd3) begin
      resend_address = {1'b0, REL_SHIFT_WORD};
      resend_data = {17'd0, rel_shift_shadow};
    end
    if (resend_step == 4'(STEPS - 1)) begin
      resend_data = 20'd1;
    end
    for (int k = 0; k < LOADS; k++) begin
      if (resend_step == 4'(k + 4)) begin
        resend_address = {1'b0, load_word(k)};
        resend_data = load_shadow[k];
      end
    end
  end

  // request/acknowledge link to clk_dsp
  assign link_start = resend_start | apb_start;
  assign start_address = resend_running ? resend_address : paddr[14:2];
  assign start_write = resend_running | pwrite;
  assign start_data = resend_running ? resend_data : pwdata[19:0];

  dfe_cdc_request u_link (
    .pclk            (pclk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .dsp_reset       (dsp_reset),
    .acknowledge_sync(acknowledge_sync),
    .start           (link_start),
    .start_address   (start_address),
    .start_write     (start_write),
    .start_data      (start_data),
    .idle            (link_idle),
    .done            (link_done),
    .request         (request),
    .request_address (request_address),
    .request_write   (request_write),
    .request_data    (request_data)
  );

  // shadows change as their write ends without error
  assign request_word = request_address[11:0];
  assign request_register = !request_address[12];
  assign settings_done = dsp_finish & request_write & request_register;

  dfe_clock_gate u_freeze_gate (
    .clk        (pclk),
    .enable     (!rst_n | (settings_done & (request_word == FREEZE_WORD))),
    .test_enable(scan_en),
    .gated_clk  (freeze_clk)
  );

  always_ff @(posedge freeze_clk) begin
    if (!rst_n) begin
      freeze_shadow <= FREEZE_RESET;
    end else begin
      freeze_shadow <= {request_data[17], request_data[16], request_data[NTAPS-1:0]};
    end
  end

  dfe_clock_gate u_step_gate (
    .clk        (pclk),
    .enable     (!rst_n | (settings_done & (request_word == STEP_WORD))),
    .test_enable(scan_en),
    .gated_clk  (step_clk)
  );

  always_ff @(posedge step_clk) begin
    if (!rst_n) begin
      step_ffe_shadow <= '0;
      step_c_shadow <= '0;
      step_amp_shadow <= '0;
    end else begin
      step_ffe_shadow <= request_data[2:0];
      step_c_shadow <= request_data[10:8];
      step_amp_shadow <= request_data[18:16];
    end
  end

  dfe_clock_gate u_rel_shift_gate (
    .clk        (pclk),
    .enable     (!rst_n | (settings_done & (request_word == REL_SHIFT_WORD))),
    .test_enable(scan_en),
    .gated_clk  (rel_shift_clk)
  );

  always_ff @(posedge rel_shift_clk) begin
    if (!rst_n) begin
      rel_shift_shadow <= REL_SHIFT_RESET;
    end else begin
      rel_shift_shadow <= request_data[2:0];
    end
  end

  for (genvar k = 0; k < LOADS; k++) begin : g_load
    dfe_clock_gate u_load_gate (
      .clk        (pclk),
      .enable     (!rst_n | (settings_done & (request_word == load_word(k)))),
      .test_enable(scan_en),
      .gated_clk  (load_clk[k])
    );

    logic [19:0] shadow;

    always_ff @(posedge load_clk[k]) begin
      if (!rst_n) begin
        shadow <= load_reset(k);
      end else begin
        shadow <= request_data;
      end
    end

    assign load_shadow[k] = shadow;
  end

  // interrupt: rising levels set IRQ_STATUS, writes of 1 clear it; the edge history resets to 0,
  // so a level still high after a pclk reset is a new event
  assign irq_event = {capture_done_sync & !capture_done_seen, overflow_sync & !overflow_seen};
  assign irq_clear = (local_write & hit_irq_status) ? pwdata[1:0] : 2'b00;

  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      overflow_seen <= 1'b0;
      capture_done_seen <= 1'b0;
      irq_status <= '0;
      irq_enable <= '0;
      irq <= 1'b0;
    end else begin
      overflow_seen <= overflow_sync;
      capture_done_seen <= capture_done_sync;
      irq_status <= (irq_status & ~irq_clear) | irq_event;
      if (local_write & hit_irq_enable) begin
        irq_enable <= pwdata[1:0];
      end
      irq <= |(irq_status & irq_enable);
    end
  end

endmodule
