=============
Design review
=============

The plan was checked by working concrete cases through it in three passes:
ordinary operation, then limits, errors and mode changes, then budgets.
Rows DR1 to DR10 are the faults found there, and rows R1 to R3 come from a
second reading. Rows AB1 to AB3 come from a review of the changes made after
it (section Later changes), rows RB0a to RB7 from the ring's new budget
split and the ECO stage (section Ring budget and ECO stage), and rows P1 to
P13 from release 1.1 (section Release 1.1), and rows Q1 to Q5 from the runs of
release 1.2 and Q6 to Q15 from a reading of its change (section Release 1.2). The last column names what covers each row: a run of the
top-level testbench (test=NAME), a script, or a run record. An entry still
marked planned has no test yet.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR1
     - The kit's macro model ORs a write into the old word. A first word
       stalled into slot 0 reads X on every 0 bit, and a slot holding 1011
       written with 0100 keeps 1111.
     - high
     - The project's own model (plain write, old word on rd_out in a write
       cycle, X after an idle cycle), named to sign-off as the macro's model.
     - tb/fakeram_256x64_tb.sv, run by make sram-model-test, which writes a
       word over another and reads the old word in the write cycle and the
       new one after it
   * - DR2
     - With rst_dsp_n low and adc_valid 0, the gates of the ring, wrap and
       integrator registers never open, so they stay X, and a load before
       traffic is never clocked in.
     - high
     - These gates also open on reset and on the load strobe.
     - test=idle_load, resets and loads with adc_valid held low, then traffic
       against the model, and the four-state simulation after reset
       (make check-four-state)
   * - DR3
     - A load written during rst_dsp_n waits for an acknowledge held in
       reset. After rst_dsp_n alone the datapath runs on defaults while APB
       reads back the programmed values.
     - high
     - STATUS.DSP_RESET in pclk, pslverr and a withdrawn request while it is
       1, and every setting sent again at its end.
     - test=resets, each reset alone in traffic and during a write, accesses
       while DSP_RESET is 1, an access in the first cycle after each reset
       and a transfer held across presetn. test=reset_min, each reset and
       both at the minimum length from a random start state, in each
       clk_dsp cycle of a transfer.
   * - DR4
     - A 73 um tile with 46 um macro strips north and south gives about
       338 x 248 um (1.36:1), and no tile size reaches 2:1.
     - high
     - Macros at the ends of the array and strips of about 20 um, which
       give about 2.1:1 with the tile as built.
     - scripts/check_floorplan.py for the tile (58% and square) and
       scripts/check_top_floorplan.py for the top (outline ratio, channels,
       macro columns and their facing, south pin order)
   * - DR5
     - A gap pops the one queued word (read at edge t+1). A new word then
       bypasses at edge t+2, where the read word lands too.
     - medium
     - Bypass only with count 0 and no read in flight.
     - test=stalls, ldpc_ready drops of one to three cycles, then words, a
       gap and more words, against the cycle-true model
   * - DR6
     - Port to port is 12 cycles, not 11, and a sample in the last D lanes is
       decided in the next word, 13 cycles later.
     - medium
     - Latency per symbol through the main-cursor tap, at most four added
       stages.
     - test=workload, lanes decided in the same word and in the next both
       checked, and the worst reported as latency_cycles
   * - DR7
     - A load of c from 12 to 20 in traffic lands at word t or t+1 by the
       clocks' phase, and a lane with y = 15 after +1 decides differently.
     - medium
     - Results are bit-exact only for settings written while the input is
       idle and the pipeline empty.
     - test=settings, loads in idle windows during traffic, bit-exact
   * - DR8
     - At NTAPS 9 the sum 9 x (-32)(-128) = 36,864 wraps in 16 bits to
       -28,672 and gives y = -128 for 127. The integrator count did not
       follow NTAPS.
     - low
     - A 17-bit sum for NTAPS 8 and 9, and NTAPS+2 integrators.
     - test=extremes at NTAPS 9, full-scale samples and coefficients against
       the testbench's own arithmetic, and R01, synthesis at NTAPS 5 to 9
   * - DR9
     - The reliability shift is programmable, but no tile port carried it.
     - low
     - rel_shift[2:0] on the tile's south edge.
     - test=reliability at rel_shift 1 and 6
   * - DR10
     - A slot table with two read and two write ports costs about 9,000
       cells, two thirds of the top's estimate.
     - low
     - A slot queue with one port each way and a free map, about 6,000 cells.
     - runs R05, the FIFO bookkeeping synthesized alone (make fifo-trial):
       5,644 cells
   * - R1
     - Scaling the taps, c and A alike leaves every error sign unchanged, so
       adapting all of them lets the equalizer shrink towards zero.
     - high
     - A frozen by default (FREEZE reset 0x0002_0000), and A or the main tap
       kept frozen by software.
     - FREEZE resets with A frozen (test=registers), and test=adaptation, a
       long noisy run from the reset defaults that checks the decisions
       against the transmitted bits and that the scale holds (A at its reset
       value, the main tap not below 1.0)
   * - R2
     - After a clk_dsp reset in traffic, words were equalized with reset or
       half-restored settings.
     - medium
     - Input discarded at stage 1 until every setting is sent again and
       acknowledged (STATUS.RESEND).
     - test=resets, rst_dsp_n in traffic with input offered through the
       reset and into the resend, and the output against the model
   * - R3
     - After presetn alone the registers and the datapath differed, and a
       later clk_dsp reset loaded the wrong settings.
     - medium
     - Every setting sent again when presetn ends.
     - test=resets, presetn alone, traffic, then rst_dsp_n alone, with the
       readback and the integrators against the model after each

The readings also found these sound: the slot bookkeeping through fill, full
with a pop and drain, the drop at 256, the FFE history and the ring across
gaps, tile 0's wrap from tile 7, equal broadcast depth, the ring budget, the
FFE stages, the SRAM paths with the 10% derate, the south-edge pin pitch, the
north row's buses over the south row on M7, and the adaptation loop.

Later changes
=============

The changes made after the review were checked in the same way, by working
concrete cases through them: NTAPS 9 with the neighbour feed-through, the wrap
register and their port budgets, the stage-9 register that holds both
decision sets, the reduction of the correlators' upper bits, the output queue,
the resend with the FREEZE reset value and the reset lengths, and the
floorplan as built with the ring budget. The documents, the RTL, the
constraints and the layout scripts were read, and the budgets and the
floorplan figures were recomputed. Three comparisons were also run in the
simulator, in a scratch folder outside the tree:

- the tile against a copy that resolves the decisions at stage 9, for 200,000
  cycles with gaps and resets, with every port equal in every cycle
- the reduction against the direct sum of the eight tiles' sums, for 1.1
  million totals with the extremes of -56 and 56 among them
- the FIFO and its output queue against the specification's cycle rules, for
  400,000 cycles with random input, ldpc_ready, clears and resets, which also
  kept 259 words from empty with ldpc_ready held low and dropped the 260th

