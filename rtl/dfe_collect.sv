module dfe_collect (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [223:0] dec_data,
  input  logic         dec_valid,
  output logic [223:0] data,
  output logic         valid
);

  logic data_clk;

  dfe_clock_gate u_gate (
    .clk        (clk),
    .enable     (dec_valid),
    .test_enable(scan_en),
    .gated_clk  (data_clk)
  );

  always_ff @(posedge data_clk) begin
    data <= dec_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      valid <= 1'b0;
    else
      valid <= dec_valid;
  end

endmodule
