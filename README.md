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

Both levels have given SIGNOFF PASS: the tile from a clean checkout at commit d907492 and the top
at commit ffa26a1 (runs R02 and R03). The open items that stand outside the sign-off command are
listed under Status. The design counts as signed off only once a single rebuild from a clean
checkout passes both levels and the project's own checks, and that target does not exist yet.

## Targets and results

Measured on the committed flow; each row names its run (records in `runs/`) and the commit it
was made at. Timing figures are sign-off's, at SS for setup and FF for hold, with 5% OCV.

| target | specification | measured | run, commit |
|---|---|---|---|
| throughput | 56 symbols per valid cycle, bit-exact | 56, bit-exact against the model | bench test=workload, 54fa703 |
| latency, sample to decision, FIFO empty | at most 17 cycles | 13 (worst lane) | bench test=workload, 54fa703 |
| error sign to coefficient in use | at most 10 cycles | 6 | bench test=workload, 54fa703 |
| clock, setup at SS | 1.111 ns | tile +5.6 ps; top +129.5 ps | R02 run 9, d907492; R03 run 8, 5acafac |
| hold at SS and FF | met | tile +20.6 / +5.9 ps; top +19.8 / +8.6 ps | R02 run 9; R03 run 8 |
| skew within clk_dsp, flat | at most 100 ps | tile alone 9.8 ps, top's own registers 27 ps; flat across tiles and top not measured | R02 run 9; R03 run 8 |
| flat timing across the hierarchy | met | met in func and shift at SS and FF; setup +67.1 ps at SS, hold +6.7 ps at FF | `make checks` at 88cd118, R03 |
| tile utilization, outline | 58%, near square | 57.9% at sizing (63.4% routed), 54.70 x 54.81 um | R02, R04 |
| top outline, channels | about 2:1, at most 10 um | 336.5 x 159.6 um (2.11), 6.0 and 10.0 um | R05 |
| layers | tile M1-M6; top M1-M7, power M8 and M9 | as specified | floorplan checks, R02, R03 |
| static IR drop, per rail | 2% (tile 0.5%, top 1.5%) | tile 0.204%; top 1.185% (VDD), 1.054% (VSS); sum 1.389%, 1.248% (estimates: SRAM at 2.0 mW) | R02 run 9; R03 run 9; `make checks` |
| SLVT share | at most 32% a level | tile 3.8%, top 8.7% | `make checks` at 88cd118 |
| cells | tile about 28,000, top about 14,000 | tile 10,041 (NTAPS 9), top 14,364 | R01, R05 |
| sign-off | SIGNOFF PASS at every level | tile PASS; top PASS | R02 run 9, d907492; R03 run 10, ffa26a1 |

## Status

- **dfe_tile gave SIGNOFF PASS**: `signoff run signoff/dfe_tile.toml` gave SIGNOFF PASS from a clean
  checkout at commit d907492 (runs R02, run 9), and again in the tree at commit 88cd118.
- **dfe_top gave SIGNOFF PASS**: a whole run in the tree at commit ffa26a1, on the layout built
  from commit 5acafac (no flow or RTL change since) and with the tile's passing report beside its
  GDS, passed 30 checks, the record compared (runs R03, run 10). These runs were made in the
  working tree, not from one clean rebuild.
- The trial synthesis set NTAPS to 9 (R01). Every allowed value gives far fewer cells than the plan's
  28,000 a tile, so the whole block is about 95,000 synthesized cells instead of 238,000. No logic
  was added to reach the planned size.
- The ring path meets the clock with 163.7 ps to spare in the routed top, but the top's share of it
  (channel crossings, turns, return and their buffers, 211.0 ps after routing) is over its 150 ps
  budget, while the tiles read 76.5 to 83.5 ps in the top's view against their 85 ps (R05, and the
  route stage's ring report). This split stays open.
- The project's own checks (`make checks`: scan shift through every chain of both netlists, the
  four-state reset simulation of the RTL and of the routed tile, SLVT share, utilization and
  outlines, the IR budget of both levels, flat timing in both modes at SS and FF) all passed in the
  tree at commit 88cd118.
- Two budget findings of the review of later changes are open (`doc/design_review.rst`, AB1 and AB2):
  the tile constrains the path from its stage-8 carry flops to carry_out only by the output delay,
  and the neighbour feed-through's budget leaves no margin at the east turn.
- Skew within clk_dsp has not been measured flat across all tiles and the top, and no ECO stage
  has been needed or written yet. There is no single `make signoff` target over both levels yet,
  nor a target for the hand-off views. RTL freeze is not declared.

## Documents

- `doc/specification.rst`: the block's specification, with its arithmetic, pipeline, floorplan
  and clocking.
- `doc/interface.rst`: ports, registers, resets and the outcome wherever requests meet.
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
| `make check` | the test command: testbench, coverage and mutants on the RTL, the SRAM model's own test, the tile's flow through global placement with its equivalence and floorplan checks, and the early sign-off run of both levels |
| `make all` | every result from the committed files: the tile through routing and GDS, its views, the top through its last stage, and the pictures |
| `make ntaps-sweep` | the tile's trial synthesis at NTAPS 5 to 9 |
| `make signoff-dfe_tile` | the whole sign-off run of the tile |
| `make checks` | the project's own checks: scan shift through every chain, the four-state reset simulation, SLVT share and outlines, the IR budget of both levels, flat timing |
| `make fifo-trial` | the FIFO bookkeeping's trial synthesis |

A stage is redone when the content of its inputs changes, never for their dates. Results go to
`build/`, which may be a link to a cache folder and is never committed.
