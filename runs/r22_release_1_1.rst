=========================================================
r22: release 1.1 with the joined grid, from a fresh clone
=========================================================

Run r22 is one ``make signoff FLOW_THREADS=8 SIGNOFF_FLAGS=--record`` in a fresh clone of commit
458ac4b with ``build/`` a link to an empty folder, followed by the release run and ``make
handoff``. This record was written while the run was still going. Commit 458ac4b carries the grid of commit 3aaff2e (TopMetal2 straps 12 um wide and
joined to the ring's east and west sides, record of r21) on the scripts and RTL of r20; the commits
between them change only records and document text. ``make signoff`` started at 03:58 and built
the chip from RTL to GDS and views in 185 minutes without a stop. The sign-off command started at
07:03. At 09:20, when this record was written, every check of it had ended but drc, whose last
deck of the kit's extra rules (the first of six) had been running for 107 minutes, and the own
checks, which follow the sign-off command in the same invocation, had not started.

The flow took 104 s for synthesis, 12 minutes for placement, 17 for the clock tree, 20 for global
route, 42 for detailed route, 39 for the repair stage on the routed database, 49 for fill and GDS
and 4 for the views. Every database from synthesis to the final one (``final.odb``,
``final.def``, ``final.v``) is byte-identical to r21's, which built the same design files on the
same machine at the same thread count, so the cell, path and power figures below that were taken
on r21's final database hold for r22.

Results
=======

The sign-off command had printed (the top-layer row shortened, the notes left out)::

    signoff 1.6d: hanoi (block, ihp-sg13g2); logs in /var/cache/hanoi-r22/signoff/hanoi
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 1 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 22 s
    PASS  structure    7 of 7 items passed, 56 s
    PASS  bench        17 of 17 items passed, 218 s
    PASS  equiv        6 of 6 items passed, 285 s
    PASS  crossings    12 of 12 items passed, 336 s
    PASS  placement    3 of 3 items passed, 353 s
    PASS  coverage     17 of 17 items passed, 387 s
    PASS  antenna      1 of 1 items passed, 431 s
    PASS  grid         11 of 11 items passed, 546 s
    PASS  parasitics   3 of 3 items passed, 695 s
    PASS  electrical   28 of 28 items passed, 697 s
    PASS  slack        60 of 60 items passed, 706 s
    PASS  corners      15 of 15 items passed, 711 s
    PASS  exceptions   3 of 3 items passed, 1042 s
    PASS  constrained  26 of 26 items passed, 1042 s
    PASS  clocks       27 of 27 items passed, 1043 s
    PASS  sdc          31 of 31 items passed, 1046 s
    OPEN  routing      5 of 6 items passed, 1194 s
            fail top_layer: 48 nets above Metal5: core_clk on TopMetal2 at 801.000 3175.000 um, ...
    PASS  macros       15 of 15 items passed, 1221 s
    PASS  gatesim      24 of 24 items passed, 1329 s
    PASS  power        5 of 5 items passed, 1745 s
    PASS  ir           2 of 2 items passed, 2088 s
    PASS  mutants      2 of 2 items passed, 2761 s
    PASS  rtl          7 of 7 items passed, 2962 s
    PASS  lvs          26 of 26 items passed, 4039 s

Every ended check but the routing check's top-layer row passed. That row, a fault of the command
kept in ``signoff/pending``, was tried again with signoff 1.6d and named the same 48
pad-to-bond-pad nets. The mutant check caught 30 of 30 and 19 of 20 mutants, with mutant 113
surviving as in r17 and r20. The slack figures below come from the timing reports of the slack
check. The command writes its ``figures:`` line and ``runs/signoff.csv`` only at its end, so
``runs/signoff.csv`` is still r20's, and the verdict line of r22 is not known yet.
Before and after
================

Release 1.0 is run r16, and r20 is the first build of release 1.1's scripts, on the grid of
release 1.0. The cell classes come from ``make cells`` on each final database; clock tree cells
are the buffers, inverters, delay cells, clock gates and clock muxes on the way from a clock pad to
a register or macro clock pin. Skew is the last minus the first register arrival of a branch in the
flow's clock report. Power is sign-off's, at the typical corner in the symbol-3 burst, and the own
grid check's in the symbol-2 burst. The symbol-3 figures by the Liberty alone come from a run of
the power check with a copy of the configuration without its ``[power]`` table, on r21's final
database. Figures marked r21 come from r21's own checks or sign-off figures on its final database,
which is byte-identical to r22's, since r22 had not yet produced them. Every power, IR and current-density figure is an estimate that rests on the SRAMs'
typical-only Liberty.

.. list-table:: Release 1.0 (r16), the first build of 1.1 (r20) and release 1.1 (r22)
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - r16
     - r20
     - r22
   * - Flops and latches
     - 8,776, 557,104 um2
     - 8,776, 557,260 um2
     - 8,776, 557,260 um2
   * - Logic
     - 44,196, 432,698 um2
     - 44,196, 432,693 um2
     - 44,196, 432,693 um2
   * - Buffers and inverters
     - 12,502, 91,645 um2
     - 12,108, 98,273 um2
     - 12,108, 98,273 um2
   * - Clock tree
     - 1,800, 77,936 um2
     - 1,832, 45,121 um2
     - 1,832, 45,121 um2
   * - Hold delay cells
     - 2,426, 39,616 um2
     - 2,328, 38,015 um2
     - 2,330, 38,048 um2
   * - Antenna diodes
     - 2,241, 12,198 um2
     - 2,253, 12,264 um2
     - 2,265, 12,329 um2
   * - Tie cells
     - 9,424, 68,396 um2
     - 1,322, 9,595 um2
     - 1,322, 9,595 um2
   * - Cell area, utilization
     - 1,279,593 um2, 53.74%
     - 1,193,220 um2, 52.42%
     - 1,193,318 um2, 52.42%
   * - ``sg13g2_buf_16``, ``sg13g2_buf_1``
     - 1,773, 5,192
     - 791, 0
     - 791, 0
   * - Power, symbol-3 burst (sign-off), macros
     - 134.4 mW, 20.18 mW
     - 119.2 mW, 20.17 mW by the Liberty; 136.3 mW, 37.28 mW counted
     - 119.24 mW, 20.17 mW by the Liberty; 136.34 mW, 37.28 mW counted
   * - Power, symbol-2 burst (own check), macros
     - 143.8 mW, 50.87 mW
     - 128.7 mW, 50.87 mW by the Liberty; 143.1 mW, 65.29 mW counted
     - 128.66 mW, 50.87 mW by the Liberty; 143.08 mW, 65.29 mW counted (r21)
   * - Clock network power, symbol-3 burst
     - 39.59 mW
     - 24.27 mW
     - 24.28 mW
   * - Branch skew at slow, core_clk / FFT / detector / slices 0, 1, 2 (ns)
     - 0.800 / 0.580 / 0.167 / 0.376 / 0.485 / 0.322
     - 0.706 / 0.252 / 0.075 / 0.347 / 0.419 / 0.135
     - 0.706 / 0.252 / 0.075 / 0.347 / 0.419 / 0.135
   * - Branch skew at fast, same branches (ns)
     - 0.640 / 0.470 / 0.091 / 0.335 / 0.368 / 0.246
     - 0.604 / 0.224 / 0.045 / 0.334 / 0.357 / 0.102
     - 0.604 / 0.224 / 0.045 / 0.334 / 0.357 / 0.102
   * - Setup at slow, func / shift / bist (ns)
     - +0.438 / +1.073 / +0.438
     - +0.803 / +0.900 / +0.803
     - +0.803 / +0.900 / +0.803
   * - Hold at fast, every mode (ns)
     - +0.031
     - +0.043
     - +0.039
   * - Hold at slow, every mode (ns)
     - +0.182
     - +0.050
     - +0.054
   * - IR drop at the sign-off peak, VDD / VSS
     - 0.902% / 0.897% (Liberty SRAM power)
     - 0.92% / 0.90% (counted)
     - 0.695% / 0.733% (counted)
   * - IR drop in the symbol-2 burst, VDD / VSS (own check)
     - 1.366% / 1.066% (Liberty)
     - 1.703% / 1.390% (counted); over the 1.6% bar
     - 1.366% / 1.160% (counted, r21)
   * - Worst current density at the sign-off peak
     - 50.7% (Liberty)
     - 55.0% (counted)
     - 20.4% (counted, r21)
   * - Signal wire length
     - 3,805,056 um
     - 3,849,612 um
     - 3,849,547 um (r21)

The grid moved the supply figures. Apart from them, r22 differs from r20 by two hold delay cells,
twelve antenna diodes and 4 ps of fast hold, which come from the repair stage on the routed
database; the flow's clock report gives r20's figures to the last digit printed. The SRAM clock
offsets of that report (register mean less macro arrival at the slow corner, aim 1.5 ns) are
therefore r20's: FFT delay line 1.632 ns, slice 0 1.559, slice 1 1.410, slice 2 1.511, symbol
buffers 0 to 3 1.528, 1.515, 1.555 and 1.555.

Worst setup paths of func
=========================

``make paths`` timed the final database with sign-off's parasitics at the slow corner (times in
ns). Launch and capture are the clock latencies at the start and end registers.

