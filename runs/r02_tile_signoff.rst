=================================
R02 Sign-off of the routed tile
=================================

The routed tile of ``make route-dfe_tile`` (build/dfe_tile/route) was streamed
to GDS by ``make gds-dfe_tile``, which merges the kit's LVT and SLVT cell
layouts into the routed DEF in KLayout and takes two seconds. The pin shapes
stay on the kit's pin datatype, 251, which the decks read, and are also drawn
on datatypes 16 and 20. The sign-off configuration names the synthesized
netlist, the routed DEF and this GDS. Every whole run below took 6.5 to 9
minutes on 8 cores (``signoff run signoff/dfe_tile.toml -j 8``).

Runs
----

====  ===========  ==========================  ========  =====================================
run   commit       scope                       verdict   failing items
====  ===========  ==========================  ========  =====================================
1     f9922cb      whole                       FAIL      structure, coverage, record
2     d1f5bcc      ``--only structure``        PARTIAL   none
3     10f70ba      whole                       OPEN      coverage and record, both pending
4     5551eb9      whole, working tree         FAIL      bench, coverage, mutants, gatesim
5     0a823a2      whole, clean checkout       FAIL      a pending row with nothing under it
6     1863849      ``--only coverage,record``  PARTIAL   record, pending
7     1863849      whole, clean checkout       OPEN      record, pending
====  ===========  ==========================  ========  =====================================

Run 1 read every check on the first GDS. Three items failed::

    FAIL  structure    5 of 6 items passed, 24 s
            fail constant_output: 11 constant outputs not listed under [[allow]] what = "constant_output":
            corr_amp[0], corr_c[0], corr_ffe[0], corr_ffe[12], corr_ffe[16] and 6 more
    FAIL  coverage     2 of 3 items passed, 237 s
            fail branches: 85.714 % (at least 90), 18 of 21 covered; not rtl/dfe_tile.sv:229 (cond_then),
            rtl/dfe_tile_lane.sv:51 (elsif), rtl/dfe_tile_lane.sv:53 (if)
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for dfe_tile: run once with --record, and commit it
    SIGNOFF FAIL dfe_tile (not signed off): 24 passed; failed: coverage, structure, record

The eleven constant outputs are bit 0 of the nine FFE correlator sums and of
the c and A sums. Each sum adds seven terms of +1 and -1, so it is odd, and
the RTL ties bit 0 to 1. They are now listed under ``[[allow]]`` with that
reason, and run 2 passed the structure check with 11 listed outputs.

The branch coverage missed the saturation of y and of the reliability,
because the tile's bench runs were then the workload alone. A trial with the
bench's extremes and reliability runs added covered 100% of lines and
branches. Since commit ac84b87 the tile runs every run of the bench, and run 5
showed coverage met with only the stale pending row failing, which was then
removed.

Run 4 was taken from a working tree whose testbench held uncommitted changes,
and its ``test=resets`` run failed on the RTL and both netlists
(``local read of 0004 took 1 wait states`` on the RTL). The same layout passed
every bench and gate-level run in the clean checkouts of runs 5 and 7, so the
decisive runs were taken from a clone at the commit named.

Run 7 is the result::

    PASS  slack        30 of 30 items passed, 39 s
    PASS  drc          3 of 3 items passed, 452 s
            note: 12203 markers lie in 12 rules that stock blocks break too, and are not judged
    OPEN  record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for dfe_tile: run once with --record, and commit it
            [open: runs/signoff.csv holds no row for dfe_tile yet, and a whole run with --record writes it.]
    SIGNOFF OPEN dfe_tile (not signed off): 26 passed; open: record; not applicable: frozen, macros,
            antenna, rebuilt, levels, goals, faults

Figures
-------

=================================  ===============  ===============
item                               run 1            run 7
=================================  ===============  ===============
constant outputs not listed        11               0
line coverage                      95.8%            100%
branch coverage                    85.7%            100%
mutants caught, all / control      93.3% / 92.3%    100% / 92.3%
setup slack, func SS (ring path)   +5.6 ps          +5.6 ps
hold slack, func SS / FF           +20.6 / +5.9 ps  +20.6 / +5.9 ps
clock skew, latency at SS          9.8 ps, 135 ps   9.8 ps, 135 ps
IR drop, VDD                       0.206%           0.204%
power, workload at TT              5.79 mW          5.74 mW
DRC markers judged                 0                0
LVS opens, shorts, unlabelled      0, 0, 0          0, 0, 0
utilization                        63.4%            63.4%
=================================  ===============  ===============

The worst setup path is the ring, carry_in to carry_out, met by 5.6 ps at SS.
The layout flow's clock stage reads the same path 32.5 ps late and its route
stage 20.5 ps late, because it launches from the reference register's late
arrival and captures at its early one, 23 ps apart on this tree, while
sign-off takes one arrival for both. Hold at FF, slew, capacitance, taps,
fill, the grid and the routing passed from the first run and needed no
change. The kit has no antenna rules. Power and IR drop moved between runs 1 and
7 only with the testbench's workload.

Record and the passing run
--------------------------

Run 8, a whole run with ``--record`` from a clean checkout at commit 716546e,
wrote the tile's figures into runs/signoff.csv. Its only failing item was the
pending row of the record itself, which was then removed (commit d907492).
Run 9, a whole run from a clean checkout at commit d907492 (``make
gds-dfe_tile``, then ``signoff run signoff/dfe_tile.toml``), signed the tile
off::

    PASS  slack        30 of 30 items passed, 58 s
    PASS  clocks       10 of 10 items passed, 114 s
    PASS  drc          3 of 3 items passed, 442 s
            note: 12203 markers lie in 12 rules that stock blocks break too, and are not judged
    PASS  gatesim      24 of 24 items passed, 444 s
    PASS  mutants      2 of 2 items passed, 467 s
            note: survivor 91 (control): rtl/dfe_tile.sv:101: rst_n stuck at 1 as the condition of 'valid <= '0;', in the logic of valid
    PASS  ir           2 of 2 items passed, 472 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS dfe_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

The surviving mutant keeps the tile's valid bits out of reset. The tile is
tested through the top, whose reset also clears smp_valid, so a reset of the
minimum length (18 clk_dsp cycles) flushes the tile's nine valid bits with
zeros and the tile's own reset of them is never seen at its ports. It is within the bars (13 non-equivalent control mutants drawn) and is
listed here as a weakness of the bench.

Not run or not judged
---------------------
- The antenna check has no rules to apply on this kit, and ASAP7 has no LVS
  deck: the GDS's metal and vias were traced to the cells' pins, with no
  device extracted. The 12,203 DRC markers of the 12 rules that stock blocks
  also break (V4.M5.AUX.2, V5.M6.AUX.2 and V2.M3.AUX.2 under the grid's via
  arrays, M1.S.2 and LIG.S.4-5 in the cells, M4.S.5 and others) are not judged.
- The rtl check rests 721 of 4,869 compare points on random cycles. The shift
  mode's crossings were not searched, and power leaves out glitches.
- The top's merge of this GDS was not tried here.
