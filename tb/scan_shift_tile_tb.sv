module scan_shift_tile_tb;

  logic       clk;
  logic       scan_en;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  scan_shift #(.CHAINS(8)) u_shift (
    .clk     (clk),
    .scan_en (scan_en),
    .scan_in (scan_in),
    .scan_out(scan_out)
  );

  // reset held and functional inputs at 0: neither may reach a chain in shift
  dfe_tile dut (
    .clk_dsp  (clk),
    .rst_n    (1'b0),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out),
    .carry_in (1'b0),
    .nbr_in   ('0),
    .smp_data ('0),
    .smp_valid(1'b0),
    .coef_ffe ('0),
    .coef_c   ('0),
    .coef_amp ('0),
    .rel_shift('0)
  );

endmodule
