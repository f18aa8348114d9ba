module dfe_free_map (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       allocate,
  input  logic       release_valid,
  input  logic [7:0] release_index,
  output logic [7:0] lowest_free
);

  logic [255:0] used;
  logic [255:0] taken;
  logic [255:0] freed;
  logic [511:1] any_free;
  logic [7:0]   lowest [1:511];
  logic         map_clk;

  // lowest free slot, a binary tree in heap order with the slots as leaves
  assign any_free[511:256] = ~used;

  for (genvar n = 0; n < 256; n++) begin : g_leaf
    assign lowest[256+n] = 8'(n);
  end

  for (genvar i = 1; i < 256; i++) begin : g_node
    assign any_free[i] = any_free[2*i] | any_free[2*i+1];
    assign lowest[i] = any_free[2*i] ? lowest[2*i] : lowest[2*i+1];
  end

  assign lowest_free = lowest[1];

  // mark and release
  for (genvar n = 0; n < 256; n++) begin : g_slot
    assign taken[n] = allocate & (lowest_free == 8'(n));
    assign freed[n] = release_valid & (release_index == 8'(n));
  end

  dfe_clock_gate u_gate (
    .clk        (clk),
    .enable     (allocate | release_valid | ~rst_n),
    .test_enable(scan_en),
    .gated_clk  (map_clk)
  );

  always_ff @(posedge map_clk) begin
    if (!rst_n)
      used <= '0;
    else
      used <= (used | taken) & ~freed;
  end

endmodule
