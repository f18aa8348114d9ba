# Allemande-DFE

Allemande-DFE is the receive equalizer of a 50G-PON ONU. In every clk_dsp cycle it takes 56
baud-spaced 6-bit ADC samples, filters each with a 9-tap FFE, resolves 56 decisions of a one-tap
speculative DFE against the 1+aD partial-response target and hands each decision with a 3-bit
reliability to the LDPC decoder. Sign-sign LMS adapts the FFE taps, the DFE tap c and the
amplitude reference A. The block is a hard macro on ASAP7 for 900 MHz at the SS corner, built as
eight copies of one hardened tile (dfe_tile, seven lanes each) and a top level (dfe_top) with the
speculation ring, the adaptation loop, a 256-word output FIFO, a capture buffer and the APB
registers, on nine 256x64 SRAMs. Release 2.0 is its 1.0 GHz speed grade (levels dfe_tile_1ghz and
dfe_top_1ghz), a drop-in for release 1.2 with the same outline, pins and interface. Release 3.0
(level dfe_top_r3_0) is that grade's power recovery: a clock gate in front of each SRAM and the
top laid out again for power, a drop-in for release 2.0. Release 4.0 (level dfe_top_r4_0) is
release 3.0 with its interrupt events carried to pclk as events, so that none is lost, laid out
again, a drop-in for releases 2.0 and 3.0.

![routed top](doc/images/dfe_top.png)

The routed top (`make picture-dfe_top`): tiles 0 to 3 in the south row, the mirrored tiles 4 to 7 above them, the capture
macros at the west end and the FIFO macros at the east end.

![routed top of the 1.0 GHz grade](doc/images/dfe_top_1ghz.png)

The 1.0 GHz grade's routed top with its spares (`make picture-dfe_top_1ghz`), in release 1.2's outline
and pins; its placed tile is `doc/images/dfe_tile_1ghz.png` (`make picture-dfe_tile_1ghz`).

![routed top of release 3.0](doc/images/dfe_top_r3_0.png)

Release 3.0's routed top (`make picture-dfe_top_r3_0`), in release 2.0's outline and pins: with the
crosstalk cures left out, the buses cross the south row's tiles unbuffered.

![routed top of release 4.0](doc/images/dfe_top_r4_0.png)

Release 4.0's routed top (`make picture-dfe_top_r4_0`), laid out by release 3.0's scripts in the
same outline and pins.

**Release 4.0 is commit 66b691f**, release 3.0 with its interrupt events mended: every drop made
while the overflow flag is 0 or at the edge of a CLEAR raises OVERFLOW, and every capture that ends
raises CAPTURE_DONE, at any phase of the clocks, where releases 1.0 to 3.0 could lose them (the
interface description, section Interrupt; the specification, section Interrupt events). Each event
crosses to pclk as a toggled request with its acknowledge. The change stands in a patch in
`release/4.0` after release 3.0's, and the top is laid out again by release 3.0's scripts as the
level `dfe_top_r4_0`, in release 2.0's outline, pins and pin order on release 2.0's tile, a drop-in
for releases 2.0 and 3.0 with REVISION 0x0000_0400. The bench's tests overflow_irq, capture_irq
and event_reset fail on release 3.0's RTL and pass on release 4.0's. On the workload the top draws
76.56 mW. From a clean checkout of it, `make signoff` rebuilt releases 1.0 to 4.0, gave SIGNOFF
PASS at all seven levels and passed every own check and the hand-offs of releases 1.2, 2.0, 3.0
and 4.0, in 136 minutes with at most 39.1 GB of the machine's 47 GB in use (runs R13, run 8); the
sign-off command's release run (`signoff run --release`) then passed at all seven levels,
the two tiles' runs side by side first and the tops' after them, three and then two at a time,
in 92 minutes (run 9). The
commits after it change only documents and the run records. From that run's build/signoff.txt and
the release runs' verdicts, in part:

```
dfe_tile: SIGNOFF PASS dfe_tile: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
dfe_tile_1ghz: SIGNOFF PASS dfe_tile_1ghz: 28 passed; not applicable: macros, antenna, rebuilt, levels, goals, faults
dfe_top: SIGNOFF PASS dfe_top: 31 passed; not applicable: antenna, rebuilt, faults
dfe_top_r1_2: SIGNOFF PASS dfe_top_r1_2: 31 passed; not applicable: antenna, rebuilt, faults
dfe_top_1ghz: SIGNOFF PASS dfe_top_1ghz: 31 passed; not applicable: antenna, rebuilt, faults
dfe_top_r3_0: SIGNOFF PASS dfe_top_r3_0: 31 passed; not applicable: antenna, rebuilt, faults
dfe_top_r4_0: SIGNOFF PASS dfe_top_r4_0: 31 passed; not applicable: antenna, rebuilt, faults
PASS check-base-layout: the rebuilt base equals release 1.0 in 3 files, release 1.1 its own layout in 3 files, release 1.2 in 2 files and release 2.0 in 2 files
PASS VDD: 1.228% in all (at most 2.0%)
PASS VSS: 1.063% in all (at most 2.0%)
PASS check-ring-budget: every tile and the top's share within budget, top 95.5 of 181 ps; from tile 0's carry flops 756.4 of 973 ps
PASS power breakdown of dfe_top_r4_0: 76.564 mW in parts, sign-off's power_mw 76.564 mW
PASS checks-dfe_top_r4_0: the own checks of release 4.0
PASS check-random-start: 144 runs from a random start state
PASS check-pclk-drift: 48 runs of the bench of dfe_top_r4_0 with pclk at 5.0045 ns
PASS handoff-dfe_top_r4_0: the pin table equals release 2.0's in all 680 pins
PASS check-handoff-timing: 8056 arc edges at 0 ps and 30854 at the table points nearest the block's slews and loads, at SS TT FF, none more than 1 ps optimistic
PASS own checks and hand-off
release dfe_tile: SIGNOFF PASS dfe_tile: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
release dfe_tile_1ghz: SIGNOFF PASS dfe_tile_1ghz: 28 passed; not applicable: macros, antenna, rebuilt, levels, goals, faults
release dfe_top: SIGNOFF PASS dfe_top: 31 passed; not applicable: antenna, rebuilt, faults
release dfe_top_r1_2: SIGNOFF PASS dfe_top_r1_2: 31 passed; not applicable: antenna, rebuilt, faults
release dfe_top_1ghz: SIGNOFF PASS dfe_top_1ghz: 31 passed; not applicable: antenna, rebuilt, faults
release dfe_top_r3_0: SIGNOFF PASS dfe_top_r3_0: 31 passed; not applicable: antenna, rebuilt, faults
release dfe_top_r4_0: SIGNOFF PASS dfe_top_r4_0: 31 passed; not applicable: antenna, rebuilt, faults
```


