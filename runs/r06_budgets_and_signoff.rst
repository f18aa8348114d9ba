====================================================================
R06 Tile budgets, flat skew, hand-off views and the whole sign-off
====================================================================

Two review findings changed the tile's constraints (commit a00214f). The path
from the stage-8 carry flops to carry_out is held to 160 ps from their clock
pin (AB1), and neighbour sample 0 arrives at 745 ps in place of 735 ps (AB2).
Both levels were then rebuilt with ``make all`` (2 minutes in the tree, about
7 from a clean clone), signed off in the tree, measured by the project's own
checks, and rebuilt and signed off again from a clean checkout by
``make signoff``.

Runs
----

====  ===========  ==========================================  =======================================
run   commit       scope                                       result
====  ===========  ==========================================  =======================================
1     tree         ``make all`` after the first edit           stopped at the tile's floorplan
2     a00214f,     tile, whole sign-off in the tree, without   FAIL record (figures moved), then PASS
      45ed087      and then with ``--record``                  with ``--record``
3     45ed087      top, whole sign-off in the tree,            PASS
                   ``--record``
4     a00214f to   ``make check-flat-skew``, ``make handoff``  every check PASS, and each new check
      45ed087      and ``make checks`` in the tree             seen to fail once
5     7a82f87      ``make signoff`` from a clean checkout      both levels SIGNOFF PASS, every own
                                                               check PASS; the target failed on its
                                                               own verdict pattern
6     f03ef67      ``make signoff`` from a clean checkout      PASS: both levels SIGNOFF PASS, every
                                                               own check and the hand-off PASS
====  ===========  ==========================================  =======================================

Runs 2 to 4 were made in the tree while commits a00214f to 45ed087 were made,
on the layouts that ``make all`` built there from the files of a00214f; the
later commits of that span added the hand-off, the skew check and the make
targets, and changed no input of a layout stage or of sign-off. Beside them the
tree held only the new pictures and the design review's edits, which no check
reads, and run 2 wrote runs/signoff.csv. The clean checkout of run 5 rebuilt the routed tile's DEF
and the filled top's DEF with the same hashes as the tree's.

Run 1
-----

The scan step swaps each plain flop for its scan twin by deleting it and
creating a new instance of the same name. The timer then dropped the carry
flops' new maximum delay from carry_candidate[0] and carry_candidate[1] to
carry_out, since the instances it named were gone, and the layout tool
stopped on it (its line is in the tools' README, section Log excerpts).

The floorplan now takes that exception off before the swap; every later stage
reads the constraints again and holds it.

Layout stages
-------------

From ``make all`` in the tree (build/LEVEL/STAGE/log). The layout tool reads
the tile's ring path, port to port, 20 to 33 ps late behind the clock tree
(tools/README.rst); sign-off's timing of the routed tile is in run 2.

=========  ============  ==========  ==========  ==========  ===============================
level      stage         WNS (ps)    hold (ps)   overflow    ring (top's share / slack, ps)
=========  ============  ==========  ==========  ==========  ===============================
dfe_tile   place         +4.5        -           -           -
dfe_tile   clock tree    -34.8 (a)   +6.1        -           -
dfe_tile   route         -23.3 (a)   -           -           -
dfe_top    place         +100.8      (b)         -           136.3 / 197.5
dfe_top    clock tree    +162.0      +10.0       -           136.3 / 196.3
dfe_top    global route  +113.6      +10.1       0           173.4 / 193.2
dfe_top    route         +144.1      +9.9        -           175.5 / 191.3
dfe_top    fill          +143.6      +9.9        -           175.8 / 191.1
=========  ============  ==========  ==========  ==========  ===============================

(a) the ring path carry_in to carry_out; (b) hold before the tree is not judged.

The routed tile's path from the carry flops to carry_out takes 122.6 ps in the
layout tool's route report against the 160 ps bound, and sign-off's timing of
the same path left 39.8 ps at SS. In the top's ring report the ring from tile
0's carry flops (the tile's clock pin to carry_out, 250.8 ps in its view)
meets the clock with 205.7 ps to spare after fill.

Sign-off excerpts
-----------------

Run 2, the tile (``signoff run signoff/dfe_tile.toml -j 8``), first without
``--record``::

    FAIL  record       14 of 18 items passed, 0 s
            fail listed: 1 figures are not in runs/signoff.csv (--record writes them): max_delays_ns
            fail excepted_endpoints: 1, recorded as 0 (within 0.02)
            fail exceptions: 3, recorded as 2 (within 0.02)
            fail wire_length_um: 61840, recorded as 64778 (within 1.3e+03)

The new exception and the new layout moved these figures, and the run with
``--record`` wrote them::

    figures: ... synth_cells=10050 die_area_um2=2998.2 core_area_um2=2766.3 cell_area_um2=1735.9
    wire_length_um=61840 power_mw=5.6319 period_ns=1.111 setup_slack_ns=0.001089 hold_slack_ns=0.00668
    timed_endpoints=6610 exceptions=3 excepted_endpoints=1 max_delays_ns=0.379
    SIGNOFF PASS dfe_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals,
    faults, record

Its worst setup paths at SS, from build/signoff/dfe_tile/timing/func/SS/setup.rpt:
carry_in to carry_out +1.1 ps, the carry flops to carry_out +39.8 ps, nbr_in[47]
to nbr_out[5] +73.6 ps. Hold is +21.8 ps at SS and +6.7 ps at FF, the IR drop
0.242% (1.695 mV), the clock skew 9.5 ps.

Run 3, the top::

    PASS  slack        36 of 36 items passed, 141 s
    PASS  ir           2 of 2 items passed, 704 s
    PASS  clocks       16 of 16 items passed, 753 s
    PASS  drc          3 of 3 items passed, 949 s
            note: 124645 markers lie in 13 rules that stock blocks break too, and are not judged
    PASS  levels       1 of 1 items passed, 0 s
    figures: ... synth_cells=14302 die_area_um2=53700 core_area_um2=52633 cell_area_um2=4388.4
    wire_length_um=4.1038e+05 power_mw=95.409 period_ns=1.111 setup_slack_ns=0.15146
    hold_slack_ns=0.009711 timed_endpoints=26671 exceptions=16 excepted_endpoints=324 max_delays_ns=1.111
    SIGNOFF PASS dfe_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Hold is +29.0 ps at SS and +9.7 ps at FF, the IR drop 0.815% on VDD and 0.932%
on VSS, the skew of the top's own registers 22.6 ps, 94,481 cells over both
levels, 95.4 mW.

Own checks
----------

Run 4 (``make checks`` and ``make check-flat-skew`` in the tree)::

    PASS scan chains of dfe_tile: 8 chains, 1570 flops, 196 to 197 a chain
    PASS scan chains of dfe_top: 12 chains, 17875 flops, 341 to 1658 a chain
    PASS check-four-state
    PASS check-four-state-dfe_tile
    PASS dfe_tile SLVT share: 380 of 11676 standard cells, 3.3% (at most 32%)
    PASS dfe_top SLVT share: 2024 of 32937 standard cells, 6.1% (at most 32%)
    PASS dfe_tile utilization at sizing: netlist with scan flops 57.92% of the core (58% within 0.5)
    PASS dfe_tile outline: 54.70 x 54.81 um, height over width 1.002 (1 within 0.05)
    PASS dfe_top outline: 336.53 x 159.57 um, width over height 2.109 (1.8 to 2.2)
    PASS VDD: 1.057% in all (at most 2.0%)
    PASS VSS: 1.162% in all (at most 2.0%)
    slack func SS setup clk_dsp 75.6
    slack func FF hold clk_dsp 6.4
    PASS check-flat-timing: setup and hold met in func_SS func_FF shift_SS shift_FF

Flat skew of clk_dsp, over the clock pins of all 17,552 registers of the top
and the eight tiles and of the nine SRAMs (build/checks/skew)::

    insertion SS min 298.0
    insertion SS mean 312.1
    insertion SS max 324.6
    skew SS 26.6
    insertion FF min 180.0
    insertion FF mean 193.4
    insertion FF max 205.4
    skew FF 25.4

By group at SS the top's registers lie at 304.2 to 323.3 ps, the SRAMs at
306.6 to 317.2 ps and the tiles' registers at 298.0 to 324.6 ps (tile 7
earliest, tile 4 latest). The check was seen to fail with ``SKEW_LIMIT=10``::

    Error: flat_skew.tcl, 79 clk_dsp skew 26.6 ps at SS is over 10 ps

