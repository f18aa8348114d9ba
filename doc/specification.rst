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
macro on ASAP7, closed at 900 MHz at the SS corner (0.63 V, 100 C).

The design has two levels. The tile is hardened once and placed eight times.
Tile k holds lanes 7k to 7k+6 of the word. The top holds the nine SRAMs and
every function that spans tiles.

=====  ========  ======================  ======================================
level  module    instances               planned cells
=====  ========  ======================  ======================================
tile   dfe_tile  8 (u_tile0 to u_tile7)  28,000 each
top    dfe_top   1                       14,000 own, 238,000 in all
=====  ========  ======================  ======================================

The tile has one parameter, NTAPS. Its default is 7, the allowed range is 5
to 9, and trial synthesis sets the final value. It is set by the default
alone and never overridden at an instance. Every width that depends on it
follows it.

=================================  ===========================================
quantity                           width
=================================  ===========================================
nbr_in, nbr_out                    6*(NTAPS-1)
coef_ffe, corr_ffe                 8*NTAPS, 4*NTAPS
full-precision sum                 16 bits up to NTAPS 7, 17 bits for 8 and 9
integrators                        NTAPS+2 of 20 bits (taps, then c, then A)
=================================  ===========================================

RTL modules
-----------

Every module name starts with dfe\_, and each module has its own file
``rtl/<module>.sv``. Clock gates, synchronizers and SRAMs are instantiated
only through their wrappers.

===============  ==============================================================
module           contents
===============  ==============================================================
dfe_top          the eight tiles, u_control and the top's datapath (feeders,
                 wrap and ring registers, reduction, integrators, broadcast,
                 collection, FIFO, capture)
dfe_tile         seven lanes of FFE, speculation, slicers and correlators
dfe_control      both reset synchronizers, the pclk register file, the
                 request/acknowledge crossing, dfe_cfg_dsp, the resend
                 sequencer and the interrupt (every pclk register of the block)
dfe_cfg_dsp      the clk_dsp side of the APB crossing
dfe_clock_gate   ports clk, enable, test_enable, gated_clk around
                 ICGx1_ASAP7_75t_L
dfe_sync         two flops with parameters WIDTH and RESET_VALUE, ports clk,
                 rst_n (synchronous clear), d, q
dfe_sram_256x64  one fakeram_256x64 macro
===============  ==============================================================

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
E2    top        feeder register for each tile column (smp_data, smp_valid)
E3    tile       own seven samples, which also drive nbr_out
E4    tile, top  FFE window (own samples and nbr_in). The wrap register loads
                 tile 7's nbr_out.
E5    tile       products, reading the taps
E6    tile       full-precision sum
E7    tile       y and the comparisons with c and -c, reading c (cap_data,
                 cap_valid)
E8    tile       decisions and carry-out for carry-in 0 and for carry-in 1
E9    tile, top  resolved decisions. The ring register loads tile 7's
                 carry_out.
E10   tile       error sign, reliability, decisions (dec_data, dec_valid),
                 reading c and A
E11   tile, top  correlator sums (corr_*, corr_valid). The top collects the 224
                 decision bits.
E12   top        output register (ldpc_data, ldpc_valid), from the collection
                 or the FIFO. First reduction stage (tiles 0 to 3 and 4 to 7).
E13   top        second reduction stage
E14   top        integrators
E15   top        broadcast register
E16   tile       the tile's coefficient register
====  =========  ==============================================================

The broadcast register and the tile's coefficient register load in every
cycle, without a clock gate and without a reset. They follow the integrators
one and two cycles later, so they hold the reset coefficients two cycles after
the integrators reset, well within the minimum reset length. All eight tiles load a new coefficient in the same
cycle because the broadcast has the same register depth to every tile.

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
cycles against the specification's limit of 10. The testbench reports it as
the figure adapt_latency_cycles.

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
placement may add at most four feeder or collection stages. The testbench
measures latency per lane and reports the worst lane as latency_cycles.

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
sum s                          exact, 16 or 17 bits by NTAPS
equalized sample y             8-bit two's complement, [-128, 127]
error e                        10-bit two's complement, exact
reliability r                  3-bit unsigned
correlator sums                4-bit two's complement, [-7, 7]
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
values. For NTAPS up to 8 these are own samples. For NTAPS 9, sample 0 is
nbr_in sample 7 passed through. Tile k > 0 takes nbr_in from tile k-1's
nbr_out. Tile 0 takes it from the wrap register, which holds tile 7's nbr_out
of the previous valid word and resets to 0.

Sum, rounding and saturation
----------------------------

A product lies in [-4064, 4096]. The sum of NTAPS products lies in
[-4064*NTAPS, 4096*NTAPS], which fits 16 bits up to NTAPS 7 (28,672 at most)
and needs 17 bits for 8 (32,768) and 9 (36,864). y is the sum rounded half up
at bit 6 and saturated:

``y = clamp(floor((s + 32) / 64), -128, 127)``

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

Stage 9 resolves ``d = carry_in ? d_1 : d_0``. carry_out is
``carry_in ? d_1[6] : d_0[6]``, a combinational select of two stage-8
registers, so each tile adds one 2:1 select and its wires to the ring. Tile
k > 0 takes carry_in from tile k-1's carry_out. Tile 0 takes it from the ring
register, which holds the decision of lane 55 of the previous valid word and
resets to 0 (a decision of -1).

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

x, y, d and d1 belong to the same word and are delayed with it. Each sum lies
in [-7, 7].

