===========================================================
r20: release 1.1, tie cells, clock tree and the worst paths
===========================================================

Run r20 is one ``make signoff FLOW_THREADS=8 SIGNOFF_FLAGS=--record`` in a fresh clone with
``build/`` a link to an empty folder, followed by ``make handoff`` and a release run, on the RTL of
release 1.0. Its flow shares tie cells (``flow/tie_share.tcl``, at most 8 pins of a kind within
120 um per cell), may size scan flops within their family and never uses ``sg13g2_buf_1``. The
clock tree starts its leaves at ``sg13g2_buf_4`` without dummy loads (record of r19) and brings each
leaf within 0.1 ns of its branch median, and the eco stage mends clock pins over the slew limit.
Sign-off (``[power]`` ``macro_mw``) and the own grid check take the SRAMs at their counted power.

The clone was made at commit ccc8566, and ``make signoff`` started at 17:57. Synthesis to detailed
routing took 32 minutes. A sign-off run of a working build with the same scripts then found 29
register clock pins over the clock slew limit (up to 212 ps at the typical corner against 150), so
the run was stopped in its eco stage. Commit cf82939 adds the clock-pin repair to ``flow/eco.tcl``
alone, and at 18:32 ``make signoff`` ran again at that commit in the same build. It kept every stage
up to detailed routing and ran the rest, drc's extra rules and the own checks included, in 123
minutes, so r20 is two invocations on one empty build. Its global-route database (``5_1_grt.odb``)
and its sign-off figures equal the working build's.

Results
=======

Every check of the sign-off command but the routing check's top-layer row passed::

    OPEN  routing      5 of 6 items passed, 670 s
            fail top_layer: 48 nets above Metal5: core_clk on TopMetal2 at 801.000 3175.000 um, ...
    PASS  rtl          7 of 7 items passed, 1188 s
    PASS  drc          3 of 3 items passed, 4020 s
    N/A   record       21 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN hanoi (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record

The power by the Liberty alone (119.2 mW) comes from the power check run without the ``[power]``
table on the working build's identical final database. ``scan-shift`` (4 chains of 2,192 and 2,193
flops, spread 0.05%), ``four-state`` and ``check-layout`` passed, and the other own checks printed::

    current density: PASS, worst 55.0% against 56% (25 s)
    sym2: FAIL VDD worst static drop 20.43 mV (1.703%, limit 1.6%) at FILLER_454_1785 VDD Metal1 1217.2800 2079.0000
    sym2: pass VSS worst static drop 16.68 mV (1.390%, limit 1.6%)
    idle, bist_phase1, bist_phase2, bist_phase3: grid IR: PASS, worst VDD 1.047% (BIST phases 2 and 3)
    sign-off and own checks: 1 failed

``make handoff`` then gave ``hand-off: 41 files in build/hanoi/handoff``.

Before and after
================

Release 1.0 is run r16. Cell classes come from ``make cells``, and clock tree cells are the cells
from a clock pad to a register or macro clock pin. Skew is the last minus the first register
arrival of a branch in the flow's clock report. Power is sign-off's in the symbol-3 burst and the
own grid check's in the symbol-2 burst. Every power, IR and current-density figure is an
estimate on the SRAMs' typical-only Liberty.

.. table:: Release 1.0 (r16) and release 1.1 (r20)

   ===========================================  ===========================  ================================
   Figure                                       r16                          r20
   ===========================================  ===========================  ================================
   Flops and latches                            8,776, 557,104 um2           8,776, 557,260 um2
   Logic                                        44,196, 432,698 um2          44,196, 432,693 um2
   Buffers and inverters                        12,502, 91,645 um2           12,108, 98,273 um2
   Clock tree                                   1,800, 77,936 um2            1,832, 45,121 um2
   Hold delay cells                             2,426, 39,616 um2            2,328, 38,015 um2
   Antenna diodes                               2,241, 12,198 um2            2,253, 12,264 um2
   Tie cells                                    9,424, 68,396 um2            1,322, 9,595 um2
   Cell area, utilization                       1,279,593 um2, 53.74%        1,193,220 um2, 52.42%
   ``sg13g2_buf_16``, ``sg13g2_buf_1``          1,773, 5,192                 791, 0
   Power, symbol-3, Liberty / counted (macros)  134.4 (20.18) mW             119.2 (20.17) / 136.3 (37.28) mW
   Power, symbol-2, Liberty / counted (macros)  143.8 (50.87) mW             128.7 (50.87) / 143.1 (65.29) mW
   Clock network power, symbol-3                39.59 mW                     24.27 mW
   Setup at slow, func / shift / bist           +0.438 / +1.073 / +0.438 ns  +0.803 / +0.900 / +0.803 ns
   Hold at fast / slow, every mode              +0.031 / +0.182 ns           +0.043 / +0.050 ns
   Skew at slow, core_clk / FFT / detector      0.800 / 0.580 / 0.167 ns     0.706 / 0.252 / 0.075 ns
   Skew at slow, slices 0 / 1 / 2               0.376 / 0.485 / 0.322 ns     0.347 / 0.419 / 0.135 ns
   Skew at fast, core_clk / FFT / detector      0.640 / 0.470 / 0.091 ns     0.604 / 0.224 / 0.045 ns
   Skew at fast, slices 0 / 1 / 2               0.335 / 0.368 / 0.246 ns     0.334 / 0.357 / 0.102 ns
   IR drop at the sign-off peak, VDD / VSS      0.902% / 0.897% (Liberty)    0.92% / 0.90% (counted)
   IR drop, symbol-2, VDD / VSS (own check)     1.366% / 1.066% (Liberty)    1.703% / 1.390% (counted)
   Current density at the sign-off peak         50.7% (Liberty)              55.0% (counted)
   Signal wire length                           3,805,056 um                 3,849,612 um
   ===========================================  ===========================  ================================

