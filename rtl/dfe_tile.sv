module dfe_tile #(
  parameter int unsigned NTAPS = 9
) (
  input  logic                   clk_dsp,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic [7:0]             scan_in,
  output logic [7:0]             scan_out,
  input  logic                   carry_in,
  output logic                   carry_out,
  input  logic [6*(NTAPS-1)-1:0] nbr_in,
  output logic [6*(NTAPS-1)-1:0] nbr_out,
  input  logic [41:0]            smp_data,
  input  logic                   smp_valid,
  input  logic [8*NTAPS-1:0]     coef_ffe,
  input  logic [7:0]             coef_c,
  input  logic [7:0]             coef_amp,
  input  logic [2:0]             rel_shift,
  output logic [4*NTAPS-1:0]     corr_ffe,
  output logic [3:0]             corr_c,
  output logic [3:0]             corr_amp,
  output logic                   corr_valid,
  output logic [27:0]            dec_data,
  output logic                   dec_valid,
  output logic [34:0]            cap_data,
  output logic                   cap_valid
);

  localparam int unsigned LANES = 7;
  localparam int unsigned SPAN = NTAPS + LANES - 1;

  logic [11:3]           valid;
  logic [11:3]           stage_enable;
  logic [11:3]           stage_clk;

  logic [8*NTAPS-1:0]    coef_ffe_q;
  logic signed [7:0]     coef_c_q;
  logic signed [7:0]     coef_amp_q;
  logic [2:0]            rel_shift_q;

  logic [41:0]           sample;
  logic [6*SPAN-1:0]     sample_window;
  logic [6*SPAN-1:0]     window;
  logic [SPAN-1:0]       window_sign;

  logic [SPAN-1:0]       x_sign_s5;
  logic [SPAN-1:0]       x_sign_s6;
  logic [SPAN-1:0]       x_sign_s7;
  logic [SPAN-1:0]       x_sign_s8;
  logic [SPAN-1:0]       x_sign_s9;
  logic [SPAN-1:0]       x_sign_s10;

  logic [LANES-1:0][7:0] y;
  logic [LANES-1:0]      above_plus;
  logic [LANES-1:0]      above_minus;

  logic [LANES-1:0]      speculate0;
  logic [LANES-1:0]      speculate1;
  logic                  previous0;
  logic                  previous1;
  logic [LANES-1:0]      candidate0;
  logic [LANES-1:0]      candidate1;
  logic [1:0]            carry_candidate;
  logic [LANES-1:0][7:0] y_s8;

  logic [LANES-1:0]      candidate0_s9;
  logic [LANES-1:0]      candidate1_s9;
  logic                  carry_s9;
  logic [LANES-1:0]      decision;
  logic [LANES-1:0][7:0] y_s9;

  logic [LANES-1:0]      prior;
  logic [LANES-1:0]      error_sign_next;
  logic [LANES-1:0][2:0] reliability_next;
  logic signed [9:0]     amp_term;
  logic signed [9:0]     dfe_term;
  logic signed [9:0]     error;
  logic signed [9:0]     residual;
  logic [8:0]            magnitude;
  logic [8:0]            shifted;

  logic [LANES-1:0]      error_sign;
  logic [LANES-1:0]      decision_s10;
  logic [LANES-1:0][2:0] reliability;
  logic                  carry_s10;
  logic [LANES-1:0]      prior_s10;

  logic [NTAPS-1:0][2:0] agree_ffe;
  logic [2:0]            agree_c;
  logic [2:0]            agree_amp;
  logic [NTAPS-1:0][2:0] half_ffe;
  logic [2:0]            half_c;
  logic [2:0]            half_amp;

  // scan chains are stitched in layout
  assign scan_out = '0;

  // valid chain and stage clock gates
  always_ff @(posedge clk_dsp) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[10:3], smp_valid};
    end
  end

  assign stage_enable = {valid[10:3], smp_valid};

  for (genvar s = 3; s <= 11; s++) begin : g_stage
    dfe_clock_gate u_gate (
      .clk        (clk_dsp),
      .enable     (stage_enable[s]),
      .test_enable(scan_en),
      .gated_clk  (stage_clk[s])
    );
  end

  // coefficient register, loaded in every cycle
  always_ff @(posedge clk_dsp) begin
    coef_ffe_q <= coef_ffe;
    coef_c_q <= coef_c;
    coef_amp_q <= coef_amp;
    rel_shift_q <= rel_shift;
  end

  // stage 3: own samples
  always_ff @(posedge stage_clk[3]) begin
    sample <= smp_data;
  end

  assign sample_window = {sample, nbr_in};
  assign nbr_out = sample_window[6*SPAN-1:6*LANES];

  // stage 4: FFE window
  always_ff @(posedge stage_clk[4]) begin
    window <= sample_window;
  end

  for (genvar q = 0; q < SPAN; q++) begin : g_sign
    assign window_sign[q] = window[6*q+5];
  end

  // stages 5 to 7: FFE and comparisons per lane
  for (genvar i = 0; i < LANES; i++) begin : g_lane
    logic [6*NTAPS-1:0] lane_x;

    for (genvar j = 0; j < NTAPS; j++) begin : g_tap
      assign lane_x[6*j +: 6] = window[6*(NTAPS-1+i-j) +: 6];
    end

    dfe_tile_lane #(
      .NTAPS(NTAPS)
    ) u_lane (
      .clk_product(stage_clk[5]),
      .clk_sum    (stage_clk[6]),
      .clk_slice  (stage_clk[7]),
      .x          (lane_x),
      .coef_ffe   (coef_ffe_q),
      .coef_c     (coef_c_q),
      .y          (y[i]),
      .above_plus (above_plus[i]),
      .above_minus(above_minus[i])
    );

    assign cap_data[5*i +: 5] = y[i][7:3];
  end

  assign cap_valid = valid[7];

  always_ff @(posedge stage_clk[5]) begin
    x_sign_s5 <= window_sign;
  end

  always_ff @(posedge stage_clk[6]) begin
    x_sign_s6 <= x_sign_s5;
  end

  always_ff @(posedge stage_clk[7]) begin
    x_sign_s7 <= x_sign_s6;
  end

  // stage 8: decisions for both carry-in values
  always_comb begin
    previous0 = 1'b0;
    previous1 = 1'b1;
    for (int i = 0; i < LANES; i++) begin
      speculate0[i] = previous0 ? above_plus[i] : above_minus[i];
      speculate1[i] = previous1 ? above_plus[i] : above_minus[i];
      previous0 = speculate0[i];
      previous1 = speculate1[i];
    end
  end

  // carry_candidate repeats lane 6 in flops of its own that start the ring path
  always_ff @(posedge stage_clk[8]) begin
    candidate0 <= speculate0;
    candidate1 <= speculate1;
    carry_candidate <= {speculate1[LANES-1], speculate0[LANES-1]};
    y_s8 <= y;
    x_sign_s8 <= x_sign_s7;
  end

  // stage 9: ring select
  // carry_in drives only this select and the carry_s9 flop, so the candidates are held at
  // stage 9 and resolved by the registered carry on the way to stage 10
  assign carry_out = carry_in ? carry_candidate[1] : carry_candidate[0];

  always_ff @(posedge stage_clk[9]) begin
    candidate0_s9 <= candidate0;
    candidate1_s9 <= candidate1;
    carry_s9 <= carry_in;
    y_s9 <= y_s8;
    x_sign_s9 <= x_sign_s8;
  end

  // stage 10: error sign and reliability
  assign decision = carry_s9 ? candidate1_s9 : candidate0_s9;
  assign prior = {decision[LANES-2:0], carry_s9};

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      amp_term = decision[i] ? 10'(coef_amp_q) : -10'(coef_amp_q);
      dfe_term = prior[i] ? 10'(coef_c_q) : -10'(coef_c_q);
      error = 10'(signed'(y_s9[i])) - amp_term - dfe_term;
      error_sign_next[i] = error >= 0;
      residual = 10'(signed'(y_s9[i])) - dfe_term;
      magnitude = residual[9] ? 9'(-residual) : 9'(residual);
      shifted = magnitude >> rel_shift_q;
      reliability_next[i] = (shifted > 9'd7) ? 3'd7 : shifted[2:0];
    end
  end

  always_ff @(posedge stage_clk[10]) begin
    error_sign <= error_sign_next;
    decision_s10 <= decision;
    reliability <= reliability_next;
    carry_s10 <= carry_s9;
    x_sign_s10 <= x_sign_s9;
  end

  for (genvar i = 0; i < LANES; i++) begin : g_decision
    assign dec_data[4*i+3] = decision_s10[i];
    assign dec_data[4*i +: 3] = reliability[i];
  end

  assign dec_valid = valid[10];

  // stage 11: sign-sign correlators
  assign prior_s10 = {decision_s10[LANES-2:0], carry_s10};

  // the FFE term is -se * sx, so it is +1 where the error sign bit equals the sample's sign bit
  always_comb begin
    agree_c = '0;
    agree_amp = '0;
    for (int i = 0; i < LANES; i++) begin
      agree_c = agree_c + 3'(error_sign[i] == prior_s10[i]);
      agree_amp = agree_amp + 3'(error_sign[i] == decision_s10[i]);
    end
    for (int j = 0; j < NTAPS; j++) begin
      agree_ffe[j] = '0;
      for (int i = 0; i < LANES; i++) begin
        agree_ffe[j] = agree_ffe[j] + 3'(error_sign[i] == x_sign_s10[NTAPS-1+i-j]);
      end
    end
  end

  // a sum of seven +1 and -1 terms is odd, so bit 0 is a constant 1 and the register holds
  // the upper bits, (sum - 1) / 2 = agree - 4
  always_ff @(posedge stage_clk[11]) begin
    for (int j = 0; j < NTAPS; j++) begin
      half_ffe[j] <= agree_ffe[j] - 3'd4;
    end
    half_c <= agree_c - 3'd4;
    half_amp <= agree_amp - 3'd4;
  end

  for (genvar j = 0; j < NTAPS; j++) begin : g_corr
    assign corr_ffe[4*j +: 4] = {half_ffe[j], 1'b1};
  end

  assign corr_c = {half_c, 1'b1};
  assign corr_amp = {half_amp, 1'b1};

  assign corr_valid = valid[11];

endmodule
