===========================
Allemande-DFE specification
===========================

Design
======

Allemande-DFE is the receive equalizer of the 50G-PON ONU. In every valid
clk_dsp cycle it takes a word of 56 baud-spaced ADC samples, filters each
sample with an FFE of NTAPS taps and resolves 56 decisions of a one-tap
speculative DFE against the 1+aD partial-response target. Each decision
leaves with a 3-bit reliability for the LDPC decoder. Sign-sign LMS adapts the
FFE taps, the DFE tap c and the amplitude reference A. The block is a hard
macro on ASAP7, timed for 900 MHz at the SS corner (0.63 V, 100 C).

The design has two levels. The tile is hardened once and placed eight times.
Tile k holds lanes 7k to 7k+6 of the word. The top holds the nine SRAMs and
every function that spans tiles.

=====  ========  ======================  ==========================  ======================
level  module    instances               planned cells               synthesized cells
=====  ========  ======================  ==========================  ======================
tile   dfe_tile  8 (u_tile0 to u_tile7)  10,000 each                 10,041 each (run R01)
top    dfe_top   1                       14,000 own, 94,000 in all   recorded in runs/
=====  ========  ======================  ==========================  ======================

The tile has one parameter, NTAPS, which the design allows from 5 to 9 and
which is 9. It is set by the tile's default alone and never overridden at an
instance, and dfe_top holds the same value in a local parameter that it passes
to its own units. Trial synthesis of the tile (run R01) gave 6,538, 7,405, 8,350, 9,258
and 10,041 cells for NTAPS 5 to 9. The first estimate was 28,000 cells a tile
(238,000 in all). Every value falls far short of it and 9 comes nearest, so 9 was chosen and the
planned size became 10,000 cells a tile, 94,000 in all with the top. The
sign-off limits hold the tile to twice that. No logic was added to approach
the first estimate. Every width that depends on NTAPS follows it.

=================================  ===========================  ==========
quantity                           rule                         NTAPS 9
=================================  ===========================  ==========
nbr_in, nbr_out                    6*(NTAPS-1) bits             48 bits
coef_ffe                           8*NTAPS bits                 72 bits
corr_ffe                           4*NTAPS bits                 36 bits
full-precision sum                 16 bits up to NTAPS 7,       17 bits
                                   17 bits for 8 and 9
integrators of 20 bits             NTAPS+2 (taps, c, A)         11
=================================  ===========================  ==========

At NTAPS 9 a tile needs eight older samples, one more than the tile before it
holds. Neighbour sample 0 therefore passes straight through each tile to the
next, a combinational path from nbr_in to nbr_out with its own port budget
(section Tile port budgets).

RTL modules
-----------

Every module name starts with dfe\_, and each module has its own file
``rtl/<module>.sv``. Clock gates, synchronizers and SRAMs are instantiated
only through their wrappers.

================  =============================================================
module            contents
================  =============================================================
dfe_top           the eight tiles, u_control and the top's datapath
dfe_tile          seven lanes of FFE, speculation, slicers and correlators
dfe_tile_lane     one lane's products, sum, rounding and comparisons (stages 5
                  to 7)
dfe_input         the input register (stage 1) and its accept qualifier
dfe_feed          the feeder register of one column (stage 2), for tile c
                  below and tile 7-c above
dfe_ring          the wrap and ring registers
dfe_collect       the decision collection (stage 11)
dfe_reduce        the two reduction stages (stages 12 and 13)
dfe_integrator    one integrator (stage 14)
dfe_broadcast     the broadcast register (stage 15)
dfe_fifo          the output FIFO around its four macros
dfe_slot_queue    the slot queue of the FIFO
dfe_free_map      the free map of the FIFO with its lowest-free tree
dfe_output_queue  the output register and the two skid registers behind it
dfe_capture       capture control, row register, five macros and readback
dfe_control       both reset synchronizers, the synchronizers of the crossing
                  and of the interrupt levels, the interrupt event
                  synchronizers (release 4.0), dfe_apb and dfe_cfg_dsp (every
                  pclk register of the block)
dfe_apb           the pclk register file, the interrupt, dfe_cdc_request and
                  dfe_resend
dfe_cdc_request   the pclk side of the request and acknowledge handshake
dfe_resend        the resend sequencer
dfe_cfg_dsp       the clk_dsp side of the crossing (settings copies, accept,
                  load and command strobes, snapshots, capture reads)
dfe_clock_gate    ports clk, enable, test_enable, gated_clk around
                  ICGx1_ASAP7_75t_L
dfe_sync          two flops with parameters WIDTH and RESET_VALUE, ports clk,
                  rst_n (synchronous clear), d, q
dfe_event_sync    release 4.0: one interrupt event source's toggled request,
                  its acknowledge and their synchronizers, ports source_clk,
                  source_rst_n, source_event, target_clk, target_hold,
                  target_event
dfe_sram_256x64   one fakeram_256x64 macro, with ce_in held low in shift mode
================  =============================================================

Datapath registers have no reset. Valid bits, loop state and control reset
synchronously.

Pipeline
========

Every data word carries a valid bit and every stage advances in every cycle.
A stage's register bank is behind a clock gate enabled by the valid of the
stage before it, so data registers load only on a valid word. Valid bits are
plain registers with a reset. Loop state (the FFE history across words, the
speculation carry and the integrators) changes only on a valid word and holds
through gaps, so latency is a fixed number of cycles.

Cycle t is the clock period that starts with rising edge t. A word present on
adc_data with adc_valid 1 in cycle 0 is captured by the input register at
edge E1, which ends cycle 0, and stage s captures it at edge Es.

====  =========  ==============================================================
edge  level      register
====  =========  ==============================================================
E1    top        input register beside the ADC pins (valid = adc_valid and
                 accept)
E2    top        feeder register for each tile column, serving tile c and
                 tile 7-c (smp_data, smp_valid)
E3    tile       own seven samples, which also drive nbr_out samples 1 to 7
E4    tile, top  FFE window (own samples and nbr_in). The wrap register loads
                 tile 7's nbr_out.
E5    tile       products, reading the taps
E6    tile       full-precision sum, bits 5 and up
E7    tile       y and the comparisons with c and -c, reading c (cap_data,
                 cap_valid)
E8    tile       decisions and carry-out for carry-in 0 and for carry-in 1
E9    tile, top  both decision sets and the registered carry_in. The ring
                 register loads tile 7's carry_out.
E10   tile       decisions resolved by the registered carry_in, error sign,
                 reliability (dec_data, dec_valid), reading c and A
E11   tile, top  correlator sums without their constant bit 0 (corr_*,
                 corr_valid). The top collects the 224 decision bits.
E12   top        output register (ldpc_data, ldpc_valid), from the collection
                 or the FIFO. First reduction stage (tiles 0 to 3 and 4 to 7).
E13   top        second reduction stage, half the total
E14   top        integrators
E15   top        broadcast register
E16   tile       the tile's coefficient register
====  =========  ==============================================================

The broadcast register and the tile's coefficient register load in every
cycle, without a clock gate and without a reset. They follow the integrators
one and two cycles later, so they hold the reset coefficients two cycles after
the integrators reset, well within the minimum reset length. All eight tiles
load a new coefficient in the same cycle because the broadcast has the same
register depth to every tile.

Coefficient timing
------------------

A register that captures at edge E reads the value that the tile's
coefficient register holds between edges E-1 and E. An error sign captured
at E10 of word w changes the tile's coefficient register at E16 of w, and
every register that captures at E17 of w or later uses the new value. For
words without gaps, word w+k has its stage s at edge Es+k of w, which gives
the first word that sees an update.

==========================  =================  ================================
stage                       coefficients read  first word to use an update of
                                               word w
==========================  =================  ================================
5 (products)                taps               w+12
7 (comparisons)             c                  w+10
10 (error and reliability)  c, A               w+7
==========================  =================  ================================

Note that one word can meet an old c at stage 7 and a new c at stage 10. The
reference model follows this rule cycle by cycle.

Adaptation loop
---------------

The loop runs from the error sign at E10 through the tile's correlator sums
(E11), the two reduction stages (E12, E13), the integrator (E14) and the
broadcast register (E15) to the tile's coefficient register (E16). That is 6
cycles against the specification's limit of 10. The testbench's workload run
reports it as the figure adapt_latency_cycles.

Latency
-------

A word on adc_data in cycle 0 is on ldpc_data, with ldpc_valid 1, in cycle
12 when the FIFO is empty. The decision in output lane i of word t is
d[56t+i], taken on y[56t+i]. Its main-cursor tap D multiplies sample 56t+i-D,
where D is the index of the tap with the largest magnitude (the lowest index
on a tie). The symbol in input lane s of word t is therefore decided in lane
s+D of word t when s+D < 56, and otherwise in lane s+D-56 of the next valid
word.

The latency of a symbol is the cycle in which its decision is first on
ldpc_data with ldpc_valid 1, minus the cycle in which its sample was on
adc_data with adc_valid 1. It is 12 cycles for a decision in the same word
and 13 for one in the next word, measured with no gap between the two words,
the FIFO empty and ldpc_ready 1. The specification's limit is 17, so
placement may add at most four feeder or collection stages. The testbench's
workload run measures latency per lane and reports the worst lane as
latency_cycles.

Arithmetic
==========

The arithmetic below is bit-exact, and the reference model computes exactly
this.

Formats
-------

=============================  ================================================
quantity                       format
=============================  ================================================
sample x                       6-bit two's complement, [-32, 31]
tap coef_j                     8-bit two's complement with 6 fractional bits
                               (64 is 1.0), [-128, 127]
c, A                           8-bit two's complement, [-128, 127], integers in
                               the units of y
product p_j = coef_j * x[n-j]  14-bit two's complement
sum s                          exact, 17 bits at NTAPS 9
equalized sample y             8-bit two's complement, [-128, 127]
error e                        10-bit two's complement, exact
reliability r                  3-bit unsigned
correlator sums                4-bit two's complement, odd, [-7, 7]
integrators                    20-bit two's complement
=============================  ================================================

FFE window and neighbours
-------------------------