**Release 3.0 is commit 46ffc11**, the power recovery of the 1.0 GHz grade: release 2.0 with a
clock gate in front of each SRAM and REVISION 3.0 (0x0000_0300), its top laid out again for power
in release 2.0's outline, pins and pin order on release 2.0's tile (the specification, section
Power recovery; the integration notes, section Release 3.0; level `dfe_top_r3_0`). The gates and
REVISION stand in a patch in `release/3.0`, which make applies after the grade's to copies; rtl/,
tb/, eco/r1_2, grade/1ghz and the flows of releases 1.0 to 2.0 stay as they are. On the workload
the top draws 76.69 mW, against 102.97 mW for release 2.0 and the specification's 78.2 mW. From a
clean checkout of it, `make signoff` rebuilt releases 1.0, 1.1, 1.2, 2.0 and 3.0, gave SIGNOFF PASS
at all six levels and passed every own check and the hand-offs of releases 1.2, 2.0 and 3.0, in
118 minutes with at most 34.7 GB of the machine's 47 GB in use, while the four tops were signed
off side by side (runs R12, run 15); the sign-off command's release run (`signoff run --release`)
then passed at all six levels, one level at a time, each tile's run before its tops' (run 16).
The commits after it, up to those of release 4.0, change only documents and the wording of one
check's message. From that
run's build/signoff.txt and the release runs' verdicts, in part:

```
dfe_tile: SIGNOFF PASS dfe_tile: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
dfe_tile_1ghz: SIGNOFF PASS dfe_tile_1ghz: 28 passed; not applicable: macros, antenna, rebuilt, levels, goals, faults
dfe_top: SIGNOFF PASS dfe_top: 31 passed; not applicable: antenna, rebuilt, faults
dfe_top_r1_2: SIGNOFF PASS dfe_top_r1_2: 31 passed; not applicable: antenna, rebuilt, faults
dfe_top_1ghz: SIGNOFF PASS dfe_top_1ghz: 31 passed; not applicable: antenna, rebuilt, faults
dfe_top_r3_0: SIGNOFF PASS dfe_top_r3_0: 31 passed; not applicable: antenna, rebuilt, faults
PASS check-base-layout: the rebuilt base equals release 1.0 in 3 files, release 1.1 its own layout in 3 files, release 1.2 in 2 files and release 2.0 in 2 files
PASS dfe_top: 0.894% (at most 1.5%), VDD 0.867%, VSS 0.894%
PASS VDD: 1.087% in all (at most 2.0%)
PASS VSS: 1.142% in all (at most 2.0%)
PASS check-flat-timing: setup and hold met in func_SS func_FF shift_SS shift_FF
PASS check-flat-skew: clk_dsp skew within 100 ps at SS FF, the ring's skew term within 40 ps, each SRAM's clock at most 20 ps later at FF than in build/checks_1ghz/skew
PASS check-ring-budget: every tile and the top's share within budget, top 88.9 of 181 ps; from tile 0's carry flops 760.5 of 973 ps
PASS power breakdown of dfe_top_r3_0: 76.694 mW in parts, sign-off's power_mw 76.694 mW
PASS check-sram-clock-edges: every SRAM clock edge an access in 12 runs, none in the workload
PASS checks-dfe_top_r3_0: the own checks of release 3.0
PASS check-random-start: 108 runs from a random start state
PASS handoff-dfe_top_r3_0: the pin table equals release 2.0's in all 680 pins
PASS check-handoff-timing: 12512 arc edges at 0 ps and 26396 at the table points nearest the block's slews and loads, at SS TT FF, none more than 1 ps optimistic
PASS own checks and hand-off
release dfe_tile: SIGNOFF PASS dfe_tile: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
release dfe_tile_1ghz: SIGNOFF PASS dfe_tile_1ghz: 28 passed; not applicable: macros, antenna, rebuilt, levels, goals, faults
release dfe_top: SIGNOFF PASS dfe_top: 31 passed; not applicable: antenna, rebuilt, faults
release dfe_top_r1_2: SIGNOFF PASS dfe_top_r1_2: 31 passed; not applicable: antenna, rebuilt, faults
release dfe_top_1ghz: SIGNOFF PASS dfe_top_1ghz: 31 passed; not applicable: antenna, rebuilt, faults
release dfe_top_r3_0: SIGNOFF PASS dfe_top_r3_0: 31 passed; not applicable: antenna, rebuilt, faults
```

