=======================
Allemande-DFE interface
=======================

The block has a streaming input from the ADC, a streaming output to the LDPC
decoder, an APB3 slave with an interrupt, and scan. The ADC and LDPC ports and
the datapath run on clk_dsp. APB runs on pclk, which is asynchronous to
clk_dsp. Every input is sampled and every output changes at a rising edge of
its clock.

Ports
=====

dfe_top
-------

============  ====  =====  ===================================================
port          dir   width  description
============  ====  =====  ===================================================
clk_dsp       in    1      datapath clock
pclk          in    1      APB clock
rst_dsp_n     in    1      clk_dsp domain reset, asynchronous, active low
presetn       in    1      pclk domain reset, asynchronous, active low
adc_data      in    336    lane i at [6i+5:6i], 6-bit two's complement, lane 0
                           the oldest symbol
adc_valid     in    1      adc_data holds a word
ldpc_data     out   224    lane i at [4i+3:4i], bit 4i+3 the decision (1 is
                           +1), [4i+2:4i] the reliability
ldpc_valid    out   1      ldpc_data holds a word
ldpc_ready    in    1      the decoder takes the word
paddr         in    16     byte address, [1:0] ignored
psel          in    1
penable       in    1
pwrite        in    1
pwdata        in    32
prdata        out   32     valid with pready
pready        out   1
pslverr       out   1      valid with pready
irq           out   1      active high, level
scan_en       in    1      0 in mode func, 1 in mode shift
scan_in       in    12     one bit a chain
scan_out      out   12     one bit a chain
============  ====  =====  ===================================================

dfe_tile
--------

Every tile port is synchronous to clk_dsp. Tile k holds lanes 7k to 7k+6.

==========  ====  ============  ================================================
port        dir   width         description
==========  ====  ============  ================================================
clk_dsp     in    1
rst_n       in    1             the top's synchronous clk_dsp reset
scan_en     in    1
scan_in     in    8
scan_out    out   8             tied 0 in RTL, stitched in layout
carry_in    in    1             decision before own lane 0
carry_out   out   1             combinational, carry_in selects between the
                                two stage-8 candidates
nbr_in      in    6*(NTAPS-1)   older samples, sample m at [6m+5:6m], m = 0 the
                                oldest (48 bits at NTAPS 9)
nbr_out     out   6*(NTAPS-1)   same layout. Samples 1 to 7 come from the
                                stage-3 register, sample 0 is nbr_in sample 7
                                passed through.
smp_data    in    42            own lane i at [6i+5:6i], from the top's feeder
smp_valid   in    1
coef_ffe    in    8*NTAPS       tap j at [8j+7:8j] (72 bits at NTAPS 9)
coef_c      in    8
coef_amp    in    8
rel_shift   in    3             static bus
corr_ffe    out   4*NTAPS       tap j at [4j+3:4j], 4-bit two's complement
                                (36 bits at NTAPS 9). A sum is odd, so its bit
                                0 is always 1.
corr_c      out   4             the format of a corr_ffe sum
corr_amp    out   4             the format of a corr_ffe sum
corr_valid  out   1
dec_data    out   28            lane i at [4i+3:4i], the format of ldpc_data
dec_valid   out   1
cap_data    out   35            lane i at [5i+4:5i], y[7:3] of lane i
cap_valid   out   1
==========  ====  ============  ================================================

Streaming ports
===============

ADC input
---------

adc_data is taken at every rising clk_dsp edge at which adc_valid is 1 and
the accept flag is 1. There is no back pressure. accept resets to 0, falls at
the edge at which a resend's DISCARD is applied and rises at the edge at which
its COMMIT is applied. A word offered while accept is 0 is discarded at
the input register and is not counted as a drop. The FFE history and the
speculation carry continue from the last accepted word.

LDPC output
-----------

A word moves at a rising clk_dsp edge with ldpc_valid and ldpc_ready both 1.
While ldpc_valid is 1 and ldpc_ready is 0, ldpc_data and ldpc_valid hold.
ldpc_valid does not depend on ldpc_ready in the same cycle. Words leave in the
order they were accepted, and none is repeated.