Lane i of a word holds symbol n = 56t+i, and the FFE forms
``y[n] = sum over j = 0..NTAPS-1 of coef_j * x[n-j]``, so a lane needs only
older samples. The window of a tile has NTAPS+6 samples w[0] to w[NTAPS+5].
For q < NTAPS-1, w[q] is nbr_in sample q (sample m of nbr_in and nbr_out is
at bits [6m+5:6m], m = 0 the oldest). w[NTAPS-1+i] is own lane i. Lane i uses
``x[n-j] = w[NTAPS-1+i-j]``.

nbr_out sample m, for m = 0 to NTAPS-2, is w[7+m] taken from the stage-3
values. At NTAPS 9, samples 1 to 7 are the own samples of the stage-3 register
and sample 0 is nbr_in sample 7, passed through the tile without a register.
Tile k > 0 takes nbr_in from tile k-1's nbr_out. Tile 0 takes it from the wrap
register, which holds tile 7's nbr_out of the previous valid word and resets
to 0.

Sum, rounding and saturation
----------------------------

A product lies in [-4064, 4096]. The sum of NTAPS products lies in
[-4064*NTAPS, 4096*NTAPS], which fits 16 bits up to NTAPS 7 (28,672 at most)
and needs 17 bits for 8 (32,768) and 9 (36,864). y is the sum rounded half up
at bit 6 and saturated:

``y = clamp(floor((s + 32) / 64), -128, 127)``

Bits 4:0 of s cannot change y, so the stage-6 register holds only s[16:5],
and y is formed as ``clamp(floor((s[16:5] + 1) / 2), -128, 127)``, which
gives the same value.

=====  ========================================================================
s      y
=====  ========================================================================
31     0
32     1
-32    0
-33    -1
8159   127
8160   127 (saturated from 128)
-8224  -128
-8225  -128 (saturated from -129)
=====  ========================================================================

Decisions and speculation
-------------------------

A decision d is +1 or -1, and bit value 1 means +1. Each lane forms two
candidates:

- ``cand_p[n] = (y[n] >= c)``, the decision if d[n-1] is +1
- ``cand_m[n] = (y[n] >= -c)``, the decision if d[n-1] is -1

-c is formed in 9 bits, so c = -128 gives 128. A tie goes to +1. Stage 8
chains each tile's seven lanes once for carry-in b = 0 and once for b = 1:

- ``d_b[0] = b ? cand_p[0] : cand_m[0]``
- ``d_b[i] = d_b[i-1] ? cand_p[i] : cand_m[i]`` for i = 1 to 6

carry_out is ``carry_in ? d_1[6] : d_0[6]``, a combinational select of two
stage-8 registers that repeat lane 6 of the two sets, so each tile adds one
2:1 select and its wires to the ring. carry_in drives only that select and a
register of stage 9. The stage-9 register holds d_0, d_1 and carry_in, and
stage 10 resolves ``d = carry ? d_1 : d_0`` from it, with carry the
registered carry_in. The decisions on the tile's ports are the same in every
cycle as if stage 9 had resolved them.

Tile k > 0 takes carry_in from tile k-1's carry_out. Tile 0 takes it from the
ring register, which holds the decision of lane 55 of the previous valid word
and resets to 0 (a decision of -1).

Error, reliability and correlators
----------------------------------

Stage 10 and stage 11 compute, for each lane n of a tile:

- ``d1[n] = d[n-1]``, which for lane 0 is the carry_in registered at E9
- ``e[n] = y[n] - A*d[n] - c*d1[n]``, and ``se[n] = +1`` if e[n] >= 0,
  else -1
- ``r[n] = min(7, |y[n] - c*d1[n]| >> rel_shift)``, a logical shift of the
  magnitude
- ``sx[n] = +1`` if x[n] >= 0, else -1
- ``corr_ffe_j = sum over the 7 lanes of (-se[n] * sx[n-j])``
- ``corr_c = sum of (se[n] * d1[n])`` and ``corr_amp = sum of (se[n] * d[n])``

x, y, d and d1 belong to the same word and are delayed with it. Each sum v
lies in [-7, 7] and, being a sum of seven terms of +1 or -1, is odd. Its bit 0
is therefore always 1 and is not registered. The stage-11 register holds
(v - 1) / 2, which drives bits 3:1 of the port, and bit 0 is tied to 1.

Reduction and integrators
-------------------------

The top adds the eight tiles' sums for each coefficient k, tiles 0 to 3 and 4
to 7 separately at E12 and the total, in [-56, 56], at E13. Only bits 3:1 of
each tile's sum v enter the adders, as (v - 1) / 2, and the eight constant
ones are added back as a constant. The E12 registers hold the sums of
(v - 1) / 2 over four tiles, and the E13 register holds half the total, which
is even. Integrator k
(k = 0 to NTAPS-1 for the taps, NTAPS for c, NTAPS+1 for A) updates at E14
on a valid total when it is not frozen:

``acc = sat20(acc + (total << step))``

step is step_ffe for the taps, step_c for c and step_amp for A, each 0 to 7.
sat20 clamps to [-524288, 524287]. A load writes ``acc = value[19:0]`` in the
cycle it is applied, also when the integrator is frozen, and wins over an
update in the same cycle. The coefficient is acc[19:12].

==================  ===========  ==============================================
integrator          reset value  coefficient
==================  ===========  ==============================================
tap 1               0x40000      64 (1.0)
A                   0x10000      16
every other tap, c  0            0
==================  ===========  ==============================================

Adaptation scale
----------------

Adapting the taps, c and A together has no fixed scale. Scaling every tap, c
and A by the same factor leaves every error sign unchanged, so sign-sign LMS
drifts along that direction and the equalizer shrinks towards zero. A is
therefore frozen by default (FREEZE resets to 0x0002_0000). Software keeps A,
or else the main-cursor tap, frozen while the other coefficients adapt.

Output FIFO
===========

The fakeram_256x64 macro has one port, and a FIFO written and read in one
cycle would need 448 bits of access a cycle against the 256 of four macros.
The FIFO therefore keeps each word in one slot (one address across the four
macros, 224 of 256 bits used) and uses the macro's read-before-write, in which
a write returns the old word of the same address. Each cycle makes at most
one macro access.

State
-----

==========  ===================================================================
state       contents
==========  ===================================================================
slot queue  256 entries of 8 bits in registers, with head, tail and count (0 to
            256)
free map    256 bits, with a priority encoder for the lowest free slot
inflight    1 while a read is in flight. Its data lands in OQ at the next edge.
OQ          3 word registers whose head is the output register (ldpc_data,
            ldpc_valid 1 when oq_count > 0), with oq_count
==========  ===================================================================

Reset clears count, head, tail, the free map, inflight, oq_count,
ldpc_valid, the overflow flag, the drop counter and the peak level. It does
not clear the SRAM.

Cycle rules
-----------

Each cycle, new is the collection valid (the E11 register), and every term
is computed from registered state:

- ``pop = ldpc_valid & ldpc_ready``, so the head leaves at this edge and the
  entries shift down
- ``room = (oq_count + inflight + 1 <= 3)``, which ignores this cycle's pop
- ``can_read = (count > 0) & room``
- ``bypass = new & (count == 0) & !inflight & room``

The first case that applies, from the top, decides the edge.

====  ========================  ===============================================
case  condition                 action
====  ========================  ===============================================
1     bypass                    the new word enters OQ behind the words already
                                there
2     new & can_read            read the head slot and write the new word into
                                it. The old word comes out of rd_out. The slot
                                is appended at the tail, head+1, count
                                unchanged, inflight 1.
3     !new & can_read           read the head slot and free it, head+1,
                                count-1, inflight 1
4     new & !can_read &         write the lowest free slot, append it at the
      !bypass & count < 256     tail, mark it used, count+1
5     new & !can_read &         drop the word, set the sticky overflow flag,
      !bypass & count == 256    add 1 to the 16-bit saturating drop counter
====  ========================  ===============================================

Words land in OQ in order. Read data arriving at an edge goes behind the
words that stay in OQ after the pop. A landing read and a bypassed word never
meet because bypass needs inflight 0. The FIFO level is count. The FIFO
drains in input gaps and holds its level while words flow in and out.

Clear and peak level
--------------------

A clear (COMMAND.CLEAR) acts at the edge that ends the cycle of its strobe.
It clears the overflow flag and the drop counter, and a drop at the same edge
is counted after the clear.

The peak level (FIFO_PEAK) after an edge is the largest count held after any
edge since the last edge at which the clk_dsp domain was reset or a clear
acted, that edge included. It is 0 after a reset. At the edge of a clear it
takes the count after that edge, not 0, and at every later edge the larger of
its old value and the new count. A word stored at the edge of a clear (case
4) is therefore counted in the peak, a slot read and freed at that edge (case
3) is not, and a drop (case 5) leaves the peak at 256. Cases 1 and 2 and a pop
from OQ leave count as it was.

Capture buffer
==============

An arm from the COMMAND register starts a capture. From the cycle after the
arm is applied, row r (r = 0 to 255) is taken in 256 consecutive clk_dsp
cycles, whatever the valid bits. All fields of a row are sampled in the same
cycle.

=========  ====================================================================
row bits   contents
=========  ====================================================================
[279:0]    cap_data of the eight tiles, tile k at [35k+34:35k], so lane i's
           y[7:3] is at [5i+4:5i]
[280]      cap_valid
[281]      ldpc_valid
[282]      ldpc_ready
[283]      overflow flag
[292:284]  FIFO level
[319:293]  0
=========  ====================================================================

Macro m (m = 0 to 4) holds row bits [64m+63:64m]. Every row passes a row
register and is written into the macros in the cycle after it is sampled. The capture stops once row 255 is written.
In a cycle with cap_valid 0, cap_data holds the samples of the last valid
word, and before the first valid word after a reset it is undefined. The
status bits and the readback are described with the registers.

Memories
========

=========  ================  =====================  ===========================
group      macros            organization           use
=========  ================  =====================  ===========================
u_fifo     4 fakeram_256x64  256 slots of 224 bits  output FIFO
u_capture  5 fakeram_256x64  256 rows of 320 bits   capture buffer
=========  ================  =====================  ===========================

