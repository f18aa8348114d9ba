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
9     b6c8d64      ``make signoff`` from a clean checkout, then        SIGNOFF PASS at both levels (tile 29,
                   ``signoff run --release`` at both levels            top 31 passed), own checks and hand-off
                                                                       PASS, release PASS at both; flat setup
                                                                       at SS +17.5 ps against +69.7 ps in 1.0
10    64a27f2      far new loads of 1.0 nets behind a BUFx4 beside     flat setup +64.5 ps, flat skew 36.1 ps;
                   the driver; the new gate moved beside its leaf's    sign-off FAIL on clock slew, 134.0 ps
                   driver (tree)                                       at TT at the new flops
11    a94a758      the gate back beside its flops, its clock through   clocks PASS (29.2 ps), frozen PASS with
                   a BUFx4f beside the leaf's driver (tree)            the buffer listed; flat skew 32.5 ps
12    f959eeb      ``make signoff`` from a clean checkout, then        SIGNOFF PASS at both levels (tile 29,
                   ``signoff run --release`` at both levels            top 31 passed), own checks and hand-off
                                                                       PASS, release PASS at both; flat setup
                                                                       +64.5 ps, flat skew 32.5 ps at SS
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
present RTL synthesized against the 1.0 tile's view (run 12)::

    patch_logic: 3 cells removed, 73 nets and 74 cells added, 11 pins of kept cells moved
    patch: 9 new scan flops ahead of u_capture.row\[127\]$_DFF_P_ on clk_dsp
    patch: 16 buffers beside kept drivers for new loads beyond 20 um
    patch: 91 cells added, 3 removed (0 swept), 47 routed nets taken up
    patch: 364 cells added, 0 resized, 3 removed; 0 others moved
    patch: ring tiles 80.2/77.6/77.5/79.8/83.6/77.4/77.5/80.4 ps of 88, top 128.8 ps of 200, slack 173.0 ps

The stage's log lists every cell it adds or removes. Counted by cell, the
patch's 91 additions are 9 SDFHx1, an ICGx3, 20 AND2x2, 3 AND3x1, 2
AND4x1, 4 AO221x1, an AO32x1, 15 INVx1, 10 NOR2xp33, a NOR4xp25, an
OAI21x1, an OR3x1, an OR5x1, 5 XOR2x2, 16 BUFx4 (eco_isolate*) and a BUFx4f
(eco_clkbuf*); the three removed cells are _19124_ (INVx1), _19125_ (OR3x1)
and _19129_ (OA211x2). The other 273 additions are the spare cells of
doc/spares/dfe_top.txt.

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
  loads their leaf. Runs 10 and 11 took that load off the leaf (below).
- Run 7: the hand-off timing check, extended to the table points beside each
  port's own slew and load, found the late clock-to-output of 28 ldpc_data
  bits 1.4 to 1.9 ps optimistic at 46.08 fF.
- Run 9: sign-off passed, but the flat timing check's worst setup path at SS
  was new: fifo_clear to the FIFO's drop count at +17.5 ps, where the 1.0
  base, timed the same way, has +113.4 ps. The patch's cells had been joined
  to fifo_clear's net about 100 um from its flop, so the net carried
  22.7 fF in place of 3.3 fF and its slew at SS was 294 ps. Seven more 1.0
  nets had gained 13 to 15 fF. Sign-off's own worst slack, on the ring, did
  not move, so only the flat check showed it. In run 10 a BUFx4 beside the
  1.0 driver takes every new load beyond 20 um (16 such buffers); the path
  then has its 1.0 slack back. The worst flat path at SS is head[3] of the
  FIFO to an SRAM address at +64.5 ps (+69.7 ps in 1.0), 5.2 ps later
  since a spare flop loads the leaf that clocks head[3].
- Run 10: the new gate moved beside its leaf's driver drove the 14 fF wire
  to its flops itself, which sign-off's clock check failed at 134.0 ps of
  slew at TT. In run 11 the gate stays beside its flops and takes its clock
  through a BUFx4f beside the leaf's driver; the clock slew is 29.2 ps and
  the flat skew 32.5 ps at SS. Sign-off's frozen check counted that buffer
  as a change of the clock tree, and it is listed under the exceptions with
  its reason.

