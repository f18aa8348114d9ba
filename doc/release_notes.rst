==============================
Allemande-DFE release notes
==============================

Release 4.0
===========

Release 4.0 is release 3.0 with its interrupt events mended: every drop made
while the overflow flag is 0 or at the edge of a CLEAR raises OVERFLOW, and
every capture that ends raises CAPTURE_DONE, at any phase of the clocks. Its
top is laid out again, so REVISION reads 0x0000_0400, and it drops in for
releases 2.0 and 3.0 on the chip with the same outline, pins, pin order,
ports and registers. Release 4.0 is commit 66b691f. From a clean checkout of
it, make signoff gave SIGNOFF PASS at all seven levels (dfe_tile,
dfe_tile_1ghz, dfe_top, dfe_top_r1_2, dfe_top_1ghz, dfe_top_r3_0 and
dfe_top_r4_0) and passed every own check and the hand-offs of releases 1.2,
2.0, 3.0 and 4.0, and the sign-off command's release run then passed at all
seven, each tile's run before its tops' (runs R13, runs 8 and 9).

The change
----------

- Each interrupt event crosses to pclk through an event synchronizer, a
  request toggled once per event with its acknowledge, in place of the edge
  of a level (interface description, section Interrupt; specification,
  section Interrupt events). The overflow flag and DONE still cross as
  levels for the first cycle after a pclk reset. Both stand in a patch
  (release/4.0/rtl.patch) after release 3.0's; the model is unchanged.
- The bench's patch adds the tests overflow_irq and capture_irq, which fail
  on release 3.0, and event_reset, which puts resets inside the crossing.
- The top is laid out by release 3.0's scripts as the level dfe_top_r4_0, on
  release 2.0's tile, with an ECO stage that keeps 10 ps of hold in hand at
  the clk_dsp inputs. It carries 273 spare cells in 21 groups
  (doc/spares/dfe_top_r4_0.txt).

For the chip team
-----------------

- Software may now wait for OVERFLOW after a CLEAR. An event sets its
  IRQ_STATUS bit at the third or fourth pclk edge after its clk_dsp edge,
  and irq rises one edge later.
- Power on the workload is 76.56 mW for the top, against 76.69 mW for
  release 3.0 and the specification's 78.2 mW.
- The top is laid out anew, so its timing views differ from release 3.0's
  in every arc (make liberty-diff-dfe_top_r4_0 lists them); the chip times
  release 4.0 with its own views (integration notes, section Release 4.0).

Known limitations
-----------------

Those of release 3.0 stand, but for the lost interrupt events, with these:

- Events of one source that come while the one before it is still in the
  crossing are passed as one, and an event that has not set its bit when
  STATUS.DSP_RESET rises is lost (design review, IE9).
- In the bench, the rounds of overflow_irq with a drop every P edges pass on
  release 3.0 as well at 1.0 ns, and a request that keeps its value through
  a clk_dsp reset shows only as an unknown value from power-up (the bench's
  README).

Release 3.0
===========

Release 3.0 is the power recovery of release 2.0: a clock gate in front of
each SRAM, and the top laid out again for power, with every other
requirement of release 2.0 unchanged. It drops in for release 2.0 on the
chip. Release 3.0 is commit 46ffc11. From a clean checkout of it, make
signoff gave SIGNOFF PASS at all six levels (dfe_tile, dfe_tile_1ghz,
dfe_top, dfe_top_r1_2, dfe_top_1ghz and dfe_top_r3_0) and passed every own
check and the hand-offs of releases 1.2, 2.0 and 3.0, and the sign-off
command's release run then passed at all six, one level at a time, each
tile's run before its tops' (runs R12, runs 15 and 16).

The change
----------

- Each dfe_sram_256x64 holds a clock gate whose enable is the macro's ce_in,
  so a macro is clocked only in the cycles in which it reads or writes, and
  freely in shift, where ce_in holds it idle. REVISION reads 0x0000_0300.
  Both stand in a patch (release/3.0/rtl.patch) after release 2.0's; the
  model is unchanged, and the bench's patch adds the tests that the gates
  call for.
- The top is laid out again in release 2.0's outline, pins and pin order on
  release 2.0's tile, which sign-off's frozen check holds. Its repairs price
  the power of random samples, give spare slack back for power and leave
  out the cures against switching neighbours; each output port keeps a
  BUFx4 beside its pin, and the tiles' and SRAMs' inputs keep edges under
  100 and 60 ps (the specification, section Recovery in the top's own
  cells).
- The top carries spare groups as release 2.0's does: 273 cells in 21 groups
  (doc/spares/dfe_top_r3_0.txt).