RTL freeze: the RTL and the reference model are frozen as they stand at commit 511a3c2, and
`rtl/freeze.sha256` holds their hashes. `make check` fails when a frozen file changes or a file is
added. A later RTL change updates that list in the same commit, and its message names the report,
review finding or failing test that calls for it.

**Release 2.0 is commit e49db6c**, the 1.0 GHz speed grade: the levels `dfe_tile_1ghz` and
`dfe_top_1ghz`, a drop-in for release 1.2 with clk_dsp at 1.0 ns at SS (the specification, section
1.0 GHz speed grade; the integration notes, section The 1.0 GHz grade). Its only RTL change is
REVISION 2.0 (0x0000_0200), a patch in `grade/1ghz` that make applies after release 1.2's to
copies; both levels are synthesized and laid out again at 1.0 ns, the tile in release 1.1's
outline and the top in release 1.2's outline, pins and pin order, which sign-off's frozen check
holds. rtl/, tb/, eco/r1_2 and the flows of releases 1.0 to 1.2 stay as they are. From a clean
checkout of it, `make signoff` rebuilt releases 1.0, 1.1 and 1.2 and the grade, gave SIGNOFF PASS
at all five levels and passed every own check and both hand-offs; the sign-off command's release
run (`signoff run --release`) then passed at all five levels, the two tiles' runs first and the
three tops' after them (runs R11, runs 12 and 13), and again with one level at a time, each tile's
run before its tops' (run 15). The commits after it add `check-pclk-drift`,
give the random-start runs their seed and hold check-random-start and check-ring-budget to
stricter reads (design review, GS1, GS3 and GS6), and set the flow's locations in CI; they change
no RTL, model, constraint, layout script, sign-off configuration or bench file of the release. From that run's
build/signoff.txt and the release runs' verdicts, in part:

```
dfe_tile: SIGNOFF PASS dfe_tile: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
dfe_tile_1ghz: SIGNOFF PASS dfe_tile_1ghz: 28 passed; not applicable: macros, antenna, rebuilt, levels, goals, faults
dfe_top: SIGNOFF PASS dfe_top: 31 passed; not applicable: antenna, rebuilt, faults
dfe_top_r1_2: SIGNOFF PASS dfe_top_r1_2: 31 passed; not applicable: antenna, rebuilt, faults
dfe_top_1ghz: SIGNOFF PASS dfe_top_1ghz: 31 passed; not applicable: antenna, rebuilt, faults
PASS check-base-layout: the rebuilt base equals release 1.0 in 3 files, release 1.1 its own layout in 3 files and release 1.2 in 2 files
PASS check-flat-skew: clk_dsp skew within 100 ps at SS FF, the ring's skew term within 40 ps
PASS check-ring-budget: every tile and the top's share within budget, top 122.8 of 181 ps; from tile 0's carry flops 804.6 of 973 ps
PASS checks-dfe_top_1ghz: the own checks of the 1.0 GHz grade
PASS check-random-start: 72 runs from a random start state
PASS handoff-dfe_top_1ghz: the pin table equals release 1.2's in all 680 pins
PASS check-handoff-timing: 7782 arc edges at 0 ps and 31128 at the table points nearest the block's slews and loads, at SS TT FF, none more than 1 ps optimistic
PASS own checks and hand-off
release dfe_tile: SIGNOFF PASS dfe_tile: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
release dfe_tile_1ghz: SIGNOFF PASS dfe_tile_1ghz: 28 passed; not applicable: macros, antenna, rebuilt, levels, goals, faults
release dfe_top: SIGNOFF PASS dfe_top: 31 passed; not applicable: antenna, rebuilt, faults
release dfe_top_r1_2: SIGNOFF PASS dfe_top_r1_2: 31 passed; not applicable: antenna, rebuilt, faults
release dfe_top_1ghz: SIGNOFF PASS dfe_top_1ghz: 31 passed; not applicable: antenna, rebuilt, faults
```

**Release 1.2 is commit e941a5d.** It adds the REVISION register (0x003C, reading 0x0000_0102)
by a metal-only ECO on release 1.1's routed and filled top, with 24 of its spare cells (the
specification, sections Metal-only ECO and Revision register). rtl/, model/, tb/ and the flow of
release 1.1 stay as they are; the change stands as patches in `eco/r1_2`, which make applies to
copies, and the level `dfe_top_r1_2` has its own sign-off configuration. It changes no cell and
reroutes 41 nets, and only M2 to M7 and V1 to V6 differ from release 1.1's GDS. Its timing, IR
drop, skew and ring figures equal release 1.1's; in the hand-off views the APB inputs' setup arcs
rise by up to 84.1 ps at SS (the integration notes, section Views). From a clean checkout of it,
`make signoff` rebuilt release 1.0's base, release 1.1 and release 1.2 (`make gds-dfe_top_r1_2`),
gave SIGNOFF PASS on dfe_tile, on dfe_top and on dfe_top_r1_2, and passed every own check and
the hand-off views; the sign-off command's release run (`signoff run --release`) then passed at
all three levels (runs R10, run 14). The top's release run passed on its second try: the first
ran beside the tile's, which empties the tile's report that the top reads, so a top's release run
must follow its tile's. The commits after it change only documents and runs/signoff.csv, which
run 15 renewed with `--record` from that build. From that run's build/signoff.txt, the final stage's guards
and the release runs' verdicts, in part:

