--- a/tb/dfe_tb.sv
+++ b/tb/dfe_tb.sv
@@ -21,6 +21,7 @@
   localparam logic [15:0] ADDR_FIFO_STATUS = 16'h0030;
   localparam logic [15:0] ADDR_FIFO_DROPS = 16'h0034;
   localparam logic [15:0] ADDR_FIFO_PEAK = 16'h0038;
+  localparam logic [15:0] ADDR_REVISION = 16'h003C;
   localparam logic [15:0] ADDR_COEF_LOAD = 16'h0100;
   localparam logic [15:0] ADDR_C_LOAD = 16'h0140;
   localparam logic [15:0] ADDR_AMP_LOAD = 16'h0144;
@@ -30,6 +31,7 @@
   localparam logic [15:0] ADDR_CAPTURE = 16'h4000;
 
   localparam logic [31:0] ID_VALUE = {16'hDFE0, 8'd56, 8'(NTAPS)};
+  localparam logic [31:0] REVISION_VALUE = 32'h0000_0102;
   localparam logic [31:0] FREEZE_MASK = 32'h0003_0000 | ((32'h1 << NTAPS) - 32'h1);
   localparam logic [31:0] STEP_MASK = 32'h0007_0707;
   localparam logic [31:0] FREEZE_RESET = 32'h0002_0000;
@@ -2070,16 +2072,17 @@
     int waits;
     logic [31:0] rdata;
     logic [31:0] value;
-    logic [15:0] unmapped [24] = '{16'h001C, 16'h0028, 16'h002C, 16'h003C, 16'h0040, 16'h0080, 16'h00FC,
+    logic [15:0] unmapped [24] = '{16'h001C, 16'h0028, 16'h002C, 16'h103C, 16'h0040, 16'h0080, 16'h00FC,
                                  16'h0124, 16'h0128, 16'h013C, 16'h0148, 16'h01FC, 16'h0224, 16'h023C,
                                  16'h0248, 16'h0300, 16'h1000, 16'h1038, 16'h3FFC, 16'h8000, 16'h8038,
                                  16'hC000, 16'hC038, 16'hFFFC};
-    logic [15:0] read_only [14] = '{ADDR_ID, ADDR_STATUS, ADDR_CAPTURE_STATUS, ADDR_FIFO_STATUS, ADDR_FIFO_DROPS,
-                                  ADDR_FIFO_PEAK, ADDR_COEF, ADDR_COEF + 16'h4, ADDR_COEF + 16'h20, ADDR_C,
+    logic [15:0] read_only [15] = '{ADDR_ID, ADDR_STATUS, ADDR_CAPTURE_STATUS, ADDR_FIFO_STATUS, ADDR_FIFO_DROPS,
+                                  ADDR_FIFO_PEAK, ADDR_REVISION, ADDR_COEF, ADDR_COEF + 16'h4, ADDR_COEF + 16'h20, ADDR_C,
                                   ADDR_AMP, ADDR_CAPTURE, ADDR_CAPTURE + 16'h1FE4, ADDR_CAPTURE + 16'h3FFC};
 
     // reset values
     expect_local(ADDR_ID, ID_VALUE, "ID");
