=============
Design review
=============

The plan was checked by working concrete cases through it in three passes:
ordinary operation, then limits, errors and mode changes, then budgets.
Rows DR1 to DR10 are the faults found there, and rows R1 to R3 come from a
second reading. The last column names what covers each row: a run of the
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
       against the model. The four-state simulation after reset is planned.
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
     - the FIFO's cells in the top's synthesis, planned (no run record yet)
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