Each comparison was seen to fail on a deliberately altered copy. The timing
figures below were read from the routed tile, timed again with the committed
constraints, and from the ring report of the top's clock-tree stage. The top
has not been routed, so its congestion and its flat timing after routing were
not checked.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - AB1
     - The path from the stage-8 carry flops to carry_out is timed only
       against carry_out's output delay of 219 ps, which allows it 865 ps.
       In the ring it starts at tile 0 in place of the ring register, where
       the budget gives it about 158 ps (73 ps clock-to-output and 85 ps pin
       to pin). The routed tile takes 152.9 ps. A tile with 300 ps there
       passes its own sign-off and lengthens the ring path from tile 0 by
       about 140 ps, most of the 157 ps left for derate and skew.
     - low
     - A maximum delay of about 160 ps from the carry flops to carry_out in
       the tile's constraints, with its reason, and that path in the top's
       ring report.
     - fixed: the tile's functional constraints bound the path to 160 ps
       from the carry flops' clock pin (a maximum delay of 160 + 219 ps,
       since the timer takes carry_out's output delay off it), and the top's
       ring report times the ring from tile 0's carry flops at each stage.
       The tile's sign-off and the top's ring report are in runs R06
   * - AB2
     - The budget of neighbour sample 0 adds up only with a 30 ps channel.
       At the east turn it runs 529 ps in tile 2, 26 ps across the channel,
       150 ps through tile 3, then about 65 um up to tile 4, and 349 ps in
       tile 4, 1,084 ps in all. The ring budgets that turn at 40 ps, and the
       carry took 44.0 ps over it at the top's clock-tree stage, so tiles
       that use their budgets miss by 10 to 14 ps. The routed tile has
       221 ps of slack from nbr_in[0], so the path has slack today.
     - low
     - An input delay of 745 ps on nbr_in sample 0 (a 40 ps crossing), the
       same for every tile, and the same figure in the specification.
     - fixed: 745 ps in the tile's constraints, its sign-off configuration
       and the specification's table of tile port budgets; the tile's
       sign-off is in runs R06
   * - AB3
     - ldpc_valid is a register that clears at the third edge of a clk_dsp
       reset, so a word on the port in the first cycle of the reset moves at
       that edge when ldpc_ready is 1. The interface says that no word is
       output during the reset. In the FIFO comparison, 52 of 138 resets
       moved a word at that edge. The testbench skips that edge as a reset
       edge, so it does not flag it.
     - low
     - ldpc_valid is masked by the synchronized clk_dsp reset, in the design
       and the reference model, so it is 0 from the first cycle of the reset.
     - test=resets and test=reset_min check that ldpc_valid is 0 in every
       cycle of a clk_dsp reset; the check failed on the design before the
       fix

These were found sound: the 17-bit sum and its 12 held bits at the extremes
(36,864 gives 127 and -36,576 gives -128); the window and nbr_out at NTAPS 9,
where tile 1's lane 0 reaches symbol 55 of the previous word through the wrap
register and tile 0; the wrap and ring registers across gaps and after
reset; the feed-through inside the routed tile (66 ps of its 150 ps); the
tile's ports against the planned stage-9 form; the reduction of the upper bits with
the constant 8 added back; the output queue's order, hold and room rules with
at most three words, and the drop at 256 stored words; the resend's 16
transfers in their order; DISCARD's acknowledge 32 edges after accept falls,
where the last accepted word reaches the coefficient register 15 edges after
it; RESEND in the first pclk cycle after each reset; FREEZE and its clk_dsp
copy resetting to 0x0002_0000; the need of rst_dsp_n for about 11.1 ns (a
last request up to 10 ns after the fall, 3.3 ns through the synchronizer,
less the 2.2 ns before the domain leaves reset) and of presetn for one pclk
period, both within the 20 ns minimum; the tile outline (973 sites by 195
rows, 57.9%); the top outline (336.528 x 159.57 um, ratio 2.11); the channels
as placed (5.97 to 6.02 um between columns, 9.99 um between rows); the macro
columns and the facing of their pins; the south pins on M5 tracks at
0.432 um, the least common multiple of the 0.048 um track and the 0.054 um
site; the tiles' pins on the top's M4 and M5 tracks as placed, the mirrored
row included; and the ring budget (8 x 85 + 150 = 830 ps against 1,084 ps),
with 149.9 ps of ring slack at the top's clock-tree stage.

Ring budget and ECO stage
=========================

