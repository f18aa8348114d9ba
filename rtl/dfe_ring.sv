module dfe_ring #(
  parameter int unsigned NTAPS = 9
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   feed_valid,
  input  logic [6*(NTAPS-1)-1:0] nbr_last,
  input  logic                   carry_last,
  output logic [6*(NTAPS-1)-1:0] wrap,
  output logic                   ring
);

  logic [8:3] stage_valid;
  logic       wrap_clk;
  logic       ring_clk;

  // stage valids 3 to 8
  always_ff @(posedge clk) begin
    if (!rst_n)
      stage_valid <= '0;
    else
      stage_valid <= {stage_valid[7:3], feed_valid};
  end

  // tile 7's neighbour samples of the last valid word, taken at edge 4
  dfe_clock_gate u_wrap_gate (
    .clk        (clk),
    .enable     (stage_valid[3] | ~rst_n),
    .test_enable(scan_en),
    .gated_clk  (wrap_clk)
  );

  always_ff @(posedge wrap_clk) begin
    if (!rst_n)
      wrap <= '0;
    else
      wrap <= nbr_last;
  end

  // last decision of the last valid word, taken at edge 9
  dfe_clock_gate u_ring_gate (
    .clk        (clk),
    .enable     (stage_valid[8] | ~rst_n),
    .test_enable(scan_en),
    .gated_clk  (ring_clk)
  );

  always_ff @(posedge ring_clk) begin
    if (!rst_n)
      ring <= 1'b0;
    else
      ring <= carry_last;
  end

endmodule