Both groups are written and read in clk_dsp. A macro's ce_in is low in shift
mode and in every cycle without an access. The kit's simulation model of the
macro ORs each write into the old word, so RTL and netlists are simulated with
the project's own model tb/fakeram_256x64.sv. It writes plainly, drives the
old word on rd_out in a write cycle and the stored word in a read cycle, and
drives X on rd_out after a cycle with ce_in low. The macro has only a typical
timing view, so it carries a 10% derate, and every figure that rests on it is
an estimate.

Clocking and resets
===================

=======  ========  =====  =====================================================
clock    func      shift  notes
=======  ========  =====  =====================================================
clk_dsp  1.111 ns  10 ns  datapath, FIFO, capture, clk_dsp side of the crossing
pclk     5 ns      10 ns  APB, asynchronous to clk_dsp
=======  ========  =====  =====================================================

Mode func has scan_en at 0, and mode shift has scan_en at 1 with both clocks
at 100 MHz. Each clock has 27 ps of setup and 8 ps of hold uncertainty.

=======================  ======================================================
timing limit             value
=======================  ======================================================
setup and hold           SS with 5% OCV, and hold at FF too
skew within clk_dsp      100 ps across all tiles and the top, measured flat
ADC input delay (adc_*)  445 ps
LDPC delays (ldpc_*)     500 ps in and out
APB ports and irq        2.5 ns in and out
every port in shift      5 ns in and out
port environment         driven by BUFx4_ASAP7_75t_L, 10 fF load
=======================  ======================================================

Clock gates
-----------

Every stage register bank is behind a dfe_clock_gate enabled by the previous
stage's valid. A gate in front of registers that reset or load (wrap and ring
registers, integrators, FIFO bookkeeping, settings copies, capture control)
also opens on reset and on its load strobe, so that a reset and an APB load
reach them while the input is idle. test_enable of every gate is scan_en.

Synchronizers and resets
------------------------

rst_dsp_n and presetn are asynchronous inputs, active low. Each passes a
dfe_sync (rst_n tied 1) in its own domain, and every register of the domain
resets synchronously from that synchronizer's output. The clk_dsp reset
dsp_rst_n drives every clk_dsp register of the top and the rst_n of every
tile. Both clocks must run for a reset to act. What each reset does and its
minimum length are given in the interface description.

Every synchronizer of a crossing is a dfe_sync with rst_n tied 1, so neither
reset clears it and each side always sees the other's true level. The
interrupt events of release 4.0 cross as given in section Interrupt events.

====================  =========  ========  ===================================
crossing              from       to        method
====================  =========  ========  ===================================
settings, COMMAND,    pclk       clk_dsp   four-phase request and acknowledge,
snapshot and capture                       two flops each way, data held in
requests                                   registers while the request is high
!rst_dsp_n            raw input  pclk      two flops, ORed into
                                           STATUS.DSP_RESET
clk_dsp reset state   clk_dsp    pclk      two flops, ORed into
                                           STATUS.DSP_RESET
overflow flag,        clk_dsp    pclk      two flops each as levels. Release
capture DONE                               4.0 reads them only in the first
                                           pclk cycle after a pclk reset.
                                           Releases 1.0 to 3.0 detect their
                                           rising edges in pclk against an
                                           edge history that presetn clears.
OVERFLOW and          clk_dsp    pclk      release 4.0: a dfe_event_sync each,
CAPTURE_DONE events                        a request toggled once per event
                                           and its acknowledge, two flops each
                                           way, every change of the request
                                           taken as an event in pclk
====================  =========  ========  ===================================

Handshake timing
----------------

The wait states of a clk_dsp access and the length of a resend follow from
the handshake at the rated clocks, with clk_dsp at 1.111 ns or 1.0 ns and
pclk at 5 ns. A synchronizer takes a change at the first edge after it, or at
the second when the first comes within its setup window, and passes it on one
edge later. Edges below are counted from the pclk edge A0 at which the pclk
side starts a transfer (dfe_cdc_request leaves IDLE).

- The request rises at A1. clk_dsp sees it at its second or third edge after
  A1, takes it at the next, and raises the acknowledge two edges later, at the
  fifth or sixth clk_dsp edge after A1, by A1 + 6.7 ns.
- pclk therefore takes the acknowledge by A3, sees it from A4 on and lowers
  the request at A5. A clk_dsp access ends with pready 1 in the cycle after A5.
- clk_dsp lowers the acknowledge at its third or fourth edge after A5, by
  A5 + 4.4 ns. pclk takes it at A6, sees it at A7, and the link is idle from
  A8, so the next transfer starts at A9.
- A read of CAPTURE holds the acknowledge back by five clk_dsp cycles for the
  macro read, so its request falls at A6 and its link is idle from A9. A
  DISCARD holds it back by 31 cycles, to A1 + 41.1 ns, so its request falls at
  A12 and the next transfer starts at A16.

An APB access whose setup phase is sampled at edge S starts its transfer at
S when the link is idle, and its first access cycle ends at S + 1, so it
ends in its sixth access cycle, or its seventh for CAPTURE. When the access
before it has just ended, the link is idle at most two edges after the new
setup phase is sampled, which makes eight access cycles, or nine for CAPTURE.
After a resend, whose COMMIT lowers its request at the edge R at which
RESEND falls, the link is idle from R + 3, so an access waiting for the
resend, or sampled at R + 1, starts its transfer at R + 4 and ends with
pready 1 in the cycle that starts at R + 9, or R + 10 for CAPTURE. An access
sampled at R + 1 thus takes nine access cycles, or ten for CAPTURE.

A resend starts its first transfer at the first edge after RESEND rises, or
one edge later after a pclk reset, whose link must first see the
acknowledge low. DISCARD then takes 16 cycles, each of the 14 settings and
loads 9, and COMMIT 5 until RESEND falls, at most 149 pclk cycles at NTAPS 9.

Scan
====

Scan is full, with muxed-D scan flops and one set of chains for each clock
domain. Clock gates are transparent in shift through test_enable. The tile
has 8 chains. The top has 12.

=========  =======  ===========================================================
top chain  domain   path
=========  =======  ===========================================================
0 to 7     clk_dsp  scan_in[k], chain k of u_tile0, then chain k of u_tile1 and
                    so on to u_tile7, then scan_out[k]
8 to 10    clk_dsp  the top's clk_dsp flops
11         pclk     the top's pclk flops
=========  =======  ===========================================================

In RTL the tile's scan_out is tied 0, and the top's scan_out[7:0] come from
u_tile7 while scan_out[11:8] are tied 0. The chains are stitched in layout.

Floorplan
=========

Tile
----

The tile is square at 58% utilization. Its outline is derived from the
synthesized area with the scan flops in place of the plain ones, which the
floorplan computes from the netlist.

============================  ==============================  ================
item                          derivation                      figure
============================  ==============================  ================
cell area at NTAPS 9          synthesis (run R01)             1,487.8 um2
scan flops                    1,570 scan flops in place of    114.5 um2 more
                              plain ones
core side at 58%              sqrt(1,602.3 / 0.58)            52.56 um
core                          973 sites of 0.054 um by 195    52.54 x 52.65 um
                              rows of 0.27 um                 (2,766.3 um2)
utilization of the core       1,602.3 / 2,766.3               57.9%
die                           core and a 1.08 um margin on    54.70 x 54.81 um
                              every side
============================  ==============================  ================

The ring pins face each other on the west edge (carry_in, nbr_in) and the east
edge (carry_out, nbr_out) at the same heights, so they align across the
channels. In the mirrored north row the two edges swap and the heights stay.
Feed, adaptation, decisions, clock, reset and scan leave by the south edge, and
the capture samples by the north edge. Pins are spread evenly between the core
margins, on M4 on the west and east edges and on M5 on the south and north
edges.

=====  ==============================================  =======================
edge   pins at NTAPS 9                                 spacing
=====  ==============================================  =======================
west   49, nbr_in with carry_in in the middle          about 1.07 um
east   49, nbr_out with carry_out in the middle        about 1.07 um
south  144 inputs west of the middle (smp_*, coef_*,   about 0.18 um west and
       rel_shift, rst_n, scan_en, scan_in), clk_dsp    0.31 um east
       at the middle, 82 outputs east of it (corr_*,
       dec_*, scan_out)
north  36, cap_data and cap_valid                      about 1.46 um
=====  ==============================================  =======================

The tile routes its signals on M2 to M6 and its clock on M4 to M6, and has its
power pins on the M6 straps of its grid.

Top
---

The top is about 2:1. The tiles stand in two rows of four. The south row
holds tiles 0 to 3 from west to east, unrotated. The north row holds tiles 4
to 7 from east to west, mirrored about the vertical axis, so tile 4 sits above
tile 3 and tile 7 above tile 0. The ring runs west to east along the south
row, turns up the east margin, runs back along the north row and returns down
the west margin to the ring register beside tile 0's carry_in. The neighbour
samples follow the same path.

.. image:: images/dfe_top.png
   :width: 100%

Strips deep enough for the 16.72 x 42 um macros north and south of the array
would make the outline far squarer than 2:1, so the macros stand at the ends
of the array. The outline follows from the tile and macro sizes, the channels,
the margins and the strips.

===============  =================================================  ==========
item             derivation                                         figure
===============  =================================================  ==========
array width      4 x 54.702 + 3 x 5.994                             236.79 um
array height     2 x 54.81 + 9.99                                   119.61 um
west end         1.08 edge, 16.72 outer capture column, 4.32 gap,   49.68 um
                 16.72 inner column, 10.80 margin, 49.64 rounded
                 up to the site grid
east end         10.80 margin, 16.72 inner FIFO column, 4.32 gap,   49.64 um
                 16.72 outer column, 1.08 edge
width            49.68 + 236.79 + 49.64 = 336.11, rounded up to a   336.528 um
                 multiple of 0.432 um
height           19.98 south strip + 119.61 + 19.98 north strip     159.57 um
ratio            336.528 / 159.57                                   2.11
===============  =================================================  ==========

The channels are about 6.0 um (5.994 um, 111 sites) between tile columns and
about 10.0 um (9.990 um, 37 rows) between the rows, within the specification's
limit of 10 um. The strips are 74 rows deep. The width is rounded to the pin pitch so
that the LDPC pins, which are measured from the east corner, stay on their M5
tracks, which leaves 1.50 um east of the outer FIFO column.

