=========================
Allemande-DFE integration
=========================

The macro
=========

dfe_top is the Allemande-DFE receive equalizer as a hard macro on ASAP7, with
one instance on the chip. It takes the ADC samples of the abutting AFE and
hands its decisions to the LDPC decoder beside it. It contains eight
instances of the hardened tile dfe_tile, nine fakeram_256x64 SRAMs and the
top's own logic. Its signals route on M2 to M7, and its supply grid on M8 and
M9. The function, the registers and the behaviour at the ports are given in
the specification and the interface description.

The hand-off views are written from the layout of release 1.2, which adds
the read-only register REVISION at 0x003C by a change in the metal and via
layers of release 1.1 (the release notes and runs R10). Its base layers,
cells, pins and outline are those of release 1.1, and a read of 0x003C ends
with pslverr in releases 1.0 and 1.1. The rest of this section describes
release 1.1, whose views replaced those of release 1.0. Release 1.1 adds the read-only register FIFO_PEAK at 0x0038, which
reads pslverr in release 1.0; every other register, port, pin and the
outline are as in release 1.0. Its layouts are those of release 1.0 changed
by ECO, with spare cells in both levels (the release notes and runs R09).
Setup is judged at SS (0.63 V, 100 C) under 5% OCV and hold at FF.
Release 2.0, the 1.0 GHz speed grade, is a drop-in for release 1.2 with
views of its own (section The 1.0 GHz grade). Release 3.0 drops in for
release 2.0 and gates the SRAMs' clocks to save power (section Release 3.0).

Views
=====

``make handoff`` writes the views into build/dfe_top/handoff from release
1.2's final layout of the top and the tile's spares stage. They are written from the flow's own
extraction, not from sign-off's. A check compares the ports of the layout,
the LEF, both Liberty views and the netlist, and in runs R08 every view named
the same 678 signal pins. manifest.sha256 holds the hash of each file.

A second check holds every setup, hold and clock-to-output arc of the Liberty
views to the block's own flat timing at the same corner, and allows 1 ps of
optimism for the rounding of the tables. Each arc is compared at 0 ps of slew
on the inputs with 10 fF on the outputs, and again at the table points on
either side of what the functional constraints give the pins. These are the
slew that a BUFx4_ASAP7_75t_L gives the arc's pin and its clock pin (9.6 to
41.3 ps on the inputs at SS and 5.2 to 20.9 ps at FF, and 48.1 and 24.2 ps
at clk_dsp), and on an output the 10 fF with the pin's own capacitance. That
comes to 1,297 arcs at each corner, 2,594 edges at 0 ps and about 10,400 at
the table points. In runs R08, when the check compared at 0 ps only, no arc
was more than 0.3 ps optimistic. On the views of the patched top as the
timing model writes them, every figure was within 0.2 ps except the late
clock-to-output of 28 ldpc_data bits at 46.08 fF, the table point above
10 fF for those pins, where the views were 1.4 to 1.9 ps shorter than the
block's own timing at both corners. With the correction of the output
tables (section Timing models), the check passed on the same design with
5,188 edges at 0 ps and 20,750 at the table points. The least margin of a
late clock-to-output figure is then 0.48 ps, and at 10 fF the ldpc_data
arcs are up to 5.5 ps pessimistic (ldpc_data[17]).

