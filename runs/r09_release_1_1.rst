===============================================
R09 Release 1.1: FIFO_PEAK by ECO, and spares
===============================================

Release 1.1 adds the FIFO_PEAK register (commit b96f77c, its bench run
fifo_peak in commit 97b702e) and spare groups at both levels. The layouts of
release 1.0 were not built again: the flow rebuilds them from the 1.0 RTL
and changes them by ECO (the specification, sections Functional ECO and
Spare cells).

Runs
----

====  ===========  ==================================================  ========================================
run   commit       scope                                               result
====  ===========  ==================================================  ========================================
1     0476351      the release 1.0 base rebuilt in the tree from its   tile ECO DEF, top fill DEF and the top's
                   RTL copies (``make fill-dfe_top spares-dfe_tile``)  netlist equal release 1.0's byte for byte
2     tree         the routed 1.0 top brought to the new netlist       rejected: 5,311 scan flops became plain
                   directly by the layout tool's netlist follower      flops and 783 hold buffers went
3     tree         the patch found between the synthesized             74 cells added, 3 removed, 11 pins of
                   netlists, laid into the filled 1.0 top              kept cells moved
4     tree         repair after the patch with the 1.0 cells free      19 cells of 1.0 moved by one site
5     tree         the new clock gate on the nearest leaf of clk_dsp   equivalence failed on the 9 new flops:
                                                                       the leaf was behind the FIFO's own gate
6     tree         spare flops on ungated leaves only; the present     tile hold at FF +2.6 to +0.8 ps; the
                   RTL synthesized with the spared tile's view         patch changed (77 cells, 2 removed) and
                                                                       the top's hold fell to +2.3 ps (flow)
7     c899c8f      whole sign-off of both levels, own checks and       tile PASS; top FAIL on clock slew
                   hand-off in the tree                                (72.2 ps at TT); flat skew 140 ps; 118
                                                                       findings of the hand-off timing check
8     d0c11e2      the new gate as ICGx3 on the gates' clock net,      top's clocks, slack, frozen and equiv
                   spare flops on leaves that clock flops              PASS; flat skew 69.9 ps
====  ===========  ==================================================  ========================================

The base
--------

Run 1 rebuilt release 1.0 from the committed files, with the five RTL files
that release 1.1 changes taken from release/1.0/rtl, which check-base-rtl
held to the 1.0 freeze list. The outputs equal those of the release 1.0
build, whose hashes were kept::

    90406dd41011c9f1...  build/dfe_tile/eco/dfe_tile.def
    f74aa90c072044bd...  build/dfe_top/fill/dfe_top.def
    2652c63fbb02f21d...  build/dfe_top/synth/dfe_top.v

check-base-rtl was seen to fail against the present freeze list
(``BASE_FREEZE=rtl/freeze.sha256``), on the five changed files.

The logic patch
---------------

The layout tool's netlist follower, run on the routed 1.0 top with the new
synthesized netlist (run 2), matched every register and block to that
netlist, which has neither scan nor hold cells: of 38,906 cells, 6,098
would go and 5,402 come. Run between the 1.0 and the new synthesized
netlists, where neither has scan or hold cells, the same command finds the
change alone: 30 of 14,071 register, block and output inputs get another
signal, 15 gates come, and 10 registers pair by name as new. The tool's
lines are in the tools' README, section Log excerpts.

So the patch is found there (patch_logic stage) and laid into the routed
top by the project's own commands (patch stage). The final patch, with the
present RTL synthesized against the 1.0 tile's view::

    patch_logic: 3 cells removed, 73 nets and 74 cells added, 11 pins of kept cells moved
    patch: 9 new scan flops ahead of u_capture.row\[127\]$_DFF_P_ on clk_dsp
    patch: 74 cells added, 3 removed (0 swept), 58 routed nets taken up

