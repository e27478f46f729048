===============================================
r16: one clean make signoff of the frozen chip
===============================================

Run r16 is one ``make signoff FLOW_THREADS=8`` in a fresh clone of commit 5fb54d1, with ``build/``
a link to an empty folder: synthesis to GDS and views, one whole run of the sign-off command on
the ``signoff/pending`` of that commit (drc included), then the own checks ``scan-shift``,
``four-state``, ``check-layout``, ``check-current`` and ``grid-ir``. It took 163 minutes: 69 from
RTL to the views (detailed routing 21, the GDS stage 20, the repair stage 10), about 75 in the
sign-off command, nearly all of it the drc check (4,536 s) beside the other checks, and 18 in the
own checks. Nothing failed, so nothing was changed and the run was not repeated.

Result
------

The verdict line and the line of every check, as printed (notes left out)::

    signoff 1.6d: hanoi (block, ihp-sg13g2); logs in /var/cache/hanoi-r16/signoff/hanoi
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 9 s
    PASS  structure    7 of 7 items passed, 21 s
    PASS  bench        17 of 17 items passed, 51 s
    PASS  equiv        6 of 6 items passed, 95 s
    PASS  antenna      1 of 1 items passed, 107 s
    PASS  crossings    12 of 12 items passed, 109 s
    PASS  placement    3 of 3 items passed, 153 s
    PASS  coverage     17 of 17 items passed, 167 s
    PASS  parasitics   3 of 3 items passed, 231 s
    PASS  electrical   28 of 28 items passed, 232 s
    PASS  slack        60 of 60 items passed, 236 s
    PASS  corners      15 of 15 items passed, 236 s
    PASS  grid         11 of 11 items passed, 274 s
    PASS  constrained  26 of 26 items passed, 353 s
    PASS  clocks       27 of 27 items passed, 357 s
    PASS  sdc          31 of 31 items passed, 358 s
    PASS  exceptions   3 of 3 items passed, 358 s
    PASS  gatesim      24 of 24 items passed, 442 s
    PASS  power        5 of 5 items passed, 611 s
    PASS  macros       15 of 15 items passed, 632 s
    OPEN  routing      5 of 6 items passed, 641 s
            fail top_layer: 48 nets above Metal5: core_clk on TopMetal2 at 801.000 3175.000 um, gen_rpt_data[0].u_pad.pad on TopMetal2 at 3175.000 399.000 um, gen_rpt_data[10].u_pad.pad on TopMetal2 at 3175.000 1589.000 um, gen_rpt_data[11].u_pad.pad on TopMetal2 at 3175.000 1674.000 um, gen_rpt_data[12].u_pad.pad on TopMetal2 at 3175.000 1759.000 um and 43 more [open: tool: the 48 nets named are the pad-to-bond-pad nets, whose only shapes above Metal5 are the pad cells' own pad pins and the ports on the bond pads (TopMetal2); no signal wire lies above Metal5, which make check-layout checks in its place (runs r07 to r14; tried again on r14 with signoff 1.6d, same 48 nets)]
    PASS  ir           2 of 2 items passed, 731 s
    PASS  mutants      2 of 2 items passed, 1012 s
    PASS  rtl          7 of 7 items passed, 1059 s
    PASS  lvs          26 of 26 items passed, 1458 s
    PASS  drc          3 of 3 items passed, 4536 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       23 of 23 items passed, 0 s
    figures: bench_processing_cycles=2210 bench_report_latency_cycles=2400 bench_dropped_samples=0 bench_peak_start_ns=4.0985e+06 bench_peak_end_ns=4.121e+06 bench_sym2_start_ns=3.0745e+06 bench_sym2_end_ns=3.097e+06 synth_cells=59446 die_area_um2=1.0758e+07 core_area_um2=6.5508e+06 cell_area_um2=1.2796e+06 wire_length_um=3.8051e+06 power_mw=134.41 period_ns=10 setup_slack_ns=0.43826 hold_slack_ns=0.031169 timed_endpoints=58671 exceptions=21 excepted_endpoints=2150 max_delays_ns=68 multicycles=3
    SIGNOFF OPEN hanoi (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, levels, faults

The own checks' result lines::

    scan shift: 4 chains, lengths 2192 2193 2192 2193, spread 0.05%, 27 s, PASS
    four state: 23 outputs, 1000 samples after rst_n release, 0 with X or Z, 10 s, PASS
    layout checks: PASS, 11 passed (14 s)
    current density: PASS, worst 50.7% against 56% (26 s)
    activity: PASS, 4 windows in 365 s
    sym2          grid IR: PASS (128 s)   current density: PASS, worst 18.4% against 56% (27 s)
    bist_phase1   grid IR: PASS (139 s)   current density: PASS, worst 15.9% against 56% (27 s)
    bist_phase2   grid IR: PASS (146 s)   current density: PASS, worst 12.6% against 56% (28 s)
    bist_phase3   grid IR: PASS (152 s)   current density: PASS, worst 12.6% against 56% (27 s)
    sign-off and own checks: 0 failed

The per-window lines of ``grid-ir`` (drop and place) are those of r14: VDD 16.39 mV (1.366%) and
VSS 12.79 mV (1.066%) in the symbol-2 burst at 143.81 mW, all of them estimates on the SRAMs'
typical-only Liberty power.

``make signoff`` does not pass ``--record``, so the run's ``record`` check compared its figures
with ``runs/signoff.csv`` of r14 and found all 23 within 2%. A whole ``--record`` run beside r18
was killed for want of memory (record of r18). The command was then run with ``--record`` on the
same databases in the same checkout, every check but drc (which gives no recorded figure), and
ended ``N/A record 21 figures were written to runs/signoff.csv, not compared`` and ``SIGNOFF
PARTIAL ... 27 passed; open: routing; ... not run: drc``. The file it wrote is byte-identical to the
one of r14, so ``runs/signoff.csv`` in the repository is r16's record.

Before and after
----------------

r14 took r12's routing through the repair stage and the final stages, and r15 rebuilt r14 from
its global-route database. r16 rebuilt everything from RTL. Its synthesized netlist and its
placed, routed, repaired and final databases are byte-identical to r14's, and so is the layout
picture. The sign-off figures of ``report.json`` equal r14's, all 122 of them but the RTL
simulation time (11.5 and 11.8 s).

.. list-table:: r14 and r16
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - r14
     - r16
   * - Verdict line
     - SIGNOFF FAIL (two stale pending rows)
     - SIGNOFF OPEN (routing top layer only)
   * - Setup, slow corner, every mode (ns)
     - +0.438
     - +0.438
   * - Hold, fast corner (ns)
     - +0.031
     - +0.031
   * - Static IR drop, sign-off peak
     - 0.902%
     - 0.902%
   * - Current density at the sign-off peak
     - 50.7%
     - 50.7%
   * - Cell area (um2), utilization
     - 1,279,593, 53.74%
     - 1,279,593, 53.74%
   * - drc violations, router markers
     - 0, 0
     - 0, 0

Worst paths
-----------

``make paths`` timed the final database in each mode at the slow and the fast corner with the
sign-off command's SPEF files, and its slacks equal those of the sign-off timing to the digit.
Launch and capture clock are the latencies from the clock's edge at the pin to the clock pins of
the start and end registers. At a port the external delay stands in for the other register
(10 ns of output delay for ``spi_miso`` in shift), and a ``set_max_delay`` path from ``rst_n``
has no clock. The second setup path of func at the slow corner is listed as well. The capture
cycles of scan test (``constraints/capture.sdc``, not a sign-off mode) time as shift does.

.. list-table:: Worst paths of r16 (``make paths``, times in ns)
   :header-rows: 1
   :widths: 7 6 7 7 7 7 7 7 45

   * - Mode
     - Corner
     - Check
     - Slack
     - Launch clock
     - Capture clock
     - Cells
     - Wires
     - Startpoint to endpoint
   * - func
     - slow
     - setup
     - +0.438
     - 4.013
     - 3.576
     - 8.685
     - 0.090
     - ``u_core.u_slice1.odd_total_re[15]_reg`` to ``u_core.u_slice1.odd_square[7]_reg``
   * - func
     - slow
     - setup 2
     - +0.489
     - 4.013
     - 3.564
     - 8.577
     - 0.091
     - ``u_core.u_slice1.odd_total_re[15]_reg`` to ``u_core.u_slice1.odd_square[6]_reg``
   * - func
     - slow
     - hold
     - +0.182
     - 3.678
     - 4.218
     - 0.386
     - 0.001
     - ``u_core.u_detect.in_slice[2][3]_reg`` to ``u_core.u_detect.peak2[8]_reg``
   * - func
     - fast
     - setup
     - +3.665
     - 2.230
     - 1.220
     - 0.149
     - 0.001
     - ``u_core.u_divider_reset_sync.released_reg`` to ``scan_lockup_1_3``
   * - func
     - fast
     - hold
     - +0.031
     - 1.633
     - 1.860
     - 0.154
     - 0.001
     - ``u_core.u_detect.in_slice[2][3]_reg`` to ``u_core.u_detect.peak2[8]_reg``
   * - shift
     - slow
     - setup
     - +1.073
     - 3.438
     - 0.000
     - 5.185
     - 0.003
     - ``u_core.u_spi.miso_shift[15]_reg`` to ``spi_miso``
   * - shift
     - slow
     - hold
     - +0.182
     - 3.678
     - 4.218
     - 0.386
     - 0.001
     - ``u_core.u_detect.in_slice[2][3]_reg`` to ``u_core.u_detect.peak2[8]_reg``
   * - shift
     - fast
     - setup
     - +5.580
     - 1.916
     - 0.000
     - 2.201
     - 0.003
     - ``u_core.u_spi.miso_shift[15]_reg`` to ``spi_miso``
   * - shift
     - fast
     - hold
     - +0.031
     - 1.633
     - 1.860
     - 0.154
     - 0.001
     - ``u_core.u_detect.in_slice[2][3]_reg`` to ``u_core.u_detect.peak2[8]_reg``
   * - bist
     - slow
     - setup
     - +0.438
     - 4.013
     - 3.576
     - 8.685
     - 0.090
     - ``u_core.u_slice1.odd_total_re[15]_reg`` to ``u_core.u_slice1.odd_square[7]_reg``
   * - bist
     - slow
     - hold
     - +0.182
     - 3.678
     - 4.218
     - 0.386
     - 0.001
     - ``u_core.u_detect.in_slice[2][3]_reg`` to ``u_core.u_detect.peak2[8]_reg``
   * - bist
     - fast
     - setup
     - +3.665
     - 2.230
     - 1.220
     - 0.149
     - 0.001
     - ``u_core.u_divider_reset_sync.released_reg`` to ``scan_lockup_1_3``
   * - bist
     - fast
     - hold
     - +0.031
     - 1.633
     - 1.860
     - 0.154
     - 0.001
     - ``u_core.u_detect.in_slice[2][3]_reg`` to ``u_core.u_detect.peak2[8]_reg``
   * - capture
     - slow
     - setup
     - +1.073
     - 3.438
     - 0.000
     - 5.185
     - 0.003
     - ``u_core.u_spi.miso_shift[15]_reg`` to ``spi_miso``
   * - capture
     - slow
     - hold
     - +0.182
     - 3.678
     - 4.218
     - 0.386
     - 0.001
     - ``u_core.u_detect.in_slice[2][3]_reg`` to ``u_core.u_detect.peak2[8]_reg``
   * - capture
     - fast
     - setup
     - +5.580
     - 1.916
     - 0.000
     - 2.201
     - 0.003
     - ``u_core.u_spi.miso_shift[15]_reg`` to ``spi_miso``
   * - capture
     - fast
     - hold
     - +0.031
     - 1.633
     - 1.860
     - 0.154
     - 0.001
     - ``u_core.u_detect.in_slice[2][3]_reg`` to ``u_core.u_detect.peak2[8]_reg``

Setup in func and bist, at the slow corner, is bound by the sum square of slice 1. The two worst
paths start at the same register, ``u_core.u_slice1.odd_total_re[15]_reg``, whose Q pin drives
274 fF directly (1.50 ns clock-to-output, 1.72 ns slew) into a chain of four ``sg13g2_buf_1``
fanout buffers (2.66 ns), and pass an ``sg13g2_inv_1`` that drives 213 fF (1.10 ns); wire delay is
0.09 ns. The launch register's clock also arrives 0.44 ns after the capture register's, on another
leaf of the gated slice 1 tree. The first change to gain margin is a strong buffer at that Q pin
in place of the ``sg13g2_buf_1`` chain, with the inverter upsized. The scan flops are kept from
resizing, and repair built the chain from the smallest buffer, so the repair stage would need to
buffer such a net at its driver, as it already does for nets over a limit. The flop's output and
those five cells take 5.3 ns of the path's 8.7 ns of cell delay. Balancing the two leaves of the
slice 1 tree comes second.

The worst hold path, 0.031 ns at the fast corner in every mode, is a scan connection in the
detector, from ``in_slice[2][3]`` to the scan input of ``peak2[8]``: 0.15 ns of clock-to-output and
no wire to speak of, against a capture clock 0.23 ns later than the launch clock. The shift-mode
hold repair covers it with 0.031 ns left, the margin the flow's hold pass keeps.

What was not run
----------------

The run used the bench of commit 5fb54d1. The bench changes made afterwards (a report in test
mode, a datapath reset, a BIST start and frame errors in the symbol-3 burst, the power-up reset
edge) were run on r16's databases by the release run r17, not by r16.
