==========================================
R08 ECO stage, final ring split, release
==========================================

An ECO stage was added at both levels as the last layout stage, between
routing and the tile's GDS and between routing and the top's fill (commits
756eac7, 72bd7de). Both levels were then signed off in the tree, a review of
the ring's split and the ECO stage led to the fixes of commits ee0f8c6 to
f5e7e80, and both levels were signed off again, from a clean checkout and in
the sign-off command's release run.

Runs
----

====  ===========  ==================================================  ========================================
run   commit       scope                                               result
====  ===========  ==================================================  ========================================
1     558c580      ``make all`` in the tree, both levels through the   the top's return 134.7 ps against its
                   ECO stage                                           102 ps: two hold cells after the ring
                                                                       register's reset gate
2     e04a281 to   the top's hold repair kept off the ring's nets;     return 83.5 ps, top's share 133.6 ps;
      c65d1d9      whole sign-off of both levels with ``--record``,    SIGNOFF PASS at both levels, every own
                   own checks and hand-off in the tree                 check PASS
3     tree         the top's bounds ended at the driver of each        the layout tool refused it: every path
                   carry_in net                                        ends at the driver and the ring is cut
4     ee0f8c6      the review's fixes, ``make all``                    return 109.3 ps, over its 102 ps
5     f5e7e80      the top's segments split again, ``make all``,       SIGNOFF PASS at both levels, every own
                   whole sign-off with ``--record``, own checks        check PASS
6     09103e6      ``make signoff`` from a clean checkout, then        see below
                   ``--release`` at both levels
====  ===========  ==================================================  ========================================

ECO stage
---------

The stage extracts the routed layout, times it in the functional and the
shift mode at SS and FF, and repairs what is left by sizing and buffering
with legal placement and incremental routing (the specification, section
ECO stage). In run 1 it resized one buffer of the tile and found nothing to
repair in the top::

    eco: before, setup/hold func SS +10.0/-0.7, func FF +40.5/+0.1, shift SS +1866.6/-0.7, shift FF +1909.8/+0.1 ps
      resized _20365_ BUFx12f_ASAP7_75t_SL to BUFx2_ASAP7_75t_L
    eco: 0 cells added, 1 resized, 0 removed; 0 others moved
    eco: nothing to repair, the routed top is written unchanged

The hold miss that it repaired is on the feed-through from nbr_in[44] to
nbr_out[2], which the layout tool reads pessimistically for hold, as it
reads every path from port to port (tools/README.rst); sign-off read that
path with 19.7 ps of hold. In run 5 neither level had anything to repair, and
the stage wrote both routed databases unchanged::

    eco: before, setup/hold func SS +8.7/+6.6, func FF +39.9/+2.5, shift SS +1853.1/+6.6, shift FF +1902.1/+5.1 ps
    eco: nothing to repair, the routed tile is written unchanged
    eco: before, setup/hold func slow +11.3/+29.5, func fast +54.2/+9.7, shift slow +567.7/+29.5, shift fast +815.9/+9.7 ps
    eco: nothing to repair, the routed top is written unchanged

With the hold uncertainty raised to 20 ps in a trial run, the top's stage
added 86 hold buffers, moved no other cell and took hold from -2.1 ps to
+0.1 ps in 25 s.

The ring's return
-----------------

In run 1 the top's share of the ring read 184.8 ps, within its 200 ps, but
the return from tile 7 read 134.7 ps. Two hold cells (30.5 and 24.9 ps at SS)
stood after the ring register's reset gate, put there at global routing, where
the ring meets hold at the register by about 35 ps at FF without them. Hold
repair now leaves the ring's nets alone, found from the ring's timing path
(``repair_hold_beside_ring``), and the return read 83.5 ps in run 2.

Run 4 built the layouts after the review's fixes. The return, with no hold
cell on it, read 109.3 ps through a small rebuffer and a buffer for the wire's
length, while the ring as a whole met its 1005 ps bound with 179 ps to spare,
so nothing asked the placer for more. Over runs R06 to R08 the return took
72.9 to 109.3 ps and the entry to tile 0 13 to 15 ps under its bound, so the
top's 200 ps were split again as measured: 25 ps for the entry, 12 ps for the
crossings, 50 ps for the east turn and 113 ps for the return (commit
f5e7e80). The carry flops' bound became its budget, 165 ps, and neighbour
sample 0's budget took the 72.7 ps that the east turn costs it at 80 ps.

A bound that ends at the driver of tile 0's carry_in net, in place of the
tile's pin, was tried in run 3, so that the bound would not count the tile's
setup time at the pin. The layout tool stopped on it, since every other path
through that net would be cut there (its line is in the tools' README,
section Log excerpts).

The bounds stay at the tiles' pins and count that setup time (design review,
RB1).

Figures of run 5
----------------

========================================  ==========  ==========
figure                                    dfe_tile    dfe_top
========================================  ==========  ==========
setup at SS (ps)                          +8.4        +11.7
hold at SS and FF (ps)                    +25.7/+6.2  +28.0/+9.2
static IR drop                            0.201%      0.991%
cells (synthesis)                         10,045      13,927
power at TT, workload (mW)                5.65        95.5
========================================  ==========  ==========

