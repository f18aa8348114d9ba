# Allemande-DFE

Allemande-DFE is the receive equalizer of a 50G-PON ONU. In every clk_dsp cycle it takes 56
baud-spaced 6-bit ADC samples, filters each with a 9-tap FFE, resolves 56 decisions of a one-tap
speculative DFE against the 1+aD partial-response target and hands each decision with a 3-bit
reliability to the LDPC decoder. Sign-sign LMS adapts the FFE taps, the DFE tap c and the
amplitude reference A. The block is a hard macro on ASAP7 for 900 MHz at the SS corner, built as
eight copies of one hardened tile (dfe_tile, seven lanes each) and a top level (dfe_top) with the
speculation ring, the adaptation loop, a 256-word output FIFO, a capture buffer and the APB
registers, on nine 256x64 SRAMs.

![routed top](doc/images/dfe_top.png)

The routed top (`make picture-dfe_top`): tiles 0 to 3 in the south row, the mirrored tiles 4 to 7 above them, the capture
macros at the west end and the FIFO macros at the east end.

RTL freeze: the RTL and the reference model are frozen as they stand at commit 511a3c2, and
`rtl/freeze.sha256` holds their hashes. `make check` fails when a frozen file changes or a file is
added. A later RTL change updates that list in the same commit, and its message names the report,
review finding or failing test that calls for it.

**Signed off**: `make signoff` from a clean checkout at commit f03ef67 rebuilt both levels to GDS,
gave SIGNOFF PASS on dfe_tile and on dfe_top, and passed every own check and the hand-off
views (runs R06, run 6, 30 minutes on 8 threads). Open items outside the sign-off command are
listed under Status. From that run's build/signoff.txt:

```
dfe_tile: SIGNOFF PASS dfe_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
dfe_top: SIGNOFF PASS dfe_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
PASS check-flat-timing: setup and hold met in func_SS func_FF shift_SS shift_FF
PASS check-flat-skew: clk_dsp skew within 100 ps at SS FF
PASS handoff-pins: 678 signal pins on every view (S 563, E 0, N 115, W 0)
PASS own checks and hand-off
```

## Targets and results

Measured on the committed flow; each row names its run (records in `runs/`) and the commit it
was made at. Timing figures are sign-off's, at SS for setup and FF for hold, with 5% OCV.