The four FIFO macros stand in two columns of two at the east end, from the
bottom of the south row, with their pins facing west towards the array and the
LDPC pins. The five capture macros stand in two columns at the west end,
mirrored so that their pins face east. The inner column holds three macros
from the bottom of the south row, and the outer column two beside the upper
two of them. A column of three macros is taller than the array, so the capture
columns reach into the north strip. A macro has its pins on one long edge
(M4), and each column keeps the 4.32 um gap beside it for the hold cells at
those pins.

The 10.80 um margin between the array and the macros at each end carries the
ring's turn and the neighbour samples. The ring register is held in a region
10.8 um wide and 5.4 um high west of tile 0, centred on the height of
carry_in, so that tile 7's carry_out drives the long return wire and the
register drives only a short one. The rest of the top's logic, the wrap
register included, is placed by timing-driven placement in the strips and the
end margins. Global placement may fill at most a third of each channel, which
keeps the channels' tracks for the ring, the north row's buses and the hold
cells at the tile pins.

The ADC bus with adc_valid (337 pins) and the LDPC bus with ldpc_valid and
ldpc_ready (226 pins) stand on the south edge in the pin order of the AFE and
the decoder, each with its valid (and ready) in the middle of its bus. The ADC
pins run from 5.004 um to 150.156 um from the west corner, and the LDPC pins
from 4.980 um to 102.180 um from the east corner. The pitch is 0.432 um, nine
M5 tracks. The order is kept in flow/dfe_top/south_pins.txt, made by
flow/dfe_top/south_pins.tcl, and stays fixed. clk_dsp enters at the middle of
the north edge above the array's centre, with pclk, presetn, the APB ports
and irq west of it and rst_dsp_n and the scan ports east of it, all above the
array.

The north row's south-edge buses cross the south row on M7, about 230 signals
a column against about 850 M7 tracks over a tile (54.7 um at a pitch of
0.064 um), less the M7 power straps. The south row's capture buses leave into
the channel between the rows and the north row's into the north strip, and
both run west to the capture macros. M8 and M9 carry the top's power grid over
the whole die, with the supply pins on M9, and M7 straps bring it down to the
rails and to the tiles' M6 pins. The top's signals route on M2 to M7.

Ring budget
-----------

The ring path leaves the ring register, or a tile's stage-8 register, passes
one 2:1 select in each tile and returns to the ring register within one cycle.
Its budget is split between the levels, and each level's constraints hold it
to its share. Figures are late delays at SS with the 5% derate, as the timer
reports them.

==============================================  ========  =========================
item                                            budget    held by
==============================================  ========  =========================
ring register, clock to output                  77 ps     the register's cell
the register's output inverter and the wire     25 ps     the top's bound to tile
to tile 0                                                 0's carry_in
each tile, carry_in to carry_out                88 ps     the tile's port delays
six channel crossings                           12 ps     the top's bound to tile
                                                          4's carry_in
the east turn from tile 3 to tile 4             50 ps     the same bound
the return from tile 7, with the register's     113 ps    the top's bound around
reset gate                                                the ring
ring register setup                             24 ps     the register's cell
the whole ring                                  1005 ps   of 1111 - 27 = 1084 ps
==============================================  ========  =========================

The ring register launches and captures the ring path, so no skew enters it,
and 79 ps of the period are left. The path from tile 0's carry flops takes
165 ps from their clock pin to carry_out (a bound of the tile's constraints,
the register's clock-to-output and a tile's share), seven tiles, the top's
share less its entry and the register's setup, 980 ps in all. That leaves
104 ps for the skew between tile 0 and the ring register, more than the
100 ps that the clock may spread.

The top's three bounds count from the ring register's clock pin: tile 0's
carry_in by 102 ps, tile 4's by 510 ps and the register's input by 1005 ps.
The tiles' arcs in them come from the tile's timing views, so a tile under
its 88 ps leaves the top that much more. A bound to a tile's carry_in also
counts the tile's setup time at that pin, 18 to 22 ps at SS, which the
register branch behind carry_in sets, so it is tighter than the budget by
that much. The top's ring report splits each layout's ring into the eight
tile arcs and the top's four segments, and ``make check-ring-budget`` holds
every one to its budget.

The split was derived from the shares measured in runs R06 to R08.

========================================  ============  ============  ============  =========
share                                     R06           R07 run 4     R08           budget
========================================  ============  ============  ============  =========
a tile in its own sign-off                83.9 ps       78.8 ps       79.6 ps       88 ps
tiles in the top's view                   76.7 to 83.5  64.3 to 78.6  77.4 to 83.6  88
the register's inverter and wire          30.1          14.2          13.0          25
six channel crossings                     1.8           1.8           1.8           12
the east turn                             48.6          40.0          40.5          50
the return                                95.3          86.6          72.9          113
the top's share                           175.8         142.6         128.2         200
========================================  ============  ============  ============  =========

The first split gave 85 ps a tile and 150 ps to the top's wiring, with 10 ps
for each crossing and 40 ps for the east turn. It named none of the ring
register's cells, which put the top 25.8 ps over, and left the tile 1.1 ps.
Most of the tile's share was a hold cell on carry_in, which its constraints
asked for by holding carry_in from 0 ps. With the hold cells moved to the
register branch behind carry_in, the tile's pin-to-pin path is the port
buffers and the select. The tile keeps 8.4 ps (10%) in its own sign-off,
which covers the 3 to 8 ps by which its arcs in the top's view differ with
the slew that drives carry_in. The top keeps 71.8 ps (36%). Without its
bounds the top's share ranged from 136 ps to 247 ps over the layouts of runs
R06 and R07, because the rest of the ring's slack let the placer lengthen
it, and with them the return alone still ranged from 72.9 ps to 109.3 ps
(runs R08), so the top's four segments are split by those measurements.

Tile port budgets
-----------------

The tile's port delays count from the mean clock arrival at its registers. A
port between two registers takes half the period each way. The ring and the
neighbour feed-through cross tiles without a register and have budgets of
their own.

========================  ===========  ===========  ==========================
port                      input delay  output       reason
                                       delay
========================  ===========  ===========  ==========================
carry_in, carry_out       780 ps       216 ps       carry_in reaches tile 7
                                                    last, after the ring
                                                    register's 77 ps, the
                                                    25 ps to tile 0, seven
                                                    tiles, six crossings and
                                                    the east turn. The tile
                                                    keeps 88 ps.
carry_in, earliest        -20 ps                    earlier than any tile sees
                                                    it, so the tile keeps the
                                                    hold cells of its
                                                    registers behind carry_in
nbr_in sample 7 to        555 ps       379 ps       the feed-through keeps
nbr_out sample 0                                    150 ps in the tile
nbr_in sample 0           785 ps                    it arrives 150 ps in the
                                                    tile before and 80 ps of
                                                    crossing (the east turn)
                                                    after the registered
                                                    samples
every other port          555 ps       555 ps       half the period
every port in shift       4 ns         4 ns         leaves 2 ns for carry_in
                                                    to carry_out
========================  ===========  ===========  ==========================

The carry flops of tile 0 start the ring in place of the ring register, so
they are held to 165 ps from their clock pin to carry_out. The path from
carry_in to carry_out ends at no register in the tile, so the tile asks no
hold of it. Its hold is checked where it ends, at the next tile's registers
and at the ring register, in the top's sign-off and in the flat timing check.

Power and Vt
------------

========================  =====================================================
item                      limit
========================  =====================================================
static IR drop, per rail  2% in all (12.6 mV at 0.63 V)
inside a tile             0.5% (3.15 mV)
the top's grid            1.5% (9.45 mV)
power of each SRAM        2.0 mW (assumed, so IR figures that use it are
                          estimates)
SLVT cells                at most 32% of the cells of each level, with LVT as
                          the main flavour
========================  =====================================================

The top's grid is fed from the chip's bumps above it. The drop is computed for
an array of 8 by 4 bumps at a pitch of 43.2 um, VDD and VSS alternating, each
a 16 um pad over the M9 straps of its net, since the chip's bump plan is not
given. The grid runs M8 and M9 straps of 1.6 um at 2.7 um, and M7 straps at
10.8 um over the core and 2.7 um over the SRAMs, down to the tiles' M6 pins.

ECO stage
=========

Each level's layout ends with an ECO stage on the routed database, before the
tile's GDS and before the top's fill. The stage extracts the layout and times
it in the functional and the shift mode at SS and FF. Setup, hold, slew,
capacitance and fanout violations that remain are repaired by sizing and
buffering only. New cells are placed legally while the others keep their
places, and only the nets that change are routed again. In the tile the
fillers are taken out for the repair and put back after it. Hold is repaired
only at ends that fail it, aiming at 5 ps in the tile and 10 ps in the top,
the margins of the clock stages. The aim is not always reached: on one layout
the tile's repair stopped at +0.5 ps on a feed-through from nbr_in to
nbr_out, which sign-off read with 19.7 ps of hold, since the layout tool
reads port-to-port paths pessimistically for hold (runs R08). The stage then extracts the layout again and
writes the database, DEF and SPEF that the later stages, the tile's views,
sign-off and the hand-off read. Its log lists every cell that it added,
resized or removed, with the old and new master. With nothing to repair it
writes the routed database unchanged. Later functional and metal-only changes
are made in the same scripts (flow/dfe_tile/eco.tcl and flow/dfe_top/eco.tcl),
which find their objects by query.

Functional ECO
--------------

From release 1.1 on, a change is made by ECO on the routed layouts of
release 1.0, which keeps every placed cell, the clock trees and the wiring
that the change does not touch. The flow first rebuilds release 1.0 from its
own RTL: the files of rtl/ that later releases changed stand in
release/1.0/rtl as their 1.0 copies, and check-base-rtl holds the set to the
1.0 freeze list before the top is synthesized. The base's databases are the
tile's ECO stage and the top's fill stage.