```
dfe_tile: SIGNOFF PASS dfe_tile: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
dfe_top: SIGNOFF PASS dfe_top: 31 passed; not applicable: antenna, rebuilt, faults
dfe_top_r1_2: SIGNOFF PASS dfe_top_r1_2: 31 passed; not applicable: antenna, rebuilt, faults
PASS check-base-layout: the rebuilt base equals release 1.0 in 3 files, and release 1.1 its own layout in 3 files
PASS spare use dfe_top 1.2: doc/spares/dfe_top_r1_2.txt equals the layout's, 24 of 273 used, 249 free
PASS check-eco-guards-faults: the unchanged top passes all 8 guards, 17 faults fail their own guards alone, and release 1.1 fails against 1.0
PASS check-masks: dfe_top, 52 layers compared, 12 differ, 57.0 s (2.9 s reading)
PASS check-ring-budget: every tile and the top's share within budget, top 128.8 of 200 ps
PASS check-handoff-timing: 5188 arc edges at 0 ps and 20750 at the table points nearest the block's slews and loads, at SS FF, none more than 1 ps optimistic
PASS own checks and hand-off
PASS eco-guards: routing: 41 nets rerouted (1330 wire segments in final), 41 listed, 2 special nets compared
PASS eco-guards: held: 942 clock nets from clk_dsp and pclk, and 13 ring nets compared, 0 changed
PASS eco-guards: all 8 guards pass
release dfe_tile: SIGNOFF PASS dfe_tile: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
release dfe_top: SIGNOFF PASS dfe_top: 31 passed; not applicable: antenna, rebuilt, faults
release dfe_top_r1_2: SIGNOFF PASS dfe_top_r1_2: 31 passed; not applicable: antenna, rebuilt, faults
```

**Release 1.1 is commit f959eeb.** The present tree rebuilds it as the stages `spares-dfe_tile`
and `patch-dfe_top`, held to its own layouts by `make check-base-layout`. It adds the FIFO_PEAK register (0x0038) and spare cells at
both levels, made by ECO on the routed layouts of release 1.0, which the flow first rebuilds from
the 1.0 RTL kept in `release/1.0/rtl` (the specification, sections Functional ECO and Spare cells).
From a clean checkout of it, `make signoff` rebuilt the 1.0 base and the 1.1 ECO of both levels,
gave SIGNOFF PASS on dfe_tile and on dfe_top with sign-off's frozen check judging each against the
1.0 layout, and passed every own check and the hand-off views; the sign-off command's release run
(`signoff run --release`) then passed at both levels (runs R09, run 12). From that run's
build/signoff.txt, in part:

```
dfe_tile: SIGNOFF PASS dfe_tile: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
dfe_top: SIGNOFF PASS dfe_top: 31 passed; not applicable: antenna, rebuilt, faults
PASS check-base-layout: the rebuilt base equals release 1.0 in 3 files
PASS scan chains of dfe_top: 12 chains, 17884 flops, 341 to 1667 a chain; 141 spare flops outside them, tied low
PASS VDD: 1.155% in all (at most 2.0%)
PASS VSS: 1.208% in all (at most 2.0%)
PASS check-flat-timing: setup and hold met in func_SS func_FF shift_SS shift_FF
PASS check-flat-skew: clk_dsp skew within 100 ps at SS FF
PASS check-ring-budget: every tile and the top's share within budget, top 128.8 of 200 ps
PASS spare list dfe_top: doc/spares/dfe_top.txt equals the layout's spare cells of dfe_top: 273 cells in 21 groups
PASS check-handoff-timing: 5188 arc edges at 0 ps and 20750 at the table points nearest the block's slews and loads, at SS FF, none more than 1 ps optimistic
PASS own checks and hand-off
release run: SIGNOFF PASS dfe_tile: 29 passed; SIGNOFF PASS dfe_top: 31 passed
```

**Release 1.0 is commit 09103e6.** From a clean checkout of it, `make signoff` rebuilt both
levels to GDS through the ECO stage and gave SIGNOFF PASS at both levels, as did `signoff run
--release` (runs R08, run 6). The present tree still builds it: the 1.0 layouts are the base
stages of the flow (`make fill-dfe_top` for the top, `make eco-dfe_tile` for the tile), which
`make check-base-layout` holds to release 1.0's own DEFs and netlist. Release 1.1's layouts are the
`spares-dfe_tile` and `patch-dfe_top` stages, held to release 1.1's own by the same check. The
release notes are in `doc/release_notes.rst`.

## The releases side by side

Release 1.2 at 900 MHz, release 2.0, the 1.0 GHz grade, release 3.0, its power recovery, and
release 4.0, which mends the interrupt events, side by side. Release 1.2's figures are from runs R10, run 14, at e941a5d; release 2.0's from runs R11,
run 12, at e49db6c; release 3.0's from runs R12, run 15, at 46ffc11, equal to those of runs 11 and 12;
release 4.0's from runs R13, run 8, at 66b691f, equal to those of runs 4 and 5. Timing is
sign-off's, at SS for setup and FF for hold, with 5% OCV.