The ring's budget was split anew and an ECO stage was added at each level.
Both changes were then read apart from their derivation: the ring's
arithmetic was recomputed, hold was worked at every register that the ring
reaches, and the constraints and the flow's restated port delays were timed
in the layout tool and in OpenROAD on the routed layouts. The rows below are
the faults that reading found, with the two that the derivation itself found
first (RB0a and RB0b, runs R07).

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - RB0a
     - The first split (85 ps a tile, 150 ps for the top's wiring) named none
       of the ring register's cells, and the top read 175.8 ps. The tile met
       its 85 ps by 1.1 ps, because carry_in was held from 0 ps and the
       pin-to-pin path carried a 19 ps hold cell.
     - medium
     - 88 ps a tile and 200 ps for the top, split into four segments, each
       held by a bound; carry_in held from -20 ps, and no hold asked of the
       path from carry_in to carry_out inside the tile.
     - make check-ring-budget; runs R07 and R08
   * - RB0b
     - The layout tool reads a port-to-port path behind the tree with the
       reference register's late arrival at launch and its early one at
       capture, so the routed tile's ring path read -23.3 ps where sign-off
       read +1.1 ps, and no repair could close it.
     - low
     - The tile's stages state the ring ports' late delays again against
       the clock edge with the mean arrival added in.
     - runs R07; the tile's route and ECO stages end with positive slack
   * - RB1
     - A bound to a tile's carry_in took off the setup time of the tile's
       register branch behind the pin, 17.9 ps at SS, which the tile's hold
       cells there set. One more hold cell in the tile would fail the top's
       bound with the ring unchanged.
     - medium
     - None in the constraints: a bound that ends at the driver of the
       carry_in net ends every path there and cuts the ring, which the
       layout tool refuses. The bounds stay at the tiles' pins, tighter than
       the budget by the setup time, and the constraints and the
       specification say so. A tile change that grows that setup time shows
       at once in the top's sign-off.
     - sign-off of the top (+26.0 ps on the bound to tile 0, runs R08)
   * - RB2
     - The route and ECO stages took the mean clock arrival before any
       parasitics were read (117.5 ps against 148.4 ps), so carry_in's setup
       to its registers read 30.9 ps better than it was in the ECO repair.
     - medium
     - The ports are stated again after each stage reads or estimates its
       parasitics.
     - the tile's stage logs, runs R08
   * - RB3
     - In OpenROAD the restated late delay of carry_in also dropped its
       early delay with the reference, so hold at the stage-9 register read
       -56.3 ps at FF and the hold check at carry_out 78 ps optimistic.
     - medium
     - The early delays are stated again against the reference register in
       the same step.
     - a session in each timer on the signed-off tile: hold at the stage-9
       register and at carry_out unchanged by the step
   * - RB4
     - The README still said that no ECO stage was written and gave the old
       split; the ring record pointed to a record not yet written.
     - low
     - README and runs brought up to the present layouts.
     - runs R08, README
   * - RB5
     - The ring's slack of runs R07 was taken against the 1005 ps bound and
       compared with R06's slack against the period.
     - low
     - The ring record says against which each slack is taken.
     - runs R07
   * - RB6
     - Neighbour sample 0's budget took the east turn at 40 ps, where the
       ring's budget gives it 53 ps and the neighbour crossing takes 72.7 ps
       at SS.
     - low
     - The crossing is budgeted at 80 ps, so nbr_in sample 0 arrives at
       785 ps, in the constraints, the sign-off configuration and the
       specification.
     - sign-off of the tile, runs R08
   * - RB7
     - The tile's ECO repair stopped at +0.5 ps of hold against its 5 ps aim,
       and the top's ECO stage did not check the SLVT share after threshold
       swaps.
     - low
     - The specification states that the aim is not always reached; the
       top's ECO stage checks the SLVT share.
     - sign-off's hold check; the top's ECO stage log

The reading found these sound: the ring's arithmetic as it then stood
(791 = 77 + 33 + 7 x 88 + 12 + 53 ps, 205 = 102 + 24 + 79 ps, 1005 ps in all,
and 967 ps from tile 0's carry flops, which leaves 117 ps for 100 ps of skew;
after the reading the top's segments were split again from measurements and
the carry flops' bound set at its 165 ps budget, which gives 780 ps, 216 ps,
1005 ps and 980 ps, leaving 104 ps, runs R08); the tile's constraints
against its sign-off configuration; hold wherever the ring arrives at FF
(every tile's carry_in, the ring register and the stage-9 register); the
hold exception from carry_in to carry_out, whose hold the top still times
through the tiles' views; hold repair kept off the ring's nets, whose ends
the stage's hold check, the top's sign-off and the flat timing check still
time; the ECO stage writing the routed top unchanged when it has nothing to
repair, and leaving no net unrouted and the logic unchanged in the tile; a
written reason for every exception; and the ring budget check failing on a
missing or unread line.

Release 1.1
===========

Release 1.1 adds FIFO_PEAK and is built by ECO on the release 1.0 layouts,
with spare groups at both levels. Rows P1 and P2 come from hand-made faults
of the new RTL run against the bench, rows P3 to P8 and P13 from the runs
of the ECO (runs R09), and rows P9 to P12 from a reading of the change, the bench
run, the patch and spare stages and the documents apart from their
writing. That reading also compared the names by which the patch joins its
cells to the routed top with the synthesized netlists' cones, and found all
8,272 of them consistent.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - The first fifo_peak run passed four faults of the new logic: a peak
       raised by every store, a compare on eight bits, a peak reset that
       acts only with a store at the peak, and FIFO_PEAK decoded also at
       0x4038 or 0x8038.
     - medium
     - The run stores words below the peak, refills an empty FIFO below a
       peak of 256 and resets with the level below the peak; the registers
       run reads 0x1038, 0x8038 and 0xC038 as unmapped.
     - test=fifo_peak and test=registers; each of 14 hand-made faults fails
       a run, and the run fails on the release 1.0 RTL
   * - P2
     - A CLEAR whose edge also stores or reads a word sets PEAK to the level
       after that edge. Where the level falls after the CLEAR, a later read
       shows that value exactly; where it rises, the read shows only the
       later, higher level, so an off-by-one there would pass.
     - low
     - Release 1.2's bench finds the CLEAR's edge from a capture and
       compares the peak with the model's level after that edge.
     - test=peak_clear of release 1.2's bench, which passes on both
       releases' RTL and hit offsets -2 to +4 from the last stored word
   * - P3
     - The layout tool's netlist follower, run on the routed top with the new
       synthesized netlist, matched it as a whole: 6,098 cells would go,
       every scan flop becoming a plain one and 783 hold buffers removed.
     - high
     - The patch is found between the 1.0 and the new synthesized netlists
       (patch_logic stage) and laid into the routed top by the patch stage.
     - the patch stage log (91 added, 3 removed); sign-off's frozen, equiv
       and scan checks of the top
   * - P4
     - Repair after the patch moved 19 cells of release 1.0 by one site to
       legalize its buffers.
     - medium
     - Every 1.0 cell is locked during the patch's placement and repair.
     - sign-off's frozen check of the top (0 moved, 0 resized)
   * - P5
     - The new clock gate took the nearest leaf of clk_dsp, which stood
       behind the FIFO's own clock gate, so the new flops were clocked only
       when that gate was open.
     - high
     - A new clock pin joins a net traced back to the clock port through
       buffers only.
     - sign-off's equivalence check of the top, which failed on exactly the
       9 new flops
   * - P6
     - Spare flops on ungated leaves lowered the tile's hold at FF from +2.6
       to +0.8 ps in the layout tool, and synthesizing the new RTL against
       the spared tile's view changed the patch and left the top's hold at
       +2.3 ps.
     - medium
     - Spare flops take the nearest leaf that clocks flops; the patch's
       synthesis reads the 1.0 tile's view, as the base's did.
     - sign-off's hold check at both levels (+6.2 and +9.2 ps, as in 1.0)
   * - P7
     - The new gate as ICGx1 drove its 9 flops at 72.2 ps of clock slew
       against 60 ps, and with six spare flops on leaves that feed only
       clock gates the flat clk_dsp skew was 140 ps against 100 ps.
     - high
     - ICGx3 on the net that clocks the FIFO's error gate; spare flops on
       leaves that clock flops.
     - sign-off's clock check; make check-flat-skew (69.9 ps at SS, then
       32.5 ps with the gate's own clock buffer, P13)
   * - P8
     - The hand-off views were checked at 0 ps and 10 fF only. At the ports'
       own loads the late clock-to-output of 28 ldpc_data bits was 1.4 to
       1.9 ps optimistic at 46.08 fF.
     - medium
     - The check adds the table points nearest each port's slew and load;
       the views add each output net's resistance times the load beyond its
       pin.
     - make check-handoff-timing, seen to fail on a view with a late arc
       reduced
   * - P9
     - A change of the flow or of the five RTL copies would rebuild another
       1.0 base, against which the frozen check would then judge the ECO.
     - medium
     - check-base-rtl holds the copies to the 1.0 freeze list and
       check-base-layout the rebuilt tile DEF, top netlist and top DEF to
       release 1.0's hashes.
     - make check-base-rtl and check-base-layout, each seen to fail on a
       changed input
   * - P10
     - The patch joins its cells to nets of the routed top by name. A name
       that denoted another signal there would be found only by sign-off's
       equivalence check.
     - low
     - None in the patch stage.
     - sign-off's equivalence check of the top; the reading's cone
       comparison of all 8,272 names
   * - P11
     - The patch's chain insertion takes the clock of its first new flop for
       all of them, so new flops of two clocks would share one chain. A new
       cell that drives an output port would be joined to the net behind the
       port's buffer as if it were a load, giving that net two drivers.
       Neither occurs in this patch.
     - low
     - Release 1.1's patch stage keeps no guard. From release 1.2 on, the
       ECO stage fails on a new flop, a moved clock pin or a new driver of
       an output port or a clock net.
     - scripts/eco_guards.py in release 1.2's final stage, each guard seen
       to fail on a planted fault (runs R10)
   * - P12
     - The requirements place an ECO's RTL change as a patch in eco/ applied
       to a copy, with its own sign-off configuration. Release 1.1 changes
       rtl/ in place with a new freeze list, keeps the five 1.0 files under
       release/1.0/rtl, and is judged by the levels' own configurations with
       a [frozen] table.
     - low
     - Release 1.1 stays as built. Release 1.2 follows the form: patches in
       eco/r1_2 on copies, and the configuration dfe_top_r1_2.
     - make check-base-rtl and check-base-layout; sign-off of dfe_top_r1_2
   * - P13
     - The patch joined new loads to 1.0 nets up to 100 um from their
       drivers, adding up to 19 fF of wire. fifo_clear's net reached 294 ps
       of slew at SS, and the flat setup slack from fifo_clear to the FIFO's
       drop count fell from +113.4 to +17.5 ps, while sign-off's worst slack,
       on the ring, did not move. The new gate's wire on the leaf of the
       FIFO's error gate made those 17 flops the latest sinks (flat skew
       69.9 ps). Moving the gate beside the leaf's driver put that wire on
       the gate and its flops at 134 ps of clock slew at TT.
     - medium
     - A BUFx4 beside the 1.0 driver takes every new load beyond 20 um (16
       buffers), and the new gate, beside its flops, takes its clock
       through a BUFx4f beside the leaf's driver.
     - make check-flat-timing and check-flat-skew (32.5 ps at SS against
       32.1 ps in 1.0, 24.3 ps at FF), sign-off's clock check (29.2 ps),
       runs R09

Release 1.2
===========

Release 1.2 adds REVISION by a metal-only ECO on release 1.1's top. Rows Q1
to Q5 come from its runs (runs R10). Rows Q6 to Q15 come from a reading of
the change made apart from its writing: the RTL, model and bench patches
against the interface document, the ECO stages, the guards, the masks check
and the documents. The reading planted its faults in copies of the RTL and of
the final DEF, and ran the bench and the guards on them.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - Q1
     - The logic patch found between release 1.1's own synthesized netlist
       and the patched one names cells as that netlist does, while the
       layout holds release 1.0's names: _19555_ is an OA33x2 there and an
       AND2x2 in the layout.
     - high
     - The logic stage rebuilds the layout's netlist (release 1.0's with
       release 1.1's patch) first and follows the patched netlist from it.
     - sign-off's equiv and frozen checks of dfe_top_r1_2
   * - Q2
     - Release 1.1's detailed routing moved 309 nets whose pins had not
       changed, the ring's return net _06805_ among them, which cost the
       top's ring share 0.6 ps. A metal-only change routed the same way
       would move wires that it does not change.
     - medium
     - The route stage holds every other net as special wiring and routes
       only the listed nets, whose wiring is spliced back.
     - the routing guard and sign-off's nets_rerouted (41, equal to the
       list); ring share 128.8 ps as in release 1.1
   * - Q3
     - A [frozen] exception that names the 24 used spare cells fails the
       check, which reports no change of theirs.
     - low
     - Only the three registers that the patch reaches are excepted; the
       spares are listed in doc/spares/dfe_top_r1_2.txt.
     - sign-off's frozen check; check-spare-use
   * - Q4
     - The patch moves the outputs of three kept gates onto new nets, so the
       kept nets get a spare as their new driver. A guard that allowed only
       spare pins and input pins to move would fail the change.
     - low
     - The spares guard lists each kept driver that moved; the drivers guard
       fails only for output ports and clock nets.
     - sign-off's equiv check; the guards' listing (runs R10)
   * - Q5
     - The ECO maps each gate on its own, so an AND followed by an inverter
       takes more spares than the NAND it amounts to: eco65 and eco66 take
       four where three would do, and eco69 and eco70 three where one
       would do.
     - low
     - None: 249 spares remain, and the mapping stays readable.
     - the eco stage's list of changes; doc/spares/dfe_top_r1_2.txt
   * - Q6
     - The guards passed a final DEF in which the D net of prdata[1] had
       lost its spare driver, since none of them counted a net's drivers.
     - medium
     - A connectivity guard: one driver for every net with loads, and no
       input that had a net in release 1.1 left open.
     - check-eco-guards-faults (undriven_net, spare_input_open)
   * - Q7
     - The list of rerouted nets is written by the stage that the routing
       guard checks. A spare input moved onto clknet_leaf_0_clk_dsp, with
       that net listed, passed every guard.
     - medium
     - The listed nets must equal the nets whose pins changed and those
       whose wires changed, and any change on the clock network or the
       ring's 13 nets fails the held guard.
     - check-eco-guards-faults (spare_on_clock, spare_on_ring,
       listed_held_reroute)
   * - Q8
     - The release notes named the arcs to prdata and pslverr as the only
       ones that could change. The views show the APB inputs' setup arcs
       changing most, since the patch adds loads and logic behind paddr[5:2].
     - medium
     - The release notes and the integration notes give the arcs that
       differ from release 1.1's views.
     - scripts/liberty_diff.py on both releases' views (runs R10)
   * - Q9
     - The bench passed a REVISION that also answers at 0x203C (paddr[13]
       ignored) and a write of REVISION that clears IRQ_STATUS.
     - low
     - Test revision reads 0x2038, 0x203C and 0x303C as unmapped and
       checks IRQ_STATUS and irq after its writes with CAPTURE_DONE
       pending. Test registers still reads no address in 0x2000 to 0x2FFC.
     - test=revision, which fails on both faults
   * - Q10
     - The fault new_flop connected a spare flop, so no fault reached the
       guard's branch for a new flop, and the harness did not require the
       other guards to pass.
     - low
     - Faults spare_flop_used and added_flop. For each fault the harness
       requires the named guards to fail and every other guard to pass.
     - check-eco-guards-faults
   * - Q11
     - The guards read only the components, pins and nets of the DEF, so a
       changed via definition would pass them.
     - low
     - The sections guard compares every other part of the DEF.
     - check-eco-guards-faults (via_changed)
   * - Q12
     - check-masks passed two equal GDS, so a 1.2 GDS written from the 1.1
       layout would pass. The SRAMs are empty cells in both GDS, so a moved
       SRAM changes no shape.
     - low
     - The check fails when no metal or via layer differs. A moved SRAM is
       left to the guards and to sign-off's frozen check.
     - check-masks, release 1.1 against itself
   * - Q13
     - A spare whose input had been lifted onto a logic net and whose
       output was open counted as free, in the eco stage and in the spare
       list.
     - low
     - A spare is free only while its output is open and every input is on
       its group's tie-low net.
     - the eco stage, which stopped once on spare_18_nand_1 with input A
       lifted (runs R10); check-spare-use-dfe_top_r1_2
   * - Q14
     - Figures that disagreed: Q5's spare counts, P3's 90 added cells
       (91), the source of the hand-off views, the check that holds the
       1.2 spare list, and the specification's account of prdata[8] as an
       OR. The hand-off views carry no release number.
     - low
     - Corrected in the design review, the integration notes and the
       specification, which also says what a later MINOR must update.
       The integration notes name the release that the views come from.
     - the documents
   * - Q15
     - In test peak_clear, ARM and CLEAR come from one write, so a delay
       common to both edges would not be seen.
     - low
     - None. The capture test bounds ARM's edge only to a window.
     - open

