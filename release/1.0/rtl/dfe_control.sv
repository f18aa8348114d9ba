module dfe_control #(
  parameter int unsigned NTAPS = 9
) (
  input  logic                    clk_dsp,
  input  logic                    pclk,
  input  logic                    rst_dsp_n,
  input  logic                    presetn,
  input  logic                    scan_en,
  input  logic [15:0]             paddr,
  input  logic                    psel,
  input  logic                    penable,
  input  logic                    pwrite,
  input  logic [31:0]             pwdata,
  output logic [31:0]             prdata,
  output logic                    pready,
  output logic                    pslverr,
  output logic                    irq,
  output logic                    dsp_rst_n,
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

  logic        pclk_rst_n;
  logic        dsp_reset_input_n;
  logic        dsp_reset_state_n;
  logic        dsp_reset;

  logic        request;
  logic        request_sync;
  logic [12:0] request_address;
  logic        request_write;
  logic [19:0] request_data;
  logic        acknowledge;
  logic        acknowledge_sync;
  logic [31:0] response_data;

  logic        overflow_sync;
  logic        capture_done_sync;

  // reset synchronizers
  dfe_sync u_dsp_reset_sync (
    .clk  (clk_dsp),
    .rst_n(1'b1),
    .d    (rst_dsp_n),
    .q    (dsp_rst_n)
  );

  dfe_sync u_pclk_reset_sync (
    .clk  (pclk),
    .rst_n(1'b1),
    .d    (presetn),
    .q    (pclk_rst_n)
  );

  // clk_dsp reset as seen in pclk: the raw input and the domain's own reset
  dfe_sync u_dsp_reset_input_sync (
    .clk  (pclk),
    .rst_n(1'b1),
    .d    (rst_dsp_n),
    .q    (dsp_reset_input_n)
  );

  dfe_sync u_dsp_reset_state_sync (
    .clk  (pclk),
    .rst_n(1'b1),
    .d    (dsp_rst_n),
    .q    (dsp_reset_state_n)
  );

  assign dsp_reset = !dsp_reset_input_n | !dsp_reset_state_n;

  // handshake synchronizers, cleared by neither reset so that each side sees the other's true level
  dfe_sync u_request_sync (
    .clk  (clk_dsp),
    .rst_n(1'b1),
    .d    (request),
    .q    (request_sync)
  );

  dfe_sync u_acknowledge_sync (
    .clk  (pclk),
    .rst_n(1'b1),
    .d    (acknowledge),
    .q    (acknowledge_sync)
  );

  // interrupt sources
  dfe_sync u_overflow_sync (
    .clk  (pclk),
    .rst_n(1'b1),
    .d    (fifo_overflow),
    .q    (overflow_sync)
  );

  dfe_sync u_capture_done_sync (
    .clk  (pclk),
    .rst_n(1'b1),
    .d    (cap_done),
    .q    (capture_done_sync)
  );

  dfe_apb #(
    .NTAPS(NTAPS)
  ) u_apb (
    .pclk             (pclk),
    .rst_n            (pclk_rst_n),
    .scan_en          (scan_en),
    .paddr            (paddr),
    .psel             (psel),
    .penable          (penable),
    .pwrite           (pwrite),
    .pwdata           (pwdata),
    .prdata           (prdata),
    .pready           (pready),
    .pslverr          (pslverr),
    .irq              (irq),
    .dsp_reset        (dsp_reset),
    .overflow_sync    (overflow_sync),
    .capture_done_sync(capture_done_sync),
    .acknowledge_sync (acknowledge_sync),
    .response_data    (response_data),
    .request          (request),
    .request_address  (request_address),
    .request_write    (request_write),
    .request_data     (request_data)
  );

  dfe_cfg_dsp #(
    .NTAPS(NTAPS)
  ) u_cfg (
    .clk_dsp        (clk_dsp),
    .rst_n          (dsp_rst_n),
    .scan_en        (scan_en),
    .request_sync   (request_sync),
    .request_address(request_address),
    .request_write  (request_write),
    .request_data   (request_data),
    .acknowledge    (acknowledge),
    .response_data  (response_data),
    .accept         (accept),
    .freeze         (freeze),
    .step_ffe       (step_ffe),
    .step_c         (step_c),
    .step_amp       (step_amp),
    .rel_shift      (rel_shift),
    .load_strobe    (load_strobe),
    .load_value     (load_value),
    .cap_arm        (cap_arm),
    .fifo_clear     (fifo_clear),
    .integrators    (integrators),
    .fifo_level     (fifo_level),
    .fifo_overflow  (fifo_overflow),
    .fifo_drops     (fifo_drops),
    .cap_running    (cap_running),
    .cap_done       (cap_done),
    .cap_rd_req     (cap_rd_req),
    .cap_rd_row     (cap_rd_row),
    .cap_rd_macro   (cap_rd_macro),
    .cap_rd_done    (cap_rd_done),
    .cap_rd_data    (cap_rd_data)
  );

endmodule