| target | specification | release 1.2, 900 MHz | release 2.0, 1.0 GHz | release 3.0, 1.0 GHz | release 4.0, 1.0 GHz |
|---|---|---|---|---|---|
| clk_dsp period at SS | 1.111 ns; 1.0 ns for the grade | met | met | met | met |
| setup at SS, tile | met | +8.4 ps (ring, 79.6 of 88 ps) | +4.3 ps (ring from carry_in to carry_out) | release 2.0's tile | release 2.0's tile |
| setup at SS, top | met | +11.7 ps (bound to tile 0) | +26.7 ps | +19.9 ps | +22.9 ps |
| hold at FF | met | tile +6.2 ps, top +9.2 ps | tile +6.4 ps, top +7.0 ps | tile +6.4 ps, top +9.6 ps | tile +6.4 ps, top +9.3 ps |
| flat timing, func | met | setup +64.5 ps, hold +6.0 ps | setup +21.9 ps, hold +6.6 ps | setup +21.9 ps, hold +6.6 ps | setup +21.9 ps, hold +6.6 ps |
| skew within clk_dsp, flat | at most 100 ps | 32.5 ps SS, 24.3 ps FF | 24.7 ps SS, 24.2 ps FF | 34.9 ps SS, 28.2 ps FF | 38.9 ps SS, 26.0 ps FF |
| ring, the top's share | 200 ps; 181 ps for the grade | 128.8 ps | 122.8 ps (return 72.1 of 110 ps) | 88.9 ps (return 39.5 of 110 ps) | 95.5 ps (return 41.8 of 110 ps) |
| ring, tiles in the top's view | 88 ps; 84 ps | 77.4 to 83.6 ps | 75.8 to 80.0 ps | 75.7 to 80.6 ps | 75.8 to 81.8 ps |
| skew, tile 0's carry flops to ring register | (grade) 40 ps | - | 34.0 ps SS, 17.4 ps FF | 25.2 ps SS, 15.9 ps FF | 20.6 ps SS, 12.5 ps FF |
| latency, FIFO empty | at most 17 cycles | 13 | 13 | 13 | 13 |
| error sign to coefficient in use | at most 10 cycles | 6 | 6 | 6 | 6 |
| throughput | 56 symbols a valid cycle, bit-exact | 56, bit-exact | 56, bit-exact | 56, bit-exact | 56, bit-exact |
| static IR drop, per rail | 2% (tile 0.5%, top 1.5%) | 1.155% VDD, 1.208% VSS | 1.382% VDD, 1.425% VSS (tile 0.247%, top 1.178%) | 1.087% VDD, 1.142% VSS (tile 0.247%, top 0.894%) | 1.228% VDD, 1.063% VSS (tile 0.247%, top 1.007%) |
| SLVT share | at most 32% a level | tile 3.8%, top 8.0% | tile 5.1%, top 12.5% | tile 5.1%, top 2.3% | tile 5.1%, top 1.5% |
| power, workload | release 3.0 at most 78.2 mW | top 95.6 mW | top 103.0 mW | top 76.7 mW | top 76.6 mW |
| power by part, workload | - | - | tiles 49.34, SRAMs assumed 18.00, SRAMs by the kit view 25.37 (clock pins 24.21), top 10.26 mW | tiles 49.34, SRAMs assumed 18.00, SRAMs by the kit view 1.16 (clock pins 0.00), top 8.19 mW | tiles 49.34, SRAMs assumed 18.00, SRAMs by the kit view 1.16 (clock pins 0.00), top 8.06 mW |
| SRAM clock, against release 2.0 at FF | (3.0) at most 20 ps later | - | - | -9.4 to -2.0 ps | -17.0 to -4.6 ps |
| tile utilization, outline | 58%, near square | 57.9% at sizing, 54.70 x 54.81 um | the same outline, 57.9% at sizing | release 2.0's tile | release 2.0's tile |
| top outline, pins | the grade keeps release 1.2's | 336.5 x 159.6 um, 678 pins | release 1.2's, by sign-off's frozen check | release 2.0's, by sign-off's frozen check | release 2.0's, by sign-off's frozen check |
| REVISION | MAJOR.MINOR | 0x0000_0102 | 0x0000_0200 | 0x0000_0300 | 0x0000_0400 |
| interrupt events | every drop with the overflow flag 0 or at a CLEAR, every capture end | lost in some cases (release notes, Known limitations) | lost in some cases | lost in some cases | none lost (tests overflow_irq, capture_irq, event_reset) |
| hand-off views | none more optimistic than the block | SS, FF; within 1 ps | SS, TT, FF; within 0.2 ps | SS, TT, FF; within 1 ps | SS, TT, FF; within 1 ps |
| cells synthesized | tile about 10,000, top about 14,000 | tile 10,045, top 14,034 | tile 10,025, top 14,365 | top 14,056 | top 14,056 |
| sign-off | SIGNOFF PASS at every level | PASS, and `--release` | PASS at both grade levels and the three others, and `--release` (R11 runs 12, 13 and 15, e49db6c) | PASS at all six levels, and `--release` (R12 runs 15 and 16, 46ffc11) | PASS at all seven levels, and `--release` (R13 runs 8 and 9, 66b691f) |

Release 1.2 is rebuilt by `make gds-dfe_top_r1_2` and its views by `make handoff`; release 2.0 by
`make gds-dfe_top_1ghz` and `make handoff-dfe_top_1ghz`; release 3.0 by `make gds-dfe_top_r3_0` and
`make handoff-dfe_top_r3_0`; release 4.0 by `make gds-dfe_top_r4_0` and `make handoff-dfe_top_r4_0`.
`make signoff` builds and judges all four.

## Targets and results