1.0 GHz grade
=============

The 1.0 GHz grade (release 2.0) is the macro laid out again with clk_dsp at
1.0 ns, a drop-in for release 1.2. Rows G1 to G5 come from the reading of its
plan, before the grade's specification was written. Rows GR1 to GR14 come
from a reading of the grade's specification section and of its constraints,
sign-off configurations, patches and layout scripts, made apart from their
writing while the grade's first layouts stood; it compared the layouts' pins
and outlines with release 1.1's tile and release 1.2's top by script, and
timed the ring flat at SS. Row GR15 comes from the grade's bench runs (runs
R11).

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - Release 1.1's tile holds about 16 um2 more cells at 58% of its core.
       A register on the 17-bit FFE sum of seven lanes (119 flops,
       43.4 um2) would fill 59.5%.
     - high
     - Paths are closed by Vt, sizing and placement first. The grade's
       tile keeps release 1.1's outline at 57.9%, with no stage added, and
       its floorplan stops outside 58% +- 0.5.
     - sign-off's frozen check of dfe_tile_1ghz (outline, pins against
       release 1.1); check-slvt on the grade
   * - G2
     - The 900 MHz ring budget sums to 1005 ps, longer than the 973 ps of a
       1.0 ns cycle, and its bounds do not move with the period. The path
       from tile 0's carry flops leaves little for the skew between those
       flops and the ring register.
     - high
     - The split is derived again for both paths (specification, section
       Ring budget at 1.0 GHz), with that skew as a named term and a target
       of 40 ps.
     - check-ring-budget on the grade, both paths; the flat timing and
       skew checks at 1.0 ns
   * - G3
     - A pipeline stage would make the latency 13 and 14 cycles and move
       the coefficient timing that the bench and the model check.
     - medium
     - No stage is added. REVISION is the grade's only RTL change, so the
       model is unchanged and the latency stays 12 and 13 cycles.
     - the grade's bench (latency 13, adaptation 6, every test of release
       1.2's bench)
   * - G4
     - A pending row left at release fails ``--release``.
     - medium
     - No pending row of the grade's levels; release 2.0 is declared only
       after the release runs pass at both of them.
     - the release runs
   * - G5
     - A registered SRAM address would break the output queue's room rule
       and the 259-kept rule.
     - medium
     - No RTL change but REVISION; the specification's section lists each
       change with its effect on latency, adaptation and the FIFO.
     - the grade's bench: tests stalls and registers+fifo_peak
   * - GR1
     - The return's first budget, 90 ps and then 100 ps, sat at or under
       what the grade's first layouts measured (97.3 to 102.7 ps), while
       the ring register's clock-to-output kept 77 ps against 54 ps
       measured.
     - medium
     - Clock-to-output 66 ps and return 110 ps; the ring takes 943 ps
       (30 ps left) and the path from tile 0's carry flops 923 ps (50 ps
       for skew). The ring report budgets the register's clock-to-output.
     - check-ring-budget on the grade (runs R11)
   * - GR2
     - The 40 ps target for the skew between tile 0's carry flops and the
       ring register was neither built nor checked: a check of the path's
       total passed any skew up to about 85 ps.
     - medium
     - check-flat-skew on the grade takes the latest clock arrival at tile
       0's carry flops less the earliest at the ring register, flat, and
       holds it to 40 ps: 34.0 ps at SS and 17.4 ps at FF.
     - check-flat-skew, which fails with TOP1G_RING_SKEW_LIMIT=10
   * - GR3
     - The interface description gave REVISION as 0x0000_0102 only, and a
       20 ns reset as 18 clk_dsp cycles, which is 18 ns at 1.0 ns.
     - medium
     - Release 2.0's row, fields and reset lengths at 1.0 GHz.
     - the grade's bench, tests registers+...+revision and reset_min
   * - GR4
     - No hand-off views for the grade, and integration figures (period,
       insertion) of release 1.2 only.
     - high
     - The grade's own hand-off views, with a typical view as well, and
       the integration notes' section The 1.0 GHz grade.
     - make handoff-dfe_top_1ghz and check-handoff-timing-dfe_top_1ghz
   * - GR5
     - Release 2.0 had no release condition in the documents.
     - medium
     - As G4; the README says whether 2.0 is declared.
     - the release runs
   * - GR6
     - The section cited checks, spare lists and runs that were not yet
       committed.
     - medium
     - Committed with the grade's checks, lists and runs R11.
     - a clean checkout's make signoff
   * - GR7
     - The tile keeps 4.4 ps of its 84 ps in its own sign-off, where the
       900 MHz tile kept 8.4 ps of 88 ps for the 3 to 8 ps by which its arc
       differs in the top's view.
     - low
     - None. The top's view of the grade's tiles gives 75.8 to 80.0 ps,
       and the ring has 30 ps to spare.
     - check-ring-budget on the grade
   * - GR8
     - Comments of the grade's constraints kept 900 MHz figures (18 to
       22 ps of setup at carry_in) and called the ring's margin skew.
     - low
     - Corrected.
     - reading
   * - GR9
     - The shares table quoted the grade's first placement.
     - low
     - The specification quotes the routed grade's figures.
     - runs R11
   * - GR10
     - The room rule was written with the slot queue's count.
     - low
     - Written as ``oq_count + inflight + 1 <= 3``.
     - reading
   * - GR11
     - At 1.0 ns clk_dsp and pclk are exactly 5:1, so a seed's pclk phase
       holds for the whole run and a run tests one crossing phase.
     - low
     - Test revision's pclk stretch (GR15) in the grade's bench. After
       release 2.0: the random-start runs give their seed to the bench, and
       check-pclk-drift runs the grade's bench with a drifting pclk (GS1).
     - check-pclk-drift, check-random-start
   * - GR12
     - The tile's sign-off held carry_in from 0 ps, where its constraints
       hold it from -20 ps.
     - low
     - The grade's tile configuration gives -0.02 ns. Release 1.1's tile
       keeps its own configuration.
     - sign-off's hold of dfe_tile_1ghz
   * - GR13
     - The grade's tile floorplan, with its outline fixed, did not stop on
       a netlist that would overfill it.
     - low
     - The floorplan stops outside 58% +- 0.5.
     - the floorplan stage
   * - GR14
     - Power and IR at 1.0 GHz were not given, nor the SRAM power assumed.
     - low
     - The grade's own sign-off figures, with the SRAM at 2.0 mW as
       before.
     - the grade's sign-off IR and check-ir
   * - GR15
     - Test revision asks for REVISION reads with the pclk edge in both
       halves of the clk_dsp period. At 5:1 every pclk edge meets the same
       phase, and the grade's run failed.
     - medium
     - The grade's bench patch stretches one pclk low phase by half a
       clk_dsp period, with the APB idle, before the seventh read. No check
       changed.
     - test registers+fifo_peak+peak_clear+revision on the grade; it fails
       with the stretch made empty

