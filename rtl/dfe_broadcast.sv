module dfe_broadcast #(
  parameter int unsigned NTAPS = 9
) (
  input  logic                    clk,
  input  logic [20*(NTAPS+2)-1:0] integrators,
  output logic [8*NTAPS-1:0]      coef_ffe,
  output logic [7:0]              coef_c,
  output logic [7:0]              coef_amp
);

  localparam int unsigned COUNT = NTAPS + 2;

  logic [8*COUNT-1:0] coef;

  // loads in every cycle, without gate or reset, so all tiles see the integrators one edge later
  for (genvar k = 0; k < COUNT; k++) begin : g_coef
    always_ff @(posedge clk) begin
      coef[8*k +: 8] <= integrators[20*k+12 +: 8];
    end
  end

  assign coef_ffe = coef[8*NTAPS-1:0];
  assign coef_c = coef[8*NTAPS +: 8];
  assign coef_amp = coef[8*NTAPS+8 +: 8];

endmodule