The logic patch is found between netlists, not in the layout. The 1.0 netlist
of the top and the netlist synthesized from the present RTL are compared at
every register, block and output port, and the 1.0 netlist is changed until
it computes what the new one computes, keeping every cell that still serves.
What that removed, added and rewired is written as a list of commands
(patch_logic stage). The patch stage then reads the filled 1.0 top and takes
out the fillers, removes the replaced gates, adds the new cells and nets and
moves the pins of kept cells, with nets found by name. A cell left without a
load in the fan-in of the changed nets is swept. New cells are placed at the
mean position of the cells on their nets and legalized into the nearest free
sites while every 1.0 cell is locked. A new load of an input port is joined
behind the port's buffer, and a scan enable to the net of the nearest scan
flop. A new clock gate takes its clock from the net that clocks the nearest
kept gate with no gate before it, where the tree holds its gates, and comes
as ICGx3, since it drives its flops with no tree behind it (ICGx1 left them
at a 72 ps clock slew against the limit of 60 ps, runs R09). It stands
beside its flops, and its clock comes through a BUFx4f placed beside the
driver of that clock net, so that the kept leaf gains one buffer pin and
no wire. Placed beside the leaf's driver instead, the gate drove the wire
itself and its flops saw 134 ps of clock slew at TT (runs R09). Any other new
clock pin joins the nearest leaf of its clock's tree that no clock gate
stands before. New flops are placed as scan flops and enter the chain of the
nearest kept scan flop of their clock, ahead of it. Where a new cell reads a
net of release 1.0 more than 20 um from its driver, a BUFx4 beside that
driver takes the new loads, so that the 1.0 net keeps its load but for one
buffer pin. Without it, the patch added up to 19 fF of wire to 1.0 nets,
and the flat setup slack at SS from fifo_clear to the FIFO's drop count
fell from +113.4 to +17.5 ps (runs R09). Only the nets whose pins changed
are routed again. The patched top is extracted and repaired by sizing
and buffering only, with every 1.0 cell locked, and the repair's new cells
are named eco_*. Sign-off's frozen check then compares the result with the
1.0 database. Listed under its exceptions are the new flops, the new clock
gate, the removed gates, the spare cells and the kept registers whose logic
cone the patch reaches. The patch's new gates and buffers are not listed:
the check counts them among the cells added and passed with them (runs R09).

Spare cells
-----------

Spare groups stand in both levels from release 1.1 on, so that a later fix
can be made in the metal layers alone. A group has 13 cells: two INVx2, a
BUFx2 and a BUFx4 for polarity and drive, two NAND2x1 and two NOR2x1 for
gating, an AOI22x1 and an OAI22x1 for a sum of two products or its dual, an
AO22x1 that serves with one inverter as a 2:1 mux (the kit has no mux cell),
an SDFHx1 for a state bit, and the group's TIELOx1. All are LVT, like the
logic around them. Every input is on the group's tie-low net, so a fix lifts
only the pins it uses, and every output is open. Each spare flop is clocked
by the nearest leaf of a clock tree, gated or not, that clocks flops itself
(a leaf that feeds only clock gates arrives a subtree earlier), so it is
already a balanced sink and shares the clock of the logic around it. A fix that needs
the free-running clock moves its CLK pin to an ungated leaf. Spare flops
stay out of the scan chains with D, SI and SE tied low, and the scan check
requires exactly that of every cell named spare_*. Clocking them from
ungated leaves only was tried, and the tile's hold at FF fell from +2.6 to
+0.8 ps in the layout tool's reading (runs R09). The spare cells are
dont_touch, so no later repair removes them.

=========  ======  ==========  ==============================  ============================
level      groups  cells       share of the level's cells      placement
=========  ======  ==========  ==============================  ============================
dfe_tile   15      195         1.9% of 10,045                  five columns by three rows
                                                               over the core
dfe_top    21      273         2.0% of 13,927                  4 under the feeder columns,
                                                               6 along the FIFO and
                                                               collection, 5 along the
                                                               reduction and integrators,
                                                               4 in the APB and
                                                               configuration logic, 2 in
                                                               the capture
=========  ======  ==========  ==============================  ============================

About 2% of the cells is the usual reserve for metal-only fixes. The count
of groups follows from it, and within a level the groups are spread where
the logic is, so that a fix finds a group near the logic it changes. In the
tile the 15 groups stand on a grid of five columns by three rows over the
core. In the top the count of each region is set in the patch stage and the
groups are spread over the region's cells: one group under each of the four
feeder columns, six along the FIFO and collection, five along the reduction,
integrators and broadcast, four in the APB and configuration logic and two in
the capture. These counts are chosen, not derived from each region's cell
count, and the input stage and the ring's top-level logic, which are small
and sit beside the feeders, have no group of their own. The groups are placed after the rest,
into free sites, so they change no other cell's place. The lists of spare
cells with their sites, doc/spares/dfe_tile.txt and doc/spares/dfe_top.txt,
are generated from the layouts by scripts/spare_list.py (make spare-lists),
and check-spare-lists holds them to the layouts.

Metal-only ECO
--------------

From release 1.2 on, a change is made in the metal and via layers of the
previous release's routed and filled top, with the spare cells that release
1.1 placed. The previous release's RTL, testbench, freeze list and flow stay
as they are, so that make rebuilds its database. The RTL, model and
testbench changes stand as patches in eco/r1_2 (patch -p1), which make
applies to copies of rtl/, model/ and tb/ in build/dfe_top_r1_2/source. The
release has its own sign-off configuration (signoff/dfe_top_r1_2.toml) with
the limits of dfe_top, a frozen table that starts from release 1.1's top and
its own targets of no cell added, removed, moved or resized.

The stages are in flow/dfe_top_r1_2:

============  ==============================================================
stage         what it does
============  ==============================================================
synth         synthesizes the patched RTL with the views of release 1.1's
              own synthesis, so that the netlists differ by the change alone
logic         rebuilds the netlist that the layout holds (release 1.0's
              netlist with release 1.1's patch) and changes it until it
              computes what the patched netlist computes, keeping every cell
              that still serves, then writes the change as commands
eco           reads release 1.1's top, lays each new gate onto spare cells and
              moves the pins of kept cells, and takes up the wires of every
              net whose pins change
route         routes those nets in a scratch session that holds every other
              net's wires as special wiring
final         splices the new wiring into the patched DEF, checks the routing
              and times the result in both modes at SS and FF
============  ==============================================================

Each new gate becomes a small network of spare cells, chosen by function:
an inverter as INVx2, a buffer as BUFx2, NAND2 and NOR2 as themselves, AND
and OR as NAND2 or NOR2 with an inverter, three and four inputs by De Morgan
from two levels of NAND2 and NOR2, AOI21 and OAI21 as AOI22 and OAI22 with
one pair of inputs joined, AO22 as itself, XOR and XNOR as AO22 with two
inverters, a constant 0 as the group's TIELOx1 and a constant 1 as a tie-low
and an inverter. Each spare is the nearest free one of its kind to the mean
place of the cells on the gate's nets. A spare's inputs are lifted off its
group's tie-low net, so that net is routed again too. A new load of an input
port joins the output of the port's buffer. A gate that the table lacks, or
a patch that removes a cell, stops the stage.

The router rips up and moves wires near the nets that it routes, the clock
trunks among them, whatever their wire type or dont_touch setting. In release
1.1 this rerouted 309 nets whose pins had not changed (runs R10), so the
route stage makes every other net special, with its wire shapes and vias as
special wiring, routes only the listed nets and writes its DEF. The final
stage puts those nets' wiring into the patched DEF, and every other net
keeps the text of release 1.1's DEF.

The stage holds itself to a metal-only change (scripts/eco_guards.py, after
the final stage). It fails when a cell is added, removed, moved or resized,
fill included, or when the listed nets differ from the nets whose pins
changed or from those whose wires changed. It also fails when a flop is new
or a flop's or clock gate's clock pin changes net, when an output port or a
clock net gets a new driver, and when a cell that had no load on its output
in release 1.1 and is used now is not in doc/spares/dfe_top.txt. Any change
of pins or wires on the clock network of clk_dsp and pclk (942 nets) or on
the ring's 13 nets fails it, as does a net with loads and no driver or two,
an input pin that had a net in release 1.1 and has none, and any change of
the DEF outside its components, pins and nets (vias, rows, tracks, regions
and groups among them). A spare counts as free only while its output is
open and every input is on its group's tie-low net, in the eco stage and in
the spare list. check-masks compares the release 1.1 and 1.2 GDS layer by
layer and fails when any layer below M1 differs (wells, fins, active, gate,
gate cut, implants, Vt layers, local interconnect and V0), and when no metal
or via layer differs. The SRAMs are empty cells in both GDS, so a moved SRAM
shows only in the guards and in sign-off's frozen check.

Revision register
-----------------

REVISION (doc/interface.rst) is a constant of dfe_apb, REVISION_MAJOR and
REVISION_MINOR. Its read data enters the next state of the prdata flops.
Release 1.2's patch sets prdata[1] (MINOR bit 1) and prdata[8] (MAJOR bit
0), and clears the error flag, which an unmapped address sets, for reads and
writes of 0x003C. Each of the three decodes 0x003C from paddr[5:2] and nets
of the APB decode on its own spares. The D net of prdata[1] is the OR of
its old read data with net eco_net83, the output of spare_17_nor_1, which is
1 for 0x003C. prdata[8] is fed through the inverting gate _19657_, so its D
logic is the AND of the old inverted data with net eco_net80, which is 0
for 0x003C, and the error flag's D net is the AND of its old value with a
third such net, eco_net77.

A release that changes the base layers is rebuilt from its RTL and sets both
fields there. A later metal-only release changes REVISION_MINOR in its own RTL patch, and with it
the bench's expected value, the Fields and Releases tables of
doc/interface.rst, the [frozen] exceptions of its sign-off configuration
(the prdata flops whose D logic changes) and its spare list. A MINOR bit k
that changes from 0 to 1 needs the select ORed into the D net of
u_control.u_apb.prdata[k]. Where that net has the flop's polarity this is a
NOR2x1 and an INVx2 with eco_net83, and where an inverting gate feeds the
flop, as for prdata[8], a NAND2x1 and an INVx2 with eco_net80. Groups 15
to 19 keep a single free INVx2 (spare_19_inverter_1), so further inverters
come from the groups beyond them. A bit that changes from 1 to 0 loses its OR: for bit 1, the output of
_19591_ moves back onto _10983_, the D net of prdata[1], which frees
spare_16_nor_2 and spare_19_inverter_2 and takes no spare. The logic stage
finds its own patch from the synthesized netlists and can take more than
this. For MINOR = 3, run on the layout's netlist as for release 1.2, it
found 13 gates (26 spare cells), against 11 gates (24 spare cells) for
MINOR = 2 (runs R10).

