module dfe_slot_queue (
  input  logic       clk,
  input  logic       scan_en,
  input  logic [7:0] read_index,
  output logic [7:0] read_slot,
  input  logic       write,
  input  logic [7:0] write_index,
  input  logic [7:0] write_slot
);

  logic [7:0] entry [256];

  // one gated bank per entry, so the write decoder drives the gates
  for (genvar e = 0; e < 256; e++) begin : g_entry
    logic       entry_clk;
    logic [7:0] value;

    dfe_clock_gate u_gate (
      .clk        (clk),
      .enable     (write & (write_index == 8'(e))),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= write_slot;
    end

    assign entry[e] = value;
  end

  assign read_slot = entry[read_index];

endmodule