The patch's cells read the APB address bits behind their port buffers, the
new flops' scan enable from the nearest scan flop's net, and the new clock
gate's clock from the net of the FIFO's error gate. The registers that the
new cells reach are the 17 bits of prdata that the new decode can change,
the APB state, error and ready flops, the request handshake's state and its
clock gate, the 9 response bits of the snapshot mux, and u_capture.row[127],
whose scan input the chain insertion moved (build/dfe_top/patch/
registers.txt). These are the registers listed under the top's frozen
exceptions.

Faults met on the way
---------------------

- Run 4: the repair after the patch legalized its buffers by moving 19 cells
  of release 1.0 by one site (0.054 to 0.108 um), which the frozen check
  counts as moved. The repair now runs with every 1.0 cell locked; run 8
  needed no repair at all.
- Run 5: the nearest leaf of clk_dsp to the new gate was a leaf behind the
  FIFO's state clock gate, so the new flops were clocked only when that gate
  was open. Sign-off's equivalence check failed on exactly the 9 new flops.
  Clock joins now trace the leaf back to the port through buffers only.
- Run 6: spare flops on ungated leaves lowered the tile's hold at FF in the
  layout tool's reading from +2.6 to +0.8 ps, and the present RTL
  synthesized against the spared tile's view gave a different netlist and
  patch (77 cells added, 2 removed) that left the top's hold at +2.3 ps.
  Spare flops take the nearest leaf that clocks flops, and the patch's
  synthesis reads the 1.0 tile's view, as the base's did.
- Run 7: the new ICGx1 drove its 9 flops with no tree, at 72.2 ps of clock
  slew at TT against the limit of 60 ps, and its flops arrived at up to
  379.9 ps at SS, 45 ps after the latest sink of release 1.0. Six spare
  flops of the top sat on leaves that feed only clock gates and arrived at
  239.9 to 278.8 ps. The flat skew check failed at 140 ps. In run 8 the gate
  is an ICGx3 on the net that clocks the FIFO's error gate, and the spare
  flops take leaves that clock flops: the slew is 29.7 ps, and the flat
  skew 69.9 ps at SS and 32.0 ps at FF. The FIFO error gate's 17 flops now
  arrive at 367 to 372 ps at SS, the latest of the top, since the new gate
  loads their leaf; no rebalancing of the tree was tried.
- Run 7: the hand-off timing check, extended to the table points beside each
  port's own slew and load, found the late clock-to-output of 28 ldpc_data
  bits 1.4 to 1.9 ps optimistic at 46.08 fF.

Figures
-------

========================================  ===============  ===============  ===============  ===============
figure                                    tile 1.0         tile 1.1         top 1.0          top 1.1
========================================  ===============  ===============  ===============  ===============
setup at SS, sign-off (ps)                +8.4             +8.4             +11.7            +11.7
hold at FF, sign-off (ps)                 +6.2             +6.2             +9.2             +9.2
ring, tile's pin to pin, sign-off (ps)    79.6 of 88       79.6 of 88       -                -
top's share of the ring (ps)              -                -                128.2 of 200     128.2 of 200
cells added / removed / resized / moved   -                195/0/0/0        -                347/3/0/0
nets rerouted                             -                58               -                470
synthesized cells                         10,045           10,045           13,927           14,034
clock slew at TT (ps)                     30.2             30.2             -                29.7
flat clk_dsp skew at SS / FF (ps)         -                -                32.1 / 24.3      69.9 / 32.0
utilization, cells and taps               63.38%           64.18%           20.01% (a)       20.15% (a)
SLVT share                                3.8%             3.8%             8.1%             8.0%
========================================  ===============  ===============  ===============  ===============

(a) Of the core less the tiles and SRAMs; the 1.0 figure is the 1.1 layout
less its spare cells, as check-slvt prints it.

The tile's figures are those of run 7; the spares stage changed none of its
sign-off slacks. The top's cells added are the patch's 74 and the 273 spare
cells; nets_rerouted counts every net whose wires differ from release 1.0's,
among them those beside the new cells that the router moved.

Not done
--------

- The clock tree of the top was not rebalanced after the patch.
- Utilization is counted from the DEFs by check-slvt; the top's 1.0 row is
  that count less the spares, not a run on the 1.0 layout.