| target | specification | measured | run, commit |
|---|---|---|---|
| throughput | 56 symbols per valid cycle, bit-exact | 56, bit-exact against the model | bench test=workload, 54fa703 |
| latency, sample to decision, FIFO empty | at most 17 cycles | 13 (worst lane) | bench test=workload, 54fa703 |
| error sign to coefficient in use | at most 10 cycles | 6 | bench test=workload, 54fa703 |
| clock, setup at SS | 1.111 ns | tile +1.1 ps (the ring's pin-to-pin path); top +151.5 ps | R06 runs 2 and 3, 45ed087 |
| hold at SS and FF | met | tile +21.8 / +6.7 ps; top +29.0 / +9.7 ps | R06 runs 2 and 3 |
| skew within clk_dsp, flat | at most 100 ps | 26.6 ps at SS, 25.4 ps at FF over all 17,552 registers and SRAM clock pins; insertion 298.0 to 324.6 ps at SS | `make check-flat-skew`, R06 |
| flat timing across the hierarchy | met | met in func and shift at SS and FF; setup +75.6 ps at SS, hold +6.4 ps at FF | `make checks`, R06 |
| tile utilization, outline | 58%, near square | 57.9% at sizing (63.4% routed), 54.70 x 54.81 um | R06, R04 |
| top outline, channels | about 2:1, at most 10 um | 336.5 x 159.6 um (2.11), 6.0 and 10.0 um | R05 |
| layers | tile M1-M6; top M1-M7, power M8 and M9 | as specified | floorplan checks, R02, R03 |
| static IR drop, per rail | 2% (tile 0.5%, top 1.5%) | tile 0.242%; top 0.815% (VDD), 0.932% (VSS); sum 1.057%, 1.162% (estimates: SRAM at 2.0 mW) | R06; `make checks` |
| SLVT share | at most 32% a level | tile 3.3%, top 6.1% | `make checks`, R06 |
| cells | tile about 28,000, top about 14,000 | tile 10,050 (NTAPS 9), top 14,302 | R01, R06 |
| sign-off | SIGNOFF PASS at every level | tile PASS; top PASS, in one `make signoff` from a clean checkout | R06 run 6, f03ef67 |

## Status

- **Both levels give SIGNOFF PASS** on the layouts built from commit a00214f on: the tile with
  setup +1.1 ps at SS and hold +6.7 ps at FF, the top with setup +151.5 ps and hold +9.7 ps
  (runs R06). The tile's setup margin is that of the ring's pin-to-pin path against its 85 ps
  budget.
- The trial synthesis set NTAPS to 9 (R01). Every allowed value gives far fewer cells than the plan's
  28,000 a tile, so the whole block is about 94,500 synthesized cells instead of 238,000. No logic
  was added to reach the planned size.
- The ring path meets the clock with 191.1 ps to spare in the filled top, and from tile 0's carry
  flops with 205.7 ps. The top's share of the ring (the channel crossings, turns and return with their buffers, and
  the ring register's output inverter, reset gate and a hold buffer at its input, 175.8 ps after
  fill) is over its 150 ps budget, which names no cells; the tiles read 76.7 to 83.5 ps in the top's view against their
  85 ps (R06). This split stays open.
- The tile's ring path, carry_in to carry_out, passes with 1.1 ps at SS, and the layout tool's own
  timer reads it at -23.3 ps after routing, 24.4 ps worse (tools/README.rst). A layout change that costs that path a few
  picoseconds fails the tile's sign-off.
- No ECO stage was written: both levels meet sign-off from the flow's own stages.
- The hand-off views (`make handoff`) are written from the flow's own extraction of the filled top
  and the routed tile, not from sign-off's. The timing models leave out the top's path exceptions,
  so their arcs can only be tighter than the block's own timing.

## Documents

- `doc/specification.rst`: the block's specification, with its arithmetic, pipeline, floorplan
  and clocking.
- `doc/interface.rst`: ports, registers, resets and the outcome wherever requests meet.
- `doc/integration.rst`: the hard macro's views, pins, supply, clocks, resets, scan and timing models.
- `doc/design_review.rst`: the review of the plan and of the design as built.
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
| `make check` | the test command: the RTL freeze, testbench, coverage and mutants on the RTL, the SRAM model's own test, the tile's flow through global placement with its equivalence and floorplan checks, and the early sign-off run of both levels |
| `make all` | every result from the committed files: the tile through routing and GDS, its views, the top through its last stage, and the pictures |
| `make ntaps-sweep` | the tile's trial synthesis at NTAPS 5 to 9 |
| `make signoff` | the whole sign-off: every level rebuilt to GDS, the sign-off command on the tile and then the top, the project's own checks and the hand-off views; it fails unless both verdicts are SIGNOFF PASS and every check passed |
| `make signoff-dfe_tile` | the whole sign-off run of the tile |
| `make checks` | the project's own checks: scan shift through every chain, the four-state reset simulation, SLVT share and outlines, the IR budget of both levels, flat timing and flat clock skew |
| `make handoff` | the macro's hand-off views in `build/dfe_top/handoff`: GDS, LEF, Liberty at SS and FF, the netlist of the top and the tile, the SPEF of each, the SDC of both modes, the pin order file and a pin table, with a check that every view names the same ports |
| `make fifo-trial` | the FIFO bookkeeping's trial synthesis |

A stage is redone when the content of its inputs changes, never for their dates. Results go to
`build/`, which may be a link to a cache folder and is never committed.
