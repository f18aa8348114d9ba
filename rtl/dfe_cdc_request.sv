module dfe_cdc_request (
  input  logic        pclk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        dsp_reset,
  input  logic        acknowledge_sync,
  input  logic        start,
  input  logic [12:0] start_address,
  input  logic        start_write,
  input  logic [19:0] start_data,
  output logic        idle,
  output logic        done,
  output logic        request,
  output logic [12:0] request_address,
  output logic        request_write,
  output logic [19:0] request_data
);

  typedef enum logic [1:0] {
    IDLE,
    LOAD,
    WAIT,
    RELEASE
  } state_t;

  state_t state;
  logic   abort;
  logic   load;
  logic   request_clk;

  assign idle = (state == IDLE);
  assign load = idle & start;
  assign done = (state == WAIT) & acknowledge_sync & !dsp_reset;
  assign abort = ((state == LOAD) | (state == WAIT)) & dsp_reset;

  // request fields, loaded one cycle ahead of the request and held until the next start
  dfe_clock_gate u_request_gate (
    .clk        (pclk),
    .enable     (load),
    .test_enable(scan_en),
    .gated_clk  (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_address <= start_address;
    request_write <= start_write;
    request_data <= start_data;
  end

  // four-phase handshake; after reset or a withdrawn request the acknowledge must fall first.
  // No request rises once DSP_RESET is seen, which keeps the shortest rst_dsp_n at two pclk periods.
  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      state <= RELEASE;
      request <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= LOAD;
          end
        end
        LOAD: begin
          if (dsp_reset) begin
            state <= RELEASE;
          end else begin
            state <= WAIT;
            request <= 1'b1;
          end
        end
        WAIT: begin
          if (done | abort) begin
            state <= RELEASE;
            request <= 1'b0;
          end
        end
        RELEASE: begin
          if (!acknowledge_sync) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

endmodule
