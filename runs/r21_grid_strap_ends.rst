========================================================
r21: TopMetal2 straps joined to the ring's east and west
========================================================

Run r20 left the own grid check over its bar in the symbol-2 burst once the SRAMs drew their
counted power: 1.703% VDD drop against 1.6%. This record gives the cause, the trials that chose the
fix, and the working build r21 that carries it.

Cause
=====

The chip was first rebuilt at commit 204e384 with ``make final FLOW_THREADS=8`` (the scripts of
release 1.1, so the same stages as r20). It is called the working build below, and it ran on the
machine that ran r21. The grid of that build shows what the drop map did not: pdngen draws most TopMetal2 straps only from the first to the last TopMetal1 strap of their net, and
leaves them short of the ring, whose east and west sides are on TopMetal1. Of the 34 VDD straps, 12
reached the west side and 6 the east side. The east VDD pad therefore fed the core through the
Metal1 rails that end on the ring, which is where r20 found its worst current density (55.0% on a
Metal1 rail beside that pad), and the ring's west side, fed from the north and south pads, reached
the west half only through the TopMetal1 straps.

The worst drop lies on a few large clock buffers of slice 0's tree (``clkbuf_4_11_0`` and
``clkbuf_5_22__f`` of ``u_core.u_slice0.clk_regs``) at (1224, 2080) um, at the end of Metal1 rails
that stop at the keep-out of slice 0's ``u_acc_g1`` 47 um from their nearest via stack. Cells 190 um
to the west read 13.4 mV, so about 5 mV of the worst drop arises near that rail end.

Trials
======

Each trial rebuilt the grid of the working build's global-route database with the pdn stage's
commands and the trial's change, and ran ``scripts/grid_ir.tcl`` in the symbol-2 window with the
activity of that database's netlist (a bench run of it, as ``make activity`` does) and the counted
SRAM power; the database is not routed, so the parasitics are estimated from placement.
``scripts/check_current.py`` read the currents of the same window. A join cuts the strap end over
the ring side of its own net with a TopVia2 array; where the other supply's pad connections cross
the ring, the end keeps the widest part of the strap that clears them.

.. table:: Grid trials on the working build's global-route database, symbol-2 burst

   ==========================================  ================  ================  ============================================
   Grid                                        VDD worst         VSS worst         Worst current density
   ==========================================  ================  ================  ============================================
   As in r20, TopMetal2 6 um                   21.03 mV, 1.752%  17.87 mV, 1.489%  25.4%, VDD pad connection on Metal4
   Ends joined where they clear by 5 um, 6 um  18.90 mV, 1.575%  17.29 mV, 1.441%  41.6%, VDD Metal5 strap over symbol buffer 0
   Same, TopMetal2 12 um                       18.03 mV, 1.502%  15.23 mV, 1.269%  26.2%, VDD pad connection on Metal4
   Same, TopMetal2 12 um, ring 14 um           17.48 mV, 1.457%  14.72 mV, 1.227%  26.1%, VDD pad connection on Metal4
   Ends narrowed to clear by 2.5 um, 6 um      18.77 mV, 1.564%  17.32 mV, 1.443%  40.8%, VDD Metal5 strap over symbol buffer 0
   Same, TopMetal2 12 um (the fix)             16.83 mV, 1.403%  15.23 mV, 1.269%  33.6%, VDD Metal5 strap over symbol buffer 0
   Same, TopMetal2 18 um                       16.17 mV, 1.347%  14.12 mV, 1.177%  34.6%, VDD Metal5 strap over symbol buffer 0
   ==========================================  ================  ================  ============================================

The wider ring would move the rails' via stacks at the ring, which the pad wires cross on Metal2
to Metal5, so it was left out. Straps of 12 um keep the grid's pitch and leave half of TopMetal2's
area free; 18 um would gain another 0.6 mV. A first form of the join placed single-cut vias, whose
current the own current check, which shares a via's current over the cuts of one via, read on one
cut (62.8%); the join now places one via with a cut array. A second form placed its array where the
pdn stage's own cuts already joined the ring and overlapped them (TV2.a and TV2.b in a drc run of
the KLayout deck's TopMetal1, TopVia1, TopVia2 and TopMetal2 tables on a stream of the grid alone);
the join now leaves those ends to the cuts already there. The final form passed that run.