For the chip team
-----------------

- Power on the workload is 76.69 mW for the top, against 102.97 mW in
  release 2.0 and the specification's limit of 78.2 mW. The workload holds
  ldpc_ready at 1 and takes no capture; a FIFO access costs 10.76 pJ and a
  capture 3.44 nJ at the macros' clock pins (the integration notes, section
  Release 3.0). Static IR drop is 1.087% on VDD and 1.142% on VSS.
- Time release 3.0 with its own views (make handoff-dfe_top_r3_0). clk_dsp's
  insertion is 290.1 to 325.0 ps at SS and 171.2 to 199.4 ps at FF, and
  each SRAM's clock comes 2.0 to 9.4 ps earlier than release 2.0's at FF.
  The inputs ask more setup than release 2.0's (LDPC 68.5 ps against
  33.6 ps at SS), within the port budgets (the integration notes, section
  Release 3.0).
- Outline, pins, pin order, ports, registers and behaviour are those of
  release 2.0; the base layers differ.

Known limitations
-----------------

Those of release 2.0 stand, with these:

- Crosstalk is analysed by no check, and release 3.0's layout leaves out
  the cures that release 2.0's repairs put on nets into and over the tiles
  (design review, PR3).
- A gate stuck open is invisible at the ports; check-sram-clock-edges and
  the power goal see it.
- The power figure counts the kit's SRAM view at its clock pins only and
  the requirements' assumed 2.0 mW a macro; a production memory differs.

Release 2.0
===========

Release 2.0 is the 1.0 GHz speed grade of the macro: clk_dsp at 1.0 ns at
SS, 0.63 V and 100 C, with every other requirement of release 1.2 unchanged.
It drops in for release 1.2 on the chip. Release 2.0 is commit e49db6c. From a clean checkout of it, make signoff
gave SIGNOFF PASS at all five levels (dfe_tile, dfe_tile_1ghz, dfe_top,
dfe_top_r1_2 and dfe_top_1ghz) and passed every own check and both
hand-offs, and the sign-off command's release run then passed at all five,
tiles side by side and then tops, and again one level at a time (runs R11,
runs 12, 13 and 15).

The change
----------

- REVISION (0x003C) reads 0x0000_0200, MAJOR 2 and MINOR 0. It is the only
  RTL change, a patch (grade/1ghz/rtl.patch) after release 1.2's patches.
  Latency (12 and 13 cycles), the adaptation loop (6 cycles), the
  coefficient timing, the FIFO's cycle rules and the throughput are those of
  release 1.2, and the model is unchanged.
- Both levels are synthesized and laid out again at 1.0 ns, as the levels
  dfe_tile_1ghz and dfe_top_1ghz. The tile keeps release 1.1's outline and
  pins at 57.9% utilization, the top keeps release 1.2's outline, pins and
  pin order, and sign-off's frozen check holds both. The paths were closed
  by Vt, sizing and placement; no register stage was added.
- The ring budget is split again for the 973 ps that a 1.0 ns cycle leaves
  (the specification, section 1.0 GHz speed grade), for the ring and for the
  path from tile 0's carry flops, with the skew between those flops and the
  ring register held to 40 ps.
- Both levels carry spare groups as in release 1.1: 195 cells in the tile
  and 273 in the top (doc/spares/dfe_tile_1ghz.txt and dfe_top_1ghz.txt).

For the chip team
-----------------

- Outline, pins, pin order, ports, registers and behaviour are those of
  release 1.2; the base layers and every mask differ.
- Time the grade with its own views (make handoff-dfe_top_1ghz), which add a
  typical Liberty view. Every arc differs from release 1.2's, by 34.5 ps at
  SS and 17.1 ps at FF on the median, and by up to 148 ps on scan outputs
  (the integration notes, section The 1.0 GHz grade).
- clk_dsp's insertion is 299.8 to 324.5 ps at SS and 172.7 to 196.9 ps at
  FF. The crossings and reset wires are bounded by 1000 ps, and a reset must
  be low for 20 ns, 20 clk_dsp cycles.
- Power on the workload is 103.0 mW for the top (95.6 mW in release 1.2),
  and the static IR drop 1.382% on VDD and 1.425% on VSS of the 2% allowed.

Known limitations
-----------------

Those of release 1.2 stand, with these:

- Sign-off's bench of the grade tests the crossings between pclk and
  clk_dsp at one phase a run, since the clocks are exactly 5:1 at 1.0 ns
  (design review, GS1). In release 2.0's own checks too, check-random-start
  passed no seed to the bench, did not see a module name that the simulator
  does not find, and check-ring-budget accepted a report without the
  register's line (GS3, GS6). The commits after release 2.0 add
  check-pclk-drift, which runs the grade's bench with a pclk that drifts
  against clk_dsp (48 of 48 runs pass), and mend the other two checks; they
  change no RTL, model, constraint, layout script or bench file of the release.
