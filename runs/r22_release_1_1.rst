=========================================================
r22: release 1.1 with the joined grid, from a fresh clone
=========================================================

Run r22 is one ``make signoff FLOW_THREADS=8 SIGNOFF_FLAGS=--record`` in a fresh clone of commit
458ac4b with ``build/`` a link to an empty folder, followed by two release runs and ``make handoff``
on the same build. Commit 458ac4b carries the grid of commit 3aaff2e (TopMetal2 straps 12 um wide
and joined to the ring's east and west sides, record of r21) on the scripts and RTL of r20. The
commits between them change only records and document text.

``make signoff`` built the chip from RTL to GDS and views in 185 minutes without a stop, 42 of them
in detailed routing, 39 in the repair stage and 49 in fill and GDS. Every database from synthesis to
the final one (``final.odb``, ``final.def``, ``final.v``) is byte-identical to r21's, which built
the same design files on the same machine at the same thread count. The sign-off command then ran
for 189 minutes and ended SIGNOFF OPEN. ``scan-shift``, ``four-state`` and ``check-layout`` followed
and passed. The end of the machine's work session then ended every process during
``check-current``, so the invocation printed no closing count. ``make check-current`` and ``make
grid-ir`` ran 33 minutes later on the same build, which make did not rebuild, and both passed.

Results
=======

The sign-off command printed, among the passing checks::

    OPEN  routing      5 of 6 items passed, 1194 s
            fail top_layer: 48 nets above Metal5: core_clk on TopMetal2 at 801.000 3175.000 um, ...
    PASS  rtl          7 of 7 items passed, 2962 s
    PASS  drc          3 of 3 items passed, 11321 s
            note: not counted: 822 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, ...)
    figures: bench_processing_cycles=2210 bench_report_latency_cycles=2400 bench_dropped_samples=0
      bench_peak_start_ns=4.0985e+06 bench_peak_end_ns=4.121e+06 bench_sym2_start_ns=3.0745e+06
      bench_sym2_end_ns=3.097e+06 synth_cells=59446 die_area_um2=1.0758e+07 core_area_um2=6.5508e+06
      cell_area_um2=1.1933e+06 wire_length_um=3.8495e+06 power_mw=136.34 period_ns=10
      setup_slack_ns=0.80282 hold_slack_ns=0.039156 timed_endpoints=58668 exceptions=21
      excepted_endpoints=2146 max_delays_ns=68 multicycles=3
    SIGNOFF OPEN hanoi (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record

The top-layer row, a fault of the command kept in ``signoff/pending``, named the same 48
pad-to-bond-pad nets with signoff 1.6d. drc ran the main, extra and density decks, and the extra
rules alone took about 2.6 hours on one thread. The mutant check caught 30 of 30 and 19 of 20, with
mutant 113 surviving as in r17 and r20. The rtl check proved 9,229 of 9,261 registers' next states
and every clock, reset and macro input, and left 32 report flag registers to 64 random runs of
20,000 cycles. Against r20's, ``runs/signoff.csv`` differs only in cell area, hold and setup slack,
power and wire length.

``scan-shift`` (4 chains of 2,192 and 2,193 flops, spread 0.05%, 156 s), ``four-state`` and
``check-layout`` passed in the ``make signoff`` invocation. The second invocation printed (the grid
check's lines shortened for each window but the first)::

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

The figures equal r21's on the byte-identical final database. The worst current density at the
sign-off peak lies on a Metal1 VDD rail at (2903, 1414) um, and that of the symbol-2 burst on a
Metal5 VDD strap at (418, 2762) um.

Before and after
================

Run r20 is the first build of release 1.1's scripts, on the grid of release 1.0, and its record
compares it with release 1.0. Cell classes come from ``make cells`` and paths from ``make paths`` in
r22's build after the run, and both equal those taken earlier on r21's database. The cell classes
that the table leaves out (flops, logic, buffers, clock tree, ``sg13g2_buf_16`` and
``sg13g2_buf_1``) are r20's. The symbol-3 figures by the Liberty alone come from the power check run
without the ``[power]`` table on r21's final database. Every power, IR and current-density figure
is an estimate on the SRAMs' typical-only Liberty, and the SRAMs draw their counted power except in
the Liberty rows.

.. table:: The first build of release 1.1 (r20) and release 1.1 (r22)

   ===========================================  ================================  ==================================
   Figure                                       r20                               r22
   ===========================================  ================================  ==================================
   Hold delay cells                             2,328, 38,015 um2                 2,330, 38,048 um2
   Antenna diodes                               2,253, 12,264 um2                 2,265, 12,329 um2
   Tie cells                                    1,322, 9,595 um2                  1,322, 9,595 um2
   Cell area, utilization                       1,193,220 um2, 52.42%             1,193,318 um2, 52.42%
   Power, symbol-3, Liberty / counted (macros)  119.2 (20.17) / 136.3 (37.28) mW  119.24 (20.17) / 136.34 (37.28) mW
   Power, symbol-2, Liberty / counted (macros)  128.7 (50.87) / 143.1 (65.29) mW  128.66 (50.87) / 143.08 (65.29) mW
   Clock network power, symbol-3                24.27 mW                          24.28 mW
   Setup at slow, func / shift / bist           +0.803 / +0.900 / +0.803 ns       +0.803 / +0.900 / +0.803 ns
   Hold at fast / slow, every mode              +0.043 / +0.050 ns                +0.039 / +0.054 ns
   IR drop at the sign-off peak, VDD / VSS      0.92% / 0.90%                     0.695% / 0.733%
   IR drop, symbol-2, VDD / VSS (own check)     1.703% / 1.390%, over 1.6%        1.366% / 1.160%
   Current density at the sign-off peak         55.0%                             20.4%
   Signal wire length                           3,849,612 um                      3,849,550 um (3.84955e+06)
   ===========================================  ================================  ==================================

The grid moved the supply figures. Apart from them, r22 differs from r20 by two hold delay cells,
twelve antenna diodes and 4 ps of fast hold, which come from the repair stage on the routed
database. The flow's clock report gives r20's figures to the last digit printed. The branch
skews are therefore r20's (core_clk 0.706 ns and slice 1 0.419 ns at the slow corner), and so are
the SRAM clock offsets (register mean less macro arrival at the slow corner, aim 1.5 ns): FFT delay
line 1.632 ns, slice 0 1.559, slice 1 1.410, slice 2 1.511, symbol buffers 0 to 3 1.528, 1.515,
1.555 and 1.555. ``make paths`` gave r20's paths within 4 ps. The worst core path, +1.609 ns from
``u_core.u_slice1.odd_total_re[15]_reg`` to ``odd_square[7]_reg``, spends 2.08 ns in the chain of
four ``sg13g2_buf_2`` and 1.01 ns in the ``sg13g2_inv_1``.

Release runs and hand-off set
=============================

``signoff run signoff/hanoi.toml --release -j 6`` ran on r22's build for 70 minutes, beside the
second invocation of the own checks (three threads) and beside no other drc. It ended::

    FAIL  routing      5 of 6 items passed, 1546 s
    FAIL  rtl          4 of 6 items passed, 3159 s
            fail registers: 412 of 8228 registers' next states differ from the RTL: u_core.u_fft.u_fft_delay.check_q, u_core.bin_im[10], ...
            fail macros: 374 of 2656 macro inputs differ from the RTL: u_core.u_symbuf.u_sb2.u_ram/A_BIST_ADDR[0], ...
            note: 1090 registers of the RTL have no partner: u_core.u_slice0.u_acc_g0.bist_wen_q, ...
            note: 803 registers of the final netlist have no partner: u_core.u_fft.u_a2_delay.line[0][100]_reg, ...
    PASS  drc          3 of 3 items passed, 3791 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    SIGNOFF FAIL hanoi (not signed off): 28 passed; failed: rtl, routing; not applicable: frozen, rebuilt, levels, faults

Every other check passed, and the record check found the figures equal to r22's. The rtl check
failed on the final netlist and RTL on which it had passed in r22's sign-off run. It paired 8,228
registers against 9,261 in that run, left 1,090 of the RTL's registers and 803 of the netlist's
without a partner, and found the next states of registers fed by them to differ. Its scripts for
reading the RTL differ from those of r22's run only in the output folder.

To see whether the failure repeats, ``signoff run --only rtl -j 4`` (a release run cannot be
partial) and a second whole release run were started on the same build. The first passed 7 of 7
items in 650 s with the notes of r22's run. The second ran beside it for its first 11 minutes and
beside nothing else after. Its rtl check passed 7 of 7 items at 2,995 s, with 32 of 30,260 compare
points left to 20,000 random cycles, and it ended SIGNOFF FAIL on the top-layer row alone, as the
release runs of r17 and r20 did, since the release bars allow no open item. The rtl check thus gave two results on one set of inputs. The cause was not found, and the one
difference seen is that the failing run's rtl check ran beside the own checks' window simulation
and grid analysis. No pending row was added, since the check passes on this build in three of its
four runs and a row would let a real mismatch stay open.

``make handoff`` in the same clone built nothing and gave 41 files in ``build/hanoi/handoff/``.
``make image`` then drew ``doc/images/hanoi_route.png`` byte for byte equal to the picture drawn
from r21's identical database. Apart from that picture and ``runs/signoff.csv``, no tracked file of
the clone changed.

What was not run
================

- ``check-current`` and ``grid-ir`` ran in a second invocation, after the end of the work session
  had stopped the first. A whole run from an empty build, with drc's extra rules and the own checks,
  takes about seven hours on this machine.
- The release runs left out the kit's extra drc rules, which r22's sign-off run ran.
- ``make density`` was not run on r22's placement.
