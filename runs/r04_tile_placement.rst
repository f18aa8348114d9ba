================================
R04 Tile placement and its fixes
================================

The tile flow was brought to placement at 1111 ps in a few runs, each read at
its worst paths. The figures in the last table are from ``make all`` at commit
d3fc488, read from the stage logs (build/dfe_tile/STAGE/log).

Port buffers and the ring
-------------------------

Sign-off wants a buffer at every port that switches, and carry_in and
smp_valid had none. Buffers added after placement put the ring path
carry_in to carry_out 15 ps over its 85 ps. Added before the timed global
placement (commit cc54337), they are placed with the path, and the ring came
back to 83.6 ps pin to pin. A second buffer on the outputs cost the ring
13 ps, so only inputs get one.

Threshold voltage
-----------------

With RVT among the libraries, synthesis and repair made about 70% of the
cells RVT to save leakage, and LVT was no longer the main flavour. The flow
now maps to LVT and SLVT only (flow/common.tcl) and fails a stage above 32%
SLVT.

Neighbour feed-through
----------------------

At NTAPS 9 the newest neighbour sample passes straight through a tile. With
555 ps of port delay each way on every neighbour pin, that path missed by
74 ps in synthesis. It now has its own budget, 735 ps in and 379 ps out, which
leaves 150 ps inside the tile (signoff/dfe_tile.toml, constraints).

Hold at the fast corner
-----------------------

A sign-off timing run on the routed tile failed hold at FF by 0.6 ps on two
scan links. The clock stage now repairs hold at SS and at FF
(commit 5b01440).

Figures at commit d3fc488
-------------------------

==========  ========  ========  =========================================
stage       WNS (ps)  TNS (ps)  notes
==========  ========  ========  =========================================
global       +1.3      0.0
place        +1.0      0.0      10,888 cells, SLVT 2.4%
clock       -32.5     -32.5     hold +6.8 ps; the ring path, see below
route       -20.5     -20.5     router violations 0
==========  ========  ========  =========================================

Behind the clock tree the layout tool times a path from port to port with the
reference register's late arrival at launch and its early arrival at capture,
so the clock and route stages read the ring path 20 to 33 ps late. Sign-off
times it with one arrival and, on the same routed layout, has the ring met
(runs R02). The stage figures are therefore not taken as a miss. The global
router found no overflow at placement; its tightest spot asks for 103% of what
detailed routing fills with ease.
