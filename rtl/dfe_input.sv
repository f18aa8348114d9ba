module dfe_input (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         accept,
  input  logic [335:0] adc_data,
  input  logic         adc_valid,
  output logic [335:0] data,
  output logic         valid
);

  logic take;
  logic data_clk;

  assign take = adc_valid & accept;

  dfe_clock_gate u_gate (
    .clk        (clk),
    .enable     (take),
    .test_enable(scan_en),
    .gated_clk  (data_clk)
  );

  always_ff @(posedge data_clk) begin
    data <= adc_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      valid <= 1'b0;
    else
      valid <= take;
  end

endmodule
