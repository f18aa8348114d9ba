module dfe_fifo (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [223:0] in_data,
  input  logic         in_valid,
  input  logic         ldpc_ready,
  input  logic         clear,
  output logic [223:0] ldpc_data,
  output logic         ldpc_valid,
  output logic [8:0]   level,
  output logic         overflow,
  output logic [15:0]  drops
);

  logic [8:0]   count;
  logic [7:0]   head;
  logic [7:0]   tail;
  logic         inflight;
  logic [2:0]   queued;
  logic [7:0]   head_slot;
  logic [7:0]   free_slot;
  logic         occupied;
  logic         full;
  logic         room;
  logic         can_read;
  logic         bypass;
  logic         swap;
  logic         fetch;
  logic         store;
  logic         drop;
  logic [7:0]   slot;
  logic [8:0]   count_next;
  logic [15:0]  drops_kept;
  logic [15:0]  drops_next;
  logic         state_clk;
  logic         error_clk;
  logic         push;
  logic [223:0] push_data;
  logic [255:0] read_word;
  logic [255:0] write_word;

  // cases, from registered state only
  // room leaves out this cycle's pop, so ldpc_ready never reaches the macros.
  assign occupied = |count;
  assign full = count[8];
  assign room = ~queued[2] & ~(queued[1] & inflight);
  assign can_read = occupied & room;
  assign bypass = in_valid & ~occupied & ~inflight & room;
  assign swap = in_valid & can_read;
  assign fetch = ~in_valid & can_read;
  assign store = in_valid & ~can_read & ~bypass & ~full;
  assign drop = in_valid & ~can_read & ~bypass & full;

  // a swap reads and rewrites the head slot, a store fills the lowest free slot
  assign slot = store ? free_slot : head_slot;

  dfe_slot_queue u_slot_queue (
    .clk        (clk),
    .scan_en    (scan_en),
    .read_index (head),
    .read_slot  (head_slot),
    .write      (swap | store),
    .write_index(tail),
    .write_slot (slot)
  );

  dfe_free_map u_free_map (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .allocate     (store),
    .release_valid(fetch),
    .release_index(head_slot),
    .lowest_free  (free_slot)
  );

  // pointers, level and read in flight
  assign count_next = count + {8'd0, store} - {8'd0, fetch};

  dfe_clock_gate u_state_gate (
    .clk        (clk),
    .enable     (in_valid | can_read | inflight | ~rst_n),
    .test_enable(scan_en),
    .gated_clk  (state_clk)
  );

  always_ff @(posedge state_clk) begin
    if (!rst_n) begin
      count    <= '0;
      head     <= '0;
      tail     <= '0;
      inflight <= 1'b0;
    end else begin
      count    <= count_next;
      head     <= head + {7'd0, can_read};
      tail     <= tail + {7'd0, swap | store};
      inflight <= can_read;
    end
  end

  // overflow flag and drop counter
  // a drop in the cycle of a clear is counted after the clear, so no drop goes unseen.
  assign drops_kept = clear ? '0 : drops;
  assign drops_next = (drop & ~&drops_kept) ? drops_kept + 16'd1 : drops_kept;

  dfe_clock_gate u_error_gate (
    .clk        (clk),
    .enable     (drop | clear | ~rst_n),
    .test_enable(scan_en),
    .gated_clk  (error_clk)
  );

  always_ff @(posedge error_clk) begin
    if (!rst_n) begin
      overflow <= 1'b0;
      drops    <= '0;
    end else begin
      overflow <= drop | (overflow & ~clear);
      drops    <= drops_next;
    end
  end

  // slot memory, one slot at one address across the four macros
  assign write_word = {32'd0, in_data};

  for (genvar m = 0; m < 4; m++) begin : g_sram
    dfe_sram_256x64 u_sram (
      .clk    (clk),
      .scan_en(scan_en),
      .ce     (can_read | store),
      .we     (swap | store),
      .addr   (slot),
      .wdata  (write_word[64*m +: 64]),
      .rdata  (read_word[64*m +: 64])
    );
  end

  // output queue, where a read word and a bypassed word never land together
  assign push = bypass | inflight;
  assign push_data = inflight ? read_word[223:0] : in_data;

  dfe_output_queue u_output_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (push),
    .push_data (push_data),
    .ready     (ldpc_ready),
    .head_data (ldpc_data),
    .head_valid(ldpc_valid),
    .queued    (queued)
  );

  assign level = count;

endmodule
