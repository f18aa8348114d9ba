module sram_clock_probe (
  input logic clk,
  input logic ce_in
);

  longint edges = 0;
  longint idle_edges = 0;
  longint unknown_edges = 0;
  longint early_edges = 0;
  longint offset = 0;
  longint reset_edges = 0;
  longint resets = 0;
  bit was_in_reset = 1'b0;
  longint mismatches = 0;
  logic last = 1'bx;
  bit seen_reset = 1'b0;
  bit started = 1'b0;
  string place;
  bit fifo = 1'b0;

  initial begin
    place = $sformatf("%m");
    for (int i = 0; i + 6 <= place.len(); i++)
      if (place.substr(i, i + 5) == "u_fifo")
        fifo = 1'b1;
  end

  // the checks start once the first clk_dsp reset has ended, since the gates' enables are unknown
  // before it
  always @(negedge dfe_tb.clk_dsp) begin
    if (dfe_tb.model.in_reset)
      seen_reset = 1'b1;
    else if (seen_reset)
      started = 1'b1;
    if (started && dfe_tb.model.in_reset && !was_in_reset)
      resets++;
    was_in_reset = dfe_tb.model.in_reset;
  end

  // every rising edge must be an access, and none may be unknown
  always @(clk) begin
    if (!started) begin
      if (clk === 1'b1 && last !== 1'b1)
        early_edges++;
    end else if (clk === 1'b1 && last === 1'b0) begin
      edges++;
      if (ce_in !== 1'b1) begin
        idle_edges++;
        if (idle_edges <= 2)
          $display("PROBE FAIL %s: a clock edge without an access at %0.3f ns", place, $realtime);
      end
    end else if (clk !== 1'b0 && clk !== last) begin
      unknown_edges++;
      if (unknown_edges <= 2)
        $display("PROBE FAIL %s: an unknown clock at %0.3f ns", place, $realtime);
    end
    last = clk;
  end

  // The FIFO's macros take one edge for each access that the bench counts from the cycle rules.
  // The first edge of a clk_dsp reset still takes the registered read or store, which those rules
  // leave out, so edges in reset are counted apart, at most one for each reset.
  always @(negedge dfe_tb.clk_dsp)
    if (started && fifo && edges - dfe_tb.fifo_accesses != offset) begin
      if (dfe_tb.model.in_reset) begin
        reset_edges += edges - dfe_tb.fifo_accesses - offset;
      end else begin
        if (mismatches < 3)
          $display("PROBE FAIL %s: %0d edges for %0d FIFO accesses at %0.3f ns", place, edges, dfe_tb.fifo_accesses,
                   $realtime);
        mismatches++;
      end
      offset = edges - dfe_tb.fifo_accesses;
    end

  final begin
    $display("PROBE %s edges %0d idle %0d unknown %0d in reset %0d of %0d resets before the first reset %0d", place,
             edges, idle_edges, unknown_edges, reset_edges, resets, early_edges);
    if (fifo && reset_edges > resets)
      $display("PROBE FAIL %s: %0d edges in %0d resets", place, reset_edges, resets);
    if (!started)
      $display("PROBE FAIL %s: the first clk_dsp reset never ended", place);
    if (mismatches != 0)
      $display("PROBE FAIL %s: the edges left the FIFO's accesses %0d times", place, mismatches);
    if (dfe_tb.test_name == "workload" && edges != 0)
      $display("PROBE FAIL %s: %0d edges in the workload", place, edges);
  end

endmodule

bind fakeram_256x64 sram_clock_probe probe (.clk(clk), .ce_in(ce_in));