.. list-table:: Five worst setup paths of func at the slow corner
   :header-rows: 1
   :widths: 8 8 8 8 8 60

   * - Slack
     - Launch
     - Capture
     - Cells
     - Wires
     - Startpoint to endpoint
   * - +0.803
     - 0.000
     - 0.000
     - 8.800
     - 0.016
     - ``spi_csn`` to ``u_core.u_spi.u_csn_sync.sync_first_reg`` (``set_max_delay``, 8 ns input delay)
   * - +1.609
     - 4.219
     - 3.761
     - 7.527
     - 0.090
     - ``u_core.u_slice1.odd_total_re[15]_reg`` to ``u_core.u_slice1.odd_square[7]_reg``
   * - +1.673
     - 4.219
     - 3.770
     - 7.481
     - 0.090
     - ``u_core.u_slice1.odd_total_re[15]_reg`` to ``u_core.u_slice1.odd_square[39]_reg``
   * - +1.722
     - 4.219
     - 3.759
     - 7.370
     - 0.089
     - ``u_core.u_slice1.odd_total_re[15]_reg`` to ``u_core.u_slice1.odd_square[6]_reg``
   * - +1.794
     - 4.219
     - 3.770
     - 7.353
     - 0.089
     - ``u_core.u_slice1.odd_total_re[15]_reg`` to ``u_core.u_slice1.odd_square[8]_reg``