Measured on the committed flow at release 1.2; each row names its run (records in `runs/`) and
the commit it was made at. Timing figures are sign-off's, at SS for setup and FF for hold, with
5% OCV. Release 1.2's figures equal release 1.1's but where a row says otherwise; where release 1.1
differs from 1.0, the 1.0 figure follows in parentheses.

| target | specification | measured | run, commit |
|---|---|---|---|
| throughput | 56 symbols per valid cycle, bit-exact | 56, bit-exact against the model | bench test=workload, R10 run 14, e941a5d |
| latency, sample to decision, FIFO empty | at most 17 cycles | 13 (worst lane) | bench test=workload, R10 run 14 |
| error sign to coefficient in use | at most 10 cycles | 6 | bench test=workload, R10 run 14 |
| clock, setup at SS | 1.111 ns | tile +8.4 ps (the ring's pin-to-pin path, 79.6 of its 88 ps); top +11.7 ps (the ring's bound to tile 0) | R10 run 14, e941a5d |
| hold at SS and FF | met | tile +24.9 / +6.2 ps (+25.7 / +6.2); top +28.0 / +9.2 ps | R10 run 14 |
| speculation ring | one cycle: 8 tiles of 88 ps, top's share 200 ps | tiles 77.4 to 83.6 ps in the top's view, 79.6 ps in the tile's sign-off; top's share 128.8 ps (128.2 ps) | `make check-ring-budget`, R10 run 14 |
| skew within clk_dsp, flat | at most 100 ps | 32.5 ps at SS (32.1 ps), 24.3 ps at FF over every register and SRAM clock pin; insertion 302.3 to 334.8 ps at SS | `make check-flat-skew`, R10 run 14 |
| flat timing across the hierarchy | met | met in func and shift at SS and FF; setup +64.5 ps at SS (+69.7 ps), hold +6.0 ps at FF | `make checks`, R10 run 14 |
| hand-off timing models | no arc more optimistic than the block | 5,188 arc edges at 0 ps and 20,750 at the table points nearest the ports' slews and loads, at SS and FF, none more than 1 ps optimistic; against release 1.1's views, APB setup arcs up to +84.1 ps at SS | `make handoff`, R10 runs 13 and 14 |
| ECO against release 1.0 | 1.0 cells, outline, ports and pins kept | tile 195 cells added, 0 removed, resized or moved, 58 nets rerouted; top 364 cells added (the patch's 91 and 273 spares), 3 removed, 0 resized or moved, 499 nets rerouted | sign-off's frozen check, R09 run 12 |
| ECO against release 1.1 | a metal-only change | 0 cells added, removed, resized or moved; 41 nets rerouted; M2 to M7 and V1 to V6 differ, every other layer equal | sign-off's frozen check, the ECO guards and `make check-masks`, R10 run 14 |
| REVISION | 0x003C reads 0x0000_0102, read-only | as specified; a write changes nothing and ends without pslverr | bench test=revision, R10 run 14 |
| spare cells | about 2% of each level's cells | tile 15 groups, 195 cells (1.9%); top 21 groups, 273 cells (2.0%), of which release 1.2 uses 24 | `doc/spares/`, R09, R10 |
| tile utilization, outline | 58%, near square; die 2,945 to 3,045 um2 | 63.38% without and 64.18% with spares (57.9% at sizing), 54.70 x 54.81 um, 2,998 um2 | R09, sign-off goals |
| top outline, channels | about 2:1, at most 10 um; die at most 54,250 um2 | 336.5 x 159.6 um (2.11), 53,700 um2, channels 6.0 and 10.0 um; 20.02% without and 20.16% with spares of the free core | R05, R09, sign-off goals |
| layers | tile M1-M6; top M1-M7, power M8 and M9 | as specified | floorplan checks, R09 |
| static IR drop, per rail | 2% (tile 0.5%, top 1.5%) | tile 0.201%; top 0.954% (VDD), 1.018% (VSS); sum 1.155%, 1.208% (estimates: SRAM at 2.0 mW) | R10 run 14; `make checks` |
| SLVT share | at most 32% a level | tile 3.8%, top 8.0% (8.1%), spares included | `make checks`, R10 run 14 |
| cells | tile about 10,000 (planned after the trial synthesis), top about 14,000 | tile 10,045 (NTAPS 9), top 14,034 (13,927) synthesized; spares and the ECO's cells on top; release 1.2's patched RTL 14,003, used only to find its logic patch | R01, R09, R10 run 14 |
| sign-off | SIGNOFF PASS at every level | PASS at the tile, the top of release 1.1 and the top of release 1.2 in one `make signoff` from a clean checkout, and in `--release` | R10 run 14, e941a5d |

## Status

- **Release 4.0, declared at 66b691f.** SIGNOFF PASS at all seven levels in one `make signoff`
  from a clean checkout and in the release runs, with 76.56 mW at `dfe_top_r4_0`; its tests of
  the interrupt events (overflow_irq, capture_irq, event_reset) fail on release 3.0's RTL and pass
  on its own (runs R13). Open: a drop every few edges after a CLEAR loses no event on release 3.0
  at 1.0 ns either, so those rounds of overflow_irq check only the timing; the bounds of a resend
  and of a clk_dsp access that the specification derives (section Handshake timing) were checked
  by reading and by single simulations, not by a bench test. Carried from release 3.0: PR3, RS2,
  GS1, GS5, GS7, Q15 and the untraced arc move of prdata[13] in release 3.0's views.
- **Release 3.0, declared at 46ffc11.** SIGNOFF PASS at all six levels in one `make signoff` from a
  clean checkout and in the release runs, with 76.69 mW against 78.2 mW at `dfe_top_r3_0`; release
  3.0's own checks pass, among them `check-sram-clock-edges`, which sees a gate stuck open where
  the bench cannot (runs R12, runs 15 and 16). Open: the crosstalk cures left out, which no check
  analyses (design review, PR3); the input ports' buffers, which the repairs size down (RS2).
  Carried from release 2.0: sign-off's own bench of the grade runs one pclk phase a run (GS1), the
  scan-input buffer beside the ring has not run on a layout (GS5), the pclk stretch's guard (GS7),
  Q15, and the 2.05 ps move of prdata[13]'s arc at SS, which is not traced.
- **Closed.** Both levels give SIGNOFF PASS with margin on the ring at each level: the tile's
  ring path takes 79.6 ps of its 88 ps and the top's share 128.8 ps of its 200 ps, both held by
  the levels' own constraints and by `make check-ring-budget` (the specification, section Ring
  budget; runs R07 and R08). The flow's own timer reads the tile's ring path as sign-off does.
