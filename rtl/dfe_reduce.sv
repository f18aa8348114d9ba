module dfe_reduce #(
  parameter int unsigned NTAPS = 9
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic [32*(NTAPS+2)-1:0]   corr,
  input  logic                      corr_valid,
  output logic [7*(NTAPS+2)-1:0]    total,
  output logic                      total_valid
);

  localparam int unsigned COUNT = NTAPS + 2;

  logic [5*COUNT-1:0] low;
  logic [5*COUNT-1:0] high;
  logic [5*COUNT-1:0] low_sum;
  logic [5*COUNT-1:0] high_sum;
  logic [6*COUNT-1:0] half_sum;
  logic [6*COUNT-1:0] half;
  logic               partial_valid;
  logic               partial_clk;
  logic               total_clk;

  // tile t carries correlator k at bits [4*(COUNT*t+k)+3 : 4*(COUNT*t+k)]
  // A tile's sum of seven terms of +1 or -1 is odd, so its bit 0 is always 1 and the tile's
  // timing view has no arc on it. The reduction adds the upper bits u of each sum v = 2u + 1,
  // and the eight ones come back as the constant 8, so no register depends on bit 0.
  for (genvar k = 0; k < COUNT; k++) begin : g_corr
    logic [4:0] term [8];

    for (genvar t = 0; t < 8; t++) begin : g_tile
      assign term[t] = {{2{corr[4*(COUNT*t+k)+3]}}, corr[4*(COUNT*t+k)+1 +: 3]};
    end

    assign low_sum[5*k +: 5] = (term[0] + term[1]) + (term[2] + term[3]);
    assign high_sum[5*k +: 5] = (term[4] + term[5]) + (term[6] + term[7]);
    assign half_sum[6*k +: 6] = {low[5*k+4], low[5*k +: 5]} + {high[5*k+4], high[5*k +: 5]} + 6'd4;

    // the total is even, twice the registered half
    assign total[7*k +: 7] = {half[6*k +: 6], 1'b0};
  end

  // stage 1: tiles 0-3 and 4-7
  dfe_clock_gate u_partial_gate (
    .clk        (clk),
    .enable     (corr_valid),
    .test_enable(scan_en),
    .gated_clk  (partial_clk)
  );

  always_ff @(posedge partial_clk) begin
    low  <= low_sum;
    high <= high_sum;
  end

  // stage 2: all eight tiles
  dfe_clock_gate u_total_gate (
    .clk        (clk),
    .enable     (partial_valid),
    .test_enable(scan_en),
    .gated_clk  (total_clk)
  );

  always_ff @(posedge total_clk) begin
    half <= half_sum;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      partial_valid <= 1'b0;
      total_valid   <= 1'b0;
    end else begin
      partial_valid <= corr_valid;
      total_valid   <= partial_valid;
    end
  end

endmodule