With the FIFO empty and the output queue free, a word bypasses the FIFO and
reaches ldpc_data with the latency given in the specification, section
Latency. When ldpc_ready stays 0, the three words of the output queue fill
first and the FIFO then stores up to 256 words. From an empty block with
ldpc_ready held 0, 259 consecutive words are kept and the 260th is dropped.
Once words are queued, the FIFO drains one word a cycle in input gaps while
ldpc_ready is 1, and holds its level while words flow in and out. A word that
arrives with 256 words stored and no room in the output queue is dropped. A
drop sets the overflow flag (FIFO_STATUS OVERFLOW) and adds 1 to FIFO_DROPS
(saturating at 0xFFFF). A drop made while the flag is 0, or at the edge at
which a CLEAR acts, also raises the interrupt event OVERFLOW (section
Interrupt). The cycle-true algorithm is given in the specification, section
Output FIFO.

APB
===

Transfers follow APB3. The setup phase has psel 1 and penable 0, and the
access phase has penable 1 and lasts until pready is 1. prdata and pslverr are
valid with pready. Registers are 32 bits wide. Unused bits read 0 and writes to
them are ignored.

Access classes
--------------

The class of an access depends only on its address and direction.

A pclk-local access ends with pready 1 in its first access cycle, or, when its
setup phase was sampled from the edge at which the pclk domain enters reset up
to the edge at which it leaves reset, in the cycle that starts at the third
pclk edge after presetn rises. A
local read returns the register as it stood in the cycle before pready is 1.
Reads of
ID, REVISION, STATUS, IRQ_STATUS, IRQ_ENABLE, COMMAND (0) and of every setting's
shadow are local, as are writes to IRQ_STATUS and IRQ_ENABLE and every write to a
read-only register (ignored, pslverr 0). An access to an unmapped address is
local and ends with pslverr 1 and prdata 0.

A clk_dsp access makes one request and acknowledge transfer across the
clocks. The class covers writes of the settings (FREEZE, STEP, REL_SHIFT,
COEF_LOAD, C_LOAD, AMP_LOAD) and of COMMAND, and reads of the snapshots
(CAPTURE_STATUS, FIFO_STATUS, FIFO_DROPS, FIFO_PEAK, COEF, C, AMP) and of
CAPTURE. The pclk side raises the request with its address and data, which
stay stable while the request is high. The clk_dsp side sees it through two
flops, acts and raises the acknowledge when the action is complete. The pclk
side sees the acknowledge through two flops, lowers the request at the next
edge and ends the access with pready 1 in the cycle after that edge. The
clk_dsp side lowers the acknowledge when it sees the request low, and the pclk
side raises a new request only after it sees the acknowledge low. The number
of wait states depends on the phase of the clocks. With no resend and no
capture running, a clk_dsp access ends with pready 1 at the latest in its
eighth access cycle at the rated clocks, and a read of CAPTURE in its ninth,
or one cycle later when its setup phase is sampled at the first pclk edge
after RESEND falls (specification, section Handshake timing).

The clk_dsp side takes the request at the first edge at which it is idle and
its synchronized request is 1. At the next edge it writes a setting's clk_dsp
copy or the accept flag, takes a snapshot for a read and raises a one-cycle
load or COMMAND strobe. At the edge after that the integrator loads or the
command acts, and the acknowledge rises. A DISCARD and a CAPTURE read hold the
acknowledge back as described below. The pclk shadow of a setting changes in
the cycle in which its write ends without pslverr.

While STATUS.DSP_RESET is 1, every access cycle of a clk_dsp access ends the
access with pready 1 and pslverr 1 and changes nothing. This also ends an
access that was already waiting when DSP_RESET rose, in the first cycle in
which DSP_RESET is 1, and its request is withdrawn. While STATUS.RESEND is 1,
a clk_dsp access waits with pready 0 until RESEND falls. pclk-local accesses
are not affected by either bit.