- The buffer for a scan input on a ring net (the top's hold repair beside
  the ring) has not run on a layout, since no layout of the grade reaches
  it, and it passes names with brackets unescaped (GS5).
- The pclk stretch of test revision in the grade's bench checks the APB
  when the stretch is asked for, not when it happens (GS7); its one use
  has the APB idle.
- The tile keeps 4.3 ps on its ring path in its own sign-off, against 8.4 ps
  in release 1.1's tile; the top reads the grade's tiles at 75.8 to 80.0 ps
  of their 84 ps.
- SRAM timing and power are estimates, as in every release.

Release 1.2
===========

Release 1.2 adds one read-only register, REVISION, by a change in the metal
and via layers of release 1.1's routed and filled top, made with its spare
cells. The commit that was signed off is named in the README. From a clean
checkout of it, make signoff gave SIGNOFF PASS at dfe_tile, dfe_top and
dfe_top_r1_2 and passed every own check, and the sign-off command's release
run passed at all three levels (runs R10, run 14).

The change
----------

REVISION (0x003C, read-only, local) reads 0x0000_0102: MINOR 2 in bits
[7:0] and MAJOR 1 in bits [15:8]. A write to it is ignored and ends without
pslverr. Releases 1.0 and 1.1 end a read of 0x003C with pslverr, so software
tells the three releases apart by reads of 0x0038 and 0x003C (the interface
document, section Releases). Every other address, ID, the latency, the
adaptation loop and the throughput are as in release 1.1. The bench's test
revision fails on the release 1.1 RTL, and test peak_clear shows the level
that a CLEAR sets at its own edge (design review, P2).

The ECO
-------

- rtl/, model/, tb/ and the flow of release 1.1 are unchanged, and the
  rebuilt release 1.1 equals its own clean-checkout build byte for byte.
  The change is eco/r1_2/rtl.patch, model.patch and tb.patch, applied to
  copies, with its own sign-off configuration (signoff/dfe_top_r1_2.toml).
- The logic patch has 11 gates, laid onto 24 spare cells of groups 15 to
  19, and moves the outputs of 3 kept gates. No cell was added, removed,
  moved or resized, and fill stays in place.
- 41 nets were routed again, each listed by the stage; every other net keeps
  release 1.1's wires, the clock tree's and the ring's included.
- The layout tool's timing in both modes at SS and FF equals release 1.1's.

Masks
-----

A 1.2 build changes 12 masks: M2, M3, M4, M5, M6 and M7, and the vias V1 to
V6. M1, M8, M9 and every layer below M1 are those of release 1.1
(check-masks).

Spare cells
-----------

Release 1.2 uses 24 of the top's 273 spare cells and leaves 249, and none
of the tile's. doc/spares/dfe_top_r1_2.txt lists each as used or free. The
specification, section Revision register, gives what a later change of
MINOR costs.

For the chip team
-----------------

- Outline, pins, pin order, LEF, power grid and bump plan are those of
  release 1.1, and so are all base layers.
- The hand-off views are written from the release 1.2 layout. Against
  release 1.1's, the setup arcs of paddr, psel and pwrite rise by up to
  84.1 ps at SS (703.6 ps at most), some of their hold arcs fall by up to
  34.1 ps, and every other arc moves by at most 2.05 ps (the integration
  notes, section Views).
- Software that must also run on releases 1.0 and 1.1 must accept pslverr on
  a read of 0x003C.

Known limitations
-----------------

Those of release 1.1 stand, but for P2, P11 and P12 of the design review,
which release 1.2 closes, with these additions:

- The spare cells used are not listed among the frozen check's exceptions,
  since the check finds no change of theirs to list, and a name that
  matches no change fails it.
- The ECO stage's mapping takes a spare of each kind nearest the gate's
  nets and does not minimize the spare count: a gate and the inverter after
  it take separate spares.
- check-masks cannot see a moved SRAM, since the SRAMs are empty cells in
  the GDS. The guards and sign-off's frozen check hold their places.
- The bench reads no address in 0x2000 to 0x2FFC but 0x2038 and 0x203C, and
  test peak_clear raises ARM and CLEAR with one write (design review, Q9
  and Q15).

Release 1.1
===========

Release 1.1 adds one register, FIFO_PEAK, and spare cells at both levels.
It is made by ECO on the routed layouts of release 1.0, which keeps every
placed cell, the clock trees and the wiring that the change does not touch.
The commit that was signed off is named in the README.

