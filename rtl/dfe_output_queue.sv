module dfe_output_queue (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         push,
  input  logic [223:0] push_data,
  input  logic         ready,
  output logic [223:0] head_data,
  output logic         head_valid,
  output logic [2:0]   queued
);

  logic [223:0] skid [2];
  logic [1:0]   skid_count;
  logic         read_pointer;
  logic         write_pointer;
  logic         pop;
  logic         skid_empty;
  logic         shift;
  logic         to_head;
  logic         to_skid;
  logic         head_clk;
  logic [223:0] head_next;

  // the head is the output register, the skid holds up to two words behind it
  assign pop = head_valid & ready;
  assign skid_empty = (skid_count == 2'd0);
  assign shift = pop & ~skid_empty;
  assign to_head = push & (~head_valid | (pop & skid_empty));
  assign to_skid = push & ~to_head;
  assign queued = {skid_count[1], ~skid_empty, head_valid};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid    <= 1'b0;
      skid_count    <= '0;
      read_pointer  <= 1'b0;
      write_pointer <= 1'b0;
    end else begin
      head_valid    <= (head_valid & ~pop) | push | ~skid_empty;
      skid_count    <= skid_count + {1'b0, to_skid} - {1'b0, shift};
      read_pointer  <= read_pointer ^ shift;
      write_pointer <= write_pointer ^ to_skid;
    end
  end

  // ldpc_ready reaches only the gate enables. The head takes the skid's oldest word
  // whenever the skid holds one, because an empty head always has an empty skid.
  assign head_next = skid_empty ? push_data : skid[read_pointer];

  dfe_clock_gate u_head_gate (
    .clk        (clk),
    .enable     (pop | to_head),
    .test_enable(scan_en),
    .gated_clk  (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_data <= head_next;
  end

  for (genvar e = 0; e < 2; e++) begin : g_skid
    logic         skid_clk;
    logic [223:0] value;

    dfe_clock_gate u_gate (
      .clk        (clk),
      .enable     (to_skid & (write_pointer == 1'(e))),
      .test_enable(scan_en),
      .gated_clk  (skid_clk)
    );

    always_ff @(posedge skid_clk) begin
      value <= push_data;
    end

    assign skid[e] = value;
  end

endmodule
