=============================================
R05 Top floorplan, placement and global route
=============================================

The top was placed at 1111 ps with the tile's views from its own layout. Four
runs decided the floorplan and the placement settings. The figures of the
first three come from the runs that preceded the commit named, the last from
``make all`` at commit d3fc488 (build/dfe_top/STAGE/log).

Strips as regions
-----------------

The first floorplan held the FIFO bookkeeping and the reduction logic to the
20 um strips south of the array with exclusive regions. Global routing then
overflowed over 28% of the die, and the regions were dropped.
Only the ring register keeps a region, beside tile 0's carry_in, so that tile
7's carry_out drives the long return wire and the register's output reaches
tile 0 at once (commit cbacebf).

Scan chain order
----------------

Chains stitched by location alone mixed flops of many clock gates. Ordering
each chain by clock gate (commit ae7a416) took hold buffers from 2,447 to
1,064 and overflowing global-route edges from 1,607 to 50, and the worst slack
behind the tree rose from 57 to 157 ps.

Channel congestion
------------------

The first global route of the routed tile's views overflowed up to 199% near
the channel between tiles 2 and 3, where placement had put 500 to 650 of the
top's cells into each 6 um channel. Placement now aims at routability with a
density of 0.5 and partial blockages that keep each channel at most a third
full (commit 6562c35). The global route then finishes with no overflow.

Figures at commit d3fc488
-------------------------

=============  ========  ========  =========  ==================================
stage          WNS (ps)  TNS (ps)  hold (ps)  notes
=============  ========  ========  =========  ==================================
synthesis      +8         0                   14,364 cells, 5,315 registers
place          +119.7     0        -17.6      ideal clocks, hold before the tree
clock          +76.3      0        +10.1
global route   +75.8      0        +10.0      no overflow
=============  ========  ========  =========  ==================================

The output FIFO's bookkeeping, synthesized alone by ``make fifo-trial`` at
commit 1a963ea, comes to 5,644 cells with 2,346 registers: the slot queue 3,693
cells (2,048 registers), the free map with its priority encoder 1,528 cells,
and the control the rest. The plan's estimate was about 6,000.

The worst setup path behind the tree is a step setting register through an
integrator's shift, add and saturation.

The ring path from the ring register through the eight tiles and back meets
the clock with ample slack, but the top's share of it is over its budget. The
flow's ring report (build/dfe_top/STAGE/ring.rpt) splits the path:

============  ===========  ===========  ============  ===========
stage         tile 0 arc   tile 4 arc   top's share   ring slack
============  ===========  ===========  ============  ===========
place         85.6 ps      85.4 ps      172.1 ps      194.2 ps
clock         85.6 ps      85.4 ps      172.1 ps      193.0 ps
global route  85.0 ps      84.5 ps      192.8 ps      178.2 ps
budget        85 ps        85 ps        150 ps
============  ===========  ===========  ============  ===========

The other six tiles take 77 to 82 ps. Tiles 0 and 4 drive the long wires of
the west return and the east turn, so their arcs in the top's view are the
largest. The top's share is the channel crossings, the two turns, the return
and their buffers, without the ring register's clock-to-output. This split stays open (README); the loop
itself has 178 ps to spare. Not run here: detailed routing (runs R03), flat
timing across the hierarchy.
