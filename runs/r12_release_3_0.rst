=====================================================
R12 Release 3.0, power recovery of the 1.0 GHz grade
=====================================================

Release 3.0 is the 1.0 GHz grade with a clock gate in front of each SRAM,
laid out again in release 2.0's outline and pins on release 2.0's tile (the
specification, section Power recovery). Its level is dfe_top_r3_0, with the
goal power_mw at most 78.2 mW on the workload. The top's flow reaches GDS in
about two minutes on 8 threads, so each idea was taken through routing and
judged by sign-off's power check on the routed layout (about six minutes),
not by an estimate at placement. The stages repeat exactly.

.. image:: ../doc/images/dfe_top_r3_0.png

The routed top of release 3.0 (``make picture-dfe_top_r3_0``). Beside release
2.0's picture, the buses now cross the tiles of the south row unbuffered.

Runs
----

====  ===========  ==================================================  ========================================
run   commit       scope                                               result
====  ===========  ==================================================  ========================================
1     fd4291e      the gates alone; release 2.0's flow, with the scan  sign-off FAIL on the goal and the record
                   enable tree held to the shift period and no hold    (29 passed): 78.614 mW; setup +15.3 ps,
                                                                       hold +8.2 ps; SRAM clocks some 10 ps
                                                                       earlier than release 2.0's after the
                                                                       tree, by the flow's estimate
2     tree         run 1 with placement and repairs pricing the power  78.505 mW (power check alone); flat
                   of random inputs and giving spare slack back        skew 122.8 ps at SS and ring skew term
                                                                       52.4 ps, both over their limits
3     tree         run 2 with the crosstalk cures left out, registers  76.338 mW; flat skew 36.1 ps at SS;
                   drawn together for their clock, and spare flops     ring skew term 44.9 ps at SS, over its
                   clocked only from leaves of the top's own flops     40 ps
4     eee3fd5      run 3 with a buffer behind the ring register's      flat skew 45.8 ps at SS and 28.9 ps at
                   clock gate                                          FF; ring skew term 22.8 and 13.8 ps;
                                                                       SRAM clocks at most 6.1 ps earlier
                                                                       than release 2.0's at FF
5     eee3fd5      sign-off of dfe_top_r3_0 on run 4's layout          30 passed, the record failed (no row
                                                                       yet); 76.341 mW; setup +15.6 ps, hold
                                                                       +7.3 ps
6     eee3fd5      release 3.0's own checks (checks-dfe_top_r3_0)      every check passed
7     1b70a5b      run 4 with a BUFx4 held at each output port         76.704 mW (power check alone); flat
                                                                       skew 51.2 ps at SS and 30.7 ps at FF;
                                                                       ring skew term 23.8 and 15.2 ps; SRAM
                                                                       clocks -0.3 to +9.4 ps against release
                                                                       2.0's at FF
8     1b70a5b      sign-off of dfe_top_r3_0 with --record on run 7's   SIGNOFF PASS, 30 passed; 76.704 mW;
                   layout; its bench, coverage, mutants and gate-      setup +19.8 ps, hold +6.9 ps;
                   level runs used the bench of 7edb1e2, then in the   runs/signoff.csv gains its rows
                   tree and not yet committed
9     1b70a5b      release 3.0's own checks on run 7's layout          every check passed
10    895efe8      run 7 with the output buffers beside their pins     76.694 mW (power check alone); output
                   and held, the tiles' and SRAMs' inputs asked 100    buffers at most 2.5 um from their pins;
                   and 60 ps in the layout's copies of their views,    worst input edge at SS 94.6 ps at the
                   and the ring register's clock buffer held           tiles, 39.1 ps at the SRAMs; flat skew
                                                                       34.9 and 28.2 ps
11    895efe8      sign-off of dfe_top_r3_0 with --record on run 10's  SIGNOFF PASS, 30 passed; 76.694 mW;
                   layout, with the bench of 7edb1e2                   setup +19.9 ps, hold +9.6 ps;
                                                                       runs/signoff.csv renewed
12    895efe8      release 3.0's own checks and hand-off on run 10's   every check passed (below)
                   layout
13    875ab99      make check from a clean clone in an emptied         27 of 27 steps passed, 38 minutes
                   environment, beside run 14
14    875ab99      make signoff from a clean checkout with an empty    SIGNOFF PASS at dfe_tile (29 passed),
                   build folder and HOME, the four tops side by side,  dfe_tile_1ghz (28), dfe_top,
                   on run 7's layout flow; run 11 ran beside it        dfe_top_r1_2 and dfe_top_1ghz (31
                                                                       each); dfe_top_r3_0's run was ended by
                                                                       the machine's out-of-memory killer
                                                                       after its crossings check, so its
                                                                       IR check and make signoff failed
                                                                       (137 minutes)
