`timescale 1ns/1ps

// From the end of rst_n at its minimum length, dec_valid, corr_valid and cap_valid must be 0 or 1
// at every rising edge, and their data known while they are 1. It runs on the RTL and on a netlist.
// Seen to fail: +reset_ns=0.5 ends the reset before the first edge, and +inject_x drives smp_valid
// x for one cycle, which the valid pipeline carries to every output valid.
module four_state_tile_tb;

  localparam int unsigned NTAPS = 9;
  localparam int unsigned CYCLES = 400;

  real reset_ns = 20.0;
  bit inject_x = 1'b0;

  logic                   clk_dsp = 1'b0;
  logic                   rst_n = 1'b0;
  logic                   carry_in = 1'b0;
  logic [6*(NTAPS-1)-1:0] nbr_in = '0;
  logic [41:0]            smp_data = '0;
  logic                   smp_valid = 1'b0;
  logic [8*NTAPS-1:0]     coef_ffe;
  logic [7:0]             coef_c = 8'sd16;
  logic [7:0]             coef_amp = 8'sd16;
  logic [2:0]             rel_shift = 3'd3;
  logic [7:0]             scan_out;
  logic                   carry_out;
  logic [6*(NTAPS-1)-1:0] nbr_out;
  logic [4*NTAPS-1:0]     corr_ffe;
  logic [3:0]             corr_c;
  logic [3:0]             corr_amp;
  logic                   corr_valid;
  logic [27:0]            dec_data;
  logic                   dec_valid;
  logic [34:0]            cap_data;
  logic                   cap_valid;

  bit released = 1'b0;
  bit finished = 1'b0;
  int unsigned errors = 0;
  int unsigned checked = 0;
  int unsigned decided = 0;

  dfe_tile dut (
    .clk_dsp   (clk_dsp),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .scan_in   ('0),
    .scan_out  (scan_out),
    .carry_in  (carry_in),
    .carry_out (carry_out),
    .nbr_in    (nbr_in),
    .nbr_out   (nbr_out),
    .smp_data  (smp_data),
    .smp_valid (smp_valid),
    .coef_ffe  (coef_ffe),
    .coef_c    (coef_c),
    .coef_amp  (coef_amp),
    .rel_shift (rel_shift),
    .corr_ffe  (corr_ffe),
    .corr_c    (corr_c),
    .corr_amp  (corr_amp),
    .corr_valid(corr_valid),
    .dec_data  (dec_data),
    .dec_valid (dec_valid),
    .cap_data  (cap_data),
    .cap_valid (cap_valid)
  );

  // tap 1 at 1.0, the others small
  initial begin
    for (int j = 0; j < NTAPS; j++)
      coef_ffe[8*j +: 8] = (j == 1) ? 8'sd64 : 8'(j) - 8'sd4;
  end

  initial begin
    while (!finished) begin
      #0.556 clk_dsp = 1'b1;
      #0.555 clk_dsp = 1'b0;
    end
  end

  function automatic void report(input string what);
    if (errors < 20)
      $display("FAIL %.3f ns: %s", $realtime, what);
    errors++;
  endfunction

  always @(posedge clk_dsp) begin
    if (released) begin
      checked++;
      if ($isunknown({dec_valid, corr_valid, cap_valid}))
        report($sformatf("dec_valid %b corr_valid %b cap_valid %b", dec_valid, corr_valid, cap_valid));
      if (dec_valid === 1'b1 && $isunknown(dec_data))
        report("dec_data unknown while dec_valid is 1");
      if (corr_valid === 1'b1 && $isunknown({corr_ffe, corr_c, corr_amp}))
        report("correlator sums unknown while corr_valid is 1");
      if (cap_valid === 1'b1 && $isunknown(cap_data))
        report("cap_data unknown while cap_valid is 1");
      if (dec_valid === 1'b1)
        decided++;
    end
  end

  // samples, mostly valid, with neighbours and a carry of their own
  initial begin
    @(posedge released);
    while (!finished) begin
      @(negedge clk_dsp);
      smp_valid = $urandom_range(99) < 90;
      smp_data = {$urandom, $urandom};
      nbr_in = {$urandom, $urandom};
      carry_in = $urandom_range(1);
      if (inject_x && decided >= 100) begin
        smp_valid = 1'bx;
        inject_x = 1'b0;
      end
    end
  end

  initial begin
    void'($value$plusargs("reset_ns=%f", reset_ns));
    inject_x = $test$plusargs("inject_x");
    $display("rst_n low for %.1f ns", reset_ns);
    #(reset_ns);
    rst_n = 1'b1;
    released = 1'b1;
    wait (checked == CYCLES);

    finished = 1'b1;
    $display("%0d clk_dsp edges checked, %0d decision words", checked, decided);
    if (decided == 0)
      report("no decision word left the tile, so dec_data was never checked");
    if (errors) begin
      $error("%0d unknown valids or data after reset", errors);
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
  end

endmodule