Reduction and integrators
-------------------------

The top adds the eight tiles' sums for each coefficient k, tiles 0 to 3 and 4
to 7 separately at E12 and the total, in [-56, 56], at E13. Integrator k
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
ldpc_valid, the overflow flag and the drop counter. It does not clear the
SRAM.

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

Macro m (m = 0 to 4) holds row bits [64m+63:64m]. After row 255 the capture
stops with RUNNING 0 and DONE 1, and DONE stays until the next arm. In a cycle
with cap_valid 0, cap_data holds the samples of the last valid word, and
before the first valid word after a reset it is undefined. Readback
is described with the registers.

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

====================  =========  ========  ===================================
crossing              from       to        method
====================  =========  ========  ===================================
settings, COMMAND,    pclk       clk_dsp   four-phase request and acknowledge,
snapshot and capture                       two flops each way, data held while
requests                                   the request is high
!rst_dsp_n            raw input  pclk      two flops, ORed into
                                           STATUS.DSP_RESET
clk_dsp reset state   clk_dsp    pclk      two flops, ORed into
                                           STATUS.DSP_RESET
overflow flag,        clk_dsp    pclk      two flops each as levels, edge
capture DONE                               detected in pclk
====================  =========  ========  ===================================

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

The tile is near-square at 58% utilization and is sized from its synthesized
area with scan. Until that area exists, the plan figure below stands in and
will be replaced.

================================  ============================================
item                              figure
================================  ============================================
cells (plan figure)               28,000
cell area at about 0.11 um2 each  3,080 um2
outline at 58%                    3,080 / 0.58 = 5,310 um2
outline                           73 x 73 um (5,329 um2, 57.8%)
================================  ============================================

The ring pins face each other on the west edge (carry_in, nbr_in) and the east
edge (carry_out, nbr_out) at the same heights, so they align across the
channels. Feed, adaptation, decisions, clock, reset and scan leave by the
south edge, and the capture samples by the north edge.

=====  ===============  =======================================================
edge   pins at NTAPS 7  pitch over 73 um
=====  ===============  =======================================================
west   37               2.0 um
east   37               2.0 um
south  203              0.36 um
north  36               2.0 um
=====  ===============  =======================================================

The tile routes on M1 to M6 and has its power pins on M6.

Top
---

The top is about 2:1. The tiles stand in two rows of four with channels of at
most 10 um. The south row holds tiles 0 to 3 from west to east, unrotated. The
north row holds tiles 4 to 7 from east to west, mirrored about the vertical
axis, so tile 4 sits above tile 3 and tile 7 above tile 0. The ring runs west
to east along the south row, turns up the east margin, runs back along the
north row and returns down the west margin to the ring register at the west
edge of tile 0. The neighbour samples follow the same path.

Strips for the macros north and south of the array would make the outline
about 1.4:1, so the macros stand at the ends of the array. The four FIFO
macros stand in two columns at the east end by the LDPC pins. The five capture
macros stand in two columns at the west end, outside the ring register, the
wrap register and the west turn. A macro has its pins on one long edge (M4)
and faces them towards the logic it serves.

===============  ===============================  =============
item             derivation                       figure
===============  ===============================  =============
array width      4 x 73 + 3 x 10                  322 um
array height     2 x 73 + 10                      156 um
capture columns  3 macros of 42.0 um              126 um high
FIFO columns     2 macros of 42.0 um              84 um high
each end         10 + 16.72 + 5 + 16.72 + 2       50.44 um
width            322 + 2 x 50.44                  about 423 um
height           156 + 2 x 20                     196 um
ratio            423 / 196                        2.16
===============  ===============================  =============

Each end holds, from the array outwards, a 10 um margin for the ring turn and
the ring or wrap register, the inner macro column, 5 um for the outer column's
pin access and hold buffers, the outer column and 2 um to the edge. The height
takes the 20 um end of the strip range.

Both macro groups fit within the array height. A strip of 15 to 20 um south of
the array holds the input registers at the ADC pins in the west half, a feeder
group under each column, the reduction and integrators in the middle, and the
collection, output queue and FIFO control by the LDPC pins in the east half. A
strip of the same depth north of the array holds the APB logic, the capture
control and the clock entry. The top's own 14,000 cells (about 1,540 um2) take
a small part of the strips, which are set by the pins and wiring, not by cell
area.

The ADC bus (337 pins) and the LDPC bus (226 pins) stand on the south edge in
the pin order of the AFE and the decoder, in the west and east halves. The
west half gives the ADC pins a pitch of about 0.63 um. APB, clocks, resets and
scan stand on the north edge.

The north row's south-edge buses cross the south row on M7 (about 200 signals
a column against about 1,100 tracks over a tile). The south row's capture
buses run west along the channel between the rows, and the north row's along
the north strip. M8 and M9 carry the top's power grid, which reaches the
tiles' M6 pins through M7. The top's signals route on M1 to M7.

Ring budget
-----------

The ring path leaves the ring register, or a tile's stage-8 register, passes
one 2:1 select in each tile and returns to the ring register within one cycle.

==================================================  ==========================
item                                                budget
==================================================  ==========================
eight tiles, pin to pin                             8 x 85 ps = 680 ps
six channel crossings, two turns and the return     150 ps
ring wire and logic                                 830 ps
period less setup uncertainty                       1111 - 27 = 1084 ps
clock-to-output, setup, the 5% derate and skew      254 ps left
==================================================  ==========================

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