The views carry no release number, and the cell is dfe_top in every release,
so views of two releases can be mixed without notice. make handoff at the
commit that the README names for a release writes that release's views.
Against release 1.1's views (runs R10), release
1.2's differ in 216 of 1,305 arcs at SS and 165 at FF
(scripts/liberty_diff.py). The setup arcs of paddr[2] to paddr[15], psel and
pwrite rise by up to 84.1 ps at SS (paddr[5]) and 42.1 ps at FF, where the
patch adds spare cells, up to 35.8 um from their nets, to the APB decode.
The largest
APB setup at SS is then 703.6 ps (paddr[15], 653.0 ps in release 1.1), well
inside the 2.5 ns that the constraints leave the APB inputs. Hold arcs of
paddr[2] to paddr[5], paddr[15] and psel fall by up to 34.1 ps, pclk's
minimum period rises by 4.5 ps, and every other arc moves by at most 2.05 ps
at SS and 1.00 ps at FF (prdata[13]), and every pin capacitance by at most
0.04 fF. An earlier comparison gave 2.85 ps at FF on prdata[13], from tables
compared at other load points (2.88 fF against 1.44 fF). Its net was not
rerouted, and its extracted capacitance fell from 0.4106 to 0.4076 fF, which
points to coupling with rerouted neighbours; that was not traced further.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - file
     - contents
   * - dfe_top.gds
     - the layout, with the tile's GDS and the kit's cells merged in. The
       SRAMs are empty cells, because the kit has no layout of
       fakeram_256x64. Pins are drawn on the kit's pin datatype 251 and
       again on datatype 20.
   * - dfe_top.lef
     - the abstract: outline, signal pins, supply pins and obstructions
   * - dfe_top_slow.lib
     - timing model at SS (0.63 V, 100 C)
   * - dfe_top_fast.lib
     - timing model at FF (0.77 V, 0 C)
   * - dfe_top.v
     - the netlist of dfe_top followed by that of dfe_tile, with the tap,
       fill and decap cells
   * - dfe_top.spef
     - parasitics of the top, with the tiles and SRAMs as blocks
   * - dfe_tile.spef
     - parasitics of the tile, read once for each of the eight instances
   * - dfe_top_func.sdc, dfe_top_shift.sdc
     - the constraints of each mode as the timer holds them on the filled
       top. The port budgets name a register clock pin inside the macro as
       their reference, so these files are read with dfe_top.v.
   * - dfe_top.pins
     - the pin order of every edge, taken from the routed layout
   * - dfe_top_pins.csv
     - the direction, edge, layer and position of every pin

Outline and pins
================

The outline is 336.528 x 159.57 um (runs R08), with the origin at the
south-west corner. The macro is placed unrotated (orientation N), with its
south edge towards the AFE and the decoder. A mirrored or rotated placement
would reverse or move the south pin order to which they are built.

=====  ========================================  ======  ==================
edge   ports                                     layer   pins (runs R08)
=====  ========================================  ======  ==================
south  ADC and LDPC buses                        M5      563
north  clocks, resets, APB, irq and scan         M5      115
east   none
west   none
die    VDD and VSS                               M9      2 supply pins
=====  ========================================  ======  ==================

Every signal pin is an M5 rectangle 0.024 um wide that reaches 0.084 um into
the outline from its edge (runs R08).

South edge
----------

The south pin order is committed as flow/dfe_top/south_pins.txt, made by
flow/dfe_top/south_pins.tcl, and stays fixed. Each line gives a port, the
corner from which its position is measured, the distance in um and the
layer. The pitch is 0.432 um, nine M5 tracks of 0.048 um, and every pin lies
on a track 0.012 um plus a whole number of tracks from the west corner. The
macro is placed so that these tracks coincide with the chip's M5 tracks.

.. list-table::
   :header-rows: 1
   :widths: 10 10 20 60

   * - group
     - corner
     - distance (um)
     - order from west to east
   * - ADC
     - west
     - 5.004 to 150.156
     - adc_data[0] to adc_data[335] in bit order, with adc_valid between
       adc_data[167] and adc_data[168]
   * - LDPC
     - east
     - 102.180 to 4.980
     - ldpc_data[0] to ldpc_data[223] in bit order, with ldpc_valid and
       ldpc_ready between ldpc_data[111] and ldpc_data[112]

The AFE abuts the west half of the south edge with its sample outputs facing
the ADC pins, and the decoder abuts the east half facing the LDPC pins. The
ADC input budget of 445 ps is set for that abutment. The LDPC group is
measured from the east corner, so it keeps its place if the outline grows.
Between the two groups, from 150.156 um off the west corner to 102.180 um off
the east corner, the south edge has no pins.

North edge
----------

clk_dsp enters at the middle of the north edge, 168.060 um from the west
corner (runs R08), above the centre of the tile array. pclk, presetn, the
APB ports and irq stand west of it, and rst_dsp_n and the scan ports east of
it, all above the array. Their places within these stretches are chosen by
the pin placement and can move with the layout, so the chip takes them from
dfe_top.lef or dfe_top_pins.csv.

Supply and routing
==================

The top's grid covers the whole die. M9 straps of 1.6 um run from south to
north with VDD and VSS alternating 2.7 um apart, so each net repeats every
5.4 um. M8 straps of the same width and pitch cross them. M7 straps, which
repeat every 10.8 um over the logic and the tiles and every 2.7 um over the
SRAMs, take the supply down to the rails, to the tiles' M6 supply pins and
to the SRAMs. The LEF's VDD and VSS pins are the M9 straps.