Register map
------------

RW setting means a pclk shadow that reads back the last write that ended
without pslverr, with a copy in clk_dsp. Snapshot means a value taken in
clk_dsp when read.

=============  ==============  ==========  ============  =========================
offset         name            access      reset         class
=============  ==============  ==========  ============  =========================
0x0000         ID              RO          see below     local
0x0004         STATUS          RO          live          local
0x0008         IRQ_STATUS      W1C         0             local
0x000C         IRQ_ENABLE      RW          0             local
0x0010         FREEZE          RW setting  0x0002_0000   write clk_dsp, read local
0x0014         STEP            RW setting  0             write clk_dsp, read local
0x0018         REL_SHIFT       RW setting  3             write clk_dsp, read local
0x0020         COMMAND         WO          reads 0       write clk_dsp, read local
0x0024         CAPTURE_STATUS  RO          0             snapshot
0x0030         FIFO_STATUS     RO          0             snapshot
0x0034         FIFO_DROPS      RO          0             snapshot
0x0038         FIFO_PEAK       RO          0             snapshot
0x003C         REVISION        RO          see Fields    local
0x0100 + 4j    COEF_LOAD[j]    RW setting  see below     write clk_dsp, read local
0x0140         C_LOAD          RW setting  0             write clk_dsp, read local
0x0144         AMP_LOAD        RW setting  0x0001_0000   write clk_dsp, read local
0x0200 + 4j    COEF[j]         RO          see below     snapshot
0x0240         C               RO          0             snapshot
0x0244         AMP             RO          0x0001_0000   snapshot
0x4000-0x7FFC  CAPTURE         RO          undefined     clk_dsp
=============  ==============  ==========  ============  =========================

j runs from 0 to 8, which at NTAPS 9 covers every tap. Every other address is
unmapped. The reset values of the snapshots are those of the clk_dsp state
after rst_dsp_n.

Releases
--------

ID is the same in every release. FIFO_PEAK is new in release 1.1 and
REVISION in release 1.2, and every other address is mapped as in release 1.0.
Release 2.0, the 1.0 GHz speed grade, maps the addresses of release 1.2,
and releases 3.0 and 4.0 those of release 2.0.
A read of an address that a release does not map ends with pslverr 1 and
prdata 0, so software tells the releases apart by two reads:

=======  ================================  ================================
release  read of 0x0038 (FIFO_PEAK)        read of 0x003C (REVISION)
=======  ================================  ================================
1.0      pslverr 1                         pslverr 1
1.1      pslverr 0                         pslverr 1
1.2      pslverr 0                         pslverr 0, 0x0000_0102
2.0      pslverr 0                         pslverr 0, 0x0000_0200
3.0      pslverr 0                         pslverr 0, 0x0000_0300
4.0      pslverr 0                         pslverr 0, 0x0000_0400
=======  ================================  ================================

From release 1.2 on, REVISION gives the release number, MAJOR.MINOR. A later
release that changes only the metal layers changes MINOR, and one that
changes the base layers sets both fields in its RTL (specification, section
Revision register). Release 2.0 is laid out again from its own RTL, so it
reads 2.0, and its ports, registers and cycle behaviour are those of release
1.2 (specification, section 1.0 GHz speed grade). Release 3.0 is laid out
again from its own RTL, which gates each SRAM's clock, so it reads 3.0, and
its ports, registers and cycle behaviour are those of release 2.0
(specification, section Power recovery). Release 4.0 is release 3.0 laid out
again with its interrupt events carried as events (section Interrupt), so it
reads 4.0 and is otherwise release 3.0 (specification, section Interrupt
events).

Fields
------

==============  =======  ==============  ===========================================
register        bits     field           description
==============  =======  ==============  ===========================================
ID              [31:16]  DEVICE          0xDFE0
ID              [15:8]   LANES           56
ID              [7:0]    NTAPS           the number of taps, so ID reads
                                         0xDFE0_3809