Rows GS1 to GS9 come from a reading of the finished grade, made apart from
its writing and after the grade's sign-off runs in the tree: the RTL and
bench patches, the constraints, the sign-off configurations, the layout,
hand-off and check scripts, the Makefile's sign-off target and the
specification's section. The reading diffed the patched benches of release
1.2 and the grade, ran the simulator on scratch copies of the grade's bench
and RTL, and ran its own scripts on the DEFs and reports. It came after the
clean-checkout run of the release had started, so its fixes were not made
in that release. GS1, GS3 and GS6 were met after it by changes to the
project's own checks, which leave the RTL, the model, the constraints, the
layout scripts and sign-off's bench as they are in release 2.0.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - GS1
     - The grade's bench tests the crossings between pclk and clk_dsp at one
       phase. At 1.0 ns the clocks are 5:1, and in test resets every pclk
       edge of an APB transfer falls in one tenth of the clk_dsp period
       (10,952 edges), where release 1.2's run spreads over all ten.
       Sign-off's bench and the random-start runs all use seed 1's phase.
     - high
     - After release 2.0, an own check: check-pclk-drift runs every run of
       the grade's bench on a copy whose pclk drifts against clk_dsp
       (5.0045 ns, 199.8 MHz; its edges sweep the clk_dsp period every
       1.1 us), at seeds 1 to 4, from reset in four states: 48 of 48
       passed. check-random-start now gives its seed to the bench as well,
       so its runs draw other pclk phases. Sign-off's bench, from the
       locked bench and the grade's patch, still runs seed 1's phase.
     - check-pclk-drift (fails with a copy that expects REVISION 0, and
       refuses a period of 5.0 ns); check-random-start
   * - GS2
     - make signoff now runs both tiles, and then the three tops, side by
       side with 5 threads each, where the 900 MHz levels had run one at
       a time. Memory and time were not measured that way before.
     - medium
     - None beyond the clean-checkout run, which measured them: memory in
       use peaked at 33.7 GB of 48 GB with a make check from another
       checkout beside the three tops, 23.7 GB without it; 111 minutes.
     - runs R11, run 12
   * - GS3
     - check-random-start passes with a module name that the simulator
       does not find, since it starts the design from X without notice.
     - low
     - After release 2.0: a run fails without the simulator's note that
       it found a two-state part.
     - check-random-start (RANDOM_START_FAULT=module names a module that
       the design lacks, and every run fails)
   * - GS4
     - The tile's constraints allow its setup at carry_in to grow to
       248 ps, while the top's bounds allow 45 ps for it. The path from
       tile 0's carry flops reaches tile 7's carry_in 20 ps ahead of its
       725 ps budget, a skew term that the split does not name.
     - low
     - None. The flat timing check times both paths: setup +21.9 ps at SS.
     - check-flat-timing on the grade
   * - GS5
     - The buffer for a scan input on a ring net (the top's
       repair_hold_beside_ring) has not run on a layout, and passes names
       with brackets to get_pins unescaped, as flow/eco_patch.tcl does not.
     - low
     - Release 2.0's scripts stay as they are. Release 3.0's copy of the
       proc takes the pins as objects and fails unless each of them hangs
       on the new buffer. No layout of the grade or of release 3.0 has
       reached that code, so it has still not run.
     - open: the code has not run on a layout
   * - GS6
     - check-ring-budget passes a report without the register's
       clock-to-output line.
     - low
     - After release 2.0: with the grade's split named, the report must
       give the register's line.
     - check-ring-budget on the grade (a copy of its report without that
       line fails)
   * - GS7
     - The pclk stretch's guard looks at the APB when the stretch is asked
       for, not when it happens; a transfer starting in the same time step
       would be stretched and filed under the wrong half.
     - low
     - None needed by test revision's one use, with the APB idle; moot
       with GS1's drift.
     - open
   * - GS8
     - The drop-in check of the hand-off compares the grade's pin table
       with flow/dfe_top_1ghz/pins.csv, the file that placed the pins.
     - low
     - None. pins.csv equals release 1.2's hand-off table byte for byte,
       and sign-off's frozen check holds ports, pins, pin order and outline
       against release 1.2's final DEF.
     - sign-off's frozen check of dfe_top_1ghz
   * - GS9
     - A comment of the top's grade constraints names the bounds to
       carry_in as 86 and 470 ps before it adds the 45 ps that make them
       131 and 515 ps, the specification said the bench patch
       changes only REVISION's expected value, and gave the tile's cell
       area as 1,488.3 um2 (1,488.5 um2 in the floorplan record).
     - low
     - The specification corrected. The comment stays as it is in release
       2.0's constraints.
     - reading

Release 3.0
===========