The LEF obstructs M1 to M9 over the whole outline. The chip puts no wire or
via of its own over the macro on these layers, and it joins the macro's
supply only at the M9 straps, through the bumps above them.

Bumps
-----

The chip's bump plan is not given, so the IR drop is computed for bumps
directly above the macro. They form an array of 8 by 4 at a pitch of
43.2 um, centred on the die, with pads of 16 um. The bump centres lie at
17.064 + 43.2i um from the west edge (i = 0 to 7) and 14.985 + 43.2j um from
the south edge (j = 0 to 3). VDD and VSS alternate along rows and columns,
with VDD at the south-west bump, and each pad feeds the three M9 straps of
its own net beneath it. For a chip whose bumps lie elsewhere, the macro's IR
drop must be computed again with the chip's bump positions.

IR drop
-------

The specification's limit of 2% per rail is divided between the levels,
because the tile's drop adds to the top's.

=====  ===============  ========  ========  ==========
level  share            VDD       VSS       run
=====  ===============  ========  ========  ==========
tile   0.5% (3.15 mV)   0.201%    0.190%    R09 run 12
top    1.5% (9.45 mV)   0.954%    1.018%    R09 run 12
sum    2% (12.6 mV)     1.155%    1.208%    R09 run 12
=====  ===============  ========  ========  ==========

The drops are static, with ideal supplies at the bumps' feed points, and
they do not include any drop ahead of the bumps. The tile's drop counts
from its own M6 supply pins. Every SRAM is assumed to draw 2.0 mW, so these
figures are estimates. At the testbench's workload the macro draws 95.6 mW
at TT (R09 run 12), an estimate on the same assumption.

Clocks
======

=======  ==========  ==========  ======  ======================================
clock    entry       func        shift   domain
=======  ==========  ==========  ======  ======================================
clk_dsp  north, M5   1.111 ns    10 ns   datapath, FIFO, capture buffer and the
                                         clk_dsp side of the crossing
pclk     north, M5   5 ns        10 ns   APB registers
=======  ==========  ==========  ======  ======================================

Each clock has 27 ps of setup and 8 ps of hold uncertainty. Each runs at its
rated period, at any phase to the other. Other periods are not covered.

Insertion delay
---------------

clk_dsp is balanced inside the macro over the tiles, the top's registers and
the SRAMs. The flat skew check (``make check-flat-skew``) of the routed top,
with the routed tile in all eight places, takes the late arrival of the
rising edge at every register and SRAM clock pin. It counts from the clk_dsp
pin driven by a BUFx4_ASAP7_75t_L and includes the 5% late derate.

======  ===========  ===========  ===========  =========  ==========
corner  least (ps)   mean (ps)    most (ps)    skew (ps)  run
======  ===========  ===========  ===========  =========  ==========
SS      302.3        318.2        334.8        32.5       R09 run 12
FF      179.0        190.6        203.3        24.3       R09 run 12
======  ===========  ===========  ===========  =========  ==========

The port budgets count from the mean clock arrival at the registers behind
the ports. Sign-off measured that mean at 311.0 ps at SS and 185.7 ps at FF
for clk_dsp, and at 152.9 ps at SS and 88.1 ps at FF for pclk (R08 run 6).
The chip balances its clock tree so that the registers of the AFE and the
decoder see clk_dsp, and the APB master's registers see pclk, when the
macro's port registers do. The Liberty views give each clock pin's insertion
as its minimum and maximum clock tree path.

pclk and the crossing
---------------------

pclk is asynchronous to clk_dsp, and the two trees need not be balanced with
each other. Settings, commands and reads cross by a four-phase request and
acknowledge, each through a two-flop synchronizer in the receiving domain. The
address and data are held stable while the request is high and are taken on
the synchronized request, and read data likewise on the synchronized
acknowledge. The raw rst_dsp_n, the clk_dsp domain's reset state, the FIFO
overflow flag and capture DONE cross as levels, and from release 4.0 on each
interrupt event as a toggled request with its acknowledge (interface
description, section Interrupt). Inside the macro each crossing
is bounded to one clk_dsp period (1111 ps) without clock latency, with no hold
check. The scheme is given in the specification, section Synchronizers and
resets, and its wait states in the interface description, section Access
classes.

A clk_dsp access (interface description, section Access classes) waits for the
acknowledge of the clk_dsp side. It therefore does not end while clk_dsp is
stopped, unless rst_dsp_n is asserted, which ends it with pslverr.