Commit 3aaff2e sets TopMetal2 to 12 um and joins the strap ends in ``flow/pdn.tcl``. In the pdn
stage, 48 VDD ends are joined (24 narrowed, 24 by cuts already there) and 6 are left short by the
VSS pad connections; 27 VSS ends are joined and none is left short.

Run r21
=======

Run r21 is ``make gds views FLOW_THREADS=8`` on commit 3aaff2e in the working build's folder, so
every stage from the pdn stage on ran again with the committed scripts. Its placement (every
instance's master, location and orientation) and the routed signal nets of its detailed-routing
database (the DEF's COMPONENTS and NETS sections) are identical to those of the working build at
204e384, since nothing above Metal5 is routed. The repair stage gave slow setup +0.339 ns and
fast hold +0.039 ns on its own report, with 25 hold delay cells. The final database differs
slightly from r20's: sign-off power 136.34 mW against 136.33 mW, wire length 3,849,547 um against
3,849,612 um, cell area 1,193,318 um2 by ``make cells``.

Sign-off ran in two parts with their own output folders: ``--only grid,routing,macros,power,ir``
with ``signoff/hanoi.toml``, and ``--only lvs,drc`` with a copy of it in a scratch folder that adds
``[decks] extra_rules = false``, which leaves out the kit's extra rules. It printed::

    PASS  grid         11 of 11 items passed, 358 s
    OPEN  routing      5 of 6 items passed, 520 s
            fail top_layer: 48 nets above Metal5: core_clk on TopMetal2 at 801.000 3175.000 um, ...
    PASS  macros       15 of 15 items passed, 524 s
    PASS  power        5 of 5 items passed, 603 s
    PASS  ir           2 of 2 items passed, 871 s
    PASS  drc          3 of 3 items passed, 3134 s
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
            note: not counted: 822 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, ...)

The ``ir`` check read 0.695% VDD (8.34 mV at ``clkbuf_4_11_0_u_core.u_slice0.clk_regs``) and
0.733% VSS (8.79 mV), against 0.92% and 0.90% in r20. ``make check-current`` on its currents read
20.4% on a Metal1 VDD rail at (2903, 1414) um, against 55.0% in r20. The own checks printed::

    layout checks: PASS, 11 passed (31 s)
    sym2: pass VDD worst static drop 16.40 mV (1.366%, limit 1.6%) at FILLER_454_1785 VDD Metal1 1217.2800 2079.0000
    sym2: pass VSS worst static drop 13.92 mV (1.160%, limit 1.6%) at FILLER_437_2636 VSS Metal1 1625.7600 2014.7400
    sym2: current density: PASS, worst 32.5% against 56%
    idle, bist_phase1, bist_phase2, bist_phase3: grid IR: PASS, worst VDD 0.887% (BIST phases 2 and 3)

.. table:: Own grid check before and after, counted SRAM power (estimates)

   ===================  ================  ================  ===================
   Window               r20 VDD / VSS     r21 VDD / VSS     r21 current density
   ===================  ================  ================  ===================
   Symbol-2 burst       20.43 / 16.68 mV  16.40 / 13.92 mV  32.5%
   Idle between bursts  2.14 / 1.72 mV    1.92 / 1.58 mV    9.7%
   BIST phase 1         6.29 / 5.28 mV    5.33 / 4.48 mV    9.8%
   BIST phase 2         12.57 / 8.79 mV   10.65 / 7.51 mV   17.4%
   BIST phase 3         12.56 / 8.79 mV   10.65 / 7.51 mV   17.4%
   ===================  ================  ================  ===================

What was not run
================

- Timing, electrical, the bench, gate-level simulation, coverage, mutants and equivalence were not
  run on r21. Its netlist before the repair stage is that of the working build, and the grid does
  not enter them.
- drc ran without the kit's extra rules, and in a configuration copy outside the repository.
- lvs started with drc but had not ended when this record was written, so it has no verdict on
  r21.
- ``make handoff`` was not run on r21.
- ``make signoff`` was not run as one whole run in a fresh clone, and no release run was made on
  r21. That remains to be done before the grid change is released.
- The trials estimate parasitics from placement on an unrouted database, and rest on the SRAMs'
  typical-only Liberty and their counted accesses; every power, IR and current-density figure here
  is an estimate.
