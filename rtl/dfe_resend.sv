module dfe_resend #(
  parameter int unsigned STEPS = 14
) (
  input  logic       pclk,
  input  logic       rst_n,
  input  logic       dsp_reset,
  input  logic       link_idle,
  input  logic       done,
  output logic       running,
  output logic       resend,
  output logic       start,
  output logic [3:0] step
);

  logic issued;
  logic last;

  assign resend = running & !dsp_reset;
  assign start = resend & !issued & link_idle;
  assign last = (step == 4'(STEPS - 1));

  // a clk_dsp reset withdraws the step in flight and restarts the sequence when it ends
  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      running <= 1'b1;
      issued <= 1'b0;
      step <= '0;
    end else if (dsp_reset) begin
      running <= 1'b1;
      issued <= 1'b0;
      step <= '0;
    end else if (start) begin
      issued <= 1'b1;
    end else if (issued & done) begin
      issued <= 1'b0;
      if (last) begin
        running <= 1'b0;
      end else begin
        step <= step + 4'd1;
      end
    end
  end

endmodule
