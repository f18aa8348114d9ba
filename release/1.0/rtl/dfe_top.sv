module dfe_top (
  input  logic         clk_dsp,
  input  logic         pclk,
  input  logic         rst_dsp_n,
  input  logic         presetn,
  input  logic [335:0] adc_data,
  input  logic         adc_valid,
  output logic [223:0] ldpc_data,
  output logic         ldpc_valid,
  input  logic         ldpc_ready,
  input  logic [15:0]  paddr,
  input  logic         psel,
  input  logic         penable,
  input  logic         pwrite,
  input  logic [31:0]  pwdata,
  output logic [31:0]  prdata,
  output logic         pready,
  output logic         pslverr,
  output logic         irq,
  input  logic         scan_en,
  input  logic [11:0]  scan_in,
  output logic [11:0]  scan_out
);

  // must equal the default of dfe_tile, which is never overridden
  localparam int unsigned NTAPS = 9;
  localparam int unsigned COUNT = NTAPS + 2;
  localparam int unsigned NBR = 6 * (NTAPS - 1);

  // configuration unit interface
  logic                  dsp_rst_n;
  logic                  accept;
  logic [COUNT-1:0]      freeze;
  logic [2:0]            step_ffe;
  logic [2:0]            step_c;
  logic [2:0]            step_amp;
  logic [2:0]            rel_shift;
  logic [COUNT-1:0]      load_strobe;
  logic [19:0]           load_value;
  logic                  cap_arm;
  logic                  fifo_clear;
  logic [20*COUNT-1:0]   integrators;
  logic [8:0]            fifo_level;
  logic                  fifo_overflow;
  logic [15:0]           fifo_drops;
  logic                  cap_running;
  logic                  cap_done;
  logic                  cap_rd_req;
  logic [7:0]            cap_rd_row;
  logic [2:0]            cap_rd_macro;
  logic                  cap_rd_done;
  logic [63:0]           cap_rd_data;

  // tile interface
  logic [7:0]            chain [9];
  logic [7:0]            carry_in;
  logic [7:0]            carry_out;
  logic [NBR-1:0]        nbr_in [8];
  logic [NBR-1:0]        nbr_out [8];
  logic [41:0]           smp_data [8];
  logic [7:0]            smp_valid;
  logic [8*NTAPS-1:0]    coef_ffe;
  logic [7:0]            coef_c;
  logic [7:0]            coef_amp;
  logic [4*NTAPS-1:0]    corr_ffe [8];
  logic [3:0]            corr_c [8];
  logic [3:0]            corr_amp [8];
  logic [7:0]            corr_valid;
  logic [27:0]           dec_data [8];
  logic [7:0]            dec_valid;
  logic [34:0]           cap_data [8];
  logic [7:0]            cap_valid;

  // datapath
  logic [335:0]          stage1_data;
  logic                  stage1_valid;
  logic [3:0]            feed_valid;
  logic [NBR-1:0]        wrap;
  logic                  ring;
  logic [32*COUNT-1:0]   corr_all;
  logic [7*COUNT-1:0]    total;
  logic                  total_valid;
  logic [223:0]          dec_all;
  logic [279:0]          cap_all;
  logic [223:0]          collect_data;
  logic                  collect_valid;
  logic                  fifo_valid;

  dfe_control #(
    .NTAPS(NTAPS)
  ) u_control (
    .clk_dsp      (clk_dsp),
    .pclk         (pclk),
    .rst_dsp_n    (rst_dsp_n),
    .presetn      (presetn),
    .scan_en      (scan_en),
    .paddr        (paddr),
    .psel         (psel),
    .penable      (penable),
    .pwrite       (pwrite),
    .pwdata       (pwdata),
    .prdata       (prdata),
    .pready       (pready),
    .pslverr      (pslverr),
    .irq          (irq),
    .dsp_rst_n    (dsp_rst_n),
    .accept       (accept),
    .freeze       (freeze),
    .step_ffe     (step_ffe),
    .step_c       (step_c),
    .step_amp     (step_amp),
    .rel_shift    (rel_shift),
    .load_strobe  (load_strobe),
    .load_value   (load_value),
    .cap_arm      (cap_arm),
    .fifo_clear   (fifo_clear),
    .integrators  (integrators),
    .fifo_level   (fifo_level),
    .fifo_overflow(fifo_overflow),
    .fifo_drops   (fifo_drops),
    .cap_running  (cap_running),
    .cap_done     (cap_done),
    .cap_rd_req   (cap_rd_req),
    .cap_rd_row   (cap_rd_row),
    .cap_rd_macro (cap_rd_macro),
    .cap_rd_done  (cap_rd_done),
    .cap_rd_data  (cap_rd_data)
  );

  // stage 1
  dfe_input u_input (
    .clk      (clk_dsp),
    .rst_n    (dsp_rst_n),
    .scan_en  (scan_en),
    .accept   (accept),
    .adc_data (adc_data),
    .adc_valid(adc_valid),
    .data     (stage1_data),
    .valid    (stage1_valid)
  );

  // stage 2, one feeder per column: tile c below, tile 7-c above
  for (genvar c = 0; c < 4; c++) begin : g_column
    dfe_feed u_feed (
      .clk       (clk_dsp),
      .rst_n     (dsp_rst_n),
      .scan_en   (scan_en),
      .south_in  (stage1_data[42*c +: 42]),
      .north_in  (stage1_data[42*(7-c) +: 42]),
      .valid_in  (stage1_valid),
      .south_data(smp_data[c]),
      .north_data(smp_data[7-c]),
      .valid     (feed_valid[c])
    );

    assign smp_valid[c] = feed_valid[c];
    assign smp_valid[7-c] = feed_valid[c];
  end

  // wrap and ring registers at tile 0
  dfe_ring #(
    .NTAPS(NTAPS)
  ) u_ring (
    .clk       (clk_dsp),
    .rst_n     (dsp_rst_n),
    .scan_en   (scan_en),
    .feed_valid(feed_valid[0]),
    .nbr_last  (nbr_out[7]),
    .carry_last(carry_out[7]),
    .wrap      (wrap),
    .ring      (ring)
  );

  // chains between tiles
  assign nbr_in[0] = wrap;
  assign carry_in[0] = ring;

  for (genvar k = 1; k < 8; k++) begin : g_chain
    assign nbr_in[k] = nbr_out[k-1];
    assign carry_in[k] = carry_out[k-1];
  end

  // scan: tile chains in series, the top's own chains are stitched in layout
  assign chain[0] = scan_in[7:0];
  assign scan_out = {4'd0, chain[8]};

  dfe_tile u_tile0 (
    .clk_dsp   (clk_dsp),
    .rst_n     (dsp_rst_n),
    .scan_en   (scan_en),
    .scan_in   (chain[0]),
    .scan_out  (chain[1]),
    .carry_in  (carry_in[0]),
    .carry_out (carry_out[0]),
    .nbr_in    (nbr_in[0]),
    .nbr_out   (nbr_out[0]),
    .smp_data  (smp_data[0]),
    .smp_valid (smp_valid[0]),
    .coef_ffe  (coef_ffe),
    .coef_c    (coef_c),
    .coef_amp  (coef_amp),
    .rel_shift (rel_shift),
    .corr_ffe  (corr_ffe[0]),
    .corr_c    (corr_c[0]),
    .corr_amp  (corr_amp[0]),
    .corr_valid(corr_valid[0]),
    .dec_data  (dec_data[0]),
    .dec_valid (dec_valid[0]),
    .cap_data  (cap_data[0]),
    .cap_valid (cap_valid[0])
  );

  dfe_tile u_tile1 (
    .clk_dsp   (clk_dsp),
    .rst_n     (dsp_rst_n),
    .scan_en   (scan_en),
    .scan_in   (chain[1]),
    .scan_out  (chain[2]),
    .carry_in  (carry_in[1]),
    .carry_out (carry_out[1]),
    .nbr_in    (nbr_in[1]),
    .nbr_out   (nbr_out[1]),
    .smp_data  (smp_data[1]),
    .smp_valid (smp_valid[1]),
    .coef_ffe  (coef_ffe),
    .coef_c    (coef_c),
    .coef_amp  (coef_amp),
    .rel_shift (rel_shift),
    .corr_ffe  (corr_ffe[1]),
    .corr_c    (corr_c[1]),
    .corr_amp  (corr_amp[1]),
    .corr_valid(corr_valid[1]),
    .dec_data  (dec_data[1]),
    .dec_valid (dec_valid[1]),
    .cap_data  (cap_data[1]),
    .cap_valid (cap_valid[1])
  );

  dfe_tile u_tile2 (
    .clk_dsp   (clk_dsp),
    .rst_n     (dsp_rst_n),
    .scan_en   (scan_en),
    .scan_in   (chain[2]),
    .scan_out  (chain[3]),
    .carry_in  (carry_in[2]),
    .carry_out (carry_out[2]),
    .nbr_in    (nbr_in[2]),
    .nbr_out   (nbr_out[2]),
    .smp_data  (smp_data[2]),
    .smp_valid (smp_valid[2]),
    .coef_ffe  (coef_ffe),
    .coef_c    (coef_c),
    .coef_amp  (coef_amp),
    .rel_shift (rel_shift),
    .corr_ffe  (corr_ffe[2]),
    .corr_c    (corr_c[2]),
    .corr_amp  (corr_amp[2]),
    .corr_valid(corr_valid[2]),
    .dec_data  (dec_data[2]),
    .dec_valid (dec_valid[2]),
    .cap_data  (cap_data[2]),
    .cap_valid (cap_valid[2])
  );

  dfe_tile u_tile3 (
    .clk_dsp   (clk_dsp),
    .rst_n     (dsp_rst_n),
    .scan_en   (scan_en),
    .scan_in   (chain[3]),
    .scan_out  (chain[4]),
    .carry_in  (carry_in[3]),
    .carry_out (carry_out[3]),
    .nbr_in    (nbr_in[3]),
    .nbr_out   (nbr_out[3]),
    .smp_data  (smp_data[3]),
    .smp_valid (smp_valid[3]),
    .coef_ffe  (coef_ffe),
    .coef_c    (coef_c),
    .coef_amp  (coef_amp),
    .rel_shift (rel_shift),
    .corr_ffe  (corr_ffe[3]),
    .corr_c    (corr_c[3]),
    .corr_amp  (corr_amp[3]),
    .corr_valid(corr_valid[3]),
    .dec_data  (dec_data[3]),
    .dec_valid (dec_valid[3]),
    .cap_data  (cap_data[3]),
    .cap_valid (cap_valid[3])
  );

  dfe_tile u_tile4 (
    .clk_dsp   (clk_dsp),
    .rst_n     (dsp_rst_n),
    .scan_en   (scan_en),
    .scan_in   (chain[4]),
    .scan_out  (chain[5]),
    .carry_in  (carry_in[4]),
    .carry_out (carry_out[4]),
    .nbr_in    (nbr_in[4]),
    .nbr_out   (nbr_out[4]),
    .smp_data  (smp_data[4]),
    .smp_valid (smp_valid[4]),
    .coef_ffe  (coef_ffe),
    .coef_c    (coef_c),
    .coef_amp  (coef_amp),
    .rel_shift (rel_shift),
    .corr_ffe  (corr_ffe[4]),
    .corr_c    (corr_c[4]),
    .corr_amp  (corr_amp[4]),
    .corr_valid(corr_valid[4]),
    .dec_data  (dec_data[4]),
    .dec_valid (dec_valid[4]),
    .cap_data  (cap_data[4]),
    .cap_valid (cap_valid[4])
  );

  dfe_tile u_tile5 (
    .clk_dsp   (clk_dsp),
    .rst_n     (dsp_rst_n),
    .scan_en   (scan_en),
    .scan_in   (chain[5]),
    .scan_out  (chain[6]),
    .carry_in  (carry_in[5]),
    .carry_out (carry_out[5]),
    .nbr_in    (nbr_in[5]),
    .nbr_out   (nbr_out[5]),
    .smp_data  (smp_data[5]),
    .smp_valid (smp_valid[5]),
    .coef_ffe  (coef_ffe),
    .coef_c    (coef_c),
    .coef_amp  (coef_amp),
    .rel_shift (rel_shift),
    .corr_ffe  (corr_ffe[5]),
    .corr_c    (corr_c[5]),
    .corr_amp  (corr_amp[5]),
    .corr_valid(corr_valid[5]),
    .dec_data  (dec_data[5]),
    .dec_valid (dec_valid[5]),
    .cap_data  (cap_data[5]),
    .cap_valid (cap_valid[5])
  );

  dfe_tile u_tile6 (
    .clk_dsp   (clk_dsp),
    .rst_n     (dsp_rst_n),
    .scan_en   (scan_en),
    .scan_in   (chain[6]),
    .scan_out  (chain[7]),
    .carry_in  (carry_in[6]),
    .carry_out (carry_out[6]),
    .nbr_in    (nbr_in[6]),
    .nbr_out   (nbr_out[6]),
    .smp_data  (smp_data[6]),
    .smp_valid (smp_valid[6]),
    .coef_ffe  (coef_ffe),
    .coef_c    (coef_c),
    .coef_amp  (coef_amp),
    .rel_shift (rel_shift),
    .corr_ffe  (corr_ffe[6]),
    .corr_c    (corr_c[6]),
    .corr_amp  (corr_amp[6]),
    .corr_valid(corr_valid[6]),
    .dec_data  (dec_data[6]),
    .dec_valid (dec_valid[6]),
    .cap_data  (cap_data[6]),
    .cap_valid (cap_valid[6])
  );

  dfe_tile u_tile7 (
    .clk_dsp   (clk_dsp),
    .rst_n     (dsp_rst_n),
    .scan_en   (scan_en),
    .scan_in   (chain[7]),
    .scan_out  (chain[8]),
    .carry_in  (carry_in[7]),
    .carry_out (carry_out[7]),
    .nbr_in    (nbr_in[7]),
    .nbr_out   (nbr_out[7]),
    .smp_data  (smp_data[7]),
    .smp_valid (smp_valid[7]),
    .coef_ffe  (coef_ffe),
    .coef_c    (coef_c),
    .coef_amp  (coef_amp),
    .rel_shift (rel_shift),
    .corr_ffe  (corr_ffe[7]),
    .corr_c    (corr_c[7]),
    .corr_amp  (corr_amp[7]),
    .corr_valid(corr_valid[7]),
    .dec_data  (dec_data[7]),
    .dec_valid (dec_valid[7]),
    .cap_data  (cap_data[7]),
    .cap_valid (cap_valid[7])
  );

  // tile buses in lane order
  // the eight tiles' valids are equal, so tile 0's stand for all.
  for (genvar k = 0; k < 8; k++) begin : g_bus
    assign corr_all[4*COUNT*k +: 4*COUNT] = {corr_amp[k], corr_c[k], corr_ffe[k]};
    assign dec_all[28*k +: 28] = dec_data[k];
    assign cap_all[35*k +: 35] = cap_data[k];
  end

  // stage 11
  dfe_collect u_collect (
    .clk      (clk_dsp),
    .rst_n    (dsp_rst_n),
    .scan_en  (scan_en),
    .dec_data (dec_all),
    .dec_valid(dec_valid[0]),
    .data     (collect_data),
    .valid    (collect_valid)
  );

  // stage 12 and the output FIFO
  dfe_fifo u_fifo (
    .clk       (clk_dsp),
    .rst_n     (dsp_rst_n),
    .scan_en   (scan_en),
    .in_data   (collect_data),
    .in_valid  (collect_valid),
    .ldpc_ready(ldpc_ready),
    .clear     (fifo_clear),
    .ldpc_data (ldpc_data),
    .ldpc_valid(fifo_valid),
    .level     (fifo_level),
    .overflow  (fifo_overflow),
    .drops     (fifo_drops)
  );

  // The output register clears only at the first edge inside a clk_dsp reset, so its valid is
  // masked while the reset is asserted, and no word moves to the decoder during the reset.
  assign ldpc_valid = fifo_valid & dsp_rst_n;

  // stages 12 and 13
  dfe_reduce #(
    .NTAPS(NTAPS)
  ) u_reduce (
    .clk        (clk_dsp),
    .rst_n      (dsp_rst_n),
    .scan_en    (scan_en),
    .corr       (corr_all),
    .corr_valid (corr_valid[0]),
    .total      (total),
    .total_valid(total_valid)
  );

  // stage 14: taps, then c, then A
  for (genvar k = 0; k < COUNT; k++) begin : g_integrator
    localparam logic [19:0] RESET_VALUE = (k == 1) ? 20'h40000 : (k == COUNT - 1) ? 20'h10000 : 20'h00000;

    logic [2:0] step;

    assign step = (k < NTAPS) ? step_ffe : (k == NTAPS) ? step_c : step_amp;

    dfe_integrator #(
      .RESET_VALUE(RESET_VALUE)
    ) u_integrator (
      .clk        (clk_dsp),
      .rst_n      (dsp_rst_n),
      .scan_en    (scan_en),
      .total      (total[7*k +: 7]),
      .total_valid(total_valid),
      .freeze     (freeze[k]),
      .step       (step),
      .load       (load_strobe[k]),
      .load_value (load_value),
      .acc        (integrators[20*k +: 20])
    );
  end

  // stage 15
  dfe_broadcast #(
    .NTAPS(NTAPS)
  ) u_broadcast (
    .clk        (clk_dsp),
    .integrators(integrators),
    .coef_ffe   (coef_ffe),
    .coef_c     (coef_c),
    .coef_amp   (coef_amp)
  );

  // capture buffer
  dfe_capture u_capture (
    .clk       (clk_dsp),
    .rst_n     (dsp_rst_n),
    .scan_en   (scan_en),
    .cap_data  (cap_all),
    .cap_valid (cap_valid[0]),
    .ldpc_valid(ldpc_valid),
    .ldpc_ready(ldpc_ready),
    .overflow  (fifo_overflow),
    .level     (fifo_level),
    .arm       (cap_arm),
    .running   (cap_running),
    .done      (cap_done),
    .rd_req    (cap_rd_req),
    .rd_row    (cap_rd_row),
    .rd_macro  (cap_rd_macro),
    .rd_done   (cap_rd_done),
    .rd_data   (cap_rd_data)
  );

endmodule