15    46ffc11      make signoff from a clean checkout with an empty    SIGNOFF PASS at dfe_tile (29 passed),
                   build folder and HOME, the four tops side by side   dfe_tile_1ghz (28), dfe_top,
                   with 5 threads each and nothing beside them         dfe_top_r1_2, dfe_top_1ghz and
                                                                       dfe_top_r3_0 (31 each); every own
                                                                       check and the three hand-offs passed;
                                                                       118 minutes, at most 34.7 GB in use
16    46ffc11      signoff run --release in run 15's checkout, one     SIGNOFF PASS at all six levels
                   level at a time, each tile's run before its tops'   (79 minutes)
17    702b09f      make check from a clean clone in an emptied         27 of 27 steps passed, 26 minutes
                   environment, after the release's documents
====  ===========  ==================================================  ========================================

Run 1: the gates alone
----------------------

With release 2.0's flow the clock stage failed setup by 199 ps from the
scan_en port to a clock gate's test enable. The flow times scan_en at the
functional period so that shift paths get hold repair, and hold repair had
strung five hold cells onto the scan enable tree::

   load_slew14260 ... load_slew14264 (HB1xp67)   1212.3 arrival   u_fifo.u_state_gate.u_icg/SE   -199.0 slack

Both sign-off modes hold scan_en constant, so that path stands for no check.
The flow now holds paths from scan_en to the shift period and to no hold.
The gates then closed without help: the tree builder balances a gated
branch against the rest, and after the tree the nine SRAM clocks came some
10 ps earlier than release 2.0's at both corners by the flow's estimate (on
run 2's routed layout, 5.8 to 12.5 ps earlier at FF in the flat skew check). Sign-off passed
everything but the power goal and the record::

   power_mw=78.614   the top's own cells 10.111 mW (release 2.0: 10.261)

The gates gave what the goal counts, 24.21 mW at the clock pins and 0.21 mW
in the leaf buffers, and the top's own cells gave 0.15 mW, 0.41 mW short.

Run 2: pricing power in the repairs
-----------------------------------

The first cause looked at was sizing: placement and repairs now price the
power of a test whose inputs move at random, as the workload's samples do,
and setup repair gives the slack beyond its target back. That gained
0.11 mW (78.505 mW). The power report still showed 4.63 mW in buffers other
than the clock tree's and hold cells, 14,850 of them, and the flow's log of
global route named the cause::

   Found 4462 net(s) into or over blocks that need sharper edges.
   Inserted 5189 buffers in 4682 nets.

The flat skew check failed on one sink, spare_14_flop_1, clocked at
191.4 ps against 282 ps and more for every other sink at SS. The spare
stage clocks each spare flop from the nearest leaf that clocks a register,
and the nearest was a leaf that drives tile 1's clock pin alone, which
arrives a whole tile tree early. This had not happened in earlier layouts.

Run 3: crosstalk cures left out
-------------------------------

The buffers of run 2 are the layout tool's cures of nets that switching
neighbours could throw, on nets into the tiles and on wires over them. No
limit of the specification asks for them, and sign-off does not time
crosstalk. Release 3.0's repairs leave them out, and draw registers
together for their clock. Release 3.0's spare stage clocks a spare flop only
from a leaf that clocks the top's own flops. Global route then added 184
buffers where it had added 5,189, and sign-off's power fell to 76.338 mW.
Leaving the cures out is a weakness that no check of the project covers
(the specification, section Recovery in the top's own cells).

The ring's skew term failed instead::

   ring skew SS 44.9 (tile 0's 2 carry flops, latest 305.7 ps; ring register, earliest 260.8 ps)

The ring register has a clock gate of its own, which drives it alone, and
the tree reached it 44.9 ps ahead of tile 0's carry flops, OCV included.

Run 4: the ring register's branch
---------------------------------

A buffer between that gate and the register's clock pin delays the
register by one stage. The ring from tile 0's carry flops then had more
slack at the ring register than at tile 7's carry_in, and the ring report,
which took the worst path from tile 0's carry flops, ended there. It now
ends that path at the ring register.

==========================  ============  ===========  ===========
figure                      release 2.0   run 3        run 4
==========================  ============  ===========  ===========
flat skew, SS               24.7 ps       36.1 ps      45.8 ps
flat skew, FF               24.2 ps       n/a          28.9 ps
ring skew term, SS          34.0 ps       44.9 ps      22.8 ps
ring skew term, FF          17.4 ps       n/a          13.8 ps
latest SRAM offset, FF      0             -6.4 ps      -6.1 ps
==========================  ============  ===========  ===========

Runs 5 and 6: sign-off and own checks of run 4
----------------------------------------------

Sign-off passed every check but the record, for which runs/signoff.csv has
no row of dfe_top_r3_0 yet::

   figures: ... power_mw=76.341 period_ns=1 setup_slack_ns=0.015605 hold_slack_ns=0.0073 ...
   SIGNOFF FAIL dfe_top_r3_0 (not signed off): 30 passed; failed: record; not applicable: antenna, rebuilt, faults

Run 4's layout passed every own check, with 1.028% and 1.055% of IR drop
on VDD and VSS and setup +22.0 ps at SS in flat timing.

The SRAM offset check was seen to fail with a limit of -30 ps::

   Error: flat_skew.tcl, 144 an SRAM's clock comes -6.1 ps later at FF than in the reference, over -30 ps


Run 7: output ports held at BUFx4
---------------------------------

The hand-off views of run 4 showed the output ports driven by BUFx2 and, on
45 of them, by hold cells, whose edges reached 214 ps at 11.5 fF and whose
capacitance limit fell from 92.16 to 23.04 fF. Priced for power, the repairs
had shrunk the port buffers, which release 2.0's timing repair had left at
BUFx3 and BUFx4. Each output now gets a BUFx4, as strong as the neighbours'
driver in the specification's port environment, which the repairs may not
resize. That cost 0.36 mW (76.704 mW). The tree came some 10 to 20 ps later
at both corners, the SRAM clocks at most 9.4 ps later than release 2.0's at
FF, within the 20 ps aim.

Runs 8 and 9: sign-off and own checks of run 7
----------------------------------------------

::

   figures: ... power_mw=76.704 period_ns=1 setup_slack_ns=0.019758 hold_slack_ns=0.006921 ...
   SIGNOFF PASS dfe_top_r3_0: 30 passed; not applicable: antenna, rebuilt, faults, record

==========================  ================================================
check                       result on run 7's layout
==========================  ================================================
scan shift                  12 chains, 17,884 flops, 141 spare flops outside
four-state reset            release 3.0's top RTL
SLVT share                  tile 5.1%, top 6.6% (at most 32%)
outline                     336.53 x 159.57 um, release 2.0's
IR drop                     tile 0.247%, top 0.896%; 0.983% VDD and 1.143%
                            VSS in all (at most 2%)
flat timing, func           setup +21.9 ps at SS, hold +6.6 ps at FF
flat skew                   51.2 ps at SS, 30.7 ps at FF; ring skew term
                            23.8 and 15.2 ps; SRAM offsets -0.3 to +9.4 ps
                            at FF
ring budget                 register 61.0 of 66, tiles 75.7 to 82.7 of 84,
                            top 67.2 of 181 ps (return 43.4 of 110); from
                            tile 0's carry flops 748.2 of 973 ps
spare list                  273 cells in 21 groups
power breakdown             76.704 mW in parts, equal to sign-off's; the
                            top's own cells 8.201 mW
==========================  ================================================


Run 10: block inputs and port buffers
-------------------------------------

A second reading of the finished change (design review, rows RS1 to RS10)
found what the crosstalk cures had also done. They had kept the edges into
the tiles under 64 ps and into the SRAMs under 58 ps; without them the
tiles' inputs reached 219.2 ps at SS and the SRAMs' 198.6 ps. The tile was
signed off with each input driven by a BUFx4, and the SRAM view's setup and
hold are flat at any slew, so neither sign-off nor the views showed a cost.
The output buffers, placed by their loads, stood up to 123 um from their
pins. The layout now reads copies of the tile's and the SRAM's views whose
inputs ask 100 and 60 ps (scripts/limit_input_transition.py, which fails
unless it limits the expected number of inputs: asked for 0 of the tile's
193, or 5 of the SRAM's 4, it failed), each output buffer is moved beside
its pin after global placement and held, and the ring register's clock
buffer is held and checked.

==========================  ===========  ===========  ===========
figure                      release 2.0  run 7        run 10
==========================  ===========  ===========  ===========
worst tile input edge, SS   63.1 ps      219.2 ps     94.6 ps
worst SRAM input edge, SS   57.9 ps      198.6 ps     39.1 ps
output buffers over 20 um   4            49           0
workload power              102.97 mW    76.70 mW     76.69 mW
==========================  ===========  ===========  ===========

The edge figures of release 2.0 and run 7 are the second reading's, run
10's from a timing session on the final layout with its own extraction.

Runs 11 and 12: sign-off, own checks and hand-off of run 10
-----------------------------------------------------------

::

   figures: ... power_mw=76.694 period_ns=1 setup_slack_ns=0.019882 hold_slack_ns=0.009616 ...
   SIGNOFF PASS dfe_top_r3_0: 30 passed; not applicable: antenna, rebuilt, faults, record

==========================  ================================================
check                       result on run 10's layout
==========================  ================================================
scan shift                  12 chains, 17,884 flops, 141 spare flops outside
four-state reset            release 3.0's top RTL
SLVT share                  tile 5.1%, top 2.3% (at most 32%)
outline                     336.53 x 159.57 um, release 2.0's
IR drop                     tile 0.247%, top 0.894%; 1.087% VDD and 1.142%
                            VSS in all (at most 2%)
flat timing, func           setup +21.9 ps at SS, hold +6.6 ps at FF
flat skew                   34.9 ps at SS, 28.2 ps at FF; ring skew term
                            25.2 and 15.9 ps; SRAM offsets -9.4 to -2.0 ps
                            at FF
ring budget                 register 61.0 of 66, tiles 75.7 to 80.6 of 84,
                            top 88.9 of 181 ps (return 39.5 of 110); from
                            tile 0's carry flops 760.5 of 973 ps
spare list                  273 cells in 21 groups
power breakdown             76.694 mW in parts, equal to sign-off's; the
                            top's own cells 8.192 mW
SRAM clock edges            12 of 12 runs
hand-off                    pin table equal to release 2.0's in all 680
                            pins; 12,512 arc edges at 0 ps and 26,396 at
                            the table points, at SS, TT and FF, none more
                            than 1 ps optimistic
==========================  ================================================

Power by class of the top's own cells, release 2.0 against run 11 (mW)::

   scan flops 2.444 -> 2.758     clock tree 1.950 -> 1.781    SRAM branch buffers 0.207 -> 0.015
   other buffers 4.487 -> 1.588  inverters 0.354 -> 1.174     hold buffers 0.228 -> 0.221
   clock gates 0.139 -> 0.149    logic 0.438 -> 0.491         in all 10.261 -> 8.192

Runs 13 and 14: a clean checkout
--------------------------------

Run 14 is a trial of make signoff with release 3.0 in it, from a clean
checkout of 875ab99, the commit before the fixes of run 10. Its four tops
were signed off side by side with 5 threads each, and run 11 (8 threads)
ran beside them for a time. Memory in use reached 46.7 GB of the machine's
47 GB, and the kernel's out-of-memory killer ended a process of
dfe_top_r3_0's sign-off run, whose log stops after its crossings check.
Without its report, release 3.0's IR check failed, the rest of its own
checks in that make rule did not run, and make signoff failed. The other
five levels gave SIGNOFF PASS; every other own check passed, among them
check-base-layout with release 2.0's final top DEF and GDS, release 3.0's
flat timing, flat skew with the SRAM offset, ring budget and spare list,
108 bench runs from a random start (release 3.0's among them) and 48 with
a drifting pclk for each of release 2.0 and 3.0, and the hand-off views of
releases 1.2, 2.0 and 3.0 with their timing checks and the list of arcs
that differ from release 2.0's. make signoff took 137 minutes. make check
from a clean clone (run 13) passed all 27 steps, the seven of release 3.0
among them.

Memory with the four tops alone was measured in run 15.

Runs 15 and 16: the release
---------------------------

Run 15 is make signoff from a clean checkout of 46ffc11, with an empty
build folder and HOME and nothing else running on the machine. Every
level's layout was rebuilt from the committed files by 14:19 (11 minutes),
the two tiles were signed off side by side until 14:39, the four tops side
by side with 5 threads each until 15:26 (47 minutes), and the own checks
and hand-offs took the last 40 minutes: 118 minutes in all. Memory in use,
sampled every 10 seconds, peaked at 34.7 GB of the machine's 47 GB two
minutes after the four tops' runs began; with the tiles it stayed under
12 GB, and in the own checks under 10 GB. All six levels gave SIGNOFF PASS,
dfe_top_r3_0 with 31 passed, its record check (19 items) among them, since
runs/signoff.csv now holds its rows. Release 3.0's figures equal those of
runs 11 and 12: 76.694 mW, setup +19.9 ps, hold +9.6 ps, IR drop 1.087% and
1.142%, SLVT 2.3%, ring 88.9 of 181 ps and 760.5 of 973 ps, the power
breakdown, the SRAM clock edges in 12 runs, 108 bench runs from a random
start, 48 with a drifting pclk for each of release 2.0 and 3.0, and the
hand-off views with 12,512 arc edges at 0 ps and 26,396 at the table points.
check-base-layout held releases 1.0, 1.1, 1.2 and 2.0 to their own files.

Run 16 is sign-off's release run (signoff run --release, 14 threads) in
run 15's checkout and build, one level at a time: dfe_tile, dfe_tile_1ghz,
dfe_top, dfe_top_r1_2, dfe_top_1ghz and dfe_top_r3_0. Each gave SIGNOFF
PASS, with the same counts as in run 15, in 79 minutes in all.
Release 3.0 is declared at 46ffc11.

Run 17 is make check from a clean clone of 702b09f, the commit that
declares the release, in an emptied environment: all 27 steps passed in 26
minutes, the seven of release 3.0 among them, and check-pclk-drift's
verdicts now name dfe_top_1ghz and dfe_top_r3_0.
