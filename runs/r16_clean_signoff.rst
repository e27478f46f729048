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

The sign-off command printed (notes left out, the top-layer row shortened)::

    OPEN  routing      5 of 6 items passed, 641 s
            fail top_layer: 48 nets above Metal5: core_clk on TopMetal2 at 801.000 3175.000 um, ... and 43 more
    PASS  drc          3 of 3 items passed, 4536 s
    PASS  record       23 of 23 items passed, 0 s
    figures: bench_processing_cycles=2210 bench_report_latency_cycles=2400 bench_dropped_samples=0 ...
      cell_area_um2=1.2796e+06 wire_length_um=3.8051e+06 power_mw=134.41 period_ns=10
      setup_slack_ns=0.43826 hold_slack_ns=0.031169 timed_endpoints=58671 exceptions=21
      excepted_endpoints=2150 max_delays_ns=68 multicycles=3
    SIGNOFF OPEN hanoi (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, levels, faults

Every other check passed with all its items: lock 2, design 14, size 2, structure 7, bench 17,
equiv 6, antenna 1, crossings 12, placement 3, coverage 17, parasitics 3, electrical 28, slack 60,
corners 15, grid 11, constrained 26, clocks 27, sdc 31, exceptions 3, gatesim 24, power 5, macros
15, ir 2, mutants 2, rtl 7, lvs 26 and goals 5. The open top-layer row names the pad-to-bond-pad
nets, whose only shapes above Metal5 are the pad cells' own pad pins and the ports on the bond pads,
and ``make check-layout`` checks in its place that no signal wire lies above Metal5. The own checks'
result lines::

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

.. table:: r14 and r16

   ====================================  =====================================  =====================================
   Figure                                r14                                    r16
   ====================================  =====================================  =====================================
   Verdict line                          SIGNOFF FAIL (two stale pending rows)  SIGNOFF OPEN (routing top layer only)
   Setup, slow corner, every mode        +0.438 ns                              +0.438 ns
   Hold, fast corner                     +0.031 ns                              +0.031 ns
   Static IR drop, sign-off peak         0.902%                                 0.902%
   Current density at the sign-off peak  50.7%                                  50.7%
   Cell area, utilization                1,279,593 um2, 53.74%                  1,279,593 um2, 53.74%
   drc violations, router markers        0, 0                                   0, 0
   ====================================  =====================================  =====================================

Worst paths
-----------

``make paths`` timed the final database in each mode at the slow and the fast corner with the
sign-off command's SPEF files, and its slacks equal those of the sign-off timing to the digit.
Launch and capture clock are the latencies from the clock's edge at the pin to the clock pins of
the start and end registers. At a port the external delay stands in for the other register
(10 ns of output delay for ``spi_miso`` in shift), and a ``set_max_delay`` path from ``rst_n``
has no clock. The capture cycles of scan test (``constraints/capture.sdc``, not a sign-off mode)
time as shift does, and bist as func. The second setup path of func at the slow corner is listed
as well. Register names are under ``u_core``.

.. table:: Worst paths of r16 (``make paths``, times in ns)

   ==========  ======  =======  ======  ======  =======  =====  =====  ============================================================
   Modes       Corner  Check    Slack   Launch  Capture  Cells  Wires  Startpoint to endpoint
   ==========  ======  =======  ======  ======  =======  =====  =====  ============================================================
   func, bist  slow    setup    +0.438  4.013   3.576    8.685  0.090  ``u_slice1.odd_total_re[15]_reg`` to ``odd_square[7]_reg``
   func        slow    setup 2  +0.489  4.013   3.564    8.577  0.091  ``u_slice1.odd_total_re[15]_reg`` to ``odd_square[6]_reg``
   every mode  slow    hold     +0.182  3.678   4.218    0.386  0.001  ``u_detect.in_slice[2][3]_reg`` to ``peak2[8]_reg``
   func, bist  fast    setup    +3.665  2.230   1.220    0.149  0.001  ``u_divider_reset_sync.released_reg`` to ``scan_lockup_1_3``
   every mode  fast    hold     +0.031  1.633   1.860    0.154  0.001  ``u_detect.in_slice[2][3]_reg`` to ``peak2[8]_reg``
   shift       slow    setup    +1.073  3.438   0.000    5.185  0.003  ``u_spi.miso_shift[15]_reg`` to ``spi_miso``
   shift       fast    setup    +5.580  1.916   0.000    2.201  0.003  ``u_spi.miso_shift[15]_reg`` to ``spi_miso``
   ==========  ======  =======  ======  ======  =======  =====  =====  ============================================================

Setup in func and bist, at the slow corner, is bound by the sum square of slice 1. The two worst
paths start at ``u_core.u_slice1.odd_total_re[15]_reg``, whose Q pin drives 274 fF directly (1.50
ns clock-to-output, 1.72 ns slew) into a chain of four ``sg13g2_buf_1`` fanout buffers (2.66 ns),
and pass an ``sg13g2_inv_1`` that drives 213 fF (1.10 ns). Wire delay is 0.09 ns. The launch
register's clock arrives 0.44 ns after the capture register's, on another leaf of the gated slice 1
tree. The flop's output and those five cells take 5.3 ns of the path's 8.7 ns of cell delay. The
first change to gain margin is a strong buffer at that Q pin in place of the ``sg13g2_buf_1``
chain, with the inverter upsized. The scan flops are kept from resizing and repair built the chain
from the smallest buffer, so the repair stage would need to buffer such a net at its driver, as it
already does for nets over a limit. Balancing the two leaves of the slice 1 tree comes second.

The worst hold path, 0.031 ns at the fast corner in every mode, is a scan connection in the
detector, from ``in_slice[2][3]`` to the scan input of ``peak2[8]``: 0.15 ns of clock-to-output and
no wire to speak of, against a capture clock 0.23 ns later than the launch clock. The shift-mode
hold repair covers it with 0.031 ns left, the margin the flow's hold pass keeps.

What was not run
----------------

The run used the bench of commit 5fb54d1. The bench changes made afterwards (a report in test
mode, a datapath reset, a BIST start and frame errors in the symbol-3 burst, the power-up reset
edge) were run on r16's databases by the release run r17, not by r16.
