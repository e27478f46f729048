===========================================================
r20: release 1.1, tie cells, clock tree and the worst paths
===========================================================

Run r20 is one ``make signoff FLOW_THREADS=8 SIGNOFF_FLAGS=--record`` in a fresh clone with
``build/`` a link to an empty folder, followed by ``make handoff``. It rebuilt the chip from RTL on
the RTL of release 1.0, with three changes to the flow and one to the sign-off configuration:

- The floorplan stage still gives every tied pin a tie cell, and the resize stage
  (``flow/tie_share.tcl``) now splits the tied pins of each kind by position into groups of at
  most 8 within 120 um and keeps one tie cell per group, moved to the group's centre.
- Layout stages may size a scan flop within its family (``sg13g2_sdfrbpq_1`` and ``_2``) and never
  use ``sg13g2_buf_1``.
- The clock tree starts every leaf at ``sg13g2_buf_4`` with no dummy loads (trials in the record of
  r19), sizes up the leaf of a clock pin over the slew limit, and brings every leaf within 0.1 ns
  of its branch median. The eco stage gives clock pins over the limit on the extracted wires a
  larger leaf buffer or a buffer beside them.
- Sign-off adds the SRAM power that the counted accesses show above the Liberty's figure
  (``[power]`` ``macro_mw``), and the own grid check raises each macro to its counted power.

The clone was made at commit ccc8566 and ``make signoff`` started at 17:57 with ``build/`` empty.
Synthesis to detailed routing ran in 32 minutes. A sign-off run of a working build made with the
same scripts at the same thread count then found 29 register clock pins over the clock slew limit
(``clocks``, up to 212 ps at the typical corner against 150), and the run was stopped in its eco
stage. The eco stage got the clock-pin repair of commit cf82939, the clone was fast-forwarded to
that commit, which changes only ``flow/eco.tcl`` among the files the earlier stages read, and
``make signoff`` was started again at 18:32 in the same build. It kept every stage up to detailed
routing by the content of its inputs and ran from the eco stage on: eco, final database, GDS,
views, one whole sign-off run with drc and the kit's extra rules, and the own checks, in 123
minutes. The run is therefore two invocations of ``make signoff`` on one empty build, not one.
Its stages to global routing were byte-identical to those of the working build (``5_1_grt.odb``
compared), and the figures of its sign-off run equal that build's to the last digit printed.

Results
=======