Resets
======

rst_dsp_n and presetn are asynchronous and active low. Each passes a
two-flop synchronizer in its own domain, and every register behind it
resets synchronously. Both clocks must run for a reset to act, and each
reset must be low for at least 20 ns. The full behaviour is given in the
interface description, sections Resets and Resend.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - reset
     - alone
     - afterwards
   * - rst_dsp_n
     - Clears the valid bits, the FIFO and capture state, the integrators,
       the clk_dsp copies of the settings and the clk_dsp side of the
       crossing. Words in flight are lost, no input is taken, and ldpc_valid
       is 0 from the second clk_dsp edge after rst_dsp_n falls. clk_dsp
       accesses end with pslverr, and the APB shadows keep their values.
     - The resend sends the programmed settings again.
   * - presetn
     - Clears the APB shadows, IRQ_STATUS, IRQ_ENABLE, irq and the pclk side
       of the crossing. No APB transfer completes, and traffic continues.
     - The resend sends the default settings, which the datapath uses until
       software writes the settings again.

A resend follows the end of each reset, and of the later one when the two
overlap. It discards input, sends every setting from its shadow and then
takes input again. Words offered on adc_data in that time are dropped at the
input register and are not counted as FIFO drops. STATUS.RESEND is 1 during
the resend, and a clk_dsp access waits until it falls. STATUS.DSP_RESET is
the clk_dsp domain's reset as seen in pclk.

Software brings the macro up in this order:

#. Start both clocks, hold rst_dsp_n and presetn low for at least 20 ns and
   release them in either order.
#. Read STATUS until DSP_RESET and RESEND are both 0. ID, STATUS and the
   interrupt registers can be read without waiting for the resend, with the
   wait state that the interface description gives for an access begun
   before the pclk domain leaves reset (section Access classes).
#. With the input idle, write FREEZE, STEP, REL_SHIFT and the integrator
   loads (interface description, section Settings during traffic).
#. Write IRQ_ENABLE, and start traffic on adc_valid.

After rst_dsp_n alone the resend restores the settings without software.
After presetn alone software repeats steps 2 to 4. A clk_dsp access that
ended with pslverr changed nothing and is repeated once DSP_RESET is 0.

Scan
====

The macro has full scan with muxed-D scan flops and 12 chains, one set for
each clock domain. scan_en is 0 in the functional mode and 1 in the shift
mode, in which both clocks run at 100 MHz. In shift every clock gate is open
through its test enable, and the SRAMs are not accessed because their chip
enables are held low.

=========  =======  ==========================  ===================  ===================
chain      clock    contents                    flops, releases 1.1  flops, releases 2.0
                                                and 1.2              and 3.0
=========  =======  ==========================  ===================  ===================
0 to 7     clk_dsp  chain k of u_tile0, then    1,568, and 1,576     1,568, and 1,576
                    of u_tile1 and so on to     for chains 3 and 7   for chains 3 and 7
                    u_tile7
8          clk_dsp  the top's clk_dsp flops,    1,667                1,661
                    with the 9 FIFO_PEAK flops
                    of release 1.1
9, 10      clk_dsp  the top's clk_dsp flops     1,658 each           1,661 each
11         pclk     the top's pclk flops        341                  341
=========  =======  ==========================  ===================  ===================

Every scan flop has only an inverted output, so each one inverts the
pattern. A chain of even length returns its pattern as shifted in, and a
chain of odd length returns it inverted: chains 8 and 11 in releases 1.1
and 1.2, chains 8 to 11 in releases 2.0 and 3.0. The top's chains are
stitched by location at each layout, so their order, and with it the test
patterns, belong to one release: release 3.0's patterns come from its own
netlist, not from release 2.0's. The spare flops of both levels are in no chain. The project's
shift simulation passed a pattern through every chain of the routed
netlist (runs R09).

In the functional mode the tester holds scan_en at 0 and every scan_in
steady. The scan_out ports are not timed in that mode, and the chip reads
nothing from them.

Timing models
=============

dfe_top_slow.lib and dfe_top_fast.lib model the functional mode. Each is
written in a session of its own from the top of release 1.2, under the functional
constraints without the driving cells, which the model would count into every
arc, and without the derates, which the chip applies. They contain the setup
and hold arcs of the inputs against their clocks, the clock-to-output arcs,
the minimum pulse width and period of each clock pin, and each clock pin's
insertion.