The hand-off views (``make handoff``, 14 s) passed their pin check::

    PASS handoff-pins: 678 signal pins on every view (S 563, E 0, N 115, W 0)

and the check was seen to fail with ``HANDOFF_FAULT=lef``::

    LEF build/dfe_top/handoff/dfe_top.lef lacks adc_data[0]
    FAIL handoff-pins: 1 findings (S 563, E 0, N 115, W 0)

Run 5
-----

A clone of commit 7a82f87, with the specification's folder beside it and an
empty home, ran ``make signoff`` on 8 threads in 31 minutes 48 seconds:
``make all`` in about 2 minutes, the tile's sign-off in 9, the top's in 17
(its drc alone 1,017 s), the own checks and the hand-off in 3. The routed
tile's and the filled top's DEFs had the hashes of the tree's. Both levels
passed, their figures equal to the ones run 2 and run 3 recorded::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS dfe_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals,
    faults
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS dfe_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Every own check and the hand-off passed, with the figures of run 4. The target
still failed::

    test "$(grep -c ': SIGNOFF PASS$' build/signoff.txt)" = 2
    make[1]: *** [Makefile:168: signoff-verdict] Error 1

The verdict line goes on after ``SIGNOFF PASS`` with the level's name and its
counts, and the pattern wanted the verdict at the end of the line. Commit
f03ef67 matches it at the line's start. The step then passed on run 5's logs
and failed on a copy whose top verdict read ``SIGNOFF FAIL``. Commit 739d3b4
also streams the GDS without timestamps, so two rebuilds of one layout give the
same bytes. Run 5's GDS files had other hashes than the tree's, though
their DEFs were equal; run 6 compares the GDS streamed without timestamps.

Run 6
-----

A clone of commit f03ef67, set up as for run 5, ran ``make signoff`` in 30
minutes 11 seconds and ended with status 0. Its routed tile's and filled top's
DEFs and both GDS files had the hashes of the tree's, and the committed
pictures were drawn again unchanged. build/signoff.txt::

    dfe_tile: SIGNOFF PASS dfe_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels,
    goals, faults
    dfe_top: SIGNOFF PASS dfe_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    PASS check-scan-dfe_tile
    PASS check-scan-dfe_top
    PASS check-four-state
    PASS check-four-state-dfe_tile
    PASS SLVT, utilization and outlines: 0 checks failed
    PASS IR drop: 0 checks failed
    PASS check-flat-timing: setup and hold met in func_SS func_FF shift_SS shift_FF
    PASS check-flat-skew: clk_dsp skew within 100 ps at SS FF
    PASS handoff-pins: 678 signal pins on every view (S 563, E 0, N 115, W 0)
    PASS own checks and hand-off

Both levels' record checks passed (19 of 19 items each), so their figures are
those of runs 2 and 3. The own checks gave the figures of run 4.