Clean-checkout runs
-------------------

Runs 9 and 12 cloned the commit into an empty folder, with build/ a link to
an empty cache folder, and ran ``make signoff`` and then ``signoff run
--release`` on the tile and on the top. Run 9 took 48 minutes to the
verdicts and 38 more for the two release runs. Run 12 took 58 minutes to
the verdicts, on a machine shared with other work, and 41 more for the two release runs, which passed at both levels. From run
12's build/signoff.txt::

    dfe_tile: SIGNOFF PASS dfe_tile: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    dfe_top: SIGNOFF PASS dfe_top: 31 passed; not applicable: antenna, rebuilt, faults
    PASS check-base-layout: the rebuilt base equals release 1.0 in 3 files
    PASS check-flat-timing: setup and hold met in func_SS func_FF shift_SS shift_FF
    PASS check-flat-skew: clk_dsp skew within 100 ps at SS FF
    PASS check-ring-budget: every tile and the top's share within budget, top 128.8 of 200 ps
    PASS check-handoff-timing: 5188 arc edges at 0 ps and 20750 at the table points nearest
    the block's slews and loads, at SS FF, none more than 1 ps optimistic
    PASS own checks and hand-off

Figures
-------

========================================  ===============  ===============  ===============  ===============
figure                                    tile 1.0         tile 1.1         top 1.0          top 1.1
========================================  ===============  ===============  ===============  ===============
setup at SS, sign-off (ps)                +8.4             +8.4             +11.7            +11.7
hold at SS / FF, sign-off (ps)            +25.7 / +6.2     +24.9 / +6.2     +28.0 / +9.2     +28.0 / +9.2
ring, tile's pin to pin, sign-off (ps)    79.6 of 88       79.6 of 88       -                -
top's share of the ring (ps)              -                -                128.2 of 200     128.8 of 200
cells added / removed / resized / moved   -                195/0/0/0        -                364/3/0/0
nets rerouted                             -                58               -                499
synthesized cells                         10,045           10,045           13,927           14,034
cell area (um2)                           1,736.2          1,758.3          -                4,290.4
clock slew at TT (ps)                     30.2             30.2             -                29.2
flat setup at SS / hold at FF (ps)        -                -                +69.7 / +6.0     +64.5 / +6.0
flat clk_dsp skew at SS / FF (ps)         -                -                32.1 / 24.3      32.5 / 24.3
static IR drop, top VDD / VSS             -                -                0.954% / 0.991%  0.954% / 1.018%
utilization, cells and taps               63.38%           64.18%           20.02% (a)       20.16% (a)
SLVT share                                3.8%             3.8%             8.1%             8.0%
========================================  ===============  ===============  ===============  ===============

(a) Of the core less the tiles and SRAMs; the 1.0 figure is the 1.1 layout
less its spare cells, as check-slvt prints it.

The 1.1 figures are those of run 12; the 1.0 figures are release 1.0's
(runs R08), except the top's utilization. The spares stage changed the
tile's hold at SS only. The top's cells added are the patch's 91 and the
273 spare cells; nets_rerouted counts every net whose wires differ from
release 1.0's, among them those beside the new cells that the router
moved. The top's share of the ring moved by 0.6 ps with the isolating
buffers of run 10 (128.2 ps in run 9); the path's change was not traced.

Not done
--------

- The clock trees were not rebalanced for the spare flops; the top's flat
  skew is within 0.4 ps of release 1.0's.
- The tile's views were not checked at the table points beside their
  ports' loads, where the top's views fell short in run 7. The flat timing
  check times the tiles from their own netlists and parasitics, and passed.
- runs/signoff.csv holds the figures recorded in the tree before runs 10
  and 11. Run 12's lie within 0.05% of them, and sign-off's record check
  passed; they were not recorded again.
- Utilization is counted from the DEFs by check-slvt; the top's 1.0 row is
  that count less the spares, not a run on the 1.0 layout.