+    expect_local(ADDR_REVISION, REVISION_VALUE, "REVISION");
     expect_local(ADDR_STATUS, 32'h0, "STATUS");
     expect_local(ADDR_IRQ_STATUS, 32'h0, "IRQ_STATUS");
     expect_local(ADDR_IRQ_ENABLE, 32'h0, "IRQ_ENABLE");
@@ -2127,6 +2130,7 @@
         fail($sformatf("write of read-only %h: pslverr %b after %0d wait states", read_only[i], error, waits));
     end
     expect_local(ADDR_ID, ID_VALUE, "ID after a write");
+    expect_local(ADDR_REVISION, REVISION_VALUE, "REVISION after a write");
     expect_local(ADDR_STATUS, 32'h0, "STATUS after a write");
     expect_reg(ADDR_CAPTURE_STATUS, 32'h0, "CAPTURE_STATUS after a write");
     expect_reg(ADDR_FIFO_STATUS, 32'h0, "FIFO_STATUS after a write");
@@ -2405,6 +2409,325 @@
     check_peak("drained after rst_dsp_n", 0, 7);
   endtask
 
+  // CLEAR at edges around the last word of a run stored in the FIFO (design review P2); an ARM in
+  // the same write acts at the same edge, so the capture's first row shows that edge
+  localparam int CLEAR_BASE = 20;
+  localparam int CLEAR_BURST = 6;
+  localparam int CLEAR_ROWS = 4;
+
+  function automatic int row_level(input logic [319:0] row);
+    return int'(row[292:284]);
+  endfunction
+
+  // the highest level the model held after any edge from the given one to now
+  function automatic int model_level_since(input longint first);
+    int high;
+    high = model.fifo_level();
+    for (longint c = first; c < model.edges; c++)
+      if (row_level(model.row_at(c)) > high)
+        high = row_level(model.row_at(c));
+    return high;
+  endfunction
+
+  task automatic test_peak_clear();
+    int hits [int];
+    int periods;
+    int idle;
+    int shift;
+    realtime aligned;
+    int high;
+    int offset;
+    int starts;
+    int expected;
+    int peak;
+    longint pattern_start;
+    longint window_start;
+    longint window_end;
+    longint last_store;
+    longint clear_edge;
+    logic [31:0] data;
+    logic [63:0] captured [CLEAR_ROWS];
+    bit same;
+    string where;
+    string text;
+    source = SRC_RANDOM;
+    peak_watch = 1'b1;
+    periods = 2;
+    idle = 8;
+    for (int point = 0; point < 22; point++) begin
+      if (point >= 8 && hits.exists(-1) && hits.exists(0) && hits.exists(1))
+        break;
+      shift = point == 0 ? 0 : (point - 1) % 7;
+
+      // the output queue full and CLEAR_BASE words stored, input idle
+      drain();
+      traffic(0, 0);
+      push(1'b1, 1'b0, CLEAR_BASE + 3);
+      push(1'b0, 1'b0, 40);
+      play();
+      if (model.fifo_level() != CLEAR_BASE)
+        fail($sformatf("peak_clear: %0d words stored, expected %0d", model.fifo_level(), CLEAR_BASE));
+
+      // a run of stored words; ready rises in the cycle of the last one, whose pop leaves room for
+      // a read at the next edge, so the level falls right after the run. The write starts a fixed
+      // number of pclk periods after a pclk edge and the run shift clk_dsp cycles after it, so
+      // that successive points move the clear by one clk_dsp edge.
+      high = CLEAR_BASE + CLEAR_BURST;
+      @(negedge pclk);
+      aligned = $realtime;
+      run(1 + shift);
+      pattern_start = tb_cycle;
+      push(1'b0, 1'b0, idle);
+      push(1'b1, 1'b0, CLEAR_BURST);
+      push(1'b0, 1'b0, 10);
+      push(1'b0, 1'b1, 14);
+      push(1'b0, 1'b0, 20);
+      while ($realtime < aligned + real'(periods) * pclk_period - 0.01)
+        @(negedge pclk);
+      write_reg(ADDR_COMMAND, 32'h3);
+      window_start = apb_start_cycle;
+      window_end = apb_end_cycle;
+      play();
+      while (tb_cycle < window_end + CLEAR_ROWS + 262)
+        @(negedge clk_dsp);
+
+      last_store = -1;
+      for (longint c = pattern_start; c < pattern_start + CLEAR_BURST + 40 && last_store < 0; c++)
+        if (row_level(model.row_at(c)) == high)
+          last_store = c;
+      if (last_store < 0 || row_level(model.row_at(last_store - 1)) != high - 1 ||
+          row_level(model.row_at(last_store + 1)) != high - 1) begin
+        fail($sformatf("peak_clear: the model's level does not rise to %0d and fall after it", high));
+        continue;
+      end
+
+      // capture rows 0 to 3, bits 256 to 319 (cap_data of lanes 51 to 55, flags and level)
+      for (int row = 0; row < CLEAR_ROWS; row++)
+        for (int word = 8; word < 10; word++) begin
+          read_reg(ADDR_CAPTURE + 16'(64 * row + 4 * word), data);
+          captured[row][32 * (word - 8) +: 32] = data;
+        end
+
+      // the clear's edge starts the first captured row; every start that fits must give one peak
+      starts = 0;
+      clear_edge = -1;
+      expected = -1;
+      same = 1'b1;
+      for (longint c = window_start; c <= window_end + 1; c++) begin
+        bit fits;
+        fits = 1'b1;
+        for (int row = 0; row < CLEAR_ROWS; row++)
+          if (captured[row] !== model.row_at(c + row)[319:256])
+            fits = 1'b0;
+        if (fits) begin
+          starts++;
+          if (clear_edge < 0) begin
+            clear_edge = c;
+            expected = model_level_since(c);
+          end else if (model_level_since(c) != expected) begin
+            same = 1'b0;
+          end
+        end
+      end
+      if (starts == 0) begin
+        fail($sformatf("peak_clear: no edge in cycles %0d to %0d gives the captured rows (row 0 %h)",
+                       window_start, window_end + 1, captured[0]));
+        continue;
+      end
+      if (!same)
+        fail($sformatf("peak_clear: %0d edges give the captured rows and differ in the peak", starts));
+
+      // the model takes the clear at that edge, and the bench's own peak follows its levels
+      offset = int'(clear_edge - last_store);
+      if (hits.exists(offset))
+        hits[offset]++;
+      else
+        hits[offset] = 1;
+
+      // the first point places the later ones around the last stored word
+      if (point == 0) begin
+        periods += int'($floor((3.0 - real'(offset)) * dsp_period / pclk_period + 0.5));
+        if (periods < 2) begin
+          idle += offset - 3;
+          periods = 2;
+        end
+      end
+      if (!model.clear_at(clear_edge))
+        fail($sformatf("peak_clear: the model holds no record of edge %0d", clear_edge));
+      peak_level = expected;
+      peak = offset <= 0 ? high : row_level({captured[0], 256'd0});
+      where = $sformatf("CLEAR at offset %0d from the last stored word (level %0d there)", offset,
+                        row_level({captured[0], 256'd0}));
+      check_peak(where, -1, peak);
+      expect_reg(ADDR_FIFO_DROPS, 32'h0, {where, ": FIFO_DROPS"});
+    end
+
+    text = "";
+    foreach (hits[k])
+      text = {text, $sformatf(" %0d (%0dx)", k, hits[k])};
+    $display("peak_clear: CLEAR edges hit, as offsets from the last stored word:%s", text);
+    if (!hits.exists(0))
+      fail("peak_clear: no CLEAR at the edge of the last stored word");
+    if (!hits.exists(-1))
+      fail("peak_clear: no CLEAR at the edge before the last stored word");
+    if (!hits.exists(1))
+      fail("peak_clear: no CLEAR at the edge after the last stored word");
+    write_local(ADDR_IRQ_STATUS, 32'h3);
+  endtask
+
+  // REVISION: local, so readable without a wait state in every state of the clk_dsp domain
+  bit revision_phase [2];
+
+  task automatic expect_revision(input string where);
+    bit error;
+    bit aborted;
+    int waits;
+    logic [31:0] rdata;
+    real phase;
+    apb_transfer(1'b0, ADDR_REVISION, '0, rdata, error, waits, aborted);
+    if (aborted || error || waits != 0 || rdata !== REVISION_VALUE)
+      fail($sformatf("%s: REVISION read ended with pslverr %b prdata %h after %0d wait states, aborted %b", where,
+                     error, rdata, waits, aborted));
+    phase = (apb_end_time - dsp_low) / dsp_period;
+    phase = phase - $floor(phase);
+    revision_phase[phase < 0.5 ? 0 : 1] = 1'b1;
+  endtask
+
+  task automatic test_revision();
+    bit error;
+    bit aborted;
+    int waits;
+    int resend_reads;
+    logic [31:0] rdata;
+    logic [31:0] status;
+    logic [15:0] unmapped [6] = '{16'h0040, 16'h2038, 16'h203C, 16'h303C, 16'h803C, 16'hC03C};
+    realtime rise;
+    source = SRC_RANDOM;
+    peak_watch = 1'b1;
+    revision_phase = '{1'b0, 1'b0};
+
+    // the release is told by two reads
+    expect_revision("after power-up");
+    check_peak("FIFO_PEAK beside REVISION", 0, 0);
+    expect_local(16'h003F, REVISION_VALUE, "REVISION at offset 3");
+    foreach (unmapped[i]) begin
+      apb_transfer(1'b0, unmapped[i], '0, rdata, error, waits, aborted);
+      if (!error || rdata !== 32'h0 || waits != 0)
+        fail($sformatf("read of unmapped %h: pslverr %b prdata %h after %0d wait states", unmapped[i], error,
+                       rdata, waits));
+    end
+
+    // writes are local and ignored, and leave a pending CAPTURE_DONE and irq as they were
+    write_reg(ADDR_COMMAND, 32'h1);
+    run(300);
+    expect_local(ADDR_IRQ_STATUS, 32'h2, "IRQ_STATUS after a capture");
+    write_local(ADDR_IRQ_ENABLE, 32'h2);
+    note_shadow(ADDR_IRQ_ENABLE, 32'h2);
+    repeat (3) @(negedge pclk);
+    if (irq !== 1'b1)
+      fail("irq is not set by CAPTURE_DONE with its enable");
+    write_local(ADDR_REVISION, 32'hFFFF_FFFF);
+    expect_revision("after a write of ones");
+    write_local(ADDR_REVISION, 32'h0);
+    expect_revision("after a write of 0");
+    expect_local(ADDR_ID, ID_VALUE, "ID after writes to REVISION");
+    expect_local(ADDR_STATUS, 32'h0, "STATUS after writes to REVISION");
+    expect_local(ADDR_IRQ_STATUS, 32'h2, "IRQ_STATUS after writes to REVISION");
+    if (irq !== 1'b1)
+      fail("irq fell after writes to REVISION");
+    check_shadows("writes to REVISION");
+    write_local(ADDR_IRQ_STATUS, 32'h2);
+    write_local(ADDR_IRQ_ENABLE, 32'h0);
+    note_shadow(ADDR_IRQ_ENABLE, 32'h0);
+    expect_local(ADDR_IRQ_STATUS, 32'h0, "IRQ_STATUS after clearing CAPTURE_DONE");
+
+    // reads while words flow and a capture runs, with the pclk edge in either half of the clk_dsp period
+    traffic(950, 600);
+    run(30);
+    write_reg(ADDR_COMMAND, 32'h1);
+    for (int i = 0; i < 12; i++) begin
+      if (i % 2 == 1)
+        @(negedge pclk);
+      expect_revision($sformatf("in traffic, read %0d", i));
+      if (i % 4 == 3)
+        check_peak_snapshot("FIFO_PEAK in traffic beside REVISION");
+    end
+    if (!revision_phase[0] || !revision_phase[1])
+      fail($sformatf("REVISION was read with the pclk edge in one half of the clk_dsp period only (%b%b)",
+                     revision_phase[1], revision_phase[0]));
+    quiesce();
+    traffic(0, 0);
+    run(20);
+    check_peak("FIFO_PEAK after traffic", -1, -1);
+    drain();
+
+    // rst_dsp_n: REVISION stays local while a clk_dsp access ends with pslverr
+    settle_off_edges();
+    rst_dsp_n = 1'b0;
+    repeat (4) @(posedge pclk);
+    read_local(ADDR_STATUS, status);
+    if (status !== 32'h1)
+      fail($sformatf("STATUS reads %h in a clk_dsp reset", status));
+    expect_revision("in a clk_dsp reset");
+    apb_transfer(1'b0, ADDR_FIFO_PEAK, '0, rdata, error, waits, aborted);
+    if (!error || waits != 0)
+      fail($sformatf("FIFO_PEAK read in a clk_dsp reset: pslverr %b after %0d wait states", error, waits));
+    write_local(ADDR_REVISION, 32'hFFFF_FFFF);
+    expect_revision("after a write in a clk_dsp reset");
+    #(reset_min_ns);
+    settle_off_edges();
+    rst_dsp_n = 1'b1;
+    @(posedge clk_dsp);
+    @(posedge clk_dsp);
+    @(posedge pclk);
+    expect_revision("first access after rst_dsp_n");
+
+    // and during the resend that follows
+    resend_reads = 0;
+    for (int i = 0; i < 400; i++) begin
+      read_local(ADDR_STATUS, status);
+      if (status == 32'h0)
+        break;
+      if (status == 32'h2) begin
+        expect_revision("during the resend");
+        resend_reads++;
+      end
+    end
+    if (resend_reads == 0)
+      fail("no REVISION read fell in the resend after rst_dsp_n");
+    after_reset("REVISION after rst_dsp_n", 1'b1, 1'b0, 1'b0);
+    check_peak("FIFO_PEAK after rst_dsp_n", 0, 0);
+
+    // presetn: the first access after it, and a read held across it
+    pulse_resets(1'b0, 1'b1, reset_min_ns);
+    default_shadows();
+    @(posedge pclk);
+    @(posedge pclk);
+    expect_revision("first access after presetn");
+    after_reset("REVISION after presetn", 1'b0, 1'b0);
+    apb_abort_on_reset = 1'b0;
+    @(negedge pclk);
+    presetn = 1'b0;
+    default_shadows();
+    repeat (3) @(posedge pclk);
+    rise = 0.0;
+    fork
+      apb_transfer(1'b0, ADDR_REVISION, '0, rdata, error, waits, aborted);
+      begin
+        #(40.0);
+        presetn = 1'b1;
+        rise = $realtime;
+      end
+    join
+    apb_abort_on_reset = 1'b1;
+    if (aborted || error || rdata !== REVISION_VALUE || apb_end_time < rise)
+      fail($sformatf("REVISION read across presetn: pslverr %b prdata %h, ended at %0.3f ns, presetn rose at %0.3f ns",
+                     error, rdata, apb_end_time, rise));
+    after_reset("REVISION read across presetn", 1'b0, 1'b0);
+    expect_revision("after both resets");
+    check_peak("FIFO_PEAK at the end", 0, 0);
+  endtask
+
   // capture: arm, 256 cycles, flags, readback of every row against the model
   logic [319:0] capture_ref [600];
   logic [319:0] capture_rows [256];
@@ -2734,6 +3057,8 @@
       "idle_load":   test_idle_load();
       "registers":   test_registers();
       "fifo_peak":   test_fifo_peak();
+      "peak_clear":  test_peak_clear();
+      "revision":    test_revision();
       "capture":     test_capture();
       "settings":    test_settings();
       "extremes":    test_extremes();
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -34,8 +34,9 @@
 ====
 
 Each run is selected by +test=NAME. The runs below are those that the sign-off
-configuration lists. Sign-off allows a bench twelve runs, so registers and
-fifo_peak share one (+test=registers+fifo_peak). +test takes several names
+configuration lists. Sign-off allows a bench twelve runs, so registers,
+fifo_peak, peak_clear and revision share one
+(+test=registers+fifo_peak+peak_clear+revision). +test takes several names
 joined by +, and each test then starts from its own power-up.
 
 ===========  ====================================================================
@@ -79,12 +80,12 @@
              reset, after a power-up, a rst_dsp_n and both resets, then traffic.
              The frozen round is also checked against the bench's own arithmetic
              from the reset values of the wrap and ring registers.
-registers    Every register's reset value (FIFO_PEAK included), paddr[1:0]
-             ignored, 24 unmapped addresses (pslverr, prdata 0, no wait state),
-             writes to read-only registers, all-ones writes against the field
-             masks, COEF_LOAD and COEF for j = 0 to 8 (0 at and above NTAPS),
-             COMMAND, the CAPTURE_DONE event and irq against each IRQ_ENABLE
-             bit.
+registers    Every register's reset value (FIFO_PEAK and REVISION included),
+             paddr[1:0] ignored, 24 unmapped addresses (pslverr, prdata 0, no
+             wait state), writes to read-only registers, all-ones writes against
+             the field masks, COEF_LOAD and COEF for j = 0 to 8 (0 at and above
+             NTAPS), COMMAND, the CAPTURE_DONE event and irq against each
+             IRQ_ENABLE bit.
 fifo_peak    FIFO_PEAK against the model and against the levels that ldpc_ready
              stalls from an idle input give: 0 after power-up, 5, 40, words
              stored below the peak, 256 with four words dropped, CLEAR while
@@ -99,6 +100,28 @@
              beside it, capture words 12 to 14 of row 0 read 0, and the
              model's peak is held to the bench's own maximum of the model's
              level in every cycle.
+peak_clear   Design review P2: COMMAND.CLEAR, written with ARM, at edges around
+             the last of six words stored with ldpc_ready low over 20 queued
+             words. ldpc_ready rises in the cycle of the last store, so the
+             level falls at the next edge. Capture rows 0 to 3 (words 8 and 9)
+             give the edge at which the clear acted, the model takes the clear
+             at that edge, and FIFO_PEAK, FIFO_STATUS and FIFO_DROPS are read
+             against it and against the level that the stimulus gives. Each
+             point moves the words by one clk_dsp cycle against a fixed pclk
+             edge. The run prints the offsets hit and fails unless the clear
+             acted at the edge before, at and after the last store.
+revision     REVISION reads 0x0000_0102 with pslverr 0 and no wait state after
+             power-up, at offset 3, after writes of ones and 0 (no wait state,
+             pslverr 0, ignored), in traffic with a capture running and the pclk
+             edge in both halves of the clk_dsp period, in a clk_dsp reset (where
+             a FIFO_PEAK read ends with pslverr), in the first cycle after
+             rst_dsp_n and during its resend, in the first cycle after presetn,
+             and in a read held across presetn. The writes are made with
+             IRQ_STATUS.CAPTURE_DONE set and enabled, and IRQ_STATUS, irq, ID,
+             STATUS and the shadows are read after them. FIFO_PEAK is read
+             beside it against the model. Reads of 0x0040, 0x2038, 0x203C,
+             0x303C, 0x803C and 0xC03C end as unmapped (pslverr, prdata 0, no
+             wait state).
 capture      An arm in traffic with a readback requested while the capture runs,
              readback of all 256 rows compared with the model's rows for a start
              cycle searched inside the arm's write, DONE, the event and W1C; a
@@ -129,41 +152,43 @@
 Run times
 =========
 
-Times are wall-clock seconds of one sign-off bench run at release 1.1 on a
-shared machine (Verilator, full design with eight tiles, runs one after
-another). The capture readback and the reset sweeps take most of the time,
-because every clk_dsp access crosses the clocks twice.
-
-=====================  =======  ==============
-test                   seconds  clk_dsp cycles
-=====================  =======  ==============
-workload               2.0      19,231
-gaps                   0.5      7,525
-stalls                 5.0      75,941
-resets                 3.5      81,247
-reset_min              6.2      168,389
-idle_load              0.4      9,924
-registers+fifo_peak    0.7      14,924
-capture                5.6      175,086
-settings               0.7      10,608
-extremes               0.7      12,570
-reliability            0.3      5,770
-adaptation             0.8      6,589
-total                  26.4
-=====================  =======  ==============
-
-Alone, registers takes 7,575 cycles and fifo_peak 7,327.
-
-The same runs pass in the four-state simulator, also from a random start state
-of the design.
+Times are wall-clock seconds of one sign-off bench run at release 1.2
+(Verilator, full design with eight tiles, four runs side by side). The capture
+readback and the reset sweeps take most of the time, because every clk_dsp
+access crosses the clocks twice.
+
+============================================  =======  ==============
+test                                          seconds  clk_dsp cycles
+============================================  =======  ==============
+workload                                      2.1      19,231
+gaps                                          0.3      7,525
+stalls                                        3.2      75,941
+resets                                        3.4      81,247
+reset_min                                     4.6      168,389
+idle_load                                     0.5      9,924
+registers+fifo_peak+peak_clear+revision       1.4      28,488
+capture                                       5.1      175,086
+settings                                      0.7      10,608
+extremes                                      0.5      12,570
+reliability                                   0.4      5,770
+adaptation                                    0.7      6,589
+total                                         23.0
+============================================  =======  ==============
+
+Alone, registers takes 7,611 cycles, fifo_peak 7,327, peak_clear 7,905 and
+revision 5,608.
+
+The runs of release 1.1 pass in the four-state simulator, also from a random
+start state of the design. The tests added in release 1.2 pass there with seed
+1, as revision alone and in the run registers+fifo_peak+peak_clear+revision,
+and have not been run there from a random start state.
 
 Not covered
 ===========
 
 - Collisions whose outcome depends on the phase of the clocks: CLEAR in the
-  cycle of a drop or of a word stored in or read from the FIFO, a write of 1
-  to IRQ_STATUS in the cycle of a new event, and FREEZE, STEP or a load
-  written while updates run. Settings written in traffic are not compared bit
+  cycle of a drop, a write of 1 to IRQ_STATUS in the cycle of a new event, and
+  FREEZE, STEP or a load written while updates run. Settings written in traffic are not compared bit
   for bit, as the specification allows.
 - IRQ_STATUS after presetn while the overflow flag or DONE is still set in
   clk_dsp, which the specification leaves open.
