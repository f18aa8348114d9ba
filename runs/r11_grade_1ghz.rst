=====================================================
R11 The 1.0 GHz grade
=====================================================

The 1.0 GHz grade is the macro laid out again with clk_dsp at 1.0 ns at SS, as
a drop-in for release 1.2 (the specification, section 1.0 GHz speed grade).
Its levels are dfe_tile_1ghz and dfe_top_1ghz. The tile's RTL is unchanged, so
the grade's tile keeps release 1.1's outline and pins; the top's RTL is
release 1.2's with REVISION 2.0 (grade/1ghz), and the top places every pin
where release 1.2 has it. Runs in the tree used 8 threads for the layout
stages, as make does by default; the stages repeat exactly.

Runs
----

====  ===========  ==================================================  ========================================
run   commit       scope                                               result
====  ===========  ==================================================  ========================================
1     cf04886      both levels through GDS with the first split of     tile +4.5 ps at SS, hold +0.9 ps (SS)
                   the ring budget (return 90 ps, bound around the     and +2.5 ps (FF) in the flow, no stage
                   ring 934 ps)                                        added; top +25.1 ps, hold +8.9 ps;
                                                                       return 99.4 ps over its 90 ps
2     cf04886      sign-off of dfe_tile_1ghz                           27 passed; record failed (no row yet);
                                                                       setup +3.8 ps, hold +6.4 ps
3     ddd0081      return 100 ps, bound around the ring 944 ps         tile equal to run 1 by hash; top
                                                                       +20.6 ps, hold +9.6 ps, return 97.3 of
                                                                       100 ps, top's share 138.7 of 171 ps
4     ddd0081      sign-off of dfe_top_1ghz in the tree                frozen (ports, pins, pin order,
                                                                       outline) and slack passed with 12
                                                                       other groups; the run was stopped
                                                                       before bench, power, IR and DRC
5     ddd0081      the grade's bench, coverage and mutants; bench      test registers+...+revision fails at
                   runs from random start states (3 seeds a test)      5:1 (design review, GR15); 69 of 72
                                                                       random-start runs pass, the 3 misses
                                                                       being that test
6     ddd0081      a reading of the grade's section and files apart    rows GR1 to GR14 of the design review
                   from their writing
7     tree         clock-to-output 66 ps, return 110 ps, bounds 86,    the top's clock stage fails: tile 0's
                   470 and 943 ps                                      bound -28.1 ps (the tile's setup at
                                                                       carry_in is 41.1 ps in its new views)
                                                                       and a hold miss of -10.1 ps on the
                                                                       ring register's scan output
8     23fc72f      bounds to carry_in with 45 ps for the tile's        tile +5.1 ps; top +26.4 ps, hold
                   setup at the pin; a scan input on a ring net gets   +9.2 ps; register 54.1 of 66 ps,
                   its own buffer before hold repair                   tiles 75.8 to 80.0 of 84 ps, top's
                                                                       share 122.8 of 181 ps (return 72.1 ps)
9     62bd88a      the grade's bench with one pclk phase stretched     bench 16 of 16, coverage 3 of 3
                   in test revision                                    (lines 99.44%, branches 98.75%),
                                                                       mutants 2 of 2 (96.7%)
10    1da9dc2      sign-off of both grade levels with --record, the    SIGNOFF PASS at dfe_tile_1ghz (27
                   tile's first, on run 8's layouts                    passed) and dfe_top_1ghz (30 passed);
                                                                       runs/signoff.csv gains both rows
11    a6e4aaf      the grade's own checks (checks-dfe_top_1ghz)        every check passed; each was seen to
                   with the skew term checked alone                    fail on a bad input (below)
12    e49db6c      make signoff from a clean checkout, with an empty   SIGNOFF PASS at dfe_tile (29 passed),
                   build folder and HOME, 111 minutes                  dfe_tile_1ghz (28), dfe_top,
                                                                       dfe_top_r1_2 and dfe_top_1ghz (31
                                                                       each); every own check and both
                                                                       hand-offs passed; figures equal runs
                                                                       10 and 11
13    e49db6c      signoff run --release at all five levels on run     SIGNOFF PASS at all five, with the
                   12's build: the two tiles side by side, then the    same counts as run 12; 21 minutes for
                   three tops                                          the tiles, 39 for the tops
14    fe9024c      after release 2.0: check-pclk-drift, the random-    check-pclk-drift 48 of 48; random
                   start runs with their seed given to the bench and   start 72 of 72; each seen to fail
                   its module required, check-ring-budget requiring    (below); make check from an emptied
                   the register's line, in the tree; make check from   environment 20 of 20 steps passed
                   a clean checkout
15    e49db6c      signoff run --release again on run 12's build, one  SIGNOFF PASS at all five, with the
                   level at a time (dfe_tile, dfe_tile_1ghz, dfe_top,  same counts; 8 and 10 minutes for the
                   dfe_top_r1_2, dfe_top_1ghz), 14 threads each        tiles, 14 to 17 for the tops
====  ===========  ==================================================  ========================================

The ring
--------