- **ECO stage.** Each level ends its 1.0 layout with an ECO stage on the routed database
  (`flow/dfe_tile/eco.tcl`, `flow/dfe_top/eco.tcl`), which found nothing to repair on the
  release's layouts (runs R08).
- **Release 1.1.** The functional ECO lays the logic patch between the 1.0 and the present
  synthesized netlists into the filled 1.0 top (`flow/dfe_top/patch_logic.tcl`,
  `flow/dfe_top/patch.tcl`, `flow/eco_patch.tcl`): 91 cells added and 3 removed, the nine new
  flops in the scan chain through u_capture.row[127], 16 buffers that keep the new wires off the
  1.0 nets and a clock buffer for the new clock gate; no repair was needed. The spare stages
  (`flow/dfe_tile/spares.tcl`, and the top's patch stage, with `flow/spares.tcl`) add 15 groups to
  the tile and 21 to the top. Setup and hold at FF are those of release 1.0 at both levels.
- **Release 1.2.** The metal-only ECO (`flow/dfe_top_r1_2/`) finds the logic patch on the
  layout's own netlist, lays its 11 gates onto 24 spare cells, routes the 41 changed nets while
  every other net is held as special wiring, and splices their wiring back. Its guards
  (`scripts/eco_guards.py`) hold the final layout to release 1.1's cells, nets, clock network,
  ring, drivers and DEF sections. A reading of the change apart from its writing added design
  review rows Q6 to Q15: two guard holes and two bench gaps were closed, and the release notes'
  account of the views' arcs was corrected.
- Release 1.1 was made in `rtl/` with the 1.0 files kept under `release/1.0/rtl`, not as a patch
  in eco/ with a configuration of its own as the requirements describe (design review, P12); release
  1.2 follows that form. The bench of release 1.2 shows the level that a CLEAR sets at its own edge
  (test peak_clear, P2), and its ECO stage has guards against new flops, moved clock pins and new
  drivers of output ports and clock nets (P11).
- The trial synthesis set NTAPS to 9 (R01). The planned size is 10,000 cells a tile, corrected from
  the first estimate of 28,000; no logic was added to reach either.
- Open, outside the sign-off command: the SRAM has a typical timing view only, so its paths and
  the IR figures are estimates; ASAP7 has no LVS deck and no antenna rules; DRC markers in rules
  that stock blocks break are not judged; the tile's equivalence check rests 721 of 4,869 points
  on random cycles; two mutants survive within the limits; the hand-off views come from the
  flow's own extraction. The release notes list these with their reasons.
- The top's bounds to the tiles' carry_in count the tile's setup time at the pin, so they are
  tighter than the budget by 18 to 22 ps (design review, RB1).
- The tile's clock stage reads the ring path 0.6 ps short on its placement estimates; routed, it
  has 8.7 ps in the flow's timer and 8.4 ps in sign-off.

## Documents

- `doc/specification.rst`: the block's specification, with its arithmetic, pipeline, floorplan
  and clocking.
- `doc/interface.rst`: ports, registers, resets and the outcome wherever requests meet.
- `doc/integration.rst`: the hard macro's views, pins, supply, clocks, resets, scan and timing models.
- `doc/design_review.rst`: the review of the plan and of the design as built.
- `doc/release_notes.rst`: what releases 1.0, 1.1, 1.2, 2.0, 3.0 and 4.0 contain, their figures and known limitations.
- `doc/spares/`: each level's spare cells with their sites (generated by `scripts/spare_list.py`).
- `runs/`: the table of runs and a record of each run that decided something.
- `tb/README.rst`: what each testbench run checks.
- `tools/README.rst`: the tools, their versions and which tool runs each step.

## Tools

The project needs the machine's sign-off command `signoff`, which judges every level (only its
SIGNOFF PASS signs a level off), and the synthesis, layout, simulation and equivalence tools
named in `tools/README.rst`, all of which are called only from `tools/`. Open tools draw the
pictures and merge the GDS: OpenROAD, KLayout and ImageMagick, with Python 3 and GNU make. The ASAP7 kit comes
from the machine's installation (`$FLOW_HOME/platforms/asap7`); no kit file is kept here.

## Building and testing