The clock-to-output tables come from the layout tool's own delay
calculation, which gives some output drivers less delay behind the port wire
than the flat timing does. At SS, 114 of the 272 outputs, with 99 to 167 ohm
and at most 0.44 fF of wire, were written more than 1 ps short at 92.16 fF,
by up to 6.4 ps at either corner, and by up to 2.1 ps at 46.08 fF. Their
transitions fell short by up to 11.3 ps at 92.16 fF. ``make handoff``
therefore adds to the delay and transition tables of the late copy of every
clock-to-output arc the output net's total resistance R in dfe_top.spef
times the load outside the pin, R (C - C\ :sub:`pin`), where C is the
table's total output capacitance and C\ :sub:`pin` the pin's capacitance.
The early copy, which carries an sdf_cond, is left as written, because a
later early arc would be optimistic for hold.

The term bounds the shortfall. The flat timing's driver delay never exceeds
its delay into the whole load as one capacitance, and the load outside the
pin, which sits at the port, adds at most R times itself through the wire.
The written tables were seen at or above the delay into the whole load as
one capacitance at every load point from 1.44 to 92.16 fF. The late arcs
carry R times 10 fF of pessimism at the constraints' load, at most 5.6 ps
(scan_out[11]) and 5.1 ps on ldpc_data.

The models leave out the top's path exceptions, so their arcs are at least
as tight as the macro's own timing.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - exception left out
     - as the models show it
   * - the bounds of the crossings between pclk and clk_dsp
     - inside the macro, with no arc at a port
   * - the bounds of rst_dsp_n and presetn
     - setup arcs, rst_dsp_n against clk_dsp and pclk and presetn against
       pclk
   * - the false paths of scan_in and scan_out in the functional mode
     - clock-to-output arcs at scan_out, and no arc at scan_in or scan_en,
       which is held at 0
   * - the bounds of the speculation ring, from the ring register to
       tile 0's and tile 4's carry_in and around the ring
     - inside the macro, with no arc at a port

The shift mode is not modelled. The chip times scan shift with dfe_top.v,
both SPEF files and dfe_top_shift.sdc, or holds the ports to the shift
budgets below.

Chip constraints
----------------

The chip's constraints carry the macro's clocks, port budgets and
exceptions, as they stand in constraints/dfe_top_func.sdc and
constraints/dfe_top_shift.sdc. Every budget counts from the mean clock
arrival at the port registers (section Insertion delay), and every minimum
delay is 0.

.. list-table::
   :header-rows: 1
   :widths: 34 44 22

   * - item
     - constraint
     - mode
   * - clk_dsp, pclk
     - periods of 1111 ps and 5 ns, 27 ps of setup and 8 ps of hold
       uncertainty
     - func
   * - clk_dsp, pclk
     - periods of 10 ns, same uncertainty
     - shift
   * - derates
     - 5% early and late on cells and nets
     - both
   * - adc_data, adc_valid
     - input delay 445 ps on clk_dsp
     - func
   * - ldpc_data, ldpc_valid, ldpc_ready
     - output and input delay 500 ps on clk_dsp
     - func
   * - paddr, psel, penable, pwrite, pwdata, prdata, pready, pslverr, irq
     - input and output delay 2.5 ns on pclk
     - func
   * - data, APB and scan ports
     - input and output delay 5 ns, on pclk for APB and chain 11 and on
       clk_dsp for the rest
     - shift
   * - neighbouring blocks
     - each input driven by BUFx4_ASAP7_75t_L, each output loaded with 10 fF
     - both
   * - rst_dsp_n, presetn
     - maximum delay 1111 ps without clock latency, no hold check
     - both
   * - paths between clk_dsp and pclk
     - maximum delay 1111 ps each way without clock latency, no hold check
     - both
   * - scan_in, scan_out
     - false paths
     - func
   * - scan_en
     - held at 0 in func and at 1 in shift
     - both

The budgets inside the macro, of the speculation ring and the tile ports,
reach no port of dfe_top and are closed in the macro. They are given in the
specification, sections Ring budget and Tile port budgets.

Estimates and the production memory
===================================

The kit's fakeram_256x64 has a typical timing view only. The macro is timed
with that view at every corner under a 10% derate in place of 5%, and the
SRAM's SS and FF views in the flow are the typical view under other names.
Every slack of a path into or out of an SRAM is therefore an estimate. The
IR drop and the power rest on the assumed 2.0 mW for each SRAM, and they
are estimates as well.

