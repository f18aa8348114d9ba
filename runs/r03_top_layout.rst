=========================================================
R03 Detailed routing, fill, GDS and sign-off of the top
=========================================================

The top goes from its global routes to GDS in three stages. ``make route-dfe_top``
routes the signals on M2 to M7 in detail (34 s on 8 threads), ``make fill-dfe_top``
fills every row with LVT and SLVT filler and decap cells, checks the filled rows with
the router's checker and extracts the wires (10 s), and ``make gds-dfe_top`` merges
the kit's cell layouts and the tile's GDS into the filled DEF in KLayout (25 s). The
SRAM has no layout in the kit and stays an empty cell that its LEF stands for. From
the floorplan to the GDS the top takes about 1.5 minutes, ``make all`` builds both
levels to GDS in 2 minutes from a clean clone, and a whole sign-off run takes 11 to
18 minutes (``signoff run signoff/dfe_top.toml``).

Runs
----

====  ========================  =====================================  ==============================
run   commit                    scope                                  result
====  ========================  =====================================  ==============================
1     644ff87, route stage new  detailed route                         5 violations left, stopped
2     a2291fd                   detailed route and fill                0 violations
3     working tree              sign-off timing, layout, logic         FAIL structure, crossings
4     working tree              sign-off power and ir, six grids       see the table below
5     716546e                   ``make gds-dfe_top`` in the tree       FAIL, tile cell empty
6     e123c4d                   whole sign-off                         FAIL levels, record
7     4776afa, 1e541e8          global route after the RTL's change    +2.9 ps, then +116.7 ps
8     5acafac                   whole sign-off                         OPEN levels, record
====  ========================  =====================================  ==============================

Run 1 ended after five rounds with five Metal Spacing violations on M4 that
no new start removed, beside five pins that the router could enter only
through or near a blockage, the first of them rd_out[0] of
u_capture.g_sram[1] (the router's lines are in the tools' README, section
Log excerpts).

All five lay where two SRAMs of a column abut (three in the capture columns, two in
the FIFO columns). The upper macro's rd_out[0] pin is 48 nm above its edge, so the
wire into it ran too close to the lower macro's M4 obstruction. The floorplan now
stands the macros of a column two rows (0.54 um) apart, and run 2 closed with no
violation in 26 s of routing.

Run 3 failed two checks. Fourteen APB inputs are unread by design (paddr[1:0] and
pwdata[31:20]) and are now listed under ``[[allow]]``. The crossing check drafted
82 unlisted crossings, which are now listed: the reset inputs into their
synchronizers (functional mode), the request, acknowledge, reset state, overflow
and capture-done levels into two-flop synchronizers, the request fields behind
u_cfg's request gate and prdata behind the acknowledge as qualified, and the scan
inputs of the tiles as static in the functional mode. An entry of its own for the
reset in scan shift failed (``matches no crossing``), because sign-off searches no
crossing in shift, and it was dropped.

Run 4 took the power grid from feeding the IR check over every M9 strap to the
chip's bump array (8 x 4 bumps at 43.2 um, VDD and VSS alternating, three feed
points on each of the three straps of its net under every 16 um pad). Every trial
rebuilt the top from its floorplan.

====================================================  =============  ============  ==================================
grid                                                  feed           drop          notes
====================================================  =============  ============  ==================================
as given: M7 0.544 at 10.8, M8 and M9 1.6 at 21.6     all M9 straps  1.40%         worst at the SRAMs, tiles at 0 mW
M8 2.0 at 10.8, M9 4.0 in pairs under the bumps       bumps          1.21%         M9 over 2 um breaks the deck
and M7 at 5.4, SRAM M5 0.408 and M6 0.544             bumps          0.88%         global route WNS -30.7 ps
M7 at 10.8, SRAM M7 0.544 at 2.7                      bumps          1.10%         cells west of tile 0 drop most
M8 and M9 1.6 at 2.7, core M7 at 5.4                  not run        -             global route WNS -3.7 ps
M8 and M9 1.6 at 2.7, M7 at 10.8, SRAM M7 at 2.7      bumps          1.04%, 1.29%  committed, tiles at 5.74 mW
====================================================  =============  ============  ==================================

Pitches are of each net, in um. The deck's M9.W.5 allows M9 up to 2 um wide. A
core M7 at 5.4 um took tracks that the global routes needed, and late paths (the
FIFO count at -30.7 ps, an integrator at -3.7 ps) failed the global route stage
both times, so M7 stays at 10.8 um but over the SRAMs. Both trials came before the
stage's last setup repair (run 7) and were not repeated. The last row gives VDD
and VSS, with each tile at the power of its own sign-off run.

The floorplan check now also holds every feed point of sign-off's IR check to a
strap of its net in the DEF. It failed once, on the first pairs of M9, whose
offset had set the strap's edge rather than its centre under the bumps.

Run 5 merged an empty tile (``gds: cell dfe_tile has no layout``, ``block
dfe_tile lost shapes in the merge``). KLayout resolves relative LEF paths from the
DEF's folder, so the tile's LEF, given relative to the project, was not found. The
merge now makes every LEF path absolute (247fdf2).

Run 7 rebuilt the top after the RTL masked ldpc_valid with the clk_dsp reset
(511a3c2). Its global route stage passed with +2.9 ps only: setup repair had
reached +80.9 ps, and the hold cells (1,213), the slew repair and the nets routed
again took 78 ps from the FIFO's count and free-map paths::

    Startpoint: u_fifo.count[8]$_SDFF_PP0_
    Endpoint: u_fifo.u_free_map.u_gate.u_icg
                                   2.9   slack (MET)