REVISION        [7:0]    MINOR           2 in release 1.2, 0 in releases
                                         2.0, 3.0 and 4.0
REVISION        [15:8]   MAJOR           1 in release 1.2, 2 in release
                                         2.0, 3 in release 3.0, 4 in
                                         release 4.0, so REVISION reads
                                         0x0000_0102, 0x0000_0200,
                                         0x0000_0300 and 0x0000_0400
STATUS          [0]      DSP_RESET       the clk_dsp domain is in reset, as seen in
                                         pclk
STATUS          [1]      RESEND          settings are being sent again and input is
                                         discarded. It reads 0 while DSP_RESET
                                         is 1.
IRQ_STATUS      [0]      OVERFLOW        set by the event OVERFLOW, and
                                         by an overflow flag of 1 in the
                                         first cycle after a pclk reset
IRQ_STATUS      [1]      CAPTURE_DONE    set by the event CAPTURE_DONE,
                                         and by DONE of 1 in the first
                                         cycle after a pclk reset
IRQ_ENABLE      [1:0]                    enables for the IRQ_STATUS bits
FREEZE          [8:0]    TAP             bit j freezes the integrator of tap j
FREEZE          [16]     C               integrator of c frozen
FREEZE          [17]     AMP             integrator of A frozen
STEP            [2:0]    STEP_FFE        step of the tap integrators, 0 to 7
STEP            [10:8]   STEP_C          step of the c integrator
STEP            [18:16]  STEP_AMP        step of the A integrator
REL_SHIFT       [2:0]    SHIFT           right shift of the reliability magnitude
COMMAND         [0]      ARM             start a capture
COMMAND         [1]      CLEAR           clear the overflow flag and FIFO_DROPS,
                                         and restart FIFO_PEAK from the level
                                         after the clear
CAPTURE_STATUS  [0]      RUNNING         a capture is being taken
CAPTURE_STATUS  [1]      DONE            the last capture has ended, sticky until
                                         the next arm
FIFO_STATUS     [8:0]    LEVEL           words stored in the FIFO, 0 to 256
FIFO_STATUS     [16]     OVERFLOW        sticky overflow flag
FIFO_DROPS      [15:0]   DROPS           dropped words, saturating
FIFO_PEAK       [8:0]    PEAK            the largest LEVEL held after any
                                         clk_dsp edge since the last clk_dsp
                                         reset or CLEAR, 0 to 256
COEF_LOAD[j]    [19:0]   VALUE           loads integrator j (0x0004_0000 for j = 1,
                                         0 otherwise)
C_LOAD          [19:0]   VALUE           loads the c integrator
AMP_LOAD        [19:0]   VALUE           loads the A integrator
COEF[j]         [19:0]   VALUE           live tap integrator (reset as COEF_LOAD[j])
C, AMP          [19:0]   VALUE           live c and A integrators
==============  =======  ==============  ===========================================

A write of 1 to a COMMAND bit acts once. Both bits in one write act in the
same clk_dsp cycle. A write of a COEF_LOAD, C_LOAD or AMP_LOAD loads its
integrator whether or not it is frozen. At an NTAPS below 9 the taps from
NTAPS to 8 keep the addresses and classes of the others, their FREEZE bits,
COEF_LOAD and COEF read 0, and a write of their COEF_LOAD changes nothing.

Capture readback
----------------

A write of COMMAND.ARM starts a capture of 256 consecutive clk_dsp cycles from
the cycle after the arm is applied (row layout in the specification, section
Capture buffer). RUNNING rises at the first of these cycles and stays 1 for
257 cycles, because each row passes a row register before the macros and the
last row is written one cycle after it is sampled. DONE rises as RUNNING
falls, stays 1 until the next arm and raises the interrupt event
CAPTURE_DONE.

A read of 0x4000 + 64*row + 4*word returns, for word 0 to 9, row bits
[32*word+31:32*word], which macro word/2 holds. Words 10 to 15 read 0. A
readback of any word requested while RUNNING is 1 waits until RUNNING falls,
and then returns the new contents. Reset does not clear the capture memory, so a
readback before the first capture after power-up returns undefined data. A
capture cut by rst_dsp_n writes the rows sampled up to the edge at which the
clk_dsp domain enters reset, and no later one.