Release 3.0 (level dfe_top_r3_0) is release 2.0 with a clock gate in front
of each of the nine SRAMs and REVISION 3.0, with the top laid out again for
a workload power of at most 78.2 mW. Rows LP1 to LP4 come from the reading
of its plan, the limits of dfe_top_r3_0, against release 2.0's RTL,
constraints and sign-off reports. Rows PR1 to PR7 come from a reading of the
specification's section Power recovery and of the release's RTL patch, made
apart from their writing and before the layout was final, together with the
section Release 3.0 of the integration notes and the release row of the
interface description. The reading worked these cases through the patched
RTL and the macro model: a FIFO store and its later read under an
ldpc_ready stall, a swap, a capture followed by readbacks of each macro, a
readback asked for while a capture runs, a reset with a read in flight,
scan shift followed by a capture pulse, the first access after reset, the
enable's setup at the gate against the macro, hold at the macro inputs
with the gate's delay, the goal's arithmetic and the energy figures. It ran
sign-off's lock, design and bench checks on the patched RTL (all 12 bench
runs passed), and test=capture on two copies of the patched RTL whose
readback register loads one cycle late, one with the gate and one with the
macro clocked as in release 2.0. It timed release 2.0's final top, release
3.0's layout of runs R12, run 4, and the layout that keeps a BUFx4 at each
output port in timing sessions at SS and FF, walked those netlists for hold
buffers in front of the macros, and ran the power breakdown on release
2.0's sign-off report, which gave the specification's tables again.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - LP1
     - A goal of 78.5 mW credited the layout with power that the gates save
       by themselves. Release 2.0 draws 102.97 mW on the workload, 24.21 mW
       of it at the nine idle macros' clock pins and 0.21 mW in the nine
       leaf buffers in front of them, which stop with the macros once
       gated. Gating alone gives about 78.55 mW, so the goal asked almost
       nothing of the layout, where the plan asked for 0.3 mW.
     - medium
     - The limit is 78.2 mW, from 102.97 - 24.21 - 0.21 - 0.30 = 78.25 mW
       rounded down, with the gates and every hold buffer of the gated
       branches counted in the top's own cells.
     - sign-off's power goal of dfe_top_r3_0 (power_mw at most 78.2) and
       check-power-breakdown, which holds the parts to power_mw and fails
       unless exactly nine gates drive SRAM clock pins alone: 76.694 mW in
       runs R12, run 11
   * - LP2
     - A gate adds its delay to its macro's clock. At FF release 2.0's
       macro inputs keep +23.4 ps of hold (write_row[7] to addr_in[7] of
       u_capture.g_sram[2]) and the FIFO's write bus +31.1 ps, so a branch
       25 ps later fails hold while the 100 ps skew limit passes it. The
       plan also took the FIFO's address paths for the top's worst, where
       release 2.0 keeps +129.2 ps of setup on them at SS (from the output
       queue's skid_count[1]).
     - medium
     - Each gate stands at the root of its macro's branch, and the gated
       clock reaches each macro at most 20 ps later than release 2.0's at
       FF. The specification corrects the premise with release 2.0's
       slacks. Row PR1 qualifies the bound.
     - sign-off's hold at FF (+9.6 ps) and check-flat-skew's SRAM offset at
       FF, held to 20 ps (-9.4 to -2.0 ps), runs R12, runs 11 and 12
   * - LP3
     - REVISION 2.1 for a release laid out again would read, by the
       interface description's numbering rule, as release 2.0 with new
       metal, and a later metal-only fix of release 2.0 would read 2.1 as
       well.
     - medium
     - Release 3.0, REVISION 0x0000_0300, level dfe_top_r3_0.
     - test revision in the bench's run
       registers+fifo_peak+peak_clear+revision, which passed on the
       patched RTL with the other eleven runs
   * - LP4
     - The workload holds ldpc_ready at 1 and takes no capture, so the
       24.21 mW saved is that of idle macros alone. A decoder stall costs
       four macro accesses to store a word and four to read it, and a
       capture clocks five macros in each of its 256 write cycles, as
       release 2.0 did.
     - low
     - The integration notes give the workload's conditions and the energy
       of each FIFO access, capture and readback beside the figure.
     - the integration notes, section Release 3.0: 2.69 pJ an access,
       10.76 pJ a FIFO access, 3.44 nJ a capture and 6.89 nJ a full
       readback agree with the kit's view (row PR6)
   * - PR1
     - The section says that a gated clock at most 20 ps later than
       release 2.0's leaves 3.4 ps on the capture's address and 11.1 ps on
       the FIFO's write bus before any repair. Release 2.0's +23.4 and
       +31.1 ps are figures after its hold repair: the address path named
       passes hold13148 and the write bus path hold12716 and hold12862, and
       release 2.0's final netlist has 610 hold buffers between the FIFO
       macros' wd_in pins and the logic that drives them, 524 on the
       capture's write data and 25 on its address.
       The top is laid out again, launching clocks and paths included, so
       the offset of a macro's clock bounds neither hold nor these
       buffers. In the layout of runs R12, run 4, the FIFO macros' clocks
       came 21.4 to 21.8 ps earlier at FF than release 2.0's, yet a timing
       session gave the FIFO's write bus 22.5 ps of hold against 35.4 ps
       for release 2.0 in the same session, with 331 hold buffers on it.
       The layout with a BUFx4 at each output port has 522.
     - medium
     - Proposed: the section gives release 2.0's slacks as figures after
       repair, keeps the 20 ps offset as an aim of the clock tree rather
       than a hold bound, and names sign-off's hold at FF as the check
       and the hold buffer class of the power breakdown as the cost of
       repair on the write bus.
     - Made in the specification's section Timing of the gated branches.
       Sign-off's hold at FF and check-power-breakdown's hold buffers
       (0.221 mW) on the final layout, runs R12, run 11
   * - PR2
     - The specification's release 3.0 column (7.84 mW in the top's own
       cells, 76.34 mW in all, +15.6 ps of setup and +7.3 ps of hold), the
       integration notes' power and IR figures and runs R12 come from
       run 5, whose layout the flow no longer builds: the top now keeps a
       BUFx4 at each output port, which moves the workload power to
       76.704 mW by the change's own account, and check-flat-skew's report
       of that layout gives SRAM offsets of -0.3 to +9.4 ps at FF, where
       the README and runs R12 give 6.1 ps earlier at worst.
     - medium
     - Proposed: a run of runs R12 for the layout that the flow builds,
       and the documents' release 3.0 figures taken from it.
     - the documents give the final layout's figures (runs R12, runs 10
       to 12)
   * - PR3
     - Release 3.0's repairs leave out the router's cures against
       switching neighbours, which in its first attempt put 4,713 buffers
       on 4,449 nets into and over the tiles. The sample, coefficient and
       decision buses now run over the tiles side by side, toggling in
       every cycle, and neither sign-off nor a check of the project
       analyses a victim's added delay or a glitch. The +15.6 ps of setup
       at SS and +7.3 ps of hold at FF therefore carry no allowance for
       crosstalk.
     - medium
     - Proposed: the cures kept on nets whose setup or hold slack lies
       under a stated margin, the ring and neighbour nets among them, with
       their power counted against the goal, and the remaining risk stated
       in the integration notes.
     - open
   * - PR4
     - The integration notes' section Release 3.0 says that the chip times
       release 3.0 with its own views, but names neither the views nor
       make handoff-dfe_top_r3_0, and gives none of the figures that the
       grade's section gives (clk_dsp insertion at SS and FF, flat skew).
       The clock tree is built anew with a gate in front of every macro,
       so release 2.0's insertion does not carry over.
     - medium
     - Proposed: release 3.0's column beside release 2.0's in the grade's
       table, from the final layout, and the hand-off target with its
       checks.
     - Made: the integration notes' section Release 3.0 gives the views,
       the target and release 3.0's insertion and skew beside release
       2.0's; make handoff-dfe_top_r3_0 and
       check-handoff-timing-dfe_top_r3_0 passed, runs R12, run 12
   * - PR5
     - The section says that an unknown word from an idle macro fails every
       run that stalls the output. With the gate no macro sees an idle edge
       outside shift, so the model's unknown word no longer marks a
       consumer that samples rd_out late. A copy whose readback register
       loads, and whose rd_done rises, one cycle late passes test=capture
       with the gate and fails it with the macro clocked as in release 2.0
       (no start cycle matched a row of the first capture).
     - low
     - Proposed: the sentence corrected. No RTL change, because a held
       word is what a macro with a stopped clock gives, and the late load
       would still read the right word unless another access came between.
       The FIFO's read timing stays covered by the cycle-by-cycle
       comparison of ldpc_valid and ldpc_data.
     - test=capture on both copies; reading of dfe_capture
   * - PR6
     - The integration notes give 2.69 pJ an access in the kit's view. The
       view also charges 0.013 pJ for each toggle at ce_in, we_in, addr_in
       and wd_in, which sign-off's report leaves out. In the workload the
       FIFO's write data makes 5.6 x 10^10 toggles a second by sign-off's
       activity, 0.72 mW by the view in both releases, and a store of a
       word that changes all 224 bits adds 2.9 pJ to the 10.76 pJ given.
     - low
     - Proposed: the energy column named as the clock pin's, and one
       sentence saying that the view's input pin energy is not in
       sign-off's figure.
     - check-power-breakdown's line for the macros' other pins (0.000 mW
       in release 2.0)
   * - PR7
     - Two passages hold only in part. The gate passes the macro's clock at
       exactly the edges with ce_in at 1, and rd_out keeps the last word,
       only outside shift, where the gates are open and every shift edge
       leaves the model's rd_out unknown until the next access. The
       sentence on three spare flops follows the one on release 3.0's
       branch buffers, but describes two of release 2.0's nine leaf
       buffers.
     - low
     - Proposed: both passages limited to the functional mode, and the
       spare flops placed with release 2.0's leaf buffers.
     - reading

