`timescale 1ns/1ps

// From the end of both resets at their minimum length, every control output and every tile valid
// must be 0 or 1 at each rising edge of its clock, and data known while its valid is 1.
// Seen to fail: +reset_ns=8 leaves pslverr and irq x, and +inject_x drives adc_valid x for one
// cycle, which the valid pipeline carries to the tiles' valids and ldpc_valid.
module four_state_tb;

  localparam int unsigned NTAPS = 9;
  localparam int unsigned PCLK_CYCLES = 600;

  real reset_ns = 20.0;
  real dsp_phase = 0.3;
  bit inject_x = 1'b0;

  logic         clk_dsp = 1'b0;
  logic         pclk = 1'b0;
  logic         rst_dsp_n = 1'b0;
  logic         presetn = 1'b0;
  logic [335:0] adc_data = '0;
  logic         adc_valid = 1'b0;
  logic [223:0] ldpc_data;
  logic         ldpc_valid;
  logic         ldpc_ready = 1'b1;
  logic [15:0]  paddr = '0;
  logic         psel = 1'b0;
  logic         penable = 1'b0;
  logic         pwrite = 1'b0;
  logic [31:0]  pwdata = '0;
  logic [31:0]  prdata;
  logic         pready;
  logic         pslverr;
  logic         irq;
  logic [11:0]  scan_out;

  bit released = 1'b0;
  bit finished = 1'b0;
  int unsigned errors = 0;
  int unsigned words = 0;
  int unsigned reads = 0;
  int unsigned checked_dsp = 0;
  int unsigned checked_pclk = 0;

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
    .scan_in   ('0),
    .scan_out  (scan_out)
  );

  // clocks: clk_dsp at 900 MHz with an offset against pclk at 200 MHz
  initial begin
    void'($value$plusargs("dsp_phase=%f", dsp_phase));
    #(dsp_phase);
    while (!finished) begin
      #0.556 clk_dsp = 1'b1;
      #0.555 clk_dsp = 1'b0;
    end
  end

  initial begin
    while (!finished) begin
      #2.5 pclk = 1'b1;
      #2.5 pclk = 1'b0;
    end
  end

  function automatic void report(input string what);
    if (errors < 20)
      $display("FAIL %.3f ns: %s", $realtime, what);
    errors++;
  endfunction

  // clk_dsp side: the output valid and every tile's valids, with their data
  logic [7:0] dec_valid;
  logic [7:0] corr_valid;
  logic [7:0] cap_valid;
  logic [27:0] dec_data [8];
  logic [34:0] cap_data [8];
  assign dec_valid = {dut.u_tile7.dec_valid, dut.u_tile6.dec_valid, dut.u_tile5.dec_valid, dut.u_tile4.dec_valid,
                      dut.u_tile3.dec_valid, dut.u_tile2.dec_valid, dut.u_tile1.dec_valid, dut.u_tile0.dec_valid};
  assign corr_valid = {dut.u_tile7.corr_valid, dut.u_tile6.corr_valid, dut.u_tile5.corr_valid, dut.u_tile4.corr_valid,
                       dut.u_tile3.corr_valid, dut.u_tile2.corr_valid, dut.u_tile1.corr_valid, dut.u_tile0.corr_valid};
  assign cap_valid = {dut.u_tile7.cap_valid, dut.u_tile6.cap_valid, dut.u_tile5.cap_valid, dut.u_tile4.cap_valid,
                      dut.u_tile3.cap_valid, dut.u_tile2.cap_valid, dut.u_tile1.cap_valid, dut.u_tile0.cap_valid};
  assign dec_data = '{dut.u_tile0.dec_data, dut.u_tile1.dec_data, dut.u_tile2.dec_data, dut.u_tile3.dec_data,
                      dut.u_tile4.dec_data, dut.u_tile5.dec_data, dut.u_tile6.dec_data, dut.u_tile7.dec_data};
  assign cap_data = '{dut.u_tile0.cap_data, dut.u_tile1.cap_data, dut.u_tile2.cap_data, dut.u_tile3.cap_data,
                      dut.u_tile4.cap_data, dut.u_tile5.cap_data, dut.u_tile6.cap_data, dut.u_tile7.cap_data};

  always @(posedge clk_dsp) begin
    if (released) begin
      checked_dsp++;
      if ($isunknown(ldpc_valid))
        report($sformatf("ldpc_valid is %b", ldpc_valid));
      else if (ldpc_valid && $isunknown(ldpc_data))
        report("ldpc_data unknown while ldpc_valid is 1");
      if (ldpc_valid === 1'b1 && ldpc_ready === 1'b1)
        words++;
      if ($isunknown({dec_valid, corr_valid, cap_valid}))
        report($sformatf("tile valids dec %b corr %b cap %b", dec_valid, corr_valid, cap_valid));
      for (int k = 0; k < 8; k++) begin
        if (dec_valid[k] === 1'b1 && $isunknown(dec_data[k]))
          report($sformatf("u_tile%0d dec_data unknown while dec_valid is 1", k));
        if (cap_valid[k] === 1'b1 && $isunknown(cap_data[k]))
          report($sformatf("u_tile%0d cap_data unknown while cap_valid is 1", k));
      end
    end
  end

  // pclk side: pready, pslverr and irq, and prdata at the end of a read
  always @(posedge pclk) begin
    if (released) begin
      checked_pclk++;
      if ($isunknown({pready, pslverr, irq}))
        report($sformatf("pready %b pslverr %b irq %b", pready, pslverr, irq));
      else if (psel && penable && pready && !pwrite && $isunknown(prdata))
        report($sformatf("prdata unknown at the end of a read of %h", paddr));
    end
  end

  // one APB transfer; the access phase waits for pready
  task automatic transfer(input logic write, input logic [15:0] address, input logic [31:0] data);
    int unsigned waited = 0;
    @(negedge pclk);
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = data;
    @(negedge pclk);
    penable = 1'b1;
    @(posedge pclk);
    while (pready !== 1'b1 && waited < 400) begin
      waited++;
      @(posedge pclk);
    end
    if (waited == 400)
      report($sformatf("no pready within 400 cycles for %h", address));
    if (!write)
      reads++;
    @(negedge pclk);
    psel = 1'b0;
    penable = 1'b0;
  endtask

  // input words, mostly valid, and a decoder that sometimes stalls
  initial begin
    @(posedge released);
    while (!finished) begin
      @(negedge clk_dsp);
      adc_valid = $urandom_range(99) < 90;
      for (int i = 0; i < 336; i += 32)
        adc_data[i +: 32] = $urandom;
      ldpc_ready = $urandom_range(99) < 80;
      if (inject_x && words >= 100) begin
        adc_valid = 1'bx;
        inject_x = 1'b0;
      end
    end
  end

  initial begin
    void'($value$plusargs("reset_ns=%f", reset_ns));
    inject_x = $test$plusargs("inject_x");
    $display("resets low for %.1f ns, clk_dsp %.1f ns after pclk", reset_ns, dsp_phase);

    // both resets from time 0 for reset_ns
    #(reset_ns);
    rst_dsp_n = 1'b1;
    presetn = 1'b1;
    released = 1'b1;

    // local, clk_dsp and unmapped accesses, reads and writes
    transfer(1'b0, 16'h0000, '0);
    transfer(1'b0, 16'h0004, '0);
    transfer(1'b1, 16'h000C, 32'h3);
    transfer(1'b0, 16'h0030, '0);
    transfer(1'b1, 16'h0014, 32'h0001_0101);
    transfer(1'b0, 16'h0200, '0);
    transfer(1'b0, 16'h0FF0, '0);
    transfer(1'b1, 16'h0020, 32'h1);
    transfer(1'b0, 16'h0024, '0);
    transfer(1'b0, 16'h0008, '0);
    while (checked_pclk < PCLK_CYCLES)
      transfer(1'b0, 16'h0030, '0);

    finished = 1'b1;
    $display("%0d clk_dsp and %0d pclk edges checked, %0d words out, %0d reads", checked_dsp, checked_pclk, words, reads);
    if (words == 0)
      report("no word left the block, so ldpc_data was never checked");
    if (errors) begin
      $error("%0d unknown control or data outputs after reset", errors);
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
  end

endmodule