The stage now ends with a setup repair on the rerouted nets (1e541e8), which closed
at +116.7 ps with hold still at +10.0 ps, and the routed layout gained 58 ps
(+68.7 to +126.3 ps).

Sign-off
--------

Run 6, at commit e123c4d, on the layout of ``make gds-dfe_top``::

    PASS  slack        36 of 36 items passed, 218 s
    PASS  lvs          7 of 7 items passed, 280 s
    PASS  ir           2 of 2 items passed, 846 s
            note: static, with ideal supplies: VDD at the 144 points of power.sources; VSS at the
            144 points of power.sources
    PASS  drc          3 of 3 items passed, 975 s
            note: the deck ran on 109 of the die's 544 windows; --seed draws others
            note: 127333 markers lie in 14 rules that stock blocks break too, and are not judged
    FAIL  levels       0 of 1 items passed, 0 s
            fail dfe_tile: build/signoff/dfe_tile/report.json says FAIL
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for dfe_top: run once with --record, and commit it
    SIGNOFF FAIL dfe_top (not signed off): 28 passed; failed: levels, record; not applicable:
            frozen, antenna, rebuilt, faults

Both failing items are listed in signoff/pending. The tile's report beside its GDS
is from a tile run before its testbench was committed. The tile passed in a clean
clone (R02, run 7), and ``make signoff-dfe_tile`` in the tree renews the report
that the top's levels check reads. The record needs a whole run with ``--record``.

Run 8, at commit 5acafac, on the layout rebuilt from the present RTL, with the two
rows listed::

    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed, 569 s
            note: 127643 markers lie in 14 rules that stock blocks break too, and are not judged
    OPEN  levels       0 of 1 items passed, 0 s
            fail dfe_tile: build/signoff/dfe_tile/report.json says FAIL, but changed since:
            rtl/dfe_top.sv [open: ...]
    OPEN  record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for dfe_top: run once with --record, and
            commit it [open: ...]
    SIGNOFF OPEN dfe_top (not signed off): 28 passed; open: levels, record; not applicable:
            frozen, antenna, rebuilt, faults

Figures
-------

===========================================  ============  ============  ==================  ==================
item                                         global route  fill          sign-off, run 6     sign-off, run 8
===========================================  ============  ============  ==================  ==================
setup WNS, func SS                           +116.7 ps     +125.9 ps     +117.7 ps           +129.5 ps
setup WNS, func FF                           -             -             +337.0 ps           +347.0 ps
setup WNS, shift SS / FF                     -             -             +448.3 / +736.6 ps  +451.1 / +742.4 ps
TNS                                          0             0             0                   0
hold WNS, func SS / TT / FF                  -             -             +28.4 / +16.2 /     +19.8 / +13.9 /
                                                                         +8.9 ps             +8.6 ps
hold WNS, both corners                       +10.0 ps      +7.3 ps       -                   -
ring slack                                   +144.1 ps     +163.4 ps     -                   -
overflow                                     0             -             -                   -
router violations, deck faults               -             0, -          0, 0                0, 0
die area                                     53,700 um2    53,700 um2    53,700 um2          53,700 um2
utilization of the core                      66.7%         66.7%         66.3%               66.3%
wire length                                  -             -             420,327 um          428,018 um
power, IR drop (VDD, VSS)                    -             -             96.3 mW, 1.04%,     96.2 mW, 1.19%,
                                                                         1.29%               1.05%
===========================================  ============  ============  ==================  ==================

The first two columns are run 8's layout, timed by the flow's own timer (the fill
column on its extraction).

The global route stage ends without ``-allow_congestion``, so it stops on any
overflow left. The project's flat timing of the filled top with the
routed tile in all eight places read +67.1 ps of setup at SS and +6.7 ps of hold at
FF on run 8's layout, its worst paths inside the tiles, and its IR budget check read
1.39% (VDD) and 1.25% (VSS) for both levels together.

Not run or not judged: the deck ran on 109 of 544 windows, as sign-off draws them;
a second draw (``--only drc --seed 2`` on run 8's GDS) passed its 109 windows too.
Density rules were not asked for. Sign-off searched no crossing in scan shift. The
SRAM's timing and power rest on its typical view and the assumed 2.0 mW, so the
slack into it and the IR drop are estimates.

Record and the passing run
--------------------------

``make signoff-dfe_tile`` in the tree renewed the tile's report beside its GDS
(SIGNOFF PASS dfe_tile: 27 passed). Run 9, a whole run of the top with
``--record`` in the tree at commit 88cd118, on the layout of run 8 (no flow or
RTL change since 5acafac) and with both pending rows removed, signed the top
off and wrote its figures into runs/signoff.csv (commit ffa26a1)::

    PASS  slack        36 of 36 items passed, 104 s
    PASS  gatesim      24 of 24 items passed, 497 s
    PASS  clocks       16 of 16 items passed, 599 s
    PASS  drc          3 of 3 items passed, 653 s
    PASS  ir           2 of 2 items passed, 666 s
    PASS  mutants      2 of 2 items passed, 712 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dfe_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its figures: setup slack +129.5 ps and hold slack +8.6 ps, 14,284 synthesized
cells, 96.2 mW at the workload, 26,671 timed endpoints. The record was written,
not compared, in this run.

Run 10, a whole run in the tree at commit ffa26a1 with the record committed,
compared the figures with runs/signoff.csv and passed every check::

    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS dfe_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
