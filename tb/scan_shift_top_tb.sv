module scan_shift_top_tb;

  logic        clk;
  logic        scan_en;
  logic [11:0] scan_in;
  logic [11:0] scan_out;

  scan_shift #(.CHAINS(12)) u_shift (
    .clk     (clk),
    .scan_en (scan_en),
    .scan_in (scan_in),
    .scan_out(scan_out)
  );

  // both clocks at the shift rate, both resets held and functional inputs at 0
  dfe_top dut (
    .clk_dsp   (clk),
    .pclk      (clk),
    .rst_dsp_n (1'b0),
    .presetn   (1'b0),
    .adc_data  ('0),
    .adc_valid (1'b0),
    .ldpc_ready(1'b0),
    .paddr     ('0),
    .psel      (1'b0),
    .penable   (1'b0),
    .pwrite    (1'b0),
    .pwdata    ('0),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

endmodule