Interrupt
---------

OVERFLOW is raised by every drop made while the overflow flag is 0, and by a
drop at the edge at which a CLEAR acts, since the clear counts that drop after
it. Drops while the flag is 1 are counted but raise no event, so a new
OVERFLOW event needs the flag to be cleared with COMMAND.CLEAR first.
CAPTURE_DONE is raised at the edge at which DONE rises, at the end of every
capture, also when an arm starts the next capture at the edge after it.

Each event crosses to pclk through an event synchronizer of its own source.
The clk_dsp side toggles a request at the edge of the event. The pclk side
sees the request through two flops and takes every change of it as an event.
Its acknowledge, the request's last value seen in pclk, returns through two
flops, and the request toggles again only once the acknowledge matches it. An
event that comes before then is held and passed on when it does, and further
events of the same source meanwhile are held with it as one.

An event sets its IRQ_STATUS bit at the third or fourth rising pclk edge after
the clk_dsp edge of the event. A held event sets the bit at most four pclk
edges after the event before it did, and events held together set it once. A
write of 1 clears a bit, and an event in the same cycle wins. irq is a
register that holds the OR of the IRQ_STATUS bits masked by IRQ_ENABLE, so it
follows them one pclk edge later, at the fourth or fifth edge after the
event.

presetn clears IRQ_STATUS, and an event that reaches pclk while the pclk
domain is in reset is lost. The overflow flag and DONE also cross as levels
through two flops each, which presetn does not clear. In the first cycle
after the pclk domain leaves reset, a level that is 1 sets its bit again. A
clk_dsp reset raises no event: the pclk side takes no change of a request as
an event while STATUS.DSP_RESET is 1, and an event that has not set its bit
by then is lost.

Releases 1.0 to 3.0 set the bits on the rising edges of the two levels alone
and can lose events (release notes, section Known limitations).

Resets
======

Each reset passes a two-flop synchronizer in its own domain. The clk_dsp
domain enters reset at the second rising clk_dsp edge after rst_dsp_n falls
and leaves it at the second edge after rst_dsp_n rises. Its registers take
their reset values from the third edge on. ldpc_valid is masked by the
synchronized reset, so it is 0 from the second edge on and no word moves to
the decoder at the third. The same holds for presetn and the pclk domain. An
edge that samples a reset input while it changes may count either way.

Each clock runs at its rated period, at any phase to the other. Other periods
are not covered.

Each reset must be low for at least 20 ns with both clocks running, which is
4 pclk cycles and 18 clk_dsp cycles in mode func at 900 MHz, or 20 at
1.0 GHz. This is the specification's
minimum, and it leaves a margin over what the design needs. Every pipeline,
FIFO and handshake register that a reset clears takes its reset value at one
edge, so each reset needs one edge of its own clock and a synchronizer window.
The handshake sets the rest:

- rst_dsp_n needs about 11.2 ns at 900 MHz and 11.1 ns at 1.0 GHz (two pclk
  periods, one clk_dsp period and a synchronizer window). The pclk side can raise one last request until
  DSP_RESET reaches it, two pclk edges after rst_dsp_n falls, and raises none
  after that. The clk_dsp side ignores a request that it sees on leaving reset
  until the request falls. The reset must therefore last until that last
  request has passed clk_dsp's request synchronizer, or the stale request
  could be carried out after the reset.
- presetn needs about 5.1 ns (one pclk period and a synchronizer window), so
  that one pclk edge takes it. After the reset the pclk side raises no request
  until it sees the acknowledge low, so the handshake need not be idle when
  the pclk domain leaves reset.

No port accepts a transfer while the logic behind it is in reset.