The first split left the return 90 ps and then 100 ps, under what the first
layouts measured, and the ring register's clock-to-output 77 ps, where it
measured 54 ps (design review, GR1). The second split moved 11 ps from the
one to the other and gave the return 110 ps. With the register's budget
smaller, the bound to tile 0's carry_in fell to 86 ps, and run 7's clock
stage failed on it: the tile's new views put 41.1 ps of setup at carry_in,
where run 1's had 7.4 ps, because the tile's hold cells behind carry_in now
sit on the register branch. The timer counts that setup into a bound that
ends at the pin, so both bounds to carry_in carry 45 ps for it since run 8::

   u_tile0/carry_in   72.9 ps arrival   86.0 max_delay   -41.1 library setup time   -28.1 slack (VIOLATED)

Run 7 also missed hold by 10.1 ps at FF from the ring register's output to
the scan input of g_integrator[1].u_integrator.acc[15]: the scan chain hung
that flop on the ring register's output net, which hold repair must leave
alone. Since run 8 a scan input on a ring net gets its own buffer first. In
run 8 the chain no longer used that net, so the buffer was not placed and
that code has not run on a layout.

Run 8's ring, as check-ring-budget reads it from the final stage (ps)::

   register 54.1 of 66, tiles 75.8 to 80.0 of 84, entry 13.6 of 20, crossings 1.8 of 6,
   east turn 35.3 of 45, return 72.1 of 110, top 122.8 of 181
   from tile 0's carry flops: flops and skew 138.5 of 190, whole path 804.6 of 973, slack 168.4
   ring skew SS 34.0 (tile 0's 2 carry flops, latest 309.8 ps; ring register, earliest 275.8 ps)
   ring skew FF 17.4

The skew term is taken without credit for the clock path that both ends
share, so it reads higher than the timer's own view of that path.

The bench at 5:1
----------------

At 1.0 ns clk_dsp and the 5 ns pclk are exactly 5:1, so every pclk edge
meets the same clk_dsp phase for a whole run. Test revision of release
1.2's bench asks for REVISION reads in both halves of the clk_dsp period and
failed on the grade (run 5)::

   REVISION was read with the pclk edge in one half of the clk_dsp period only (10)

The grade's bench patch now asks once, with the APB idle, for one pclk low
phase stretched by half a clk_dsp period. The test passed at seeds 1 to 8
at 1.0 ns and 1 to 3 at 1.111 ns, and failed with the stretch made empty.

Checks on the grade
-------------------

==========================  ================================================
check                       result on run 8's layouts
==========================  ================================================
scan shift                  tile 8 chains, 1,570 flops; top 12 chains,
                            17,884 flops; spare flops outside
four-state reset            the grade's top RTL and the routed tile
SLVT share                  tile 5.1%, top 12.5% (at most 32%)
tile utilization            57.94% at sizing, release 1.1's outline
IR drop                     tile 0.247%, top 1.178%; 1.382% VDD and
                            1.425% VSS in all (at most 2%)
flat timing, func           setup +21.9 ps at SS, hold +6.6 ps at FF
flat skew                   24.7 ps at SS, 24.2 ps at FF
ring budget                 as above
spare lists                 tile 195 cells in 15 groups, top 273 in 21
hand-off timing             1,297 arcs a corner at SS, TT and FF, none more
                            than 0.19 ps optimistic
==========================  ================================================

Each failed once on a bad input: SCAN_FAULT=cut, +reset_ns=0.5 on the tile
and +reset_ns=8 on the top, SLVT_ARGS=--slvt-limit 0.01, the IR check
without the sign-off reports, FLAT_MARGIN=100, SKEW_LIMIT=10 and
TOP1G_RING_SKEW_LIMIT=10, RING_ARGS=--tighten 10 and a carry-flop bound of
90 ps, a spare list with one site moved, and release 1.2's layout list with
one hash changed.

The release runs and after
--------------------------

Run 12 built every level, ran the two tiles' sign-off side by side (21 and
23 minutes), then the three tops' (41, 45 and 43 minutes for dfe_top,
dfe_top_r1_2 and dfe_top_1ghz), then the own checks and hand-offs, in 111
minutes in all. Memory in use, sampled every 20 s, peaked
at 33.7 GB of 48 GB while the three tops ran beside a run of make check
from another clean checkout, and at 23.7 GB once that had ended (design
review, GS2). Its figures equal the rows that run 10 wrote to runs/signoff.csv
with --record on the same layouts, and sign-off's record check held them
within 2% at both grade levels, so the rows were not written again. Run 15
repeated the release runs one level at a time, since run 13 ran the tiles
and then the tops side by side; each tile's run came before its tops' in
both.

Run 14 met rows GS1, GS3 and GS6 of the design review in the project's own
checks; no RTL, model, constraint, layout script, sign-off configuration or bench file
changed, so run 12's layouts and sign-off stand for it. check-pclk-drift runs
each of the grade's twelve bench runs at seeds 1 to 4 on a copy of the bench
whose pclk is 5.0045 ns: its edges move 4.5 ps against clk_dsp each pclk
cycle and sweep the 1.0 ns period every 222 cycles. All 48 passed, in 20 s
with four at a time. It failed with a copy that expects REVISION 0 (the four
runs of test registers+...+revision) and refused a period of 5.0 ns. The
random-start runs now give their seed to the bench, so that each draws its
own traffic and pclk phase, and passed 72 of 72; with a module name that the
design lacks, all 12 runs of the grade at one seed failed, where they had
passed from X. check-ring-budget, given the grade's split, now fails on a
copy of run 12's ring report without its register line, which it had
passed.