Release 1.2 uses 24 of the top's 273 spare cells: every NAND2x1 and INVx2
of groups 15 to 18 in the APB and configuration logic, the NOR2x1 of groups
16 to 18, and one NAND2x1 and one INVx2 of group 19, the nearer of the two
capture groups. Groups 15 to 18 keep their AOI22x1, OAI22x1, AO22x1, both
buffers, the flop and the tie cell, and group 15 its two NOR2x1. Group 19
keeps one INVx2, one NAND2x1 and both NOR2x1, and every other group is
unused. doc/spares/dfe_top_r1_2.txt lists every spare as used or free, with
the net that a used one drives. It is generated by scripts/spare_use.py
(make spare-lists), and check-spare-use-dfe_top_r1_2 holds it to the
layout.

1.0 GHz speed grade
===================

The 1.0 GHz speed grade is release 2.0 of the macro. It is the same design
with clk_dsp at 1.0 ns (1.0 GHz) in mode func at SS, 0.63 V and 100 C, built
as the levels dfe_tile_1ghz and dfe_top_1ghz with constraints and sign-off
configurations of their own. On the chip it drops in for release 1.2, since
it keeps that release's top outline, pin shapes, pin order, ports and
interface.

Only the functional period of clk_dsp changes. Every other limit holds as
given in sections Clocking and resets, Power and Vt, Floorplan, Latency and
Adaptation loop. The uncertainties, the OCV derate, the top's port delays,
the skew within clk_dsp, the tile's utilization, the shares of the IR drop
and the SLVT cap are therefore those of release 1.2, and pclk and scan shift
keep their clocks.

Ring budget at 1.0 GHz
----------------------

Release 1.2's split (section Ring budget) takes 1005 ps of 1084 ps, which is
longer than the 1.0 ns cycle, so the split is derived again. After 27 ps of
setup uncertainty, 1000 - 27 = 973 ps are available. Figures are late delays
at SS with the 5% derate.

==============================================  ========  =====================
item                                            budget    held by
==============================================  ========  =====================
ring register, clock to output                  66 ps     the register's cell
register's output inverter, wire to tile 0      20 ps     the top's bound to
                                                          tile 0's carry_in,
                                                          131 ps
each tile, carry_in to carry_out                84 ps     the tile's port
                                                          delays
six channel crossings, 1 ps each                6 ps      the top's bound to
                                                          tile 4's carry_in,
                                                          515 ps
the east turn from tile 3 to tile 4             45 ps     the same bound
return from tile 7, with the reset gate         110 ps    the top's bound
                                                          around the ring,
                                                          943 ps
ring register setup                             24 ps     the register's cell
the whole ring                                  943 ps    of 973 ps
==============================================  ========  =====================

The top's share is 20 + 6 + 45 + 110 = 181 ps. The return crosses the
64.8 um between the rows, as the east turn does, and adds the register's
reset gate. It took 72.9 to 109.3 ps in the 900 MHz layouts of runs R08, and
97.3 to 102.7 ps in the grade's first layouts (runs R11), so it is given
110 ps. The ring register's clock-to-output, 77 ps in the 900 MHz split, was
53.6 ps in release 1.2 and 54.8 ps in the grade's first top, so it is given
66 ps. The top's three bounds count from the ring register's clock pin. A
bound to a tile's carry_in also counts the tile's setup time at that pin,
which the hold cells of the register branch behind carry_in set. The grade's
tile views gave 5 to 41 ps for it at the pin's slew (runs R11), so both bounds
to carry_in carry 45 ps for it: 66 + 20 + 45 = 131 ps to tile 0, and
66 + 20 + 4 x 84 + 3 + 45 + 45 = 515 ps to tile 4, since three of the
crossings lie before the east turn.

The ring register launches and captures the ring path, so no skew enters it.
The path from tile 0's carry flops ends at the ring register too. The carry
flops are held to 150 ps from their clock pin to carry_out (66 + 84 ps, the
register's clock-to-output and a tile's share), and the path then takes
seven more tiles, the top's share less its entry (161 ps) and the register's
setup. What is left of it is the budget for the skew between tile 0's carry
flops and the ring register.

=========================  ===================================  ======  ======
path                       terms                                total   left
=========================  ===================================  ======  ======
from the ring register     66 + 20 + 672 + 6 + 45 + 110 + 24    943 ps  30 ps
from tile 0's carry flops  150 + 588 + 161 + 24                 923 ps  50 ps
=========================  ===================================  ======  ======

That skew is a named term of the budget. The clock tree's target for it is
40 ps, within the 100 ps flat limit. At 900 MHz the same path left 104 ps, so
the flat limit alone covered it there. The term is the latest clock arrival
at tile 0's carry flops less the earliest at the ring register, taken flat
across the top and the tiles.

``make check-ring-budget`` holds every tile arc, the register's
clock-to-output and every segment of the top in the grade's layout to this
split, and the path from tile 0's carry flops, the flops' arc and the skew
together, to 150 + 40 ps. ``make check-flat-skew`` on the grade holds the skew
term alone to 40 ps. The routed grade measured (runs R11):

==================================  ================  ======
share                               routed grade      budget
==================================  ================  ======
ring register, clock to output      54.1 ps           66 ps
a tile in the top's view            75.8 to 80.0 ps   84 ps
inverter and wire to tile 0         13.6 ps           20 ps
six channel crossings               1.8 ps            6 ps
the east turn                       35.3 ps           45 ps
the return                          72.1 ps           110 ps
the top's share                     122.8 ps          181 ps
skew, carry flops to ring register  34.0 ps at SS     40 ps
==================================  ================  ======

The tile's own sign-off leaves 4.3 ps on its ring path from carry_in to
carry_out, where the 900 MHz tile kept 8.4 ps. The top reads the tiles from
their views at 75.8 to 80.0 ps, and the ring keeps 30 ps of the cycle.

Tile port budgets at 1.0 GHz
----------------------------

The tile's port delays count from the mean clock arrival at its registers, as
in section Tile port budgets.

===================================  ======  ======  ==========================
port                                 input   output  derivation
                                     delay   delay
===================================  ======  ======  ==========================
carry_in, carry_out                  725 ps  164 ps  carry_in reaches tile 7 at
                                                     66 + 20 + 7 x 84 + 6 + 45.
                                                     carry_out leaves
                                                     1000 - 27 - 725 - 84, the
                                                     return, the setup and
                                                     30 ps of margin.
carry_in, earliest                   -20 ps          as at 900 MHz
tile 0's carry flops to carry_out            150 ps  from the flops' clock pin
nbr_in sample 7 to nbr_out sample 0  500 ps  323 ps  the feed-through keeps
                                                     150 ps, 973 - 500 - 150
nbr_in sample 0                      730 ps          500 + 150 + 80 ps of
                                                     crossing at the east turn
every other port                     500 ps  500 ps  half the period
every port in shift                  4 ns    4 ns    as at 900 MHz
===================================  ======  ======  ==========================

In the top, the bounds on the crossings between pclk and clk_dsp and on the
wires of the reset inputs become one period, 1000 ps, in both modes.

Tile area
---------

The tile's RTL is unchanged, so the grade's tile keeps release 1.1's outline
and pins (section Floorplan), and the top keeps its outline. The outline is
195 rows of 973 sites, a core of 2,766.3 um2 and a die of 54.70 x 54.81 um.
The grade's tile is synthesized again at 1.0 ns.

=================  ============  =============
item               release 1.1   grade
=================  ============  =============
cell area          1,487.8 um2   1,488.5 um2
scan flops         114.5 um2     114.5 um2
core utilization   57.9%         57.9%
=================  ============  =============

The floorplan check holds the tile to between 57.5% and 58.5% of the core,
so about 16 um2 of cells (some 43 scan flops) would still fit. A register on
the 17-bit FFE sum of the seven lanes (119 flops, 43.4 um2) would not, since
it would fill 59.5% of the core. It would need the tile's outline derived
again at 58%, and the top's fixed outline and its channels of at most 10 um
would then have to hold the larger tile.

Paths are therefore closed by physical means first: SLVT, sizing, placement
and the clock tree. SLVT may take up to 32% of a level's cells, and release
1.1 used 3.8% in the tile and 8.0% in the top. A register stage is added
only where a placed attempt shows that these cannot close a class of paths.

RTL changes
-----------

REVISION reads 0x0000_0200 (MAJOR 2, MINOR 0), following the rule for a
release that changes the base layers (interface description, section
Releases). The change is a patch of dfe_apb that is applied after release
1.2's patches. The model is unchanged. The testbench's patch changes the
expected value of REVISION, and lets test revision stretch one pclk low
phase by half a clk_dsp period with the APB idle: at 1.0 ns clk_dsp and pclk
are exactly 5:1, so without it every pclk edge meets the same clk_dsp phase
and the test's reads in both halves of the period cannot happen.

No other RTL change is made. The grade's first placed tile met 1.0 ns in the
layout flow's timing, so no pipeline stage is added, and the cycle behaviour
of release 1.2 holds.

=====================================  ===========================  ========
item                                   grade                        limit
=====================================  ===========================  ========
latency                                12 and 13 cycles             17
adaptation loop                        6 cycles                     10
coefficient use                        as in section Coefficient
                                       timing
FIFO cycle rules                       as in section Output FIFO
=====================================  ===========================  ========

The FIFO keeps the output queue's room rule
(``oq_count + inflight + 1 <= 3``), and 259 consecutive words are still kept
from an empty block with ldpc_ready held 0 (interface description, section LDPC output). A pipeline
stage added later would change these figures. A register in the FFE sum, for
example, makes the latency 13 and 14 cycles and moves the coefficient timing,
and a registered SRAM address delays the FIFO's read data by one edge, which
breaks the room rule and the count of kept words. Such a stage must be
specified here with its effect on latency, adaptation and the FIFO's cycles,
and the interface description, the integration notes and the grade's model
and testbench patches must follow it.

