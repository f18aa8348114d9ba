module dfe_tile_lane #(
  parameter int unsigned NTAPS = 9
) (
  input  logic               clk_product,
  input  logic               clk_sum,
  input  logic               clk_slice,
  input  logic [6*NTAPS-1:0] x,
  input  logic [8*NTAPS-1:0] coef_ffe,
  input  logic [7:0]         coef_c,
  output logic [7:0]         y,
  output logic               above_plus,
  output logic               above_minus
);

  localparam int unsigned SUM_WIDTH = (NTAPS <= 7) ? 16 : 17;

  logic signed [13:0]          product [NTAPS];
  logic signed [SUM_WIDTH-1:0] sum_next;
  logic signed [SUM_WIDTH-1:5] sum;
  logic signed [SUM_WIDTH-5:0] rounded;
  logic signed [SUM_WIDTH-6:0] quotient;
  logic signed [7:0]           y_next;
  logic signed [8:0]           minus_c;
  logic                        above_plus_next;
  logic                        above_minus_next;

  // products
  always_ff @(posedge clk_product) begin
    for (int j = 0; j < NTAPS; j++) begin
      product[j] <= 14'(signed'(coef_ffe[8*j +: 8])) * 14'(signed'(x[6*j +: 6]));
    end
  end

  // full-precision sum
  always_comb begin
    sum_next = '0;
    for (int j = 0; j < NTAPS; j++) begin
      sum_next = sum_next + SUM_WIDTH'(product[j]);
    end
  end

  // bits 4:0 of the sum cannot change y, so they are not held
  always_ff @(posedge clk_sum) begin
    sum <= sum_next[SUM_WIDTH-1:5];
  end

  // round half up and saturate
  always_comb begin
    rounded = (SUM_WIDTH-4)'(sum) + (SUM_WIDTH-4)'(1);
    quotient = (SUM_WIDTH-5)'(rounded >>> 1);
    if (quotient > (SUM_WIDTH-5)'(127)) begin
      y_next = 8'sd127;
    end else if (quotient < -(SUM_WIDTH-5)'(128)) begin
      y_next = -8'sd128;
    end else begin
      y_next = quotient[7:0];
    end
  end

  // speculative comparisons at +c and -c
  assign minus_c = -9'(signed'(coef_c));
  assign above_plus_next = y_next >= signed'(coef_c);
  assign above_minus_next = 9'(y_next) >= minus_c;

  always_ff @(posedge clk_slice) begin
    y <= y_next;
    above_plus <= above_plus_next;
    above_minus <= above_minus_next;
  end

endmodule
