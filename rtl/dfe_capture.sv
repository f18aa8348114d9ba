module dfe_capture (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [279:0] cap_data,
  input  logic         cap_valid,
  input  logic         ldpc_valid,
  input  logic         ldpc_ready,
  input  logic         overflow,
  input  logic [8:0]   level,
  input  logic         arm,
  output logic         running,
  output logic         done,
  input  logic         rd_req,
  input  logic [7:0]   rd_row,
  input  logic [2:0]   rd_macro,
  output logic         rd_done,
  output logic [63:0]  rd_data
);

  logic         start;
  logic         finish;
  logic         sampling;
  logic [7:0]   sample_row;
  logic         writing;
  logic [7:0]   write_row;
  logic         read_pending;
  logic         read_issue;
  logic         read_wait;
  logic [7:0]   read_row;
  logic [2:0]   read_macro;
  logic [292:0] row;
  logic [319:0] write_word;
  logic [319:0] read_word;
  logic [63:0]  read_selected;
  logic         control_clk;
  logic         row_clk;
  logic         data_clk;

  // capture and readback sequence
  // each row is sampled into the row register and written one cycle later. RUNNING covers
  // the last write, so a readback that waited for the end reads the new row.
  assign start = arm & ~running;
  assign finish = writing & ~sampling;
  assign read_issue = read_pending & ~running;

  dfe_clock_gate u_control_gate (
    .clk        (clk),
    .enable     (arm | rd_req | running | read_pending | read_wait | ~rst_n),
    .test_enable(scan_en),
    .gated_clk  (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      running      <= 1'b0;
      done         <= 1'b0;
      sampling     <= 1'b0;
      sample_row   <= '0;
      writing      <= 1'b0;
      write_row    <= '0;
      read_pending <= 1'b0;
      read_wait    <= 1'b0;
      read_row     <= '0;
      read_macro   <= '0;
    end else begin
      running      <= start | (running & ~finish);
      done         <= finish | (done & ~start);
      sampling     <= start | (sampling & ~&sample_row);
      sample_row   <= start ? 8'd0 : sample_row + {7'd0, sampling};
      writing      <= sampling;
      write_row    <= sample_row;
      read_pending <= rd_req | (read_pending & ~read_issue);
      read_wait    <= read_issue;
      read_row     <= rd_req ? rd_row : read_row;
      read_macro   <= rd_req ? rd_macro : read_macro;
    end
  end

  // row register, so every bit of a row is sampled in the same cycle
  dfe_clock_gate u_row_gate (
    .clk        (clk),
    .enable     (sampling),
    .test_enable(scan_en),
    .gated_clk  (row_clk)
  );

  always_ff @(posedge row_clk) begin
    row <= {level, overflow, ldpc_ready, ldpc_valid, cap_valid, cap_data};
  end

  // five macros, macro m holds row bits [64m+63:64m]
  assign write_word = {27'd0, row};

  for (genvar m = 0; m < 5; m++) begin : g_sram
    dfe_sram_256x64 u_sram (
      .clk    (clk),
      .scan_en(scan_en),
      .ce     (writing | (read_issue & (read_macro == 3'(m)))),
      .we     (writing),
      .addr   (writing ? write_row : read_row),
      .wdata  (write_word[64*m +: 64]),
      .rdata  (read_word[64*m +: 64])
    );
  end

  // readback
  always_comb begin
    case (read_macro)
      3'd0: read_selected = read_word[63:0];
      3'd1: read_selected = read_word[127:64];
      3'd2: read_selected = read_word[191:128];
      3'd3: read_selected = read_word[255:192];
      3'd4: read_selected = read_word[319:256];
      default: read_selected = '0;
    endcase
  end

  dfe_clock_gate u_data_gate (
    .clk        (clk),
    .enable     (read_wait),
    .test_enable(scan_en),
    .gated_clk  (data_clk)
  );

  always_ff @(posedge data_clk) begin
    rd_data <= read_selected;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      rd_done <= 1'b0;
    else
      rd_done <= read_wait;
  end

endmodule