Drop-in
-------

The grade's top places every pin at release 1.2's layer and place, from a
pin table taken from release 1.2's layout (flow/dfe_top_1ghz/pins.csv).
Sign-off's frozen check holds the ports, pins, pin order and outline of
dfe_top_1ghz to release 1.2's final top, and those of dfe_tile_1ghz to
release 1.1's tile. Everything inside the outlines is laid out again: the
cells, their placement, the clock trees and the use of Vt.

Spare cells of the grade
------------------------

Both levels carry spare groups as release 1.1 does (section Spare cells). The
tile has 15 groups on a grid of five columns by three rows over the core. The
top's 21 groups stand at the same anchors by module: four under the feeder
columns, six along the FIFO and collection, five along the reduction,
integrators and broadcast, four in the APB and configuration logic and two in
the capture. The grade's spare lists are kept in doc/spares, in files of
their own.

Power recovery
==============

Release 3.0 is the power recovery of release 2.0. It changes the top alone:
a clock gate stands in front of each SRAM, REVISION reads 3.0, and the top is
laid out again as the level dfe_top_r3_0. The tile is release 2.0's
dfe_tile_1ghz, unchanged. On the chip release 3.0 drops in for release 2.0,
since it keeps that release's outline, pin shapes, pin order, ports and
registers, which are release 1.2's.

Every requirement of release 2.0 holds unchanged, and release 3.0 adds one
limit, the power on the bench's workload.

=============================  ===============================================
item                           limit
=============================  ===============================================
clk_dsp, mode func             1.0 ns at SS, 27 ps setup and 8 ps hold
                               uncertainty, 5% OCV, hold at FF too
pclk, scan shift               200 MHz, 100 MHz
port delays                    ADC 445 ps, LDPC 500 ps, APB 2.5 ns
skew within clk_dsp            100 ps over every register and SRAM clock pin,
                               measured flat
ring                           the budget of section Ring budget at 1.0 GHz,
                               with its 40 ps skew term
outline, pins, pin order       release 2.0's, which are release 1.2's
channels between tiles         at most 10 um
layers                         signals on M1 to M7, power on M8 and M9
static IR drop                 2% per rail
SLVT cells                     at most 32%
latency                        at most 17 cycles
error sign to coefficient      at most 10 cycles
throughput                     56 symbols per valid cycle, bit-exact
test and reset                 full scan, synchronous reset, clock gating
registers and cycles           release 2.0's register map and cycle behaviour
workload power, TT             at most 78.2 mW (section Power goal)
=============================  ===============================================

Power of release 2.0
--------------------

Sign-off computes power at the typical corner with the activity of the
bench's run test=workload. In that run ldpc_ready stays 1, so every word
bypasses the FIFO, and no capture is taken, so no SRAM is accessed. A tile
counts with the figure of its own sign-off run, and each SRAM with the
specification's assumed 2.0 mW on top of what the kit's view of the macro
charges. The kit's view charges 1.345 pJ for each edge at the macro's clock
pin, whatever ce_in is, so each of the nine idle macros draws 2.69 mW at
1.0 GHz. ``make check-power-breakdown`` adds the parts up again from
sign-off's report of every instance and holds them to its total. The figures
below are from release 2.0's clean-checkout sign-off run (runs R11, run 12,
as its release run 15 on the same build reported them).

=============================================  ===========
part                                           power
=============================================  ===========
eight tiles, 6.168 mW each                     49.34 mW
nine SRAMs at the assumed 2.0 mW               18.00 mW
nine SRAMs by the kit's view, clock pins       24.21 mW
nine SRAMs by the kit's view, leakage          1.16 mW
the top's own cells                            10.26 mW
total (sign-off's power_mw)                    102.97 mW
=============================================  ===========

The report charges nothing on the macros' other pins, the FIFO's write data
included, which toggles in the workload. The top's own cells divide into
these classes:

=======================================  ======  ========
class                                    cells   power
=======================================  ======  ========
scan flops                               5,324   2.444 mW
clock gates                              308     0.139 mW
SRAM branch clock buffers                9       0.207 mW
other clock tree buffers and inverters   661     1.950 mW
hold buffers                             2,357   0.228 mW
other buffers                            14,792  4.487 mW
inverters                                3,430   0.354 mW
logic                                    5,348   0.438 mW
tie cells                                59      0.000 mW
spare cells                              273     0.014 mW
fill, decap and tap cells                86,405  0.000 mW
the top's own cells                              10.261 mW
=======================================  ======  ========

The clock tree is found in the layout's netlist, from clk_dsp and pclk
through buffers, inverters and clock gates. A clock cell belongs to an SRAM
branch when every clock pin it drives, spare flops aside, is an SRAM's. In
release 2.0 these are the nine leaf buffers in front of the SRAMs' clock
pins, two of which also clock three spare flops (spare_06_flop_1,
spare_08_flop_1 and spare_09_flop_1), which serve no function. In release
3.0 the check lists the branch buffers behind the gates apart from those in
front of them, which still run in every cycle. Hold buffers
are those that the layout's hold repair adds, named hold and a number, and
spare cells are the groups of section Spare cells of the grade. The other
buffers are mostly the repeaters on the long sample, coefficient and
decision buses. Of the 10.26 mW, 7.68 mW is in cells whose names carry no
module, which are the clock tree, the repeaters and the synthesized logic.
The largest share with a module in its name is the input register's,
0.52 mW.

Power goal
----------

The nine macros are idle in the workload, so gating their clocks saves their
clock pins' 24.21 mW. The nine leaf buffers of the SRAM branches stand behind
the gates once the clocks are gated and stop with them, which saves their
0.21 mW. The top's own cells must give back another 0.30 mW by layout, and
that figure must also pay for the gates and for every hold buffer that the
gated branches need. So the goal is

``102.97 - 24.21 - 0.21 - 0.30 = 78.25 mW``

and the specification's limit is 78.2 mW, the goal rounded down, so the
layout must give back 0.35 mW net of the gates and the hold buffers. Gating
alone would give 78.55 mW before the gates' own power, over the limit.

=============================================  ==========  ===========
part                                           release     release 3.0
                                               2.0         goal
=============================================  ==========  ===========
eight tiles                                    49.34 mW    49.34 mW
nine SRAMs at the assumed 2.0 mW               18.00 mW    18.00 mW
nine SRAMs by the kit's view, clock pins       24.21 mW    0 (idle)
nine SRAMs by the kit's view, leakage          1.16 mW     1.16 mW
the top's own cells                            10.26 mW    9.70 mW
total                                          102.97 mW   78.2 mW
=============================================  ==========  ===========

The tiles, the assumed SRAM power and the macros' leakage do not move. The
tiles are release 2.0's and count with their own run, and the assumed 2.0 mW
a macro stays counted as assumed. The power table of release 3.0, made by
the same check from its own sign-off run, lists the gates as the class SRAM
clock gates and the hold buffers as their own class, so both are seen in the
top's share. The check fails unless exactly nine gates drive SRAM clock
pins alone.

SRAM clock gates
----------------

Each dfe_sram_256x64 holds a dfe_clock_gate between its clk input and the
macro's clock pin, one gate for each macro and nine in all. The gate's enable
is the macro's own ce_in, ``ce & ~scan_en``, and its test_enable is scan_en.

The macro acts only at an edge at which ce_in is 1. In the functional mode
the gate passes its clock at exactly those edges, so every read and every
write happens at the same edge as in release 2.0, and between accesses the
macro sees no edge. In release 2.0 each idle edge made the macro model's
rd_out unknown (section Memories), and with the gate rd_out keeps the word
of the last access until the next one. In shift the gates are open and
every shift edge is an idle edge, as in release 2.0. The reset is
synchronous, so at the first edge of a clk_dsp reset the FIFO's registered
state still asks for the read or store that it had planned, and its macros
take that access, as in release 2.0; the cycle rules of section Output FIFO
leave that edge out. Neither value is ever used, because every consumer of rd_out
samples it only at the edge after an access:

- The FIFO pushes its read word into the output queue only while inflight
  is 1, which is the cycle after a read (cases 2 and 3 of section Output
  FIFO). In every other cycle the output queue can take only a bypassed
  word from the collection.
- The capture buffer loads the selected macro's word into its readback
  register only while read_wait is 1, which is the cycle after read_issue.

The enable is formed from registered state and scan_en in both groups (the
FIFO's count, inflight, output queue and collection valid, and the capture's
writing and read states), so it settles within the cycle like every other
gate's enable.

Timing of the gated branches
----------------------------

A gate checks its enable at its own clock pin, which the clock reaches
before the macro's. In release 2.0's sign-off the worst setup slack at the
macros' inputs is +129.2 ps at SS (addr_in[7] of u_fifo.g_sram[2], from
u_fifo.u_output_queue.skid_count[1]), and ce_in itself keeps +191.0 ps
(u_fifo.g_sram[0], from u_fifo.inflight). The enable is that net, so it is
expected to close at the gate.

Hold binds the branches instead. At FF release 2.0's macro inputs keep
+23.4 ps (addr_in[7] of u_capture.g_sram[2], from u_capture.write_row[7])
and the FIFO's write bus +31.1 ps (wd_in[40] of u_fifo.g_sram[0], from
u_collect.data[40]). These are figures after release 2.0's hold repair,
which put 610 hold buffers in front of the FIFO macros' write data, 524 in
front of the capture's and 25 on its address. A gate adds its own delay to
the macro's clock, and a later clock asks more hold cells of the write bus,
which toggles in the workload and would spend the power margin. Each gate
therefore stands at the root of its macro's branch, and the tree aims to
bring the gated clock to each macro at most 20 ps later than in release
2.0 at FF. That offset is an aim of the clock tree, not a bound on hold:
the top is laid out again, its launching clocks and paths included, so
hold is judged by sign-off at FF, and the cost of its repair on the write
bus shows in the hold buffer class of the power breakdown. The 100 ps skew
limit would pass a far later branch, so it does not bound this either. The
project's flat skew check reports, for each of the nine clock pins, the
arrival at FF less release 2.0's, and holds it to 20 ps.

Scan shift
----------