The reading found these sound: the enable equals ce_in and is formed from
registers, so every read and write keeps its release 2.0 edge; a store under
a stall, with no push, and its read one edge after the pop that frees room,
pushed at the next edge with inflight at 1; a swap, whose old word the output
queue takes at the next edge; readbacks of each of the five macros after a
capture, and a readback held while RUNNING is 1, whose read follows the
last write by one edge; a reset with a read in flight, where the macro is
still clocked in the first reset cycle as in release 2.0 and neither
inflight nor read_wait survives it; scan shift, with the gates open and
ce_in at 0, and a capture pulse after it, which accesses the macros as
release 2.0 does; the first access after reset, whose unknown old word is
never pushed; the enable at the gates, which in the timing session on the
layout with a BUFx4 at each output port keeps +265.3 ps of setup at the
FIFO's gates and +497.0 ps at the capture's at SS, each gate standing
about 17 ps ahead of its macro; the read paths out of the macros, with
more than 440 ps of setup at SS in release 2.0; the goal's arithmetic
(78.25 mW, the limit 78.2 mW, 0.35 mW net from the layout and 9.70 mW for
the top's own cells); and the interface description's release row and
REVISION fields.

Rows RS1 to RS10 come from a second reading of the finished change, made
apart from its writing. It covered the RTL and bench patches, the layout
scripts of dfe_top_r3_0 and the power steps that they call, the
constraints, the sign-off configuration, release 3.0's own checks with
their make rules and the probe, the stage stamps, the hand-off rules, the
steps that make signoff and make check gain, and the release 3.0 figures
of the specification, the integration notes, the release notes, the README
and runs R12 against the reports in the build. It read sign-off's report of
dfe_top_r3_0, the own checks' results, the probe runs of
check-sram-clock-edges, the hand-off views and their comparison with
release 2.0's. It ran read-only scripts on the final layouts of releases
2.0 and 3.0: the driver of every port and its distance from the pin, from
each final DEF; in timing sessions at SS on each release's sign-off
database with its SS parasitics and functional constraints, the transition
at every input pin of the tiles and of the SRAMs and the setup slack of
every endpoint; and at FF, hold at the ring register. No layout stage was
rebuilt and no sign-off run was made.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - RS1
     - The output buffers are inserted before global placement, which
       places them, and nothing holds them at their pins. In the final
       layout 49 of the 272 BUFx4 stand more than 20 um from their pins
       (release 2.0: 4), those of scan_out[0] to scan_out[11] 84 to 123 um,
       and that of ldpc_valid 44.8 um, where release 2.0 had a BUFx12f
       6.6 um from the pin. In the slow hand-off view ldpc_valid's pin
       capacitance rises from 0.53 to 8.26 fF, its output transition at the
       11.52 fF point from 17.8 to 79.4 ps, and its max_capacitance falls
       from 368.64 to 92.16 fF. Sign-off's output setup at ldpc_valid falls
       from +131.8 to +89.9 ps at SS. These port wires also run without
       the crosstalk cures (PR3).
     - medium
     - Made: each output buffer is moved beside its pin after global
       placement and held there, and the place stage fails on one over
       10 um away; all 272 stand within 2.5 um (runs R12, run 10).
       ldpc_valid keeps a BUFx4, as every output does.
     - the place stage's distance check
   * - RS2
     - The fix that holds a BUFx4 at each output leaves the input ports'
       buffers free. In the final layout 359 of the 392 inputs that drive
       logic enter through an HB1xp67 hold cell (release 2.0: 224),
       ldpc_ready among them, which had a BUFx3. The hand-off timing
       check's tables give the setup that ldpc_ready asks at SS as
       104.0 ps (release 2.0: 33.6 ps) and that of the APB inputs as
       766.5 ps (609.6 ps). The integration notes call release 3.0 a
       drop-in and state neither move, so a chip that meets release 2.0's
       ldpc_ready timing by less than 70 ps fails with release 3.0.
     - low
     - Proposed: the section Release 3.0 of the integration notes gives the
       arcs that move most against release 2.0's views, as the grade's
       section does against release 1.2's. Holding the input buffers as
       the outputs' are is the alternative.
     - make liberty-diff-dfe_top_r3_0 and
       check-handoff-timing-dfe_top_r3_0 list the arcs; the integration
       notes' section Release 3.0 gives those that move most (LDPC input
       setup 68.5 ps at SS against 33.6 ps). The input buffers are not
       held.
   * - RS3
     - The setting that leaves out the cures against switching neighbours
       gives as its reason some 5,000 buffers on busy buses. By the layout
       tool's own description it also ends the cures on resets and on the
       inputs of blocks. At SS, 766 of the tiles' 1,544 input pins other
       than clk_dsp see transitions over 100 ps, and 679 over 108.3 ps,
       the edge that release 2.0's global routing named as the limit
       among the tiles, up to 219.2 ps at u_tile6/coef_c[5]. Release 2.0
       gives at most 63.1 ps. rst_n reaches 134.8 ps (release 2.0:
       42.9 ps), scan_en 150.9 ps (48.7 ps) and nbr_in 203.2 ps. The tile
       was signed off with each input driven by a BUFx4.
     - medium
     - Made: the layout reads a copy of the tile's views whose inputs ask
       100 ps, so the worst tile input edge at SS is 94.6 ps (runs R12,
       run 10), for 0.05 mW (76.643 mW before it, 76.694 mW after).
       The specification's section Recovery in the top's own cells names
       the block inputs. Crosstalk itself stays unanalysed (PR3).
     - the stage's closing limit check on the layout's views; crosstalk
       open, with PR3
   * - RS4
     - The edges at the SRAMs' inputs slowed too. At SS 595 of the 666
       input pins other than clk see transitions over 60 ps, 77 over
       100 ps and up to 198.6 ps (wd_in[7] of u_capture.g_sram[2]), and
       the mean rose from 31.7 to 77.6 ps; release 2.0 gives at most
       57.9 ps. The kit's view gives these pins a setup and hold of 50 ps
       at any slew and a limit of 227 ps, so sign-off passes them and
       cannot show what the slower edges cost a real memory, on the write
       buses and addresses whose hold is the branches' binding check.
     - medium
     - Made: the layout reads a copy of the SRAM's view whose inputs ask
       60 ps; the worst SRAM input edge at SS is 39.1 ps (runs R12, run 10).
     - the stage's closing limit check on the layout's views
   * - RS5
     - The buffer behind the ring register's clock gate is inserted at the
       clock stage and not held, and the layout tool's own description
       says that later steps may size or remove cells put in by hand. It
       stands in the final layout as a BUFx2, but the flow does not check
       it, as it checks the scan-input buffer beside the ring (GS5). The
       layout of runs R12, run 3, which lacked it, gave a skew term of
       44.9 ps at SS.
     - low
     - Made: the buffer is held with set_dont_touch once wired, and the
       clock stage fails unless it drives the register's clock pin.
     - check-flat-skew's ring skew term, held to 40 ps (23.8 ps at SS)
   * - RS6
     - check-sram-clock-edges counts the FIFO macros' edges during a
       clk_dsp reset apart and bounds them by nothing but ce_in. A FIFO
       that kept accessing its macros in every reset cycle, where the
       specification allows the reset's first edge alone, passes. In the
       runs resets and reset_min the probe counts 12 and 10 such edges at
       each FIFO macro.
     - low
     - Made: the probe counts the resets and fails on more than one edge
       a reset (12 edges in 33 resets, and 10 in 102, pass).
     - check-sram-clock-edges
   * - RS7
     - The integration notes' section Scan gives release 1.1's chain
       lengths (chain 8 of 1,667 flops, chains 9 and 10 of 1,658) and
       says that chains 8 and 11 return a pattern inverted. In releases
       2.0 and 3.0 chains 8 to 10 have 1,661 flops each, so chains 9 and
       10 return it inverted as well. Release 3.0's chains are stitched
       again by place, so their order, and with it release 2.0's test
       patterns, do not carry over. The section Release 3.0 does not say
       so.
     - low
     - Made in the integration notes' section Scan.
     - check-scan-dfe_top, chains 8 to 10 of 1,661 flops
   * - RS8
     - Runs R12, the README and the specification give release 3.0's
       sign-off run as run 8 at commit 1b70a5b. Its report lists the runs
       test=stalls+fifo_idle and test=capture+capture_idle, and the hashes
       of its design file and bench equal those of 7edb1e2, whose bench
       patch came later; at 1b70a5b the design file names test=stalls and
       test=capture. The layout is 1b70a5b's, but the bench, coverage,
       mutant and gate-level results, and the rows of runs/signoff.csv,
       come from the later bench.
     - low
     - Made: runs R12 names run 8's bench, and run 11, on the final
       layout, used the committed bench.
     - reading of sign-off's report of dfe_top_r3_0
   * - RS9
     - The covered-by column of LP1, LP2, PR1, PR2 and PR4 still reads
       open, though runs R12, runs 8 and 9, now give their figures
       (76.70 mW, hold +6.9 ps at FF, SRAM offsets of -0.3 to +9.4 ps at
       FF, the hand-off views and the integration notes' table). The
       specification's section Recovery in the top's own cells announces
       three changes that give the power back and lists four, of which
       the fourth, the output ports, costs 0.36 mW.
     - low
     - Made, with the final layout's figures (runs R12, runs 10 to 12).
     - reading
   * - RS10
     - make signoff now runs four tops side by side with 5 threads each, 20
       threads on 15 cores, where GS2 measured the memory of three
       (23.7 GB alone). make check gains seven steps of release 3.0, one of
       them sign-off's bench, coverage and mutants, and no run of make
       check with them is recorded, so its time is not known.
     - low
     - None: the clean-checkout runs measured both. With the four tops
       side by side and nothing beside them, memory in use peaked at
       34.7 GB of 47 GB, and make signoff took 118 minutes (runs R12,
       run 15); make check from a clean clone passed its 27 steps in 38
       minutes (run 13).
     - runs R12, runs 13 and 15

The second reading found these sound: every layout stage's stamp holds its
own script, the shared setup, reports and power steps, the layout tool's
files and the patches, so a change of any of them redoes the stage; all
272 outputs of the final layout are driven by a BUFx4, and the ring
register's buffer stands; the LEF and pin table of the hand-off equal
release 2.0's; the ring register keeps +28.0 ps of hold at FF from tile 7's
carry_out (release 2.0: +35.7 ps); giving spare slack back left one
endpoint under 20 ps of setup at SS (release 2.0: none) and 19 under
100 ps (24); and the power by part and by class, the IR drop, the skew,
insertion and SRAM offsets, the ring's shares and the SLVT share in the
documents equal the reports in the build.

Interrupt events (release 4.0)
==============================

Rows IE1 to IE3 are the lost events of releases 1.0 to 3.0, which release
4.0 mends. Rows IE4 to IE10 come from a reading of release 4.0's change
apart from its writing and from its first layout. The reading covered the
RTL patch, the interface description's sections Access classes, Capture
readback, Interrupt, Resets, Resend and Collisions, the specification's
crossing table and sections Handshake timing and Interrupt events, the bench
patch and the sign-off configuration's crossings. It worked the cases
through the RTL at 1.0 and 1.111 ns, swept rst_dsp_n, presetn and both at
20 ns over clk_dsp offsets 0 to 24 after an OVERFLOW and a CAPTURE_DONE
event in a directed bench of its own, ran the four-state check on the
patched RTL at three clock phases, and simulated an access after a resend.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - IE1
     - With the decoder stalled, nearly every CLEAR acts at an edge at
       which a word is dropped. The drop is counted after the clear, so
       the overflow flag never falls, pclk sees no rising edge, and the
       OVERFLOW event that the interface description gives is lost.
     - high
     - Release 4.0: each event crosses by dfe_event_sync, a toggled request
       with its acknowledge, and the drop at a clear's edge is an event.
     - test overflow_irq, whose stalled rounds lose 95 or 96 of 96 events
       on release 3.0 and none on release 4.0
   * - IE2
     - A drop that follows a clear within about one pclk period leaves the
       flag low at no pclk edge, and its event is lost.
     - medium
     - As IE1.
     - test overflow_irq, rounds with a drop every 2 to 40 edges. At 1.0 ns
       the handshake places the CLEAR's edge less than a clk_dsp period
       before a pclk edge, so these rounds pass on release 3.0 as well
       and check only the timing (the bench's README lists this).
   * - IE3
     - An ARM applied at the edge after DONE rises makes DONE 1 for one
       clk_dsp cycle, which pclk may not sample, and CAPTURE_DONE is lost.
     - medium
     - As IE1; the capture's last write is the event.
     - test capture_irq, which loses the event in 9 of 10 rounds on
       release 3.0
   * - IE4
     - REVISION 3.1 for a release laid out again repeats LP3: a later
       metal-only fix of release 3.0 would read 3.1 as well.
     - medium
     - The release is 4.0, REVISION 0x0000_0400, level dfe_top_r4_0.
     - test revision in the run with registers
   * - IE5
     - No bench test puts a reset inside the new crossing, between an
       event's toggle and its acknowledge or while an event is held, where
       the requirements ask for resets in each cycle of a transfer between
       clocks. The directed sweep of the reading found no fault.
     - medium
     - Test event_reset, in the run reset_min.
     - test event_reset
   * - IE6
     - An access whose setup phase is sampled at the first pclk edge after
       RESEND falls ends in its ninth access cycle, the tenth for CAPTURE,
       one more than the stated bound, as the COMMIT's link is still being
       released.
     - low
     - The documents state it (interface description, sections Access
       classes and Collisions; specification, section Handshake timing).
     - reading, simulated
   * - IE7
     - The specification said that after presetn the level synchronizers
       give back the events that the reset cleared, but the RTL sets a bit
       whenever its level is 1 in the first cycle out of reset, also one
       that software had cleared.
     - low
     - The specification and the IRQ_STATUS field rows state the RTL's
       rule.
     - reading
   * - IE8
     - The rule for a local access after presetn covered accesses sampled
       before the pclk domain enters reset, which end in their first
       access cycle.
     - low
     - The rule names the edges from entering to leaving reset.
     - reading, simulated
   * - IE9
     - Events of one source that are held together are passed as one, and
       an event that has not set its bit when DSP_RESET rises in pclk is
       lost.
     - low
     - None: the interface description states both. Two events of a
       source less than a crossing apart need two CLEARs or two captures,
       and a clk_dsp reset discards the domain's state.
     - test overflow_irq, rounds of two CLEARs back to back
   * - IE10
     - The release's first layout failed sign-off's hold at FF by 1.2 ps
       from adc_data[60] into the gated input bank, where the layout's
       timer gave +9.6 ps on that path, since sign-off's extraction puts
       that bank's clock 8 ps later against the input delay's reference
       register.
     - medium
     - The ECO stage of dfe_top_r4_0 repairs with the clk_dsp inputs'
       minimum delay 10 ps lower.
     - sign-off of dfe_top_r4_0 (runs R13)

The reading found these sound: the request toggles only while the
acknowledge matches it, so no change is lost or taken twice; the sources of
the two events; an event against a W1C in the same cycle; the edge counts at
1.0 and 1.111 ns, with a held event's toggle at most about 4.4 ns after the
pclk edge that set the bit before it; that STATUS.DSP_RESET is seen no later
than a request's change at a clk_dsp reset, at the reset's start and end; the
acknowledge without reset across presetn; the four-state check, in which
every new pclk flop without reset is known before the pclk domain leaves
reset; scan; the crossing configuration and the constraints' bounds between
the clocks; and the handshake's edge counts, the resend of 148 pclk cycles
after either reset (149 allowed), the cycle that a local read returns and
the rows of a capture cut by rst_dsp_n.