STATUS.DSP_RESET is the OR of the synchronized !rst_dsp_n and the
synchronized reset state of the clk_dsp domain, both in pclk. It rises within
two pclk edges of rst_dsp_n falling and falls when both the input and the
domain have left reset. presetn does not clear these two synchronizers, so
DSP_RESET is valid in every cycle after the pclk domain leaves reset.

==========================  ==========================  ==========================
item                        presetn alone               rst_dsp_n alone
==========================  ==========================  ==========================
cleared                     shadows to their reset      valid bits, FIFO state,
                            values, IRQ_STATUS,         capture state,
                            IRQ_ENABLE, irq, the        integrators, clk_dsp copies
                            pclk side of the crossing   of the settings, wrap and
                                                        ring registers, accept 0,
                                                        the clk_dsp side of the
                                                        crossing and of the
                                                        event synchronizers
kept                        all clk_dsp state, so       shadows, IRQ_STATUS,
                            traffic flows until the     IRQ_ENABLE, the SRAM
                            resend discards input       contents
APB during the reset        pready 0, a transfer        clk_dsp accesses end with
                            waits                       pslverr, local accesses
                                                        as usual
ports                       no APB transfer completes   no input is taken and no
                                                        word is output
after the reset             resend with the default     resend with the programmed
                            shadows                     shadows
result                      the datapath takes the      the datapath takes the
                            defaults that APB reads     programmed settings again,
                            back, integrators reloaded  integrators loaded from
                            with the defaults           the shadows
==========================  ==========================  ==========================

A word in flight when rst_dsp_n acts is lost, and after the reset no word
leaves the pipeline or the FIFO until new input is accepted. The slave acts on
an access phase whenever psel and penable are 1, so a transfer held across
presetn is carried out after the reset ends.

Resend
------

A resend starts when DSP_RESET falls, and when the pclk domain leaves reset
with DSP_RESET 0. The pclk side then sends, as clk_dsp transfers in this
order:

#. DISCARD. accept falls, and the acknowledge rises 32 clk_dsp edges later,
   by which time the last accepted word has left the pipeline and the
   adaptation loop.
#. FREEZE, STEP and REL_SHIFT from their shadows.
#. COEF_LOAD[0] to COEF_LOAD[8], C_LOAD and AMP_LOAD, as integrator loads.
#. COMMIT. accept rises and clk_dsp takes input again.

That is 16 transfers at NTAPS 9. DISCARD and COMMIT are writes of 0 and 1 to
an internal word at offset 0x028, which only the resend writes. To APB that
offset is unmapped. At the rated clocks a resend lasts at most 149 pclk cycles
(specification, section Handshake timing).

STATUS.RESEND is 1 from the event that starts the resend until COMMIT is
acknowledged. Because accept resets to 0, input after a clk_dsp reset is
discarded until COMMIT as well. A resend cut by a clk_dsp reset is abandoned
and starts again when DSP_RESET falls. A resend cut by presetn starts again
when the pclk domain leaves reset. Whatever the order and overlap of the two
resets, a resend follows the end of the later one. RESEND is already 1 in the
first pclk cycle in which DSP_RESET is 0 after a clk_dsp reset, and in the
first cycle after the pclk domain leaves reset, so no APB access can overtake
the resend.

An access in the first cycle after a reset ends behaves as follows. After
presetn, a pclk-local access ends as section Access classes gives, and a
clk_dsp access waits for the resend, or ends with pslverr while DSP_RESET is
1. After rst_dsp_n, a clk_dsp
access ends with pslverr until DSP_RESET falls and then waits for the
resend.

Collisions
==========