The production memory that replaces fakeram_256x64 must return, in a write
cycle, the old word of the addressed row on rd_out (read-before-write). The
output FIFO reads a slot's old word and writes a new word into it in the same
cycle (specification, section Output FIFO), and the project's model of the
macro, which is the fix of the design review's row DR1, behaves so. The macro
holds each memory's chip enable low in shift mode and in every cycle without
an access. The GDS keeps the SRAMs as empty cells for the production memory's
layout. With the production memory's timing and power views, the SRAM paths
and the IR drop must be checked again.

The 1.0 GHz grade
=================

Release 2.0 is the 1.0 GHz speed grade: the same macro with clk_dsp at
1.0 ns at SS (specification, section 1.0 GHz speed grade). It drops in for
release 1.2. Its outline (336.528 x 159.570 um), its 678 signal pins with
their layers, places and shapes, its pin order, ports, registers and cycle
behaviour are release 1.2's, and REVISION reads 0x0000_0200. Everything
inside the outline is laid out again, so the timing models differ from
release 1.2's in every arc. Figures below are from the grade's layouts in
runs R11.

=========================  ==================================  ====================
item                       release 1.2                         release 2.0
=========================  ==================================  ====================
clk_dsp in mode func       1.111 ns                            1.0 ns
reset low at least         20 ns (18 clk_dsp cycles)           20 ns (20 cycles)
crossing and reset bounds  1111 ps                             1000 ps
REVISION                   0x0000_0102                         0x0000_0200
clk_dsp insertion, SS      302.3 to 334.8 ps, mean 318.2 ps    299.8 to 324.5 ps,
                                                               mean 310.0 ps
clk_dsp insertion, FF      179.0 to 203.3 ps, mean 190.6 ps    172.7 to 196.9 ps,
                                                               mean 184.3 ps
skew, flat                 32.5 ps SS, 24.3 ps FF              24.7 ps SS, 24.2 ps FF
power, workload, TT        95.6 mW                             103.0 mW
IR drop, top and tile      1.155% VDD, 1.208% VSS              1.382% VDD, 1.425% VSS
Liberty views              SS and FF                           SS, TT and FF
=========================  ==================================  ====================

``make handoff-dfe_top_1ghz`` writes the grade's views into
build/dfe_top_1ghz/handoff, as ``make handoff`` writes release 1.2's, with a
typical view as well, from the grade's final top and tile. Its checks hold
every view to the same ports and the pin table to release 1.2's, and the
timing models to the grade's flat timing at SS, TT and FF, where no arc is
more than 0.2 ps optimistic. scripts/liberty_diff.py compares the two
releases' views. Their tables stand on other index points, so it
interpolates the grade's tables at release 1.2's points. Every one of the
1,305 arcs differs, by 34.5 ps at SS and 17.1 ps at FF on the median. The
largest moves at the first index point, grade less release 1.2, at SS:

=========================  ===================================================
arcs                       change at SS (ps)
=========================  ===================================================
adc_data setup             -87.4 (adc_data[316]) to +6.4
adc_data hold              -6.6 to +84.1 (adc_data[316])
ldpc clock to output       -105.6 to +111.4 (ldpc_valid)
ldpc_ready setup, hold     -15.9, -14.9
APB setup                  -93.6 (paddr[15]) to +67.6 (pwdata[1])
APB hold                   -40.8 to +13.0
APB clock to output        -53.8 to +3.2
resets setup               -43.1 (rst_dsp_n) to +35.8 (presetn)
scan_out clock to output   -118.3 to +148.4
clk_dsp minimum period     -93.9
=========================  ===================================================

The chip must therefore time the grade with its own views and balance its
clock tree to the grade's insertion. Either grade is built from the same
checkout: ``make gds-dfe_top_r1_2`` and ``make handoff`` give release 1.2,
``make gds-dfe_top_1ghz`` and ``make handoff-dfe_top_1ghz`` release 2.0.

Release 3.0
===========

Release 3.0 is release 2.0 with a clock gate in front of each of the nine
SRAMs, laid out again (specification, section Power recovery). It drops in
for release 2.0 with the same outline, pins, pin order, ports, registers and
cycle behaviour, on release 2.0's tile, and REVISION reads 0x0000_0300.
Everything inside the outline is laid out again, so the chip times release
3.0 with its own views.

