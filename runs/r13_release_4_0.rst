=================================================
R13 Release 4.0, interrupt events without a loss
=================================================

Releases 1.0 to 3.0 carry the FIFO's overflow flag and capture DONE to pclk
as levels and set IRQ_STATUS on a rising edge seen there. The flag never
falls when a drop meets the edge of the CLEAR that clears it, which nearly
always happens while the decoder stays stalled, and DONE lasts one clk_dsp
cycle when an ARM lands at the edge after a capture ends, so pclk can miss
the event (design review, IE1 to IE3). Release 4.0 carries each event as a
toggled request with its acknowledge (specification, section Interrupt
events) and is laid out again by release 3.0's scripts as the level
dfe_top_r4_0. It was first built as release 3.1 (level dfe_top_r3_1, REVISION
0x0000_0301), renumbered before its release because a relayout with MINOR 1
repeats design review LP3 (IE4).

.. image:: ../doc/images/dfe_top_r4_0.png

The routed top of release 4.0 (``make picture-dfe_top_r4_0``).

Runs
----

====  ===========  ==================================================  ========================================
run   commit       scope                                               result
====  ===========  ==================================================  ========================================
1     7b52933      bench tests overflow_irq and capture_irq on         fail on release 3.0 at seeds 1 to 4, pass
                   release 3.0's RTL and on the mended RTL             on the mended RTL at seeds 1 to 4 with
                                                                       pclk at 5.0 and 5.0045 ns
2     62498d7      the first layout, as dfe_top_r3_1, and its sign-    SIGNOFF FAIL, 29 passed: hold at FF
                   off with --record in the tree                       -1.2 ps from adc_data[60]; setup
                                                                       +22.7 ps, 76.513 mW
3     0a90aad      the renumbered layout, dfe_top_r4_0, with the ECO   ECO stage repairs nothing; sign-off's
                   stage's 10 ps input hold margin                     slack check alone passes: setup
                                                                       +22.9 ps, hold +9.3 ps
4     0a90aad      sign-off of dfe_top_r4_0 with --record in the       SIGNOFF PASS, 30 passed; 76.564 mW;
                   tree, with the bench of 7b52933                     runs/signoff.csv gains its rows
5     0a90aad      release 4.0's own checks and hand-off in the tree   every check passed (below)
6     65de47b      bench test event_reset on release 3.0's RTL and on  fails 7 or 8 rounds a seed on release
                   release 4.0's                                       3.0, passes on release 4.0 (below)
7     65de47b      sign-off's bench, coverage and mutants of           bench 16 of 16, coverage and mutants
                   dfe_top_r4_0 with event_reset, in the tree          passed; the one survivor of every top
8     66b691f      make signoff from a clean checkout with an empty    SIGNOFF PASS at all seven levels
                   build folder and HOME                               (dfe_tile 29 passed, dfe_tile_1ghz 28,
                                                                       the five tops 31 each); every own
                                                                       check and the four hand-offs passed;
                                                                       136 minutes, at most 39.1 GB in use
9     66b691f      signoff run --release in run 8's checkout: both      SIGNOFF PASS at all seven levels
                   tiles side by side, then three tops, then two       (92 minutes)
10    66b691f      make check from a clean clone in an emptied         34 of 34 steps passed, 42 minutes
                   environment, beside run 8
====  ===========  ==================================================  ========================================

Run 1: the events lost by levels
--------------------------------

The tests were written from the interface description's event rule by a
writer other than the RTL's, and run on release 3.0's RTL and on the mended
RTL with the same bench. overflow_irq finds the clk_dsp edge of each event
from FIFO_DROPS read with the input stopped, and requires the bit at the
third or fourth pclk edge after it and irq one edge later.

=========================================  ==========================  ======================
rounds                                     release 3.0                 release 4.0
=========================================  ==========================  ======================
decoder stalled, CLEAR with a drop (96)    95 or 96 lost a seed        none lost
drop every 2 to 40 edges (53)              none lost                   none lost
two CLEARs back to back (21)               the second event lost in    none lost
                                           every round
second ARM around a capture's end (10)     9 lost                      none lost
=========================================  ==========================  ======================

The rounds with a drop every P edges pass on release 3.0 at 1.0 ns: the
handshake places the CLEAR's edge less than one clk_dsp period before a pclk
edge, so a flag that is low for one cycle is sampled low. They check only the
events' timing. With the bench's 40-error stop lifted, the whole test gave 96
errors on release 3.0 at 1.0 ns and 114 at 1.111 ns (seeds 1 and 2); which of
the rounds gave the 18 more was not counted.

Run 2: hold at the inputs
-------------------------

The first layout passed every sign-off check but slack::

    fail hold/func/FF: -0.001202 ns (at least 0), adc_data[60] to u_input.data[60]$_DFF_P_/D;
      4 of 13076 endpoints miss, by 0.002212 ns in all

All four are adc_data inputs into the gated input bank. The layout's own
timer gave +7.1 ps as the worst hold of any path at FF, and +9.6 ps from
adc_data[60], read afterwards on the same database. Both take the input
delay from the register nearest the mean clock arrival: in sign-off's report
the bank's clock reaches u_input.data[60] 29.1 ps after that register's
(178.8 against 149.7 ps), in the layout's timer 20.8 ps after it (173.9
against 153.1 ps). The ECO stage of dfe_top_r4_0 is release 3.0's with the
clk_dsp inputs' minimum delay taken 10 ps lower for the repair
(flow/dfe_top_r4_0/eco.tcl), which gives adc_data[60] -8.4 ps on the first
layout, so the stage would have repaired it. Release 3.0's files are
unchanged.