Where two requests meet on one address or resource, the outcome is as
follows.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - clk_dsp access while DSP_RESET is 1
     - pready and pslverr 1 in the first access cycle, and nothing changes
   * - acknowledge seen in the pclk cycle in which DSP_RESET is first 1
     - pslverr 1, and the shadow keeps its old value even if clk_dsp applied the write before its reset
   * - clk_dsp access during a resend
     - waits until RESEND falls, then runs as usual and ends with pready 1 in the cycle that starts at the ninth pclk edge after RESEND falls at the latest, the tenth for CAPTURE
   * - presetn during a clk_dsp access
     - the request is dropped. A request that the clk_dsp side has already taken is carried out and one that it has not seen is lost, and which of the two happens depends on the clocks' phase. The resend then restores every setting.
   * - readback while a capture runs
     - waits until the capture ends, then returns the new contents
   * - arm while a capture runs
     - ignored when RUNNING is 1 in the cycle the arm is applied, and the write itself ends as usual
   * - ARM and CLEAR in one write
     - both act in the same cycle
   * - CLEAR in the cycle of a drop
     - the drop is counted after the clear, so FIFO_DROPS reads 1, OVERFLOW is 1, FIFO_PEAK reads 256 and the drop raises the event OVERFLOW
   * - CLEAR in a cycle in which a word is stored in the FIFO or read out of it
     - FIFO_PEAK takes the level after that edge, so a stored word counts in it and a read word does not. A word that bypasses the FIFO, or is read while another is written into its slot, does not change the level, so FIFO_PEAK takes the level held before that edge.
   * - drop with FIFO_DROPS at 0xFFFF
     - the counter stays at 0xFFFF
   * - load in the cycle of an integrator update
     - the load wins and the update of that cycle is lost
   * - load while adaptation runs
     - the integrator takes the value in the cycle of the load, and later updates, including those of words already in the pipeline, add to it
   * - FREEZE or STEP written while updates run
     - which update first sees the new value is free
   * - write of 1 to an IRQ_STATUS bit in the cycle in which a new event sets it
     - the new event wins and the bit stays 1
   * - snapshot read while the value changes
     - the value of the cycle in which clk_dsp saw the request, and which cycle that is is free

Settings during traffic
=======================

A setting written while words flow takes effect in a clk_dsp cycle that
depends on the phase of the two clocks, and can therefore meet word t or word
t+1. Results are bit-exact only for settings written while the input is idle
and the pipeline empty, which means at least 32 clk_dsp cycles since the last
valid word, with the input kept idle until the write has ended. The testbench
keeps to this rule. COMMAND and the reads are not settings and may be used at
any time.

Interface between the datapath and dfe_cfg_dsp
==============================================

dfe_control holds both reset synchronizers, the pclk register file, the
crossing, the resend sequencer and the interrupt, and it drives dsp_rst_n, the
clk_dsp domain's synchronous reset (active low), to every clk_dsp register of
the top and to every tile's rst_n. Its clk_dsp side dfe_cfg_dsp exchanges the
following signals with the top's datapath. Integrator k is a tap for k <
NTAPS, c for k = NTAPS and A for k = NTAPS+1.

=============  ====  =============  ==========================================
signal         dir   width          meaning
=============  ====  =============  ==========================================
accept         out   1              stage 1 takes adc_valid only when 1
freeze         out   NTAPS+2        integrator k frozen
step_ffe       out   3
step_c         out   3
step_amp       out   3
rel_shift      out   3
load_strobe    out   NTAPS+2        one-cycle pulse, integrator k loads
                                    load_value
load_value     out   20
cap_arm        out   1              one-cycle pulse
fifo_clear     out   1              one-cycle pulse
integrators    in    20*(NTAPS+2)   integrator k at [20k+19:20k]
fifo_level     in    9
fifo_overflow  in    1              sticky flag
fifo_drops     in    16
fifo_peak      in    9              largest level since the last reset or
                                    clear
cap_running    in    1
cap_done       in    1
cap_rd_req     out   1              one-cycle pulse, read macro cap_rd_macro at
                                    row cap_rd_row
cap_rd_row     out   8
cap_rd_macro   out   3
cap_rd_done    in    1              one-cycle pulse with cap_rd_data
cap_rd_data    in    64             64 bits of that macro's row
=============  ====  =============  ==========================================

Directions are seen from dfe_cfg_dsp. accept, freeze, the steps and rel_shift
reset to the reset values of FREEZE, STEP and REL_SHIFT, and accept resets to 0.
