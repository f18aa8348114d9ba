module dfe_feed (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [41:0] south_in,
  input  logic [41:0] north_in,
  input  logic        valid_in,
  output logic [41:0] south_data,
  output logic [41:0] north_data,
  output logic        valid
);

  logic data_clk;

  dfe_clock_gate u_gate (
    .clk        (clk),
    .enable     (valid_in),
    .test_enable(scan_en),
    .gated_clk  (data_clk)
  );

  always_ff @(posedge data_clk) begin
    south_data <= south_in;
    north_data <= north_in;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      valid <= 1'b0;
    else
      valid <= valid_in;
  end

endmodule