The change
----------

FIFO_PEAK (0x0038, read-only, snapshot, reset 0) gives in bits [8:0] the
largest FIFO level held after any clk_dsp edge since the last clk_dsp reset
or COMMAND.CLEAR, that edge included. COMMAND.CLEAR therefore sets it to the
level after its edge. Firmware reads it to judge how close the output FIFO
came to overflowing. Every other address, ID, the latency, the adaptation
loop and the throughput are as in release 1.0. Since ID is unchanged,
software tells the releases apart by reading 0x0038, which ends with
pslverr in release 1.0. The interface document gives the register, its
field and its outcome where CLEAR meets a stored, read or dropped word. The
bench run fifo_peak checks it against the model; it fails on the release
1.0 RTL.

The ECO
-------

- The flow rebuilds release 1.0 from its RTL first, then changes the layouts
  (the specification, section Functional ECO). The rebuilt base equals
  release 1.0 byte for byte (runs R09, run 1).
- The tile changes only by its 15 spare groups (195 cells). No other cell
  of it moved or changed size, and 58 nets were routed again around the
  spares. Its sign-off setup (+8.4 ps at SS, on the ring) and hold at FF
  (+6.2 ps) are those of release 1.0; hold at SS fell from +25.7 to
  +24.9 ps.
- The top gains the patch's 91 cells (9 flops, an ICGx3 clock gate, 64
  gates, 16 buffers that keep the new wires off the 1.0 nets and a clock
  buffer for the new gate), loses 3 gates of the APB decode, and gains 21
  spare groups (273 cells). No cell of release 1.0 moved or changed size,
  and 499 nets were routed again. Sign-off's setup (+11.7 ps) and hold
  (+28.0 ps at SS, +9.2 ps at FF) are those of release 1.0. The top's share
  of the ring is 128.8 ps of 200 ps (128.2 ps in release 1.0); it moved
  with the isolating buffers of runs R09, run 10, and the cause was not
  traced.
- The new flops are scan flops in the clk_dsp chain that runs through
  u_capture.row[127], nine flops longer than before.
- The flat clk_dsp skew is 32.5 ps at SS (32.1 ps in release 1.0) and
  24.3 ps at FF (unchanged). The flat setup slack at SS is +64.5 ps
  (+69.7 ps), since a spare flop loads the leaf of the FIFO's head
  register. The static IR drop of the top's VSS rail is 1.018% (0.991%).

Spare cells
-----------

Each level holds about 2% of its cells as spare groups of inverters,
buffers, NAND2, NOR2, AOI22, OAI22, an AO22 for a mux and a scan flop, with
every input on a tie-low cell and every output open, for metal-only fixes.
doc/spares/dfe_tile.txt and doc/spares/dfe_top.txt list them with their
sites; the specification, section Spare cells, gives the mix and the
reasons. Spare flops are clocked from the nearest leaf of the tree and stay
out of the scan chains.

For the chip team
-----------------

- The macro's outline, pins, pin order, LEF, power grid and bump plan are
  those of release 1.0.
- The hand-off views are written anew from the release 1.1 layout; use
  them in place of release 1.0's.
- Software that must also run on release 1.0 must accept pslverr on a read
  of 0x0038.
- The netlist has 364 more cells in the top and 195 more in each tile
  instance.

Known limitations
-----------------

Those of release 1.0 stand, with these changes and additions:

- The surviving FREEZE write term of release 1.0 now stands at line 158 of
  rtl/dfe_cfg_dsp.sv, moved by the new register's lines.
- The check of the hand-off views now also compares the table points nearest
  each port's own transition and load, and the views' late clock-to-output
  tables carry each output net's resistance times the load beyond its pin.
- Spare flops load the leaves they are clocked from, and the clock trees
  were not rebalanced for them.
- The bench shows the level that a CLEAR sets when the level falls after
  it, but not at the CLEAR's own edge when the level rises after it
  (design review, P2).
- The patch stage has no guard against new flops of two clocks or a new
  cell that drives an output port; neither occurs in this patch (design
  review, P11).
- The requirements ask for an ECO's RTL change as a patch in eco/ applied to
  a copy, with its own sign-off configuration. Release 1.1 changes rtl/ in
  place, keeps the 1.0 files under release/1.0/rtl and is judged by the
  levels' own configurations with a [frozen] table (design review, P12).

Release 1.0
===========

