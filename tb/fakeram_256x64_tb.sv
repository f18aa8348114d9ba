module fakeram_256x64_tb;

  logic        clk;
  logic        ce_in;
  logic        we_in;
  logic [7:0]  addr_in;
  logic [63:0] wd_in;
  logic [63:0] rd_out;
  int          errors;
  bit          four_state;
  logic        probe;

  localparam logic [63:0] FIRST = 64'hb5a5_0f0f_3c3c_9669;
  localparam logic [63:0] SECOND = 64'h4a5a_f0f0_c3c3_6996;
  localparam logic [63:0] THIRD = 64'h0000_0001_8000_0000;

  fakeram_256x64 u_ram (
    .rd_out (rd_out),
    .addr_in(addr_in),
    .we_in  (we_in),
    .wd_in  (wd_in),
    .clk    (clk),
    .ce_in  (ce_in)
  );

  bit finished;

  // the clock stops after the verdict, so the run ends without a closing message
  initial begin
    clk = 1'b0;
    while (!finished)
      #5 clk = ~clk;
  end

  // one access per cycle; inputs change after the falling edge
  task automatic access(input logic ce, input logic we, input logic [7:0] addr, input logic [63:0] data);
    @(negedge clk);
    ce_in = ce;
    we_in = we;
    addr_in = addr;
    wd_in = data;
    @(posedge clk);
    #1;
  endtask

  task automatic expect_word(input string what, input logic [63:0] want);
    if (rd_out !== want) begin
      $display("FAIL %s: rd_out %h, expected %h", what, rd_out, want);
      errors++;
    end else begin
      $display("ok   %s: %h", what, rd_out);
    end
  endtask

  task automatic expect_unknown(input string what);
    if (!four_state) begin
      $display("note %s: not checked, the simulator has two states", what);
    end else if (rd_out !== 64'bx) begin
      $display("FAIL %s: rd_out %h, expected all x", what, rd_out);
      errors++;
    end else begin
      $display("ok   %s: all x", what);
    end
  endtask

  initial begin
    errors = 0;
    probe = 1'bx;
    four_state = (probe === 1'bx);
    ce_in = 1'b0;
    we_in = 1'b0;
    addr_in = '0;
    wd_in = '0;

    // a two-state run must say so, because the idle checks cannot run there
    if (!four_state && !$test$plusargs("two_state")) begin
      $display("FAIL simulator has two states; run with +two_state to accept that the idle checks are skipped");
      errors++;
    end

    access(1'b1, 1'b1, 8'd17, FIRST);
    access(1'b1, 1'b0, 8'd17, '0);
    expect_word("read after write", FIRST);

    // overwrite: the write cycle returns the old word, the next read the new one
    access(1'b1, 1'b1, 8'd17, SECOND);
    expect_word("old word in the write cycle", FIRST);
    access(1'b1, 1'b0, 8'd17, '0);
    expect_word("new word after the overwrite", SECOND);

    // idle cycles put x on rd_out and keep the memory
    access(1'b0, 1'b0, 8'd17, '0);
    expect_unknown("idle cycle");
    access(1'b0, 1'b1, 8'd17, THIRD);
    expect_unknown("write with ce_in low");
    access(1'b1, 1'b0, 8'd17, '0);
    expect_word("word kept through idle cycles", SECOND);

    // neighbouring addresses stay apart
    access(1'b1, 1'b1, 8'd18, THIRD);
    access(1'b1, 1'b1, 8'd255, ~FIRST);
    access(1'b1, 1'b1, 8'd0, 64'd0);
    access(1'b1, 1'b0, 8'd18, '0);
    expect_word("address 18", THIRD);
    access(1'b1, 1'b0, 8'd255, '0);
    expect_word("address 255", ~FIRST);
    access(1'b1, 1'b0, 8'd17, '0);
    expect_word("address 17", SECOND);

    // a zero word over a full one
    access(1'b1, 1'b1, 8'd255, 64'd0);
    expect_word("old word of address 255", ~FIRST);
    access(1'b1, 1'b0, 8'd255, '0);
    expect_word("zero over a full word", 64'd0);

    // a read in the cycle after a write to the same address
    access(1'b1, 1'b1, 8'd0, SECOND);
    expect_word("old word of address 0", 64'd0);
    access(1'b1, 1'b0, 8'd0, '0);
    expect_word("address 0 right after its write", SECOND);

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    finished = 1'b1;
  end

endmodule
