=============================
R01 Trial synthesis and NTAPS
=============================

Run: ``make ntaps-sweep`` at commit 5bdb410, synthesis of dfe_tile at the SS
corner (LVT and SLVT cells, registers kept by name) at 1111 ps, for each
allowed NTAPS. The table is build/ntaps/table.txt of that run.

=====  ======  =========  ==========  ==========================
NTAPS  cells   registers  area (um2)  estimated worst slack (ps)
=====  ======  =========  ==========  ==========================
5       6,538  1,079        948.2     -12.4
6       7,405  1,200      1,081.7      -7.5
7       8,350  1,321      1,221.8       1.4
8       9,258  1,449      1,356.0       1.4
9      10,041  1,570      1,487.8       4.4
=====  ======  =========  ==========  ==========================

The specification plans 28,000 cells a tile and lets the trial set NTAPS
between 5 and 9 to come nearest that figure. Every value falls far short, and
9 comes nearest, so NTAPS is 9. The tile is therefore about a third of the
planned size, 54.7 um square at 58% utilization instead of the planned 73 um,
and the whole block about 95,000 cells instead of 238,000. No logic was added
to reach the planned size.

The estimated worst path at every NTAPS is the ring's carry_in to carry_out
(two cells, an inverter and an AO22, plus the modelled port buffers). The
negative estimates at NTAPS 5 and 6 come from that path and the estimate's
port buffers; placement, not synthesis, decides it (runs R04).

At NTAPS 9 the sum has 17 bits, and the newest neighbour sample of a tile
passes straight through it to the next (nbr_in to nbr_out), which needs its
own port budget in the tile's constraints.