The SRAM clock offsets of the clock report (register mean less macro arrival at the slow corner,
aim 1.5 ns) moved by up to 0.11 ns: FFT delay line 1.642 to 1.632 ns, slice 0 1.539 to 1.559,
slice 1 1.491 to 1.410, slice 2 1.512 to 1.511, symbol buffers 0 to 3 1.415, 1.412, 1.540 and 1.542
to 1.528, 1.515, 1.555 and 1.555. The largest distance from the aim fell from 0.142 to 0.132 ns,
but slice 0, slice 1 and symbol buffers 2 and 3 lie further from it than in r16, each within the
stage's balancing tolerance of 0.1 ns.

Worst setup paths of func
=========================

``make paths`` timed the final database with sign-off's parasitics at the slow corner. Launch and
capture are the clock latencies at the start and end registers, and the registers of the last four
paths lie in ``u_core.u_slice1``.

.. table:: Five worst setup paths of func at the slow corner (ns)

   ======  ======  =======  =====  =====  =========================================================
   Slack   Launch  Capture  Cells  Wires  Startpoint to endpoint
   ======  ======  =======  =====  =====  =========================================================
   +0.803  0.000   0.000    8.800  0.016  ``spi_csn`` to ``u_core.u_spi.u_csn_sync.sync_first_reg``
   +1.613  4.218   3.760    7.523  0.090  ``odd_total_re[15]_reg`` to ``odd_square[7]_reg``
   +1.677  4.218   3.770    7.476  0.089  ``odd_total_re[15]_reg`` to ``odd_square[39]_reg``
   +1.725  4.218   3.759    7.368  0.089  ``odd_total_re[15]_reg`` to ``odd_square[6]_reg``
   +1.795  4.218   3.770    7.350  0.089  ``odd_total_re[15]_reg`` to ``odd_square[8]_reg``
   ======  ======  =======  =====  =====  =========================================================

The worst path of func and bist is now the ``spi_csn`` path, set by its ``set_max_delay`` (10 ns
less the 8 ns input budget) and the pad. The core's worst paths, 1.17 ns better than in r16, start
at ``u_core.u_slice1.odd_total_re[15]_reg``, whose Q pin drives 224 fF (1.29 ns, 1.41 ns of slew)
into four ``sg13g2_buf_2`` (2.03 ns) and an ``sg13g2_inv_1`` driving 207 fF (1.00 ns). Repair stops
at positive slack, so the flop stays ``sg13g2_sdfrbpq_1``, and its clock arrives 0.46 ns after the
capture clock. The slice 1 branch spreads over 0.42 ns in the tree above its leaves, which the leaf
pass does not change. A ``sg13g2_sdfrbpq_2`` with a ``sg13g2_buf_8`` in place of the chain is the
next step.

Release run
===========

``signoff run signoff/hanoi.toml --release -j 6`` on r20's build, beside its own checks, took 27
minutes. Its drc left out the kit's extra rules, as at a release of over 10,000 cells, mutant 113
survived the mutant check, and the record check found the figures equal to those that r20 wrote to
``runs/signoff.csv``. The release bars allow no open item, so the top-layer row failed it alone::

    SIGNOFF FAIL hanoi (not signed off): 29 passed; failed: routing; not applicable: frozen, rebuilt, levels, faults

What failed or was not run
==========================

- The first invocation was stopped in its eco stage, which would have left 29 clock pins over the
  slew limit. Before that, the working build's eco stage had stopped on the bus pin
  ``u_core.u_symbuf.u_sb2.u_ram/A_DOUT[21]`` (``STA-0363``), fixed in commit 7e9524c.
- Two first forms of the leaf pass failed on the working build. ``replace_cell`` after an insertion
  stopped with ``EST-0104``, and a delay cell ahead of a buffer that also fed the tree made its
  subtree the latest of its branch (record of r19).
- The own grid check fails in the symbol-2 burst with the counted SRAM power, 1.703% VDD drop
  against 1.6%, on the Metal1 rails 23 um west of slice 0's ``u_acc_g1``. The count adds 14.4 mW to
  the Liberty's 128.7 mW, nearly all at the six accumulators, and on r16's layout the same
  correction gave 1.797%. The grid stays open.
- The bench, coverage and mutant checks ran on the unchanged bench of release 1.0, and the RTL
  comparison rests on random cycles. ``make density`` was not run.