| command | what it does |
|---|---|
| `make check` | the test command: the RTL freeze, testbench, coverage and mutants on the RTL, the SRAM model's own test, the tile's flow through global placement with its equivalence and floorplan checks, the early sign-off run of both levels, for release 1.2 the patched copies, their bench, coverage and mutants, their synthesis and its early sign-off run, the same for the 1.0 GHz grade with its bench's runs with a drifting pclk and its tile's flow through global placement, and for releases 3.0 and 4.0 each its RTL freeze, bench, coverage, mutants, drifting pclk, SRAM clock edges, synthesis and early run |
| `make all` | every result from the committed files: the release 1.0 base of both levels (the tile through its ECO stage, the top from the 1.0 RTL through fill), the tile's spares, GDS and views, the top's patch with its spares and GDS, and the pictures |
| `make patch-dfe_top`, `make spares-dfe_tile` | release 1.1's ECO of a level on its 1.0 base |
| `make check-base-rtl`, `make check-base-layout` | the 1.0 RTL copies against the 1.0 freeze list, and the rebuilt 1.0 base, release 1.1, release 1.2 and release 2.0 against their own DEFs, netlists and GDS |
| `make gds-dfe_top_r1_2` | release 1.2: the patched copies, their synthesis, the logic patch, the ECO on spare cells, the held routing, the final timing and guards, and the GDS |
| `make checks-dfe_top_r1_2` | the own checks on release 1.2, with its spare use, the ECO guards' planted faults and the masks XOR against release 1.1 |
| `make spare-lists`, `make check-spare-lists` | write the spare lists in `doc/spares/` from the layouts, or hold the committed lists to them |
| `make ntaps-sweep` | the tile's trial synthesis at NTAPS 5 to 9 |
| `make signoff` | the whole sign-off: every level rebuilt to GDS, the sign-off command on both tiles side by side, then on four tops (release 1.1, release 1.2, the 1.0 GHz grade and release 3.0), then on release 4.0's beside the project's own checks of the others, then release 4.0's own checks; the bench runs from random start states, the bench runs of the grade and of releases 3.0 and 4.0 with a drifting pclk, and the hand-off views of releases 1.2, 2.0, 3.0 and 4.0; it fails unless all seven verdicts are SIGNOFF PASS and every check passed |
| `make gds-dfe_top_1ghz` | the 1.0 GHz grade: its patched copies, the tile and the top laid out again at 1.0 ns with spares, and their GDS |
| `make checks-dfe_top_1ghz` | the own checks on the grade, with the ring's path from tile 0's carry flops and the skew term between those flops and the ring register |
| `make handoff-dfe_top_1ghz` | the grade's hand-off views in `build/dfe_top_1ghz/handoff`, with a typical Liberty view, the pin table held to release 1.2's, and their timing check at SS, TT and FF |
| `make check-random-start` | every bench run of release 1.2, the grade and releases 3.0 and 4.0 from three random start states of the design, each seed also the bench's |
| `make check-pclk-drift` | every run of the grade's bench at four seeds with pclk at 5.0045 ns, so that its edges sweep the clk_dsp period |
| `make check-pclk-drift-dfe_top_r3_0`, `make check-pclk-drift-dfe_top_r4_0` | the same for the benches of releases 3.0 and 4.0 |
| `make gds-dfe_top_r3_0` | release 3.0: its patched copies, the top laid out again at 1.0 ns on release 2.0's tile with spares, and its GDS |
| `make checks-dfe_top_r3_0` | the own checks on release 3.0, with each SRAM's clock against release 2.0's and the power breakdown |
| `make check-power-breakdown` | sign-off's power of a top (POWER_LEVEL, release 3.0 unless named) by part, by class of the top's own cells and by module, held to sign-off's total |
| `make check-sram-clock-edges` | the SRAM clock-edge probe on every bench run of release 3.0, or of the level SRAM_CLOCK_LEVEL |
| `make check-r3_0-freeze` | the RTL freeze and the freeze list of release 3.0's patches |
| `make handoff-dfe_top_r3_0` | release 3.0's hand-off views in `build/dfe_top_r3_0/handoff`, as the grade's, with the pin table held to release 2.0's |
| `make gds-dfe_top_r4_0` | release 4.0: its patched copies, the top laid out again by release 3.0's scripts on release 2.0's tile with spares, and its GDS |
| `make checks-dfe_top_r4_0`, `make check-r4_0-freeze` | the own checks on release 4.0, as release 3.0's, and the freeze list of its RTL patch |
| `make handoff-dfe_top_r4_0`, `make liberty-diff-dfe_top_r4_0` | release 4.0's hand-off views in `build/dfe_top_r4_0/handoff`, and the list of arcs that differ from release 3.0's |
| `make signoff-dfe_tile` | the whole sign-off run of the tile |
| `make eco-dfe_tile`, `make fill-dfe_top` | a level's release 1.0 layout |
| `make checks` | the project's own checks: the rebuilt 1.0 base, scan shift through every chain, the four-state reset simulation, SLVT share and outlines, the IR budget of both levels, flat timing, flat clock skew, the ring budget and the spare lists |
| `make handoff` | the macro's hand-off views in `build/dfe_top/handoff`, from release 1.2's layout: GDS, LEF, Liberty at SS and FF, the netlist of the top and the tile, the SPEF of each, the SDC of both modes, the pin order file and a pin table, with a check that every view names the same ports and one that holds the Liberty views' arcs to the block's own flat timing at 0 ps and 10 fF and at the table points nearest each port's own slew and load |
| `make fifo-trial` | the FIFO bookkeeping's trial synthesis |

A stage is redone when the content of its inputs changes, never for their dates. Results go to
`build/`, which may be a link to a cache folder and is never committed.