In shift ce_in is 0 because scan_en is 1, so the macros stay idle while the
chains move, as in release 2.0. test_enable opens the gates, so every macro
sees the shift clock as before. Like every other clock gate, the gates are
transparent in shift (section Scan).

Recovery in the top's own cells
-------------------------------

The top is laid out again inside release 2.0's outline and pins, so its
clock tree, repeaters, sizing and Vt use are its own. Three parts of the
top's own cells can give back the 0.30 mW and pay for the gates. The clock
tree draws 2.09 mW without the SRAM branches (1.95 mW in its buffers and
inverters and 0.14 mW in its gates), and its buffers toggle every cycle.
The repeaters on the long sample, coefficient and decision buses draw most
of the 4.49 mW of other buffers. The scan flops draw 2.44 mW.

Three changes of the layout give the power back, each for a cause found in
the power report of a routed attempt, and two more keep what the first of
them took from the ports and the blocks' inputs (runs R12).

- Repeaters. In release 2.0 the layout's repairs also cured the nets that
  run into and over the tiles against switching neighbours. No limit of the
  specification asks for that, and sign-off's timing does not count
  crosstalk. In release 3.0's first attempt the cures put 4,713 buffers on
  4,449 nets at global route, most of them on the sample, coefficient and
  decision buses, which toggle in every cycle. Release 3.0's repairs leave
  these cures out, and the buses run over the tiles unbuffered where timing
  allows.
- Sizing. Placement and repairs price the power of a test whose inputs
  move at random, as the workload's samples do, and setup repair gives the
  slack beyond its target back for power.
- Clock tree. Registers are drawn together for their clock, so that the
  tree's leaves are short.
- Output ports. Each output keeps a BUFx4, as strong as the neighbours' own
  driver, beside its pin, which the repairs may neither resize nor move.
  Priced for power, they had shrunk these buffers to BUFx2 and hold cells
  with 214 ps edges at 11.5 fF, and placed by their loads some stood over
  100 um from their pins.
- Block inputs. The cures against switching neighbours had also kept the
  edges into the tiles and the SRAMs sharp, under 64 and 58 ps in release
  2.0, and without them they reached 219 and 199 ps. The layout reads copies
  of the tile's and the SRAM's views whose inputs ask 100 and 60 ps. The
  tile was signed off with each input driven by a BUFx4, and the SRAM view's
  setup and hold are flat at any slew, so neither sign-off nor the views
  would show what slower edges cost.

The release 3.0 column is from its sign-off run in the tree (runs R12,
run 11); the clean-checkout make signoff of the release (run 15) gave the
same figures.

=======================================  =========  ===========
class                                    release    release 3.0
                                         2.0
=======================================  =========  ===========
scan flops                               2.444 mW   2.758 mW
SRAM clock gates                         (none)     0.004 mW
other clock gates                        0.139 mW   0.145 mW
SRAM branch clock buffers                0.207 mW   0.015 mW
other clock tree buffers and inverters   1.950 mW   1.781 mW
hold buffers                             0.228 mW   0.221 mW
other buffers                            4.487 mW   1.588 mW
inverters                                0.354 mW   1.174 mW
logic                                    0.438 mW   0.491 mW
spare cells                              0.014 mW   0.015 mW
the top's own cells                      10.261 mW  8.192 mW
=======================================  =========  ===========

The other buffers give back 2.90 mW. The scan flops and inverters now drive
the longer wires themselves and take 1.13 mW of it again. The one clock
buffer left in the SRAM branches sits ahead of gates and clocks gates alone.
With the gates' own 0.004 mW, the top's own cells give back 2.07 mW, and the
release draws 76.69 mW, 1.51 mW under the limit.

Leaving the crosstalk cures out is a weakness that sign-off does not see:
the buses run over the tiles beside each other, and a victim net's delay or
a glitch from its neighbours is not analysed by any check of the project. The timing keeps +19.9 ps of setup at SS and +9.6 ps of hold at
FF in sign-off.

RTL changes and cycle behaviour
-------------------------------

REVISION reads 0x0000_0300 (MAJOR 3, MINOR 0), following the rule for a
release that changes the base layers (interface description, section
Releases). The release's patch, applied after release 2.0's, adds the gate
to dfe_sram_256x64 and sets REVISION_MAJOR in dfe_apb. The model is
unchanged. The testbench's patch sets the expected value of REVISION and
adds only the tests that the gates call for:

- a count of the FIFO accesses and capture arms that the cycle rules give
  for the stimulus, in every run, with which test workload fails on any
  access or arm, the condition under which its power is given;
- test fifo_idle, in the run stalls: a store, a read and a read with a
  store, each after 0 to 8 and after 250 idle cycles, every word checked at
  the port;
- test capture_idle, in the run capture: for each capture macro a readback
  asked for while the capture runs, so that the read follows the last write
  at once, and a readback of every macro after 2,000 idle cycles.

A gate whose enable is stuck at 1 changes nothing at the ports, so the
bench does not see it. The power goal does, and so does the project's
check-sram-clock-edges, which runs the bench with a probe at every macro's
clock pin: every edge must be an access, the FIFO's edges must equal the
accesses that the cycle rules give (those at a reset's first edge counted
apart), and the workload must give none.

No register stage moves, so the cycle behaviour of release 2.0 holds.

=================================  ============================  =====  ============
item                               release 3.0                   limit  bench test
=================================  ============================  =====  ============
latency                            12 and 13 cycles              17     workload
adaptation loop                    6 cycles                      10     workload
the output queue's room rule       ``oq_count + inflight + 1``          stalls, gaps
                                   ``<= 3``
words kept with ldpc_ready held 0  259, the 260th dropped               stalls
capture and readback               as in section Capture buffer         capture
REVISION                           0x0000_0300                          revision
=================================  ============================  =====  ============

The workload run fails on any latency other than 12 cycles in the same word
and 13 in the next, and on an adaptation loop other than 6 cycles. The
bench compares every output word with the model, which follows the FIFO's
cycle rules, so a read word that reached the output queue a cycle early or
late fails every run that stalls the output. With the gate a macro sees no
idle edge outside shift, so the model's unknown word no longer marks a
consumer that samples rd_out a cycle late, as it did in release 2.0 (design
review, row PR5); such a consumer would still read the held word. The stalls run also keeps 259 words from an empty block with
ldpc_ready held 0 and sees the 260th dropped (interface description, section
LDPC output). The capture run reads the capture buffer back through the
gated macros.

Interrupt events
================

Release 4.0 is release 3.0 with its interrupt events carried to pclk as
events rather than as levels, and REVISION 4.0. It is laid out again by
release 3.0's scripts as the level dfe_top_r4_0, on release 2.0's tile, and
drops in for releases 2.0 and 3.0 with their outline, pin shapes, pin order,
ports and registers. Release 3.0's limits hold unchanged, its power goal
among them. The event rule, the crossing and its timing are given in the
interface description, section Interrupt.

Why levels lose events
----------------------

An event that sets a sticky level can only be seen in pclk as a rising edge of
that level, after the level has been low at a pclk edge. The overflow flag
stays 1 when a drop meets the edge of the CLEAR that clears it, and when the
next drop follows the clear by less than about one pclk period, the flag is
low at no pclk edge. DONE is low for 257 cycles of a capture, but an arm
applied at the edge after DONE rises makes it 1 for one clk_dsp cycle, which
no pclk edge may sample. Releases 1.0 to 3.0 lose such events.

Event synchronizer
------------------

dfe_event_sync passes each event as a change of a request, which stays at its
new value until the pclk side has seen it. The pclk side keeps the request's
last synchronized value as its acknowledge, so every change is taken once,
whether it lasts one pclk cycle or many. A change needs the acknowledge to
match the request, so the request never changes twice within the time that
pclk needs to see one change, whatever the phase and ratio of the clocks.
An event that comes while a change is unacknowledged is held in the pending
flop, and the request changes for it as soon as the acknowledge returns. No
event is lost, and events held together are passed as one.

=====================  ======  ==========================================
register               clock   function
=====================  ======  ==========================================
request                source  toggles at the edge of an event, or of a
                               held event, while the acknowledge matches
pending                source  an event is held
request synchronizer   target  two flops
acknowledge            target  the request's last synchronized value, no
                               reset
acknowledge            source  two flops
synchronizer
=====================  ======  ==========================================

The source is clk_dsp, reset by the clk_dsp domain's reset, and the target is
pclk. The source event of OVERFLOW is a drop made while the overflow flag is 0
or at the edge of a CLEAR, and that of CAPTURE_DONE is the last write of a
capture, at which DONE rises. A clk_dsp reset returns a toggled request to 0.
The pclk side takes no change as an event while STATUS.DSP_RESET is 1, which
it sees no later than that change: DSP_RESET follows rst_dsp_n through two
pclk flops, while the request changes at the third clk_dsp edge after
rst_dsp_n falls at the earliest. The acknowledge has no reset, so a pclk reset
cannot make a change out of the request's level. In the first cycle after a
pclk reset, a level synchronizer that reads 1 sets its bit, whether or not
software had cleared it before the reset, as in releases 1.0 to 3.0.

Timing of an event
------------------

The request changes at the edge of the event. The first pclk edge after it
takes the change into the first flop, or the second edge does when the first
comes within the flop's setup window, and the change reaches the second flop
one edge later. The event then sets IRQ_STATUS at the next edge, the third or
fourth after the event, and irq follows at the fourth or fifth. The
acknowledge changes at that same edge, reaches the clk_dsp side's second flop
at the second or third clk_dsp edge after it, and a held event changes the
request at the next clk_dsp edge, at most 4 clk_dsp periods (4.4 ns at 900 MHz)
after the pclk edge, which is before the next pclk edge. The held event thus
sets the bit at most four pclk edges after the event before it did.

RTL changes of release 4.0
--------------------------

REVISION reads 0x0000_0400 (MAJOR 4, MINOR 0), following the rule for a
release that changes the base layers (interface description, section
Releases). The release's patch, applied after release 3.0's, adds
dfe_event_sync and its two instances in dfe_control, the event outputs of
dfe_fifo and dfe_capture, and in dfe_apb the events in place of the edge
history of the levels. The model is unchanged. The testbench's patch sets the
expected value of REVISION and adds the tests of the events, which fail on
release 3.0 (runs R13).
