==============================
R07 The ring budget split anew
==============================

The ring met the clock with 191.1 ps to spare in runs R06, but neither level
met its own share with margin. The top's share read 175.8 ps against a budget
of 150 ps, which named none of the ring register's cells, and the tile's ring
path passed its 85 ps by 1.1 ps in its own sign-off. The layout tool read the
same tile path 23.3 ps short after routing. Four runs found the causes and
set the new split, 88 ps a tile and 200 ps for the top (commit 3d79314, the
specification's section Ring budget).

Runs
----

====  ==============  ================================================  ======================================
run   tree            what changed                                      result
====  ==============  ================================================  ======================================
1     000945a and     tile only: carry_in held from 8 ps in place of    the hold cell on carry_in gone; ring
      an edit         0 ps                                              path +6.7 ps of 85 in sign-off
2     the same        tile and top, through ``make`` in the tree        the top put 100 ps of hold cells on
                                                                        two channel crossings of the ring
3     an edit         carry_in held from -20 ps, no hold on the         top's share 247.1 ps at global route,
                      pin-to-pin path, ring ports timed from one        ring slack 156.8 ps, no hold cells on
                      clock arrival in the tile's stages                the ring
4     3d79314         the top bounds its share of the ring              top's share 142.6 ps of 200, tiles
                                                                        64.3 to 78.6 ps of 88; both levels
                                                                        pass sign-off's timing groups
====  ==============  ================================================  ======================================

Runs 1 to 3 were made from the working tree in a build folder of their own,
run 4 in a checkout of commit 3d79314. Each rebuilt the tile and the top from
synthesis with ``make`` on 6 threads, 2 to 3 minutes for both levels.

The tile's hold cell
--------------------

In R06 the tile's path from carry_in to carry_out was 83.9 ps at SS, and
19.1 ps of it was one buffer on carry_in, hold2053 (BUFx12f)::

    0.0040    0.9237 v carry_in (in)
    0.0191    0.9428 v hold2053/Y (BUFx12f_ASAP7_75t_SL)
    0.0223    0.9651 v input1/Y (BUFx6f_ASAP7_75t_SL)
    0.0130    0.9781 ^ _12050_/Y (OAI21x1_ASAP7_75t_SL)
    0.0247    1.0027 ^ rebuffer955/Y (BUFx6f_ASAP7_75t_SL)
              0.0011   slack (MET)

carry_in was held from 0 ps and carry_out to 0 ps, so the tile's hold check
asked its pin-to-pin path for the 8 ps of hold uncertainty. The layout tool
added the difference between the reference register's early and late clock
arrival (12.5 ps at FF) and a 5 ps margin, and put a hold cell on carry_in,
which setup repair then sized up. Holding carry_in from 8 ps (run 1) removed
the cell, and the path took 78.3 ps in sign-off.

The top's hold cells
--------------------

With the hold cell gone, the tile's timing view asked carry_in to be held
72.7 ps after the tile's clock pin at FF, because the register behind it was
no longer padded. The top's tree put up to 21.6 ps between neighbouring
tiles' clock pins, and the top's hold repair, with its 10 ps margin, put two
cells on the crossings from tile 0 to tile 1 and from tile 5 to tile 6, 50 ps
each (run 2)::

    0.7   91.1 ^ u_tile0/clk_dsp (dfe_tile)
  106.9  198.0 v u_tile0/carry_out (dfe_tile)
   10.1  208.1 v hold20078/Y (HB1xp67_ASAP7_75t_L)
   12.4  220.5 v hold19081/Y (BUFx2_ASAP7_75t_L)
   72.7  186.5   library hold time
         34.2   slack (MET)

Run 3 holds carry_in from 20 ps before the tile's mean clock arrival, earlier
than any tile sees it, so the tile pads the register branch behind carry_in
itself. The path from carry_in to carry_out ends at no register in the tile,
and its hold is checked where it ends, in the top's sign-off and in the flat
timing check, so the tile asks no hold of it. The crossings then had no hold
cells.

The layout tool's reading of the ring path
------------------------------------------

Behind the tree the layout tool times a path from port to port with the
reference register's late clock arrival at launch and its early one at
capture, 150.4 ps against 126.4 ps in the tile. Sign-off takes one arrival
for both. Sizing alone could not make up the difference: a repair run on
the routed tile of run 1 found nothing to change at -15.7 ps. The tile's
clock, route and ECO stages now state the ring ports' late delays again
against the clock edge, with the first corner's mean arrival added in
(flow/common.tcl). On the same routed tile the layout tool then read
+10.4 ps, where sign-off reads +9.7 ps.

The top's share
---------------

Without bounds of its own, the top's share followed the placer. In run 3 it
was 247.1 ps at global route, because the rest of the ring's slack let
placement drive the ring with small buffers::

    budget entry 57.0 33
    budget crossings 2.4 12
    budget east_turn 79.9 53
    budget return 107.8 102
    budget top 247.1 200

Run 4 bounds the top's share from the ring register's clock pin: tile 0's
carry_in by 110 ps, tile 4's by 521 ps and the register's input by 1005 ps
(constraints of the functional mode, section speculation ring). The floorplan
takes these bounds off before the scan flops are swapped in, since they name
the ring register, as it does in the tile for the carry flops' bound.

Figures
-------

Run 4, from the stages' own timer (build/dfe_top/STAGE/ring.rpt)::

    fill: ring tiles 77.2/74.1/73.9/78.1/78.6/73.9/73.9/64.3 ps of 88, top 142.6 ps of 200,
    slack 189.2 ps; from tile 0's carry flops 270.0 ps, slack 263.9 ps

========================================  ==============  ==============  =========
share                                     R06             run 4           budget
========================================  ==============  ==============  =========
a tile in its own sign-off                83.9 ps         78.8 ps         88 ps
tiles in the top's view                   76.7 to 83.5    64.3 to 78.6    88
the register's inverter and wire          30.1            14.2            33
six channel crossings                     1.8             1.8             12
the east turn                             48.6            40.0            53
the return                                95.3            86.6            102
the top's share                           175.8           142.6           200
the ring's slack, to the period           191.1           about 279       -
the ring's slack, to the 1005 ps bound    -               189.2           -
========================================  ==============  ==============  =========

Sign-off on run 4, with ``--only`` and folders of their own:

- the tile (``slack,sdc,constrained,exceptions,electrical,clocks``): every
  group passed, setup +9.2 ps on carry_in to carry_out, +44.4 ps from the
  carry flops to carry_out, hold +6.4 ps at FF.
- the top (``slack,sdc,constrained,exceptions``): every group passed, setup
  +18.3 ps on the bound to tile 0's carry_in, +84.9 ps to tile 4's and
  +187.5 ps around the ring, hold +9.1 ps.

::

    figures: period_ns=1.111 setup_slack_ns=0.009241 hold_slack_ns=0.006375 timed_endpoints=6610
    exceptions=4 excepted_endpoints=2 max_delays_ns=0.365
    figures: period_ns=1.111 setup_slack_ns=0.018332 hold_slack_ns=0.009118 timed_endpoints=26671
    exceptions=19 excepted_endpoints=327 max_delays_ns=2.747

The bound to a tile's carry_in also counts the tile's setup time at the pin,
22.3 ps at SS, so the top's worst slack is now that bound's and no longer the
FIFO's paths. Neither run was a whole sign-off; the whole runs are in R08,
which also splits the top's 200 ps among its segments again.