The sign-off command printed (the top-layer row shortened)::

    signoff 1.6d: hanoi (block, ihp-sg13g2); logs in /var/cache/hanoi-r20/signoff/hanoi
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 11 s
    PASS  structure    7 of 7 items passed, 30 s
    PASS  bench        17 of 17 items passed, 83 s
    PASS  equiv        6 of 6 items passed, 116 s
    PASS  crossings    12 of 12 items passed, 135 s
    PASS  placement    3 of 3 items passed, 138 s
    PASS  antenna      1 of 1 items passed, 171 s
    PASS  parasitics   3 of 3 items passed, 188 s
    PASS  electrical   28 of 28 items passed, 192 s
    PASS  slack        60 of 60 items passed, 193 s
    PASS  grid         11 of 11 items passed, 194 s
    PASS  corners      15 of 15 items passed, 198 s
    PASS  coverage     17 of 17 items passed, 202 s
    PASS  constrained  26 of 26 items passed, 308 s
    PASS  clocks       27 of 27 items passed, 309 s
    PASS  sdc          31 of 31 items passed, 313 s
    PASS  exceptions   3 of 3 items passed, 315 s
    PASS  gatesim      24 of 24 items passed, 472 s
    PASS  macros       15 of 15 items passed, 543 s
    PASS  power        5 of 5 items passed, 644 s
    OPEN  routing      5 of 6 items passed, 670 s
            fail top_layer: 48 nets above Metal5: core_clk on TopMetal2 at 801.000 3175.000 um, gen_rpt_data[0].u_pad.pad on TopMetal2 at 3175.000 399.000 um, gen_rpt_data[10].u_pad.pad on TopMetal2 at 31
    PASS  ir           2 of 2 items passed, 768 s
    PASS  mutants      2 of 2 items passed, 1160 s
    PASS  rtl          7 of 7 items passed, 1188 s
    PASS  lvs          26 of 26 items passed, 1451 s
    PASS  drc          3 of 3 items passed, 4020 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       21 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN hanoi (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record


The power figure before the SRAM correction (119.2 mW) comes from a run of the power check alone
with a copy of the configuration without its ``[power]`` table, on the working build's final
database, which is identical to r20's. The own checks printed::

    scan shift: 4 chains, lengths 2192 2193 2192 2193, spread 0.05%, 26 s, PASS
    four state: 23 outputs, 1000 samples after rst_n release, 0 with X or Z, 10 s, PASS
    layout checks: PASS, 11 passed (14 s)
    current density: PASS, worst 55.0% against 56% (25 s)
    sym2: FAIL VDD worst static drop 20.43 mV (1.703%, limit 1.6%) at FILLER_454_1785 VDD Metal1 1217.2800 2079.0000
    sym2: pass VSS worst static drop 16.68 mV (1.390%, limit 1.6%)
    idle, bist_phase1, bist_phase2, bist_phase3: grid IR: PASS, worst VDD 1.047% (BIST phases 2 and 3)
    sign-off and own checks: 1 failed

``make handoff`` then gave ``hand-off: 41 files in build/hanoi/handoff``.
    FAIL VDD worst static drop 20.43 mV (1.703%, limit 1.6%) at FILLER_454_1785 VDD Metal1 1217.2800 2079.0000


Before and after
================

Release 1.0 is run r16. The cell classes come from ``make cells`` on each final database; clock
tree cells are the buffers, inverters, delay cells, clock gates and clock muxes on the way from a
clock pad to a register or macro clock pin. Skew is the last minus the first register arrival of
a branch in the flow's clock report. Power is sign-off's, at the typical corner in the symbol-3
burst, and the own grid check's in the symbol-2 burst. Every power, IR and current-density figure is
an estimate that rests on the SRAMs' typical-only Liberty.

.. list-table:: Release 1.0 (r16) and release 1.1 (r20)
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - r16
     - r20
   * - Flops and latches
     - 8,776, 557,104 um2
     - 8,776, 557,260 um2
   * - Logic
     - 44,196, 432,698 um2
     - 44,196, 432,693 um2
   * - Buffers and inverters
     - 12,502, 91,645 um2
     - 12,108, 98,273 um2
   * - Clock tree
     - 1,800, 77,936 um2
     - 1,832, 45,121 um2
   * - Hold delay cells
     - 2,426, 39,616 um2
     - 2,328, 38,015 um2
   * - Antenna diodes
     - 2,241, 12,198 um2
     - 2,253, 12,264 um2
   * - Tie cells
     - 9,424, 68,396 um2
     - 1,322, 9,595 um2
   * - Cell area, utilization
     - 1,279,593 um2, 53.74%
     - 1,193,220 um2, 52.42%
   * - ``sg13g2_buf_16``, ``sg13g2_buf_1``
     - 1,773, 5,192
     - 791, 0
   * - Power, symbol-3 burst (sign-off), macros
     - 134.4 mW, 20.18 mW
     - 119.2 mW, 20.17 mW by the Liberty; 136.3 mW, 37.28 mW with the counted SRAM power
   * - Power, symbol-2 burst (own check), macros
     - 143.8 mW, 50.87 mW
     - 128.7 mW, 50.87 mW by the Liberty; 143.1 mW, 65.29 mW with the counted SRAM power
   * - Clock network power, symbol-3 burst
     - 39.59 mW
     - 24.27 mW
   * - Branch skew at slow, core_clk / FFT / detector / slices 0, 1, 2 (ns)
     - 0.800 / 0.580 / 0.167 / 0.376 / 0.485 / 0.322
     - 0.706 / 0.252 / 0.075 / 0.347 / 0.419 / 0.135
   * - Branch skew at fast, same branches (ns)
     - 0.640 / 0.470 / 0.091 / 0.335 / 0.368 / 0.246
     - 0.604 / 0.224 / 0.045 / 0.334 / 0.357 / 0.102
   * - Setup at slow, func / shift / bist (ns)
     - +0.438 / +1.073 / +0.438
     - +0.803 / +0.900 / +0.803
   * - Hold at fast, every mode (ns)
     - +0.031
     - +0.043
   * - Hold at slow, every mode (ns)
     - +0.182
     - +0.050
   * - IR drop at the sign-off peak, VDD / VSS
     - 0.902% / 0.897% (Liberty SRAM power)
     - 0.92% / 0.90% (corrected)
   * - IR drop in the symbol-2 burst, VDD / VSS (own check)
     - 1.366% / 1.066% (Liberty)
     - 1.703% / 1.390% (counted); over the 1.6% bar
   * - Worst current density at the sign-off peak
     - 50.7% (Liberty)
     - 55.0% (corrected)
   * - Signal wire length
     - 3,805,056 um
     - 3,849,612 um

The SRAM clock offsets of the clock report (register mean less macro arrival at the slow corner,
aim 1.5 ns) moved by up to 0.11 ns: FFT delay line 1.642 to 1.632 ns, slice 0 1.539 to 1.559,
slice 1 1.491 to 1.410, slice 2 1.512 to 1.511, symbol buffers 0 to 3 1.415, 1.412, 1.540 and 1.542
to 1.528, 1.515, 1.555 and 1.555. The largest distance from the aim fell from 0.142 to 0.132 ns,
but slice 0, slice 1 and symbol buffers 2 and 3 lie further from it than in r16, each within the
stage's balancing tolerance of 0.1 ns.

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
   * - +1.613
     - 4.218
     - 3.760
     - 7.523
     - 0.090
     - ``u_core.u_slice1.odd_total_re[15]_reg`` to ``u_core.u_slice1.odd_square[7]_reg``
   * - +1.677
     - 4.218
     - 3.770
     - 7.476
     - 0.089
     - ``u_core.u_slice1.odd_total_re[15]_reg`` to ``u_core.u_slice1.odd_square[39]_reg``
   * - +1.725
     - 4.218
     - 3.759
     - 7.368
     - 0.089
     - ``u_core.u_slice1.odd_total_re[15]_reg`` to ``u_core.u_slice1.odd_square[6]_reg``
   * - +1.795
     - 4.218
     - 3.770
     - 7.350
     - 0.089
     - ``u_core.u_slice1.odd_total_re[15]_reg`` to ``u_core.u_slice1.odd_square[8]_reg``

The worst path of func and bist is now the ``spi_csn`` path into its synchronizer, bounded by a
``set_max_delay`` of 10 ns less the 8 ns input budget: the input pad and the wire to the first
synchronizer stage take 0.8 ns of its 1.2 ns after the pad's own 8.0 ns. It is set by the
constraint and the pad, not by the core. The core's worst paths still start at
``u_core.u_slice1.odd_total_re[15]_reg``, 1.17 ns better than in r16. Its Q pin drives 224 fF (1.29
ns, 1.41 ns of slew) into a chain of four ``sg13g2_buf_2`` fanout buffers (2.03 ns), and an
``sg13g2_inv_1`` on the way drives 207 fF (1.00 ns). Repair now may size the flop, but it stops at
positive slack, so the flop stays ``sg13g2_sdfrbpq_1``. The launch clock still arrives 0.46 ns
after the capture clock. The slice 1 branch spreads over 0.42 ns at the slow corner, because its
latest leaves already have the largest buffer and the delay lies in the tree above them, which the
leaf pass does not change. A stronger driver at that Q pin (a
``sg13g2_sdfrbpq_2`` with a ``sg13g2_buf_8`` in place of the chain) is the next step for this path.

What failed on the way
======================

- The first invocation was stopped in its eco stage, as described above, because its eco stage
  would have left 29 clock pins over the sign-off slew limit. Before the repair was added, the
  working build's eco stage had stopped on a macro bus pin, ``u_core.u_symbuf.u_sb2.u_ram/A_DOUT[21]``,
  whose bus index the violator lookup escaped (``STA-0363``); commit 7e9524c fixed the lookup.
- Two first forms of the leaf pass failed on the working build: ``replace_cell`` after
  an insertion stopped with ``EST-0104``, and a delay cell in front of a buffer that also fed the
  tree made a whole subtree the latest of its branch (record of r19).
- The own grid check fails in the symbol-2 burst with the counted SRAM power: 1.703% VDD drop
  against 1.6%, on the Metal1 rails 23 um west of the lower west corner of slice 0's
  ``u_acc_g1``. The Liberty figures give 128.7 mW in this window, and the count adds 14.4 mW,
  nearly all at the six accumulators. On r16's layout the same correction gave 1.797%. This is the
  first attempt at this bar with the counted power, and the grid stays open.

What was not run
================

- The release run is recorded below; it left out the kit's extra drc rules.
- The bench, coverage and mutant checks ran on the bench of release 1.0, which is unchanged.
- The RTL comparison rests on random cycles, as in r16.
- ``make density`` was not run on r20's placement.

Release run
===========

``signoff run signoff/hanoi.toml --release -j 6 --out build/signoff/release`` on r20's build, started
after r20's sign-off run had ended and beside its own checks, took 27 minutes and ended::

    FAIL  routing      5 of 6 items passed, 614 s
            fail top_layer: 48 nets above Metal5: core_clk on TopMetal2 at 801.000 3175.000 um, ...
    PASS  drc          3 of 3 items passed, 1385 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  mutants      2 of 2 items passed, 1387 s
            note: survivor 113 (control): rtl/hanoi_detect.sv:219: u_core.u_detect.in_valid stuck at 1 as the condition of 'if (in_valid) begin', in the logic of u_core.u_detect.noise_sum
    PASS  lvs          26 of 26 items passed, 1654 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF FAIL hanoi (not signed off): 29 passed; failed: routing; not applicable: frozen, rebuilt, levels, faults

The release bars allow no open item, so the top-layer row, a fault of the command kept in
``signoff/pending``, fails it alone. Every other check passed, and the record check found the
figures equal to those that r20 wrote to ``runs/signoff.csv``.
