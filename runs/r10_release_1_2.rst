=====================================================
R10 Release 1.2: REVISION by a metal-only ECO
=====================================================

Release 1.2 adds the REVISION register (0x003C) by a change in the metal and
via layers of release 1.1's routed and filled top, made with 24 of its spare
cells (the specification, sections Metal-only ECO and Revision register).
rtl/, model/, tb/ and the flow of release 1.1 stay as they are; the change is
eco/r1_2/rtl.patch, model.patch and tb.patch, applied to copies in
build/dfe_top_r1_2/source, and the level dfe_top_r1_2 has its own sign-off
configuration.

Runs
----

====  ===========  ==================================================  ========================================
run   commit       scope                                               result
====  ===========  ==================================================  ========================================
1     2acafca      release 1.1 rebuilt in the tree                     tile DEF with spares, top netlist and
                                                                       patched top DEF equal release 1.1's
                                                                       clean-checkout build byte for byte
2     tree         the logic stage on release 1.1's synthesized        8 gates, but named as the 1.1 netlist
                   netlist alone                                       names them, which the layout does not
                                                                       (its names come from release 1.0's)
3     tree         the logic stage on release 1.0's netlist with       11 gates (AND2, AND3, AND4, OR2, INV),
                   release 1.1's patch rebuilt on it                   3 kept outputs moved, 0 removed
4     tree         the eco, route and final stages                     24 spare cells, 41 nets rerouted, 0
                                                                       router violations; the layout tool's
                                                                       figures equal release 1.1's
5     tree         sign-off of dfe_top_r1_2 without the bench, then    frozen 0/0/0/0 cells, 41 nets
                   the own checks of release 1.2                       rerouted, base_layers kept; masks
                                                                       M2 to M7 and V1 to V6 differ
6     tree         the logic stage with MINOR = 3                      13 gates, 26 spare cells
7     0555133      the test command on a clone (CI's .ci/run)          12 of 12 steps passed, the four of
                                                                       release 1.2 among them
8     0555133      whole sign-off of dfe_top_r1_2 in the tree, after   SIGNOFF PASS dfe_top_r1_2: 30 passed;
                   the tile's whole run, with --record                 17 figures written to runs/signoff.csv
9     f9290e5      a reading of the change: the bench on faults        the bench passed REVISION at 0x203C
                   planted in copies of the patched RTL, the guards    and a write that clears IRQ_STATUS;
                   on edited copies of the final DEF                   the guards passed an undriven net and
                                                                       a spare input on a listed clock leaf
                                                                       (design review, Q6 to Q15)
10    de82f10      the eco, route, final and gds stages with the new   outputs of all four stages equal run
                   guards and spare test, check-eco-guards-faults,     4's by hash; 8 guards pass; 17 faults
                   check-spare-use-dfe_top_r1_2, check-masks           fail their own guards alone
11    de82f10      the eco stage with input A of spare_18_nand_1       stops: "eco: spare spare_18_nand_1
                   lifted off its tie-low net                          has A off spare_18_low"
12    7d6a908      sign-off's bench and design checks of               12 runs pass; the combined register
                   dfe_top_r1_2 in the tree (--only)                   run takes 28,488 cycles
13    e941a5d      scripts/liberty_diff.py on the hand-off Liberty     216 of 1,305 arcs differ at SS and
                   of release 1.1 (clean-checkout build of f959eeb)    165 at FF; the 1.2 views equal the
                   and of run 14's clean-checkout build                tree's byte for byte
14    e941a5d      make signoff from a clean checkout, then            SIGNOFF PASS at dfe_tile (29 passed),
                   signoff run --release at every level                dfe_top (31) and dfe_top_r1_2 (31);
                                                                       every own check and the hand-off
                                                                       passed; --release passed at all
                                                                       three levels, dfe_top on its second
                                                                       run (see below)
15    e941a5d      signoff run --record at each level on run 14's      SIGNOFF PASS at all three levels;
                   build, the tile's first                             runs/signoff.csv renewed (dfe_top's
                                                                       cell area, wire length and power
                                                                       from the final 1.1 patch, the
                                                                       tile's setup to more digits)
====  ===========  ==================================================  ========================================

The patch
---------

Release 1.1's layout names its cells as release 1.0's synthesized netlist
did, with release 1.1's patch on it. Run 2 compared release 1.1's own
synthesized netlist with the patched one, which gave a small patch (8 gates)
but in names that the layout does not hold: cell _19555_ of that netlist is
an OA33x2, while _19555_ in the layout is an AND2x2. The logic stage now
rebuilds the layout's netlist first, by the same step as release 1.1's
patch_logic stage, and follows the patched netlist from there (run 3):

::

   logic: 0 cells removed, 11 nets and 11 cells added, 3 pins of kept cells moved

The eco stage laid the 11 gates onto 24 spare cells in groups 15 to 19, at
0.7 to 35.8 um from the mean place of the cells on each gate's nets, and
moved the outputs of _19591_, _19651_ and _24194_ onto new nets, so that the
D nets of prdata[1], prdata[8] (through _19657_) and the error flag are
driven by spares. The nets whose pins changed are 41: the 11 new nets of
the patch, 13 inside its spare networks, 8 nets of the kept logic that
gained a spare input or lost a kept driver, the 4 buffered paddr nets that
the patch reads, and the tie-low nets of groups 15 to 19.

Routing
-------

The route stage held 34,219 nets as special wiring and routed the 41 in
under 3 s, with no violation left after four passes of the detailed router.
The final stage's check with the router found no violation on the spliced
layout, and its timing in both modes at SS and FF equals release 1.1's
patch stage to 0.1 ps::

   patch: release 1.1, setup/hold func slow +11.3/+29.5, func fast +54.2/+9.7, shift slow +562.4/+29.5, shift fast +813.2/+9.7 ps; 0 pins over a limit
   final: release 1.2, setup/hold func slow +11.3/+29.5, func fast +54.2/+9.7, shift slow +562.4/+29.5, shift fast +813.2/+9.7 ps; 0 pins over a limit

The stage's guards (scripts/eco_guards.py) passed on the result and list the
three kept drivers that moved. After the reading of runs 9, the guards gained
the held, connectivity and sections guards and the routing guard's two sets
(run 10):

::

   PASS eco-guards: cells: 119034 components in start (86964 fill, decap and tap cells), 119034 in final, 680 ports
   PASS eco-guards: routing: 41 nets rerouted (1330 wire segments in final), 41 listed, 2 special nets compared
     41 nets with other pins, 41 with other wires
   PASS eco-guards: flops: 5670 flops, latches, clock gates and blocks on clocks, 21 spare flops
   PASS eco-guards: drivers: 272 output ports and 942 clock nets compared, 0 with another driver
   PASS eco-guards: spares: 24 of 273 spare cells used
   PASS eco-guards: held: 942 clock nets from clk_dsp and pclk, and 13 ring nets compared, 0 changed
   PASS eco-guards: connectivity: 34260 nets with loads in final checked for one driver, 69441 cell inputs of start for a net
   PASS eco-guards: sections: 14 parts outside components, pins and nets compared (3146 lines: VERSION, DIVIDERCHAR, BUSBITCHARS, DESIGN, UNITS, DIEAREA, ROW, TRACKS, GCELLGRID, VIAS, NONDEFAULTRULES, REGIONS, GROUPS, END)
   PASS eco-guards: all 8 guards pass

Each of 17 planted faults fails the guards named for it and passes every
other guard (a cell moved, added, removed or resized, an unlisted reroute,
a listed net rerouted with its pins kept, a spare flop connected, a flop
added, a clock pin moved, a new driver on irq and on a clock leaf, a used
cell outside the list, a spare input on a clock leaf and on the ring, a net
left undriven, a spare input left open, a via definition changed). Release
1.1 fails five of them against release 1.0 (cells, routing, flops, spares
and held: 609 components added, fill included, 382 removed and 111 resized,
499 nets rerouted, 34 clock and ring nets changed). check-base-layout failed once on a copy of release 1.1's list with
one hash changed, and check-masks on a copy of the layout with one cell moved
by a site, where 15 layers below M1 differ, and on release 1.1 against
itself, where no metal layer differs.

The hand-off views
------------------

Run 13 compared the Liberty views of both releases arc by arc. The arcs
that the patch reaches are the APB inputs' setup and hold, not the
clock-to-output arcs of prdata and pslverr, which the release notes had
named (paths shortened):

::

   1305 arcs in .../f959eeb/handoff/dfe_top_slow.lib, 1305 in .../e941a5d/handoff/dfe_top_slow.lib, 216 differ
   pin              related  type              largest rise  largest fall
   paddr[5]         pclk     setup_rising             84.06          0.00
   psel             pclk     setup_rising             80.10          0.00
   pwrite           pclk     setup_rising             64.12          0.00

The largest APB setup at SS rose from 653.0 to 703.6 ps (paddr[15]), against
the 2.5 ns that the constraints leave those inputs. Hold arcs of paddr[2] to
paddr[5], paddr[15] and psel fell by up to 34.1 ps at SS, pclk's minimum
period rose by 4.5 ps, and every other arc moved by at most 2.9 ps (2.05 ps
at SS and 2.85 ps at FF on prdata[13], a net that was not rerouted). Why
arcs of nets that were not rerouted move was not traced. (Runs R11: the
2.85 ps at FF compared tables at other load points, 2.88 fF against 1.44 fF;
compared at common points it is 1.00 ps. prdata[13]'s extracted capacitance
fell from 0.4106 to 0.4076 fF with its wires unchanged.)

The ring of release 1.1
-----------------------

Release 1.1 moved no ring cell and changed no ring pin, yet the top's share
of the ring rose from 128.2 to 128.8 ps. Of the 13 ring nets only the
return net _06805_ (u_tile7/carry_out to rebuffer7738/A) has other wires in
release 1.1: a local detour at x 47.8 to 48.3 um, y 73.9 to 76.2 um.

================  ===========  ===========
_06805_           release 1.0  release 1.1
================  ===========  ===========
length            46.914 um    47.682 um
vias              19           23
M5 / M6 / M7      28.2 / 2.3 /  28.7 / 3.1 /
                  13.6 um      13.1 um
capacitance       8.265 fF     8.586 fF
resistance        1015.6 ohm   1067.5 ohm
wire delay        4.805 ps     5.126 ps
rebuffer7738      34.891 ps    35.187 ps
================  ===========  ===========

The wire (+0.32 ps) and the buffer's delay at the slower input slew
(+0.30 ps) make the whole 0.6 ps, all in the return segment; a timing of
both layouts in OpenROAD gave 128.298 and 128.925 ps. The net's pins did not
change, so the patch did not take up its wires. The patch stage's report
after its own route, before the spares were placed, still shows the return
at 72.9 ps. Spare group 12 was then placed directly beneath the detour
(spare_12_nor_1 at 47.844, 74.790 um), its tie-low net was routed on M1 to
M4, and the detailed router's passes that followed went from 66 violations
on M2 and M3 to 87 over M2 to M7 before clearing them, moving about 120 nets
in that window with unchanged pins. Of release 1.1's 499 rerouted nets, 386
already existed and were wired differently, and only 77 of those had a pin
change; 111 were new and 2 were removed. This is why release 1.2's route
stage holds every other net's wires. Which violation made the router take
up _06805_ was not found, since its detour has no marker of its own.

Figures against release 1.1
---------------------------

Release 1.1 from its clean-checkout run (runs R09, run 12); release 1.2 from
its clean-checkout run (run 14), which gave the same figures as runs 5 and 8
in the tree, sign-off's figures unless the row names a check.

==================================  ======================  ======================
figure                              release 1.1             release 1.2
==================================  ======================  ======================
setup at SS                         +11.7 ps                +11.7 ps
hold at SS / FF                     +28.0 / +9.2 ps         +28.0 / +9.2 ps
clock slew                          29.2 ps                 29.2 ps
ring, top's share (ring budget)     128.8 of 200 ps         128.8 of 200 ps
flat setup at SS, hold at FF        +64.5 / +6.0 ps         +64.5 / +6.0 ps
flat clk_dsp skew at SS / FF        32.5 / 24.3 ps          32.5 / 24.3 ps
IR, both levels, VDD / VSS          1.155% / 1.208%         1.155% / 1.208%
SLVT share, top                     8.0%                    8.0%
power at TT, workload               95.6 mW                 95.6 mW
cells added, removed, moved,        364, 3, 0, 0            0, 0, 0, 0
resized (frozen check)
nets rerouted                       499                     41
masks that differ                   (all)                   M2 to M7, V1 to V6
==================================  ======================  ======================

Sign-off's cell area is 4,290.4 um2 in both releases, in release 1.1's
clean-checkout runs of R09 and of run 14 alike. runs/signoff.csv had held
4,288.7 um2 for dfe_top from a run before release 1.1's final patch, which
an earlier version of this record took for a rise in release 1.2. Sign-off's
wire length rose from 403,587 to 404,090 um with the 41 rerouted nets.

The clean-checkout run
----------------------

Run 14 rebuilt every level from a clean checkout of e941a5d with one
``make signoff`` in 86 minutes: release 1.0's base, release 1.1's tile and
top, and release 1.2's source, synthesis, logic, eco, route, final and gds
stages, whose outputs equal those of the tree. From its build/signoff.txt:

::

   dfe_tile: SIGNOFF PASS dfe_tile: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   dfe_top: SIGNOFF PASS dfe_top: 31 passed; not applicable: antenna, rebuilt, faults
   dfe_top_r1_2: SIGNOFF PASS dfe_top_r1_2: 31 passed; not applicable: antenna, rebuilt, faults
   PASS check-eco-guards-faults: the unchanged top passes all 8 guards, 17 faults fail their own guards alone, and release 1.1 fails against 1.0
   PASS check-masks: dfe_top, 52 layers compared, 12 differ, 57.0 s (2.9 s reading)
   PASS own checks and hand-off

dfe_top_r1_2 now passes 31 checks, one more than run 8, since the record
check has the figures of run 8 to compare with. Its figures and the tile's
agree with runs/signoff.csv to the recorded digits. dfe_top's cell area,
wire length and power were still those of a run before release 1.1's final
patch, within the record check's 2%. Run 15 wrote the file again from run
14's build with --record at each level.

The release runs of dfe_tile and dfe_top were started side by side, as for
release 1.1. The tile's run passed. The top's failed two checks that read
the tile's own run, which the tile's release run had emptied and was still
writing:

::

   FAIL  levels       0 of 1 items passed, 0 s
           fail dfe_tile: no run of its own has judged this GDS; see 'signoff help levels'
   FAIL  record       18 of 19 items passed, 0 s
           fail power_mw: 50.325, recorded as 95.625 (within 1.91)

The missing 45.3 mW are the eight tiles' 5.66 mW each. dfe_top_r1_2's
release run, started after the tile's had ended, passed. The top's release
run was then repeated on the same build, after the tile's had ended, and
passed. The release runs of a top must follow its tile's.

What was not run
----------------

- The bench was not run in the four-state simulator from a random start
  state of the design on release 1.2's tests.
- Test registers reads no address in 0x2000 to 0x2FFC, and peak_clear raises
  ARM and CLEAR with one write (design review, Q9 and Q15).
- Why clock-to-output arcs of nets that were not rerouted move by up to
  2.9 ps in the hand-off views (run 13) was not traced.