Release 1.0 is the Allemande-DFE receive equalizer as a signed-off hard macro
on ASAP7 at 900 MHz (1.111 ns at SS, 0.63 V, 100 C). It is commit
09103e6. From a clean checkout of that commit, ``make signoff`` rebuilt
both levels to GDS and gave SIGNOFF PASS on dfe_tile and on dfe_top, and every
project check and the hand-off views passed. The sign-off command's release
run (``signoff run --release``) then passed at both levels (runs R08).

Contents
--------

- The RTL of dfe_top and dfe_tile (NTAPS 9), frozen since commit 511a3c2,
  with the reference model, the testbench and the project's SRAM model.
- The constraints of the functional and the shift mode at both levels.
- The flow, from synthesis through floorplan, scan, power grid, placement,
  clock tree, routing, the ECO stage, fill and GDS, driven by ``make``.
- The hand-off views that ``make handoff`` writes into
  build/dfe_top/handoff: GDS, LEF, Liberty at SS and FF, the netlist of the
  top and the tile, the SPEF of each, the SDC of both modes, the pin order
  file and a table of the pins. The integration notes describe them.

Figures
-------

From the clean checkout's run (runs R08, run 6), and from run 5 in the tree
where the figure is sign-off's own (equal in both, since the record check
compared them).

====================================  ==========================================
figure                                release 1.0
====================================  ==========================================
throughput, bit-exact                 56 symbols per valid cycle
latency, sample to decision           13 cycles, worst lane (limit 17)
error sign to coefficient in use      6 cycles (limit 10)
setup at SS                           tile +8.4 ps, top +11.7 ps
hold at FF                            tile +6.2 ps, top +9.2 ps
speculation ring                      tile 79.6 ps of 88 ps; top's share
                                      128.2 ps of 200 ps
flat timing across the levels         setup +69.7 ps at SS, hold +6.0 ps at FF
clk_dsp skew, flat                    32.1 ps at SS, 24.3 ps at FF
static IR drop, both levels summed    VDD 1.155%, VSS 1.181% (estimates)
SLVT share                            tile 3.8%, top 8.1%
outline                               336.528 x 159.57 um; tile 54.70 x 54.81 um
cells                                 tile 10,045, top 13,927, 94,066 in all
power at TT, workload                 95.5 mW (estimate)
====================================  ==========================================


Known limitations
-----------------

- The SRAM has a typical timing view only. Paths through it carry a 10%
  derate and are estimates, and the IR figures assume 2.0 mW for each SRAM.
  The GDS leaves the SRAMs as empty cells, since the kit has no layout of
  them.
- ASAP7 has no LVS deck and no antenna rules. Sign-off traced the GDS's metal
  and vias to the cells' pins and extracted no device, and no antenna check
  was made.
- DRC markers in rules that stock blocks also break are not judged, and the
  deck ran on a sample of the top's windows.
- The tile's equivalence check rests 721 of its 4,869 compare points on
  20,000 random cycles instead of a proof.
- Two mutants survive within the limits: the tile's valid reset
  (rtl/dfe_tile.sv, line 101), which any reset of the minimum length flushes
  through the top, and a FREEZE write term (rtl/dfe_cfg_dsp.sv, line 158;
  line 154 in release 1.0's copy) that no port can show.
- The Liberty views model the functional mode only. They leave out the top's
  path exceptions, so the bounds of the crossings between pclk and clk_dsp,
  of the resets and of the ring must be carried by the chip's constraints.
  The check of the views against the block's own timing compares the table
  points at 0 ps transitions and 10 fF only.
- The hand-off views are written from the flow's own extraction, not from
  sign-off's.
- The layout tool reads other port-to-port paths of the tile, such as the
  feed-through from nbr_in to nbr_out, pessimistically for hold, and the ECO
  stage can slow them by a repair that sign-off does not need.
- An interrupt event can be lost, in every release up to 3.0. OVERFLOW is
  not raised when a drop meets the edge of the CLEAR that clears the flag, as
  it nearly always does while the decoder stays stalled, or when the next
  drop follows the clear within about one pclk period, and CAPTURE_DONE is
  not raised when an arm lands at the clk_dsp edge after DONE rises.
  Release 4.0 mends this.
- The tile's clock stage reads the ring path from carry_in to carry_out
  0.6 ps short on its placement estimates. Routed, the path has 8.7 ps in the
  layout tool's timer and 8.4 ps in sign-off.
- Items of the specification that no check covers: the production memory's
  read-old-on-write behaviour, which the FIFO relies on and the integration
  notes ask for, and the chip's bump plan, for which the IR figures assume
  an array of 8 by 4 bumps at 43.2 um.
- The top's bounds on the ring count the tile's setup time at carry_in, so
  they are tighter than the ring budget by 18 to 22 ps.
