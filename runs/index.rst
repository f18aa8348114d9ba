====
Runs
====

One row for each run that decided something. Times are at SS for setup and
at FF for hold, from the stage's own timer unless the row names sign-off.
Overflow is the global router's, DRC the detailed router's violations, area
the die.

====  =======  =========  ====================  ==========  ========  ==========  ========  =====  =============
run   commit   level      stage reached         WNS (ps)    TNS (ps)  hold (ps)   overflow  DRC    area (um2)
====  =======  =========  ====================  ==========  ========  ==========  ========  =====  =============
R01   5bdb410  dfe_tile   synthesis, NTAPS 5-9  +4.4 at 9   0         -           -         -      1,487.8 cells
R04   d3fc488  dfe_tile   placement             +1.0        0         -           0         -      2,998 die
R04   d3fc488  dfe_tile   clock tree            -32.5 (a)   -32.5     +6.8        -         -      2,998 die
R04   d3fc488  dfe_tile   detailed route        -20.5 (a)   -20.5     -           -         0      2,998 die
R05   d3fc488  dfe_top    placement             +119.7      0         (b)         -         -      53,700 die
R05   d3fc488  dfe_top    clock tree            +76.3       0         +10.1       -         -      53,700 die
R05   d3fc488  dfe_top    global route          +75.8       0         +10.0       0         -      53,700 die
R02   d907492  dfe_tile   sign-off, PASS        +5.6        0         +5.9        -         0      2,998 die
R03   5acafac  dfe_top    global route          +116.7      0         +10.0       0         -      53,700 die
R03   5acafac  dfe_top    sign-off, OPEN        +129.5      0         +8.6        -         0      53,700 die
R03   88cd118  dfe_top    sign-off, PASS        +129.5      0         +8.6        -         0      53,700 die
R03   ffa26a1  dfe_top    sign-off, PASS        +129.5      0         +8.6        -         0      53,700 die
R06   a00214f  dfe_tile   detailed route        -23.3 (a)   -23.3     -           -         0      2,998 die
R06   a00214f  dfe_top    global route          +113.6      0         +10.1       0         -      53,700 die
R06   a00214f  dfe_top    fill                  +143.6      0         +9.9        -         0      53,700 die
R06   45ed087  dfe_tile   sign-off, PASS        +1.1        0         +6.7        -         0      2,998 die
R06   45ed087  dfe_top    sign-off, PASS        +151.5      0         +9.7        -         0      53,700 die
R06   f03ef67  dfe_tile   make signoff, PASS    +1.1        0         +6.7        -         0      2,998 die
R06   f03ef67  dfe_top    make signoff, PASS    +151.5      0         +9.7        -         0      53,700 die
R07   3d79314  dfe_tile   detailed route        +10.0       0         +5.1 (c)    -         0      2,998 die
R07   3d79314  dfe_top    fill                  +17.9 (d)   0         +9.3        -         0      53,700 die
R08   558c580  dfe_top    fill                  +25.4       0         +8.6        -         0      53,700 die
R08   e04a281  dfe_tile   sign-off, PASS        +9.2        0         +6.4        -         0      2,998 die
R08   e04a281  dfe_top    sign-off, PASS        +26.0 (d)   0         +8.5        -         0      53,700 die
R08   f5e7e80  dfe_tile   ECO                   +8.7        0         +2.5        -         0      2,998 die
R08   f5e7e80  dfe_top    fill                  +29.7 (e)   0         +8.0        -         0      53,700 die
R08   f5e7e80  dfe_tile   sign-off, PASS        +8.4        0         +6.2        -         0      2,998 die
R08   f5e7e80  dfe_top    sign-off, PASS        +11.7 (d)   0         +9.2        -         0      53,700 die
R08   09103e6  dfe_tile   make signoff, PASS    +8.4        0         +6.2        -         0      2,998 die
R08   09103e6  dfe_top    make signoff, PASS    +11.7 (d)   0         +9.2        -         0      53,700 die
R09   b6c8d64  dfe_tile   make signoff, PASS    +8.4        0         +6.2        -         0      2,998 die
R09   b6c8d64  dfe_top    make signoff, PASS    +11.7 (d)   0         +9.2        -         0      53,700 die
R09   64a27f2  dfe_top    patch                 +11.3       0         +9.7        -         0      53,700 die
R09   f959eeb  dfe_tile   make signoff, PASS    +8.4        0         +6.2        -         0      2,998 die
R09   f959eeb  dfe_top    make signoff, PASS    +11.7 (d)   0         +9.2        -         0      53,700 die
R10   0555133  r1_2 top   final (ECO)           +11.3       0         +9.7        -         0      53,700 die
R10   0555133  r1_2 top   sign-off, PASS        +11.7 (d)   0         +9.2        -         0      53,700 die
R10   e941a5d  dfe_tile   make signoff, PASS    +8.4        0         +6.2        -         0      2,998 die
R10   e941a5d  dfe_top    make signoff, PASS    +11.7 (d)   0         +9.2        -         0      53,700 die
R10   e941a5d  r1_2 top   make signoff, PASS    +11.7 (d)   0         +9.2        -         0      53,700 die
R11   cf04886  tile 1g    ECO                   +4.5        0         +2.5        -         0      2,998 die
R11   cf04886  top 1g     route                 +25.1       0         +8.9        -         0      53,700 die
R11   tree     top 1g     clock tree, FAIL      -28.1 (d)   -28.1     -10.1       -         -      53,700 die
R11   23fc72f  tile 1g    ECO                   +5.1        0         +4.0        -         0      2,998 die
R11   23fc72f  top 1g     spares                +26.4       0         +9.2        -         0      53,700 die
R11   1da9dc2  tile 1g    sign-off, PASS        +4.3        0         +6.4        -         0      2,998 die
R11   1da9dc2  top 1g     sign-off, PASS        +26.7       0         +7.0        -         0      53,700 die
R11   e49db6c  tile 1g    make signoff, PASS    +4.3        0         +6.4        -         0      2,998 die
R11   e49db6c  top 1g     make signoff, PASS    +26.7       0         +7.0        -         0      53,700 die
R12   fd4291e  r3_0 top   sign-off, FAIL (f)    +15.3       0         +8.2        -         0      53,700 die
R12   eee3fd5  r3_0 top   spares                +15.2       0         +5.7        -         0      53,700 die
R12   eee3fd5  r3_0 top   sign-off, FAIL (g)    +15.6       0         +7.3        -         0      53,700 die
R12   1b70a5b  r3_0 top   spares                +19.5       0         +9.6        -         0      53,700 die
R12   1b70a5b  r3_0 top   sign-off, PASS        +19.8       0         +6.9        -         0      53,700 die
R12   895efe8  r3_0 top   spares                +19.6       0         +9.9        -         0      53,700 die
R12   895efe8  r3_0 top   sign-off, PASS        +19.9       0         +9.6        -         0      53,700 die
R12   46ffc11  r3_0 top   make signoff, PASS    +19.9       0         +9.6        -         0      53,700 die
R13   62498d7  r4_0 top   spares                +21.9       0         +8.1        -         0      53,700 die
R13   62498d7  r4_0 top   sign-off, FAIL (h)    +22.7       0         -1.2        -         0      53,700 die
R13   0a90aad  r4_0 top   spares                +22.2       0         +9.6        -         0      53,700 die
R13   0a90aad  r4_0 top   sign-off, PASS        +22.9       0         +9.3        -         0      53,700 die
R13   66b691f  r4_0 top   make signoff, PASS    +22.9       0         +9.3        -         0      53,700 die
====  =======  =========  ====================  ==========  ========  ==========  ========  =====  =============

