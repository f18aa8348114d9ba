// Every chain must return a random pattern after exactly its length, inverted for an odd length
// since the scan flops have only QN. The flops start unknown, so a shorter path shows as a known
// bit before the pattern. A length of 0 (plusarg chain_length_K) marks a chain that the netlist
// trace found broken.
module scan_shift #(
  parameter int unsigned CHAINS = 8
) (
  output logic              clk,
  output logic              scan_en,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  localparam int unsigned MARGIN = 64;

  int unsigned length [CHAINS];
  int unsigned cycles;
  int unsigned errors;
  bit finished;

  // 100 MHz shift clock; it stops after the verdict
  initial begin
    clk = 1'b0;
    while (!finished)
      #5 clk = ~clk;
  end

  // the delay, if any, at which a chain's output follows its input
  function automatic string fitting_delay(input logic sent [], input logic seen [], input int unsigned count);
    for (int delay = 0; delay + MARGIN <= count; delay++) begin
      bit fits = 1'b1;
      for (int t = delay; t < count && fits; t++)
        fits = seen[t] === (sent[t - delay] ^ delay[0]);
      if (fits)
        return $sformatf("fits a delay of %0d", delay);
    end
    return "fits no delay";
  endfunction

  initial begin
    logic sent [CHAINS][];
    logic seen [CHAINS][];
    int unsigned mismatches [CHAINS];
    int unsigned early [CHAINS];

    cycles = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", k), length[k])) begin
        $display("FAIL chain %0d: no length given", k);
        errors++;
      end
      if (length[k] + MARGIN > cycles)
        cycles = length[k] + MARGIN;
    end
    for (int k = 0; k < CHAINS; k++) begin
      sent[k] = new[cycles];
      seen[k] = new[cycles];
    end

    // shift: sample the outputs after each rising edge, then present the next bit
    scan_en = 1'b1;
    scan_in = 'x;
    for (int t = 0; t < cycles; t++) begin
      @(negedge clk);
      for (int k = 0; k < CHAINS; k++) begin
        seen[k][t] = scan_out[k];
        sent[k][t] = $urandom_range(1);
        scan_in[k] = sent[k][t];
      end
    end

    // every bit before the pattern is unknown, every bit after it is the pattern
    for (int k = 0; k < CHAINS; k++) begin
      mismatches[k] = 0;
      early[k] = 0;
      for (int t = 0; t < cycles; t++) begin
        if (length[k] == 0)
          break;
        if (t < length[k]) begin
          if (seen[k][t] !== 1'bx)
            early[k]++;
        end else if (seen[k][t] !== (sent[k][t - length[k]] ^ length[k][0])) begin
          mismatches[k]++;
        end
      end
      if (length[k] == 0) begin
        $display("FAIL chain %0d: broken in the netlist; its output %s", k,
                 fitting_delay(sent[k], seen[k], cycles));
        errors++;
      end else if (mismatches[k] || early[k]) begin
        $display("FAIL chain %0d: %0d flops, %0d of %0d bits wrong, %0d known before the pattern; its output %s",
                 k, length[k], mismatches[k], cycles - length[k], early[k], fitting_delay(sent[k], seen[k], cycles));
        errors++;
      end else begin
        $display("ok   chain %0d: %0d flops, %0d bits out %s", k, length[k], cycles - length[k],
                 length[k][0] ? "inverted" : "as shifted in");
      end
    end

    finished = 1'b1;
    if (errors) begin
      $error("%0d of %0d chains failed", errors, CHAINS);
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
  end

endmodule