Views and clock
---------------

``make handoff-dfe_top_r3_0`` writes release 3.0's views in
build/dfe_top_r3_0/handoff as the grade's are written: GDS, LEF, Liberty at
SS, TT and FF, the netlists and SPEF of the top and the tile, the SDC of
both modes, the pin order file and the pin table, which equals release
2.0's. The clock tree is built anew with a gate in front of every macro, so
release 2.0's insertion does not carry over. From release 3.0's own checks
in the tree (runs R12, run 12), flat over every register and SRAM clock pin;
the clean-checkout make signoff of the release (run 15) gave the same:

==========================  ==============================  ==============================
figure                      release 2.0                     release 3.0
==========================  ==============================  ==============================
clk_dsp insertion, SS       299.8 to 324.5 ps, mean 310.0   290.1 to 325.0 ps, mean 302.1
clk_dsp insertion, FF       172.7 to 196.9 ps, mean 184.3   171.2 to 199.4 ps, mean 182.2
skew, SS and FF             24.7 ps, 24.2 ps                34.9 ps, 28.2 ps
SRAM clocks at FF           186.5 to 190.2 ps               release 2.0's -9.4 to -2.0 ps
==========================  ==============================  ==============================

Each output port is driven by a BUFx4 of its own beside its pin (at most
2.5 um away), as in the specification's port environment. The input ports'
buffers are sized by the repairs, most of them as the smallest hold cells,
so the inputs ask more setup than release 2.0's. The arcs that move most
against release 2.0's views at SS, by the hand-off timing check's tables
(``make liberty-diff-dfe_top_r3_0`` lists every arc):

==============================  ===========  ===========
arcs at SS                      release 2.0  release 3.0
==============================  ===========  ===========
LDPC input setup                33.6 ps      68.5 ps
LDPC clock to output, max       592.8 ps     614.2 ps
APB input setup                 609.6 ps     682.5 ps
APB clock to output, max        433.8 ps     470.3 ps
ADC input hold                  200.4 ps     219.6 ps
scan clock to output, max       852.0 ps     788.1 ps
==============================  ===========  ===========

Each is within the budget of the specification's port delays, as sign-off
and the hand-off timing check hold, but a chip that met release 2.0's arcs
with less margin than these moves must be timed again.

Power
-----

Sign-off gives the power at the typical corner on the bench's workload, a
run in which ldpc_ready is held at 1, so every word bypasses the FIFO, and
no capture is taken. No SRAM is accessed in that run. Release 2.0's figure
by part, from its clean-checkout sign-off run (runs R11, run 12):

=============================================  ===========
part                                           power
=============================================  ===========
eight tiles, 6.168 mW each                     49.34 mW
nine SRAMs at the assumed 2.0 mW               18.00 mW
nine SRAMs by the kit's view, clock pins       24.21 mW
nine SRAMs by the kit's view, leakage          1.16 mW
the top's own cells                            10.26 mW
total                                          102.97 mW
=============================================  ===========

The kit's view of fakeram_256x64 charges 1.345 pJ for each edge at the
clock pin, whatever ce_in is, so in release 2.0 each idle macro draws
2.69 mW at 1.0 GHz. In release 3.0 a macro's clock runs only in the cycles
in which it is accessed. Release 3.0's figure is sign-off's power on the
same run and corner, by the same parts, with the nine gates and every hold
buffer of the gated branches counted in the top's own cells, against the
specification's limit of 78.2 mW. From release 3.0's sign-off run in the
tree (runs R12, run 11):

=============================================  ===========  ===========
part                                           release 2.0  release 3.0
=============================================  ===========  ===========
eight tiles, 6.168 mW each                     49.34 mW     49.34 mW
nine SRAMs at the assumed 2.0 mW               18.00 mW     18.00 mW
nine SRAMs by the kit's view, clock pins       24.21 mW     0.00 mW
nine SRAMs by the kit's view, leakage          1.16 mW      1.16 mW
the top's own cells                            10.26 mW     8.19 mW
total                                          102.97 mW    76.69 mW
=============================================  ===========  ===========

The static IR drop of that run is 1.087% on VDD and 1.142% on VSS, the tile's
own included (release 2.0: 1.382% and 1.425%).

