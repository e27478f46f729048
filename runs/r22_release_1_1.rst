=========================================================
r22: release 1.1 with the joined grid, from a fresh clone
=========================================================

Run r22 is one ``make signoff FLOW_THREADS=8 SIGNOFF_FLAGS=--record`` in a fresh clone of commit
458ac4b with ``build/`` a link to an empty folder, followed by two release runs and ``make handoff``
on the same build. Commit 458ac4b carries the grid of commit 3aaff2e (TopMetal2 straps 12 um wide
and joined to the ring's east and west sides, record of r21) on the scripts and RTL of r20; the
commits between them change only records and document text.

``make signoff`` started at 03:58 and built the chip from RTL to GDS and views in 185 minutes
without a stop. The sign-off command ran from 07:03 to 10:12 and ended SIGNOFF OPEN, with the
routing check's top-layer row alone open, and wrote ``runs/signoff.csv``. The own checks follow in
the same invocation: ``scan-shift``, ``four-state`` and ``check-layout`` passed by 10:16. At 10:16
the end of the machine's work session ended every process on it, during ``check-current``, so the
invocation printed no closing count. ``make check-current`` and ``make grid-ir`` were then run at
10:49 in the same clone on the same build folder, which make did not rebuild (no stage ran, and
the final netlist and database kept their 06:10 and earlier dates), and both passed. Every own check
thus passed on r22's build, three of them in the ``make signoff`` invocation and two in a second
one.

The flow took 104 s for synthesis, 12 minutes for placement, 17 for the clock tree, 20 for global
route, 42 for detailed route, 39 for the repair stage on the routed database, 49 for fill and GDS
and 4 for the views. Every database from synthesis to the final one (``final.odb``,
``final.def``, ``final.v``) is byte-identical to r21's, which built the same design files on the
same machine at the same thread count.

Results
=======

The sign-off command printed (the top-layer row shortened, the notes left out but for drc's)::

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
    PASS  drc          3 of 3 items passed, 11321 s
            note: not counted: 822 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, ...)
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       21 figures were written to runs/signoff.csv, not compared
    figures: bench_processing_cycles=2210 bench_report_latency_cycles=2400 bench_dropped_samples=0
      bench_peak_start_ns=4.0985e+06 bench_peak_end_ns=4.121e+06 bench_sym2_start_ns=3.0745e+06
      bench_sym2_end_ns=3.097e+06 synth_cells=59446 die_area_um2=1.0758e+07 core_area_um2=6.5508e+06
      cell_area_um2=1.1933e+06 wire_length_um=3.8495e+06 power_mw=136.34 period_ns=10
      setup_slack_ns=0.80282 hold_slack_ns=0.039156 timed_endpoints=58668 exceptions=21
      excepted_endpoints=2146 max_delays_ns=68 multicycles=3
    SIGNOFF OPEN hanoi (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record

Every check but the routing check's top-layer row passed. That row, a fault of the command kept in
``signoff/pending``, was tried again with signoff 1.6d and named the same 48 pad-to-bond-pad nets.
drc ran the main, extra and density decks of the kit; the extra rules alone took about 2.6 hours
on one thread. The mutant check caught 30 of 30 and 19 of 20 mutants, with mutant 113 surviving as
in r17 and r20. The rtl check proved 9,229 of 9,261 registers' next states, every clock, reset and
macro input, and left 32 report flag registers to its 64 random runs of 20,000 cycles, with no
difference. ``runs/signoff.csv`` is this run's: against r20's it differs in cell area (1.19332e+06
against 1.19322e+06 um2), hold slack (0.039156 against 0.04261 ns), power (136.344 against 136.327
mW), setup slack (0.802821 against 0.803073 ns) and wire length (3.84955e+06 against 3.84961e+06
um).

Own checks
==========

In the ``make signoff`` invocation::

    scan shift: 4 chains, lengths 2192 2193 2192 2193, spread 0.05%, 156 s, PASS
    four state: 23 outputs, 1000 samples after rst_n release, 0 with X or Z, 28 s, PASS
    layout checks: PASS, 11 passed (39 s)

In the second invocation (``make check-current``, then ``make grid-ir``, whose activity step
simulated the five windows of the final netlist in 1,188 s)::

    current density: PASS, worst 20.4% against 56% (79 s)
    activity: PASS, 5 windows in 1188 s
    sym2         power 143.08 mW counted (macros 65.29 mW), 128.66 mW by the Liberty
                 pass VDD worst static drop 16.40 mV (1.366%, limit 1.6%)
                 pass VSS worst static drop 13.92 mV (1.160%, limit 1.6%)
                 current density: PASS, worst 32.5% against 56%
    idle         11.99 mW counted; VDD 0.160%, VSS 0.132%; current density 9.7%
    bist_phase1  42.76 mW counted; VDD 0.444%, VSS 0.374%; current density 9.8%
    bist_phase2  74.00 mW counted; VDD 0.887%, VSS 0.626%; current density 17.4%
    bist_phase3  73.99 mW counted; VDD 0.887%, VSS 0.626%; current density 17.4%

(the grid check's lines are shortened to one line for each window but the first). The figures equal
r21's own checks on the byte-identical final database. The worst current density at the sign-off
peak lies on a Metal1 VDD rail at (2903, 1414) um, and that of the symbol-2 burst on a Metal5 VDD
strap at (418, 2762) um.

Before and after
================

Release 1.0 is run r16, and r20 is the first build of release 1.1's scripts, on the grid of
release 1.0. The cell classes come from ``make cells`` on each final database; clock tree cells
are the buffers, inverters, delay cells, clock gates and clock muxes on the way from a clock pad to
a register or macro clock pin. Skew is the last minus the first register arrival of a branch in the
flow's clock report. Power is sign-off's, at the typical corner in the symbol-3 burst, and the own
grid check's in the symbol-2 burst. The symbol-3 figures by the Liberty alone come from a run of
the power check with a copy of the configuration without its ``[power]`` table, on r21's final
database, which is byte-identical to r22's. The cell classes of r22 come from ``make cells`` in
r22's build after the run, and its paths from ``make paths`` there, with the parasitics of r22's
sign-off run; both equal those taken earlier on r21's database. Every
power, IR and current-density figure is an estimate that rests on the SRAMs' typical-only Liberty.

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
     - 128.66 mW, 50.87 mW by the Liberty; 143.08 mW, 65.29 mW counted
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
     - 1.366% / 1.160% (counted)
   * - Worst current density at the sign-off peak
     - 50.7% (Liberty)
     - 55.0% (counted)
     - 20.4% (counted)
   * - Signal wire length
     - 3,805,056 um
     - 3,849,612 um
     - 3,849,550 um (``runs/signoff.csv``: 3.84955e+06)

The grid moved the supply figures. Apart from them, r22 differs from r20 by two hold delay cells,
twelve antenna diodes and 4 ps of fast hold, which come from the repair stage on the routed
database; the flow's clock report gives r20's figures to the last digit printed. The SRAM clock
offsets of that report (register mean less macro arrival at the slow corner, aim 1.5 ns) are
therefore r20's: FFT delay line 1.632 ns, slice 0 1.559, slice 1 1.410, slice 2 1.511, symbol
buffers 0 to 3 1.528, 1.515, 1.555 and 1.555.

Worst setup paths of func
=========================

``make paths`` timed r22's final database with the parasitics of its sign-off run at the slow
corner (times in ns). Launch and capture are the clock latencies at the start and end registers.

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

Release run
===========

``signoff run signoff/hanoi.toml --release -j 6 --out build/signoff/release`` ran on r22's build
from 10:49 to 11:59, beside the second invocation of the own checks (``check-current`` and
``grid-ir``, three threads) and beside no other drc. It ended::

    FAIL  routing      5 of 6 items passed, 1546 s
            fail top_layer: 48 nets above Metal5: core_clk on TopMetal2 at 801.000 3175.000 um, ...
    FAIL  rtl          4 of 6 items passed, 3159 s
            fail registers: 412 of 8228 registers' next states differ from the RTL: u_core.u_fft.u_fft_delay.check_q, u_core.bin_im[10], ...
            fail macros: 374 of 2656 macro inputs differ from the RTL: u_core.u_symbuf.u_sb2.u_ram/A_BIST_ADDR[0], ...
            note: 1090 registers of the RTL have no partner: u_core.u_slice0.u_acc_g0.bist_wen_q, u_core.u_slice0.u_acc_g0.bist_men_q, u_core.u_fft.u_fft_delay.check_q[2], ...
            note: 803 registers of the final netlist have no partner: u_core.u_fft.u_a2_delay.line[0][100]_reg, ...
    PASS  drc          3 of 3 items passed, 3791 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  lvs          26 of 26 items passed, 4161 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF FAIL hanoi (not signed off): 28 passed; failed: rtl, routing; not applicable: frozen, rebuilt, levels, faults

Every other check passed, and the record check found the figures equal to r22's
``runs/signoff.csv``. The rtl check failed on the same final netlist and RTL on which it had
passed in r22's sign-off run: it paired 8,228 registers against 9,261 in that run, left 1,090 of
the RTL's registers and 803 of the netlist's without a partner, and found the next states of
registers fed by them to differ. Its scripts for reading the RTL differ from those of r22's run
only in the output folder.

To see whether the failure repeats, ``signoff run signoff/hanoi.toml --only rtl -j 4 --out
build/signoff/record_rtl`` (a release run cannot be partial) and a second whole release run,
``signoff run signoff/hanoi.toml --release -j 6 --out build/signoff/release2``, were started on the
same build at 12:01 and 12:02. The first passed 7 of 7 items in 650 s with the notes of r22's run.
The second ran beside it for its first 11 minutes and beside nothing else after, and ended at
13:05::

    FAIL  routing      5 of 6 items passed, 1231 s
            fail top_layer: 48 nets above Metal5: core_clk on TopMetal2 at 801.000 3175.000 um, ...
    PASS  mutants      2 of 2 items passed, 2970 s
    PASS  rtl          7 of 7 items passed, 2995 s
            note: not a full proof: 32 of 30260 compare points rest on 20000 random cycles (...)
    PASS  drc          3 of 3 items passed, 3209 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  lvs          26 of 26 items passed, 3789 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF FAIL hanoi (not signed off): 29 passed; failed: routing; not applicable: frozen, rebuilt, levels, faults

The release bars allow no open item, so the top-layer row, a fault of the command kept in
``signoff/pending``, fails it alone, as in the release runs r17 and r20. The rtl check thus gave
two results on one set of inputs: a fail in the first release run and a pass in r22's sign-off run,
the partial run and the second release run. The cause was not found; the one difference seen is
that the first release run's rtl check ran beside the own checks' window simulation and grid
analysis. It is listed as a weakness in the README and the integration notes. No pending row was
added for it, since the check passes on this build in three of its four runs and a row would let
a real mismatch stay open.

Hand-off set
============

``make handoff`` in the same clone, after the own checks, built nothing and gave 41 files in
``build/hanoi/handoff/``: the GDS, netlists, LEF, Liberty and SPEF by corner, SDC by mode, the own
checks' IR, current and power reports by window, the ``gatesim`` BIST logs and the ``MANIFEST``.
``make image`` in the same clone then drew ``doc/images/hanoi_route.png`` byte for byte equal to
the picture that the README shows, which had been drawn from r21's identical database after
458ac4b. Apart from that picture and ``runs/signoff.csv``, which the run wrote, no tracked file of
the clone changed.

What was not run
================

- The own checks did not all run in the ``make signoff`` invocation: the end of the machine's work
  session stopped it during ``check-current``, and ``check-current`` and ``grid-ir`` ran in a second
  invocation on the same clone and build. A whole run from an empty build, with drc's extra rules
  and the own checks, takes about seven hours on this machine.
- The release runs left out the kit's extra drc rules, as the command does at a release of over
  10,000 cells; r22's sign-off run ran them.
- ``make density`` was not run on r22's placement.
