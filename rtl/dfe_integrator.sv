module dfe_integrator #(
  parameter logic [19:0] RESET_VALUE = '0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [6:0]  total,
  input  logic        total_valid,
  input  logic        freeze,
  input  logic [2:0]  step,
  input  logic        load,
  input  logic [19:0] load_value,
  output logic [19:0] acc
);

  logic        update;
  logic [20:0] scaled;
  logic [20:0] sum;
  logic [19:0] limited;
  logic        acc_clk;

  assign update = total_valid & ~freeze;

  // total << step is at most 56 * 128, well inside 21 bits
  assign scaled = {{14{total[6]}}, total} << step;
  assign sum = {acc[19], acc} + scaled;

  // saturate to 20 bits
  always_comb begin
    if (sum[20] == sum[19])
      limited = sum[19:0];
    else if (sum[20])
      limited = 20'h80000;
    else
      limited = 20'h7ffff;
  end

  dfe_clock_gate u_gate (
    .clk        (clk),
    .enable     (update | load | ~rst_n),
    .test_enable(scan_en),
    .gated_clk  (acc_clk)
  );

  // a load wins over an update in the same cycle
  always_ff @(posedge acc_clk) begin
    if (!rst_n)
      acc <= RESET_VALUE;
    else if (load)
      acc <= load_value;
    else
      acc <= limited;
  end

endmodule