That figure holds for the workload's conditions alone. Each access clocks a
macro once, a rising and a falling edge, for 2.69 pJ at the clock pin in the
kit's view. The view also charges 0.013 pJ for each toggle at ce_in, we_in,
addr_in and wd_in, which sign-off's figure leaves out in both releases (in
the workload 0.72 mW on the FIFO's write data); a store that changes all 224
bits adds 2.9 pJ to the energies below.

==========================================  ==============  ============
event                                       macro accesses  clock energy
==========================================  ==============  ============
FIFO store, a word into a free slot         4               10.76 pJ
FIFO read, the head slot freed              4               10.76 pJ
FIFO read of the head and store into it     4               10.76 pJ
capture, 256 rows of five macros            1,280           3.44 nJ
capture readback, one word                  1               2.69 pJ
capture readback, all 2,560 words           2,560           6.89 nJ
==========================================  ==============  ============

A word that waits in the FIFO while the decoder stalls is stored once and
read once. In separate accesses that costs 21.52 pJ, and while words flow in
and out of a filled FIFO each access stores one word and reads another, for
10.76 pJ a word. While the FIFO makes an access in every cycle its
macros draw 10.76 mW, and while a capture writes its rows the capture macros
draw 13.45 mW, which is what those macros drew in every cycle of release
2.0. The saving is therefore that of the cycles in which a group is idle.

Release 3.0's layout leaves out the cures against switching neighbours that
release 2.0's repairs put on the nets into and over the tiles, which saved
most of its own cells' power (specification, section Recovery in the top's
own cells). Neither sign-off nor a check of the project analyses crosstalk,
so its timing figures carry no allowance for a victim's added delay or a
glitch on the buses that cross the tiles.

The kit's view charges its clock pin whatever ce_in is, so the saving is
counted as that view gives it. A production memory that stops its own clock
when ce_in is low draws less at an idle edge, and the gates would save less
with it. The requirements' assumed 2.0 mW for each SRAM stays counted as
assumed in both releases, on top of the kit's view, so the power and the IR
drop that use it remain estimates (section Estimates and the production
memory).

Release 4.0
===========

Release 4.0 is release 3.0 with its interrupt events carried to pclk as
events (interface description, section Interrupt), laid out again by release
3.0's scripts on release 2.0's tile. It drops in for releases 2.0 and 3.0
with the same outline, pins, pin order, ports, registers and cycle
behaviour, and REVISION reads 0x0000_0400. Software that cleared OVERFLOW
and waited for the next one could wait for ever on releases 1.0 to 3.0; on
release 4.0 the event comes at the third or fourth pclk edge after the drop.

``make handoff-dfe_top_r4_0`` writes its views in build/dfe_top_r4_0/handoff
as release 3.0's are written, and the pin table equals release 2.0's. From
release 4.0's own checks and hand-off in the tree (runs R13, run 5), flat
over every register and SRAM clock pin:

==========================  ==============================  ==============================
figure                      release 3.0                     release 4.0
==========================  ==============================  ==============================
clk_dsp insertion, SS       290.1 to 325.0 ps, mean 302.1   281.8 to 320.8 ps, mean 297.4
clk_dsp insertion, FF       171.2 to 199.4 ps, mean 182.2   162.9 to 188.9 ps, mean 175.4
skew, SS and FF             34.9 ps, 28.2 ps                38.9 ps, 26.0 ps
SRAM clocks at FF           release 2.0's -9.4 to -2.0 ps   release 2.0's -17.0 to -4.6 ps
==========================  ==============================  ==============================

Every arc of the timing views differs from release 3.0's
(``make liberty-diff-dfe_top_r4_0`` lists them), so a chip that met
release 3.0's arcs must be timed again with release 4.0's. At SS, by the
hand-off timing check's tables:

==============================  ===========  ===========
arcs at SS                      release 3.0  release 4.0
==============================  ===========  ===========
LDPC input setup                68.5 ps      84.4 ps
LDPC clock to output, max       614.2 ps     571.4 ps
APB input setup                 682.5 ps     795.3 ps
APB clock to output, max        470.3 ps     430.5 ps
ADC input hold                  219.6 ps     168.1 ps
scan clock to output, max       788.1 ps     750.7 ps
==============================  ===========  ===========

Each is within the budget of the specification's port delays, as sign-off
and the hand-off timing check hold. On the workload the top draws 76.56 mW
(release 3.0: 76.69 mW), with the top's own cells at 8.06 mW, and the static IR
drop is 1.228% on VDD and 1.063% on VSS, the tile's own included.