The tile's worst setup path is the ring's, carry_in to carry_out, at 79.6 ps
of its 88 ps; the carry flops to carry_out take 122.6 ps of 165 ps. The top's
worst setup path is its bound to tile 0's carry_in, which counts the tile's
setup time at the pin; the ring's bound to tile 4 has +58.9 ps and the whole
ring +173.2 ps of its 1005 ps.

From the top's ring report after fill::

    fill: ring tiles 80.2/77.6/77.5/79.8/83.6/77.4/77.4/80.3 ps of 88, top 128.2 ps of 200,
    slack 173.8 ps; from tile 0's carry flops 246.0 ps, slack 261.8 ps

The own checks of run 5 (``make checks`` and ``make handoff``)::

    PASS dfe_tile SLVT share: 445 of 11671 standard cells, 3.8% (at most 32%)
    PASS dfe_top SLVT share: 2549 of 31633 standard cells, 8.1% (at most 32%)
    slack func SS setup clk_dsp 69.7
    slack func FF hold clk_dsp 6.0
    PASS check-flat-timing: setup and hold met in func_SS func_FF shift_SS shift_FF
    skew SS 32.1
    skew FF 24.3
    PASS check-flat-skew: clk_dsp skew within 100 ps at SS FF
    PASS check-ring-budget: every tile and the top's share within budget, top 128.2 of 200 ps
    PASS handoff-pins: 678 signal pins on every view (S 563, E 0, N 115, W 0)
    PASS check-handoff-timing: 5188 arc edges at SS FF, none more than 1 ps optimistic

The flat clock insertion ran from 302.3 to 334.3 ps at SS and from 179.0 to
203.3 ps at FF over every register and SRAM clock pin, each SRAM counted once
(commit 9826e98; before it each SRAM's pin was counted twice, which moved no
minimum or maximum).

Hand-off timing models
----------------------

``make handoff`` now compares every setup, hold and clock-to-output arc of
the Liberty views with the block's flat timing at the same corner. Each cell
reads "view / block" in ps, and the last column is the view less the block in
the demanding direction (run 2)::

    group   corner  setup          hold           clock to output, max  least margin
    adc     SS      -16.9 / -17.0  193.9 / 194.0  - / -                 -0.2
    ldpc    SS      106.3 / 106.1  148.5 / 148.5  726.4 / 725.8         -0.3
    APB     SS      691.9 / 685.7  35.7 / 35.7    426.6 / 426.5         -0.0
    scan    SS      - / -          - / -          920.2 / 838.6         -0.2
    resets  SS      18.2 / 18.3    - / -          - / -                 -0.1

It was seen to fail when one pin's arcs were halved in a copy of the slow
view (``HANDOFF_TIMING_FAULT=ldpc_valid``)::

    SS: late of ldpc_valid at clk_dsp (rise) is 363.2 ps in the view and 725.8 ps in the block, 362.7 ps optimistic
    FAIL check-handoff-timing: 2 findings at SS FF

scan_out[0] to scan_out[7], which leave tile 7, read 10 to 98 ps longer in the
views than in the block at SS. That is pessimistic and was not looked into
further.

Run 6
-----

A clone of commit 09103e6, with the specification's folder beside it and an
empty home, ran ``make signoff`` on 8 threads in 40 minutes 19 seconds and
ended with status 0. The routed tile's and the filled top's DEFs and the
top's GDS had the hashes of run 5's, and the committed pictures were drawn
again unchanged. Both levels' record checks passed, so their figures are
those that run 5 wrote. build/signoff.txt::

    dfe_tile: SIGNOFF PASS dfe_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    dfe_top: SIGNOFF PASS dfe_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    PASS dfe_tile: 0.201% (at most 0.5%), VDD 0.201%, VSS 0.190%
    PASS dfe_top: 0.991% (at most 1.5%), VDD 0.954%, VSS 0.991%
    PASS VDD: 1.155% in all (at most 2.0%)
    PASS VSS: 1.181% in all (at most 2.0%)
    PASS check-flat-timing: setup and hold met in func_SS func_FF shift_SS shift_FF
    PASS check-flat-skew: clk_dsp skew within 100 ps at SS FF
    PASS check-ring-budget: every tile and the top's share within budget, top 128.2 of 200 ps
    PASS handoff-pins: 678 signal pins on every view (S 563, E 0, N 115, W 0)
    PASS check-handoff-timing: 5188 arc edges at SS FF, none more than 1 ps optimistic
    PASS own checks and hand-off

The scan, four-state, SLVT and outline checks passed with run 5's figures.
On the same build, ``signoff run signoff/LEVEL.toml --release`` then ran at
each level, each with a folder of its own:

::

    dfe_tile: SIGNOFF PASS dfe_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    dfe_top: SIGNOFF PASS dfe_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The tile's release run took 561 s and the top's 1,382 s, and both record
checks passed (19 of 19 items each).

The test command of continuous integration (``.ci/run``, then ``make
check``) passed from a clone of the same commit, 8 passed and 0 failed.

What was not run
----------------

Antenna rules and LVS with devices, which the kit lacks; DRC on the top's
other windows than the 109 of 544 that the deck drew; the shift mode in the
Liberty views, which model the functional mode only.