Runs 3 to 5: release 4.0
------------------------

REVISION 0x0000_0400 changes the synthesized netlist, so the layout is a new
one. Its ECO stage found the inputs already 10 ps inside the margin (worst
+9.97 ps at adc_data[59] with it) and repaired nothing. Sign-off of
dfe_top_r4_0 then passed:

================================  ====================  ====================
figure                            release 3.0 (R12)     release 4.0
================================  ====================  ====================
setup at SS, hold at FF           +19.9 ps, +9.6 ps     +22.9 ps, +9.3 ps
flat setup at SS, hold at FF      +21.9 ps, +6.6 ps     +21.9 ps, +6.6 ps
skew, SS and FF                   34.9 ps, 28.2 ps      38.9 ps, 26.0 ps
ring, the top's share             88.9 of 181 ps        95.5 of 181 ps
from tile 0's carry flops         760.5 of 973 ps       756.4 of 973 ps
ring skew term, SS and FF         25.2 ps, 15.9 ps      20.6 ps, 12.5 ps
static IR drop, VDD and VSS       1.087%, 1.142%        1.228%, 1.063%
SLVT share of the top             2.3%                  1.5%
power on the workload             76.694 mW             76.564 mW
the top's own cells               8.192 mW              8.062 mW
cells synthesized                 14,073                14,056
================================  ====================  ====================

Release 4.0's own checks (make checks-dfe_top_r4_0) passed: scan through 12
chains of 346 to 1,664 flops, the four-state check, SLVT, IR, flat timing,
flat skew with each SRAM's clock 17.0 to 4.6 ps earlier than release 2.0's at
FF, the ring budget, the spare list, the power breakdown and the SRAM clock
edges in 12 runs. The hand-off (make handoff-dfe_top_r4_0) wrote the views
with the pin table equal to release 2.0's, and its timing check compared
8,056 arc edges at 0 ps and 30,854 at the table points, none more than 1 ps
optimistic. Every arc differs from release 3.0's views.

Run 6: resets inside the crossing
---------------------------------

event_reset sweeps rst_dsp_n, presetn and both, each 20 ns, over every
clk_dsp cycle from 2 before to 24 after an OVERFLOW, a CAPTURE_DONE and a
held OVERFLOW event, 243 rounds. It passed on release 4.0's RTL at seeds 1
to 4, with pclk at 5.0045 ns, at 1.111 ns, after reset_min and from a random
start state (seeds 1 and 2; 130 s each in the simulator's two-state trial
mode, against about 6 s otherwise). On release 3.0's RTL it fails 8 rounds
at seed 1 and 7 at seed 2, each a bit set after the reset reached pclk by
an event just before it. Single-line mutations of the synchronizers' hold
input, the acknowledge and the first-cycle level term in the RTL were all
caught; a request that keeps its value through a clk_dsp reset is caught
only by the unknown value from power-up in the four-state simulator.

Run 7: sign-off's function checks with event_reset
--------------------------------------------------

With event_reset in the run reset_min, sign-off's bench passed its 16
items (the run reset_min+event_reset took 713,127 clk_dsp cycles), coverage
its 3 and mutants its 2. The mutants' one survivor is that of every top, the
'go & write' term of u_control.u_cfg.freeze_write (release notes).

Runs 8 to 10: the release
-------------------------

Run 8 is make signoff from a clean checkout of 66b691f with an empty build
folder and HOME. Every level's layout was rebuilt from the committed files,
the two tiles were signed off side by side, the four older tops side by side
with 5 threads each, and then dfe_top_r4_0 with 8 threads beside the own
checks of the other releases, and its own checks last: 136 minutes in all.
Memory in use, sampled every 10 seconds, peaked at 39.1 GB of 47 GB as the
four tops' runs began. Release 4.0's own bench runs from a random start and
its SRAM clock-edge check ran in the tree beside the tiles' runs, and run 10
beside the last 58 minutes, so the time is not that of the flow alone. All
seven levels gave SIGNOFF PASS, dfe_top_r4_0 with 31 passed, its record
check (19 items) among them. Its figures and GDS equal those of runs 4 and
5 byte for byte. check-base-layout held releases 1.0, 1.1, 1.2 and 2.0 to
their own files, check-random-start passed 144 runs (36 of them release
4.0's), and check-pclk-drift 48 runs of each of releases 2.0, 3.0 and 4.0.

Run 9 is sign-off's release run (signoff run --release) in run 8's checkout
and build: dfe_tile and dfe_tile_1ghz side by side with 7 threads each, then
dfe_top, dfe_top_r1_2 and dfe_top_1ghz with 5 threads each, then dfe_top_r3_0
and dfe_top_r4_0 with 7 each, so that every top's run followed its tile's.
Each gave SIGNOFF PASS, with the same counts as in run 8, in 92 minutes in
all. Release 4.0 is declared at 66b691f.

Run 10 is make check (.ci/run) from a clean clone of 66b691f in an emptied
environment: all 34 steps passed in 42 minutes, the seven of release 4.0
among them.