(a) the ring path, which the layout tool reads 20 to 33 ps late behind the
clock tree (runs R04); sign-off's timing of the routed tile is in R02.
(b) hold before the clock tree is not judged.
(c) at the clock stage, the last to repair hold.
(d) the ring's bound to tile 0's carry_in, which counts the tile's setup time
at the pin.
(e) the layout tool's timer, in which the ring's bound to tile 0 counts the
tile's setup time at the pin as well.
(f) the power goal (78.614 mW) and the record.
(g) the record alone, before runs/signoff.csv had a row of dfe_top_r3_0.
(h) hold at FF from four adc_data inputs, on the first layout of release
4.0, built as dfe_top_r3_1.

``make signoff`` rows: one rebuild of every level from a clean checkout,
with the sign-off command and the project's own checks.

Records: r01_ntaps_trial.rst (R01), r02_tile_signoff.rst (R02),
r03_top_layout.rst (R03), r04_tile_placement.rst (R04),
r05_top_placement.rst (R05), r06_budgets_and_signoff.rst (R06),
r07_ring_budget.rst (R07), r08_eco_and_release.rst (R08),
r09_release_1_1.rst (R09), r10_release_1_2.rst (R10; level dfe_top_r1_2 as
"r1_2 top"), r11_grade_1ghz.rst (R11; levels dfe_tile_1ghz and dfe_top_1ghz
as "tile 1g" and "top 1g", timed at 1.0 ns), r12_release_3_0.rst (R12;
level dfe_top_r3_0 as "r3_0 top"), r13_release_4_0.rst (R13; level
dfe_top_r4_0 as "r4_0 top"). Failed runs are described in their records.