The paths are those of r20 within 4 ps. The worst path of func and bist is the ``spi_csn`` path
into its synchronizer, set by its ``set_max_delay`` and the input pad. The core's worst paths start
at ``u_core.u_slice1.odd_total_re[15]_reg``, a ``sg13g2_sdfrbpq_1`` whose Q pin drives 224 fF
(1.29 ns, 1.41 ns of slew) into a chain of four ``sg13g2_buf_2`` fanout buffers (2.08 ns), with an
``sg13g2_inv_1`` on the way that drives 207 fF (1.01 ns), and a launch clock 0.46 ns later than the
capture clock. A ``sg13g2_sdfrbpq_2`` with one ``sg13g2_buf_8`` in place of the chain is still the
next step for this path, and the slice 1 branch's spread of 0.42 ns lies in the tree above its
leaves.

What was not run
================

- At the time of writing, r22's drc with the kit's extra rules had not ended, its own checks
  (``scan-shift``, ``four-state``, ``check-layout``, ``check-current``, ``grid-ir``) had not started,
  and it had written no ``runs/signoff.csv``. The run was left going in its build folder.
- The release run (``signoff run signoff/hanoi.toml --release``) and ``make handoff`` were not run on
  r22, because they need the whole sign-off run to have ended and the release run must not run
  beside another drc.
- ``make cells`` and ``make paths`` ran on r21's build, whose final database is byte-identical to
  r22's, the paths with the parasitics of a sign-off ``parasitics`` run on that build.
