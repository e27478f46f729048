===================================================================
r25: release 1.1 in one invocation, the sign-off command run alone
===================================================================

Run r25 is one ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit 23d1b8f with
``build/`` a link to an empty folder, followed by a release run and ``make handoff`` on the same
build. Commit 23d1b8f differs from e9a8912 (r24) in the Makefile of f34373c and in run records and
document text: ``make signoff`` runs the own checks beside the GDS stage and the views, and the
sign-off command after them with nothing beside it. The RTL, constraints, flow scripts and
sign-off configuration are those of e9a8912.

``make signoff`` started at 02:43 and built the chip from RTL to the final database in 136 minutes
without a stop: 151 s for synthesis, 14 minutes for placement, 16 for the clock tree, 20 for global
route, 43 for detailed route, 40 for the repair stage on the routed database. Fill and GDS took 33
minutes, with the views and the own checks beside them; the own checks ended at 06:02. Every
database from synthesis to the final one (``final.odb``, ``final.def``, ``final.v``) and every
flow report is byte-identical to r22's and r24's. The GDS holds the same 24,662,276 records as
r22's, each equal apart from the time stamps. The SPEF views differ from r22's in their date line
alone, and the Liberty views hold the same lines in another order. The sign-off command ran from
06:02 to 07:05 with nothing beside it, and ``check-current`` ended the invocation at 07:07, 4 hours 23 minutes after it started.

Results
=======

The sign-off command printed (the top-layer row shortened, most notes left out)::

    signoff 1.6d: hanoi (block, ihp-sg13g2); logs in /var/cache/hanoi-r25/signoff/hanoi
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 1 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 24 s
    PASS  structure    7 of 7 items passed, 45 s
    PASS  bench        17 of 17 items passed, 106 s
    PASS  equiv        6 of 6 items passed, 237 s
    PASS  placement    3 of 3 items passed, 252 s
    PASS  coverage     17 of 17 items passed, 293 s
    PASS  crossings    12 of 12 items passed, 296 s
    PASS  antenna      1 of 1 items passed, 329 s
    PASS  parasitics   3 of 3 items passed, 336 s
    PASS  electrical   28 of 28 items passed, 340 s
    PASS  slack        60 of 60 items passed, 350 s
    PASS  corners      15 of 15 items passed, 360 s
    PASS  constrained  26 of 26 items passed, 524 s
    PASS  exceptions   3 of 3 items passed, 524 s
    PASS  clocks       27 of 27 items passed, 525 s
    PASS  sdc          31 of 31 items passed, 526 s
    PASS  grid         11 of 11 items passed, 615 s
    PASS  gatesim      24 of 24 items passed, 913 s
    PASS  power        5 of 5 items passed, 937 s
    PASS  macros       15 of 15 items passed, 947 s
    OPEN  routing      5 of 6 items passed, 1148 s
            fail top_layer: 48 nets above Metal5: core_clk on TopMetal2 at 801.000 3175.000 um, ...
    PASS  ir           2 of 2 items passed, 1547 s
    PASS  mutants      2 of 2 items passed, 2485 s
            note: survivor 113 (control): rtl/hanoi_detect.sv:219: u_core.u_detect.in_valid stuck at 1 ...
    PASS  rtl          7 of 7 items passed, 2727 s
            note: not a full proof: 32 of 30260 compare points rest on 20000 random cycles (...)
    PASS  drc          3 of 3 items passed, 3334 s
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
            note: not counted: 822 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, ...)
    PASS  lvs          26 of 26 items passed, 3748 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       21 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN hanoi (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record

and the invocation ended::

    current density: PASS, worst 20.4% against 56% (77 s)
    sign-off and own checks: 0 failed

This is the first ``make signoff`` from an empty build that ends SIGNOFF OPEN with every own check
passing in the same invocation. The only open item is the routing check's top-layer row, a fault of
the command kept in ``signoff/pending``, which was tried again with signoff 1.6d and named the same
48 pad-to-bond-pad nets. The ``figures:`` line equals r22's and r24's, and ``runs/signoff.csv``,
which the run wrote again, is unchanged from r22's; of the report's figures only the RTL bench's
run time differs (41.8 s against r24's 54.6 s). The command took 63 minutes with nothing beside
it, against 72 in r24 with the own checks beside it; drc took 56 minutes without the extra rules.

The rtl check passed, paired the registers as in its other passing runs and left the same 32
compare points to the random cycles; its ``points.txt`` equals that of r24's release run byte for
byte. On identical RTL and final netlists the check has now run nine times (the release run of r25
is the ninth):

.. list-table:: Runs of the rtl check on the identical final netlists of r22, r24 and r25
   :header-rows: 1
   :widths: 30 20 50

   * - Run
     - Result
     - Beside it
   * - r22, sign-off run
     - pass
     - nothing (own checks after the command); mutants ended 201 s before rtl
   * - r22, first release run
     - fail
     - ``check-current`` and ``grid-ir``; mutants ended 365 s after rtl
   * - r22, rtl check alone
     - pass
     - the second release run's first 11 minutes
   * - r22, second release run
     - pass
     - nothing after its first 11 minutes; mutants ended 25 s before rtl
   * - r23, sign-off run
     - pass
     - the own checks; mutants ended 276 s before rtl
   * - r24, sign-off run
     - fail
     - the own checks; mutants ended 18 s after rtl
   * - r24, release run
     - pass
     - nothing; mutants ended 326 s before rtl
   * - r25, sign-off run
     - pass
     - nothing; mutants ended 242 s before rtl
   * - r25, release run
     - pass
     - nothing; mutants ended 303 s before rtl

Both failures came with other work beside the command and with the mutant check still running when
the rtl check ended; no run with the command alone has failed it. That is a correlation over nine
runs, not a cause: the cause inside the command was not looked for, and the check stays listed as a
weakness.

Own checks
==========

Beside the GDS stage and the views, in the same invocation, from 05:00 to 06:02::

    scan shift: 4 chains, lengths 2192 2193 2192 2193, spread 0.05%, 124 s, PASS
    four state: 23 outputs, 1000 samples after rst_n release, 0 with X or Z, 35 s, PASS
    layout checks: PASS, 11 passed (42 s)
    activity: PASS, 5 windows in 1048 s
    sym2         power 143.08 mW counted (macros 65.29 mW), 128.66 mW by the Liberty
                 pass VDD worst static drop 16.40 mV (1.366%, limit 1.6%)
                 pass VSS worst static drop 13.92 mV (1.160%, limit 1.6%)
                 current density: PASS, worst 32.5% against 56%
    idle         11.99 mW counted; VDD 0.160%, VSS 0.132%; current density 9.7%
    bist_phase1  42.76 mW counted; VDD 0.444%, VSS 0.374%; current density 9.8%
    bist_phase2  74.00 mW counted; VDD 0.887%, VSS 0.626%; current density 17.4%
    bist_phase3  73.99 mW counted; VDD 0.887%, VSS 0.626%; current density 17.4%

and after the command, ``check-current`` at the sign-off peak: PASS, worst 20.4% against 56%, on a
Metal1 VDD rail at (2903, 1414) um. Every own check passed with r22's and r24's figures. The worst
current density of the symbol-2 burst lies on a Metal5 VDD strap at (418, 2762) um.

Before and after
================

Release 1.0 is run r16. The cell classes come from ``make cells`` on each final database; clock
tree cells are the buffers, inverters, delay cells, clock gates and clock muxes on the way from a
clock pad to a register or macro clock pin. Skew is the last minus the first register arrival of a
branch in the flow's clock report, byte-identical to r20's, r22's and r24's. Power is sign-off's, at the
typical corner in the symbol-3 burst, and the own grid check's in the symbol-2 burst. The symbol-3
figures by the Liberty alone come from a run of the power check with a copy of the configuration
without its ``[power]`` table, on r21's final database, which is byte-identical to r25's. Every
power, IR and current-density figure is an estimate that rests on the SRAMs' typical-only Liberty.

.. list-table:: Release 1.0 (r16) and release 1.1 (r25)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - r16
     - r25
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
     - 2,330, 38,048 um2
   * - Antenna diodes
     - 2,241, 12,198 um2
     - 2,265, 12,329 um2
   * - Tie cells
     - 9,424, 68,396 um2
     - 1,322, 9,595 um2
   * - Cell area, utilization
     - 1,279,593 um2, 53.74%
     - 1,193,318 um2, 52.42%
   * - ``sg13g2_buf_16``, ``sg13g2_buf_1``
     - 1,773, 5,192
     - 791, 0
   * - Power, symbol-3 burst (sign-off), macros
     - 134.4 mW, 20.18 mW
     - 119.24 mW, 20.17 mW by the Liberty; 136.34 mW, 37.28 mW counted
   * - Power, symbol-2 burst (own check), macros
     - 143.8 mW, 50.87 mW
     - 128.66 mW, 50.87 mW by the Liberty; 143.08 mW, 65.29 mW counted
   * - Clock network power, symbol-3 burst
     - 39.59 mW
     - 24.28 mW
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
     - +0.039
   * - Hold at slow, every mode (ns)
     - +0.182
     - +0.054
   * - IR drop at the sign-off peak, VDD / VSS
     - 0.902% / 0.897% (Liberty SRAM power)
     - 0.695% / 0.733% (counted)
   * - IR drop in the symbol-2 burst, VDD / VSS (own check)
     - 1.366% / 1.066% (Liberty)
     - 1.366% / 1.160% (counted)
   * - Worst current density at the sign-off peak
     - 50.7% (Liberty)
     - 20.4% (counted)
   * - Signal wire length
     - 3,805,056 um
     - 3,849,547 um

The SRAM clock offsets of the flow's clock report (register mean less macro arrival at the slow
corner, aim 1.5 ns) are those of r20, r22 and r24: FFT delay line 1.632 ns, slice 0 1.559, slice 1
1.410, slice 2 1.511, symbol buffers 0 to 3 1.528, 1.515, 1.555 and 1.555.

Worst setup paths of func
=========================

``make paths`` timed r25's final database with the parasitics of its sign-off run at the slow
corner (times in ns), with the same result as in r22 and r24. Launch and capture are the clock latencies at
the start and end registers.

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

The worst path of func and bist is the ``spi_csn`` path into its synchronizer, set by its
``set_max_delay`` and the input pad. The core's worst paths start at
``u_core.u_slice1.odd_total_re[15]_reg``, a ``sg13g2_sdfrbpq_1`` whose Q pin drives 224 fF into a
chain of four ``sg13g2_buf_2`` fanout buffers, with a launch clock 0.46 ns later than the capture
clock. A ``sg13g2_sdfrbpq_2`` with one ``sg13g2_buf_8`` in place of the chain is the next step for
this path, and the slice 1 branch's spread of 0.42 ns lies in the tree above its leaves.

Release run
===========

``signoff run signoff/hanoi.toml --release -j 8 --out build/signoff/release`` ran on r25's build
from 07:07 to 08:10 with nothing beside it, and ended::

    FAIL  routing      5 of 6 items passed, 1202 s
            fail top_layer: 48 nets above Metal5: core_clk on TopMetal2 at 801.000 3175.000 um, ...
    PASS  gatesim      24 of 24 items passed, 1227 s
    PASS  ir           2 of 2 items passed, 1810 s
    PASS  mutants      2 of 2 items passed, 2892 s
    PASS  rtl          7 of 7 items passed, 3195 s
            note: not a full proof: 32 of 30260 compare points rest on 20000 random cycles (...)
    PASS  lvs          26 of 26 items passed, 3683 s
    PASS  drc          3 of 3 items passed, 3739 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF FAIL hanoi (not signed off): 29 passed; failed: routing; not applicable: frozen, rebuilt, levels, faults

The release bars allow no open item, so the top-layer row fails it alone, as in r17, r20, r22's
second release run and r24. Every other check passed (the listing above leaves out the checks
before routing, which all passed), the record check found the figures equal to
``runs/signoff.csv``, and the rtl check passed with the mutant check ending 303 s before it. The
run took 63 minutes.

Hand-off set
============

``make handoff`` in the same clone, after the release run, built nothing and gave 41 files in
``build/hanoi/handoff/``: the GDS, netlists, LEF, Liberty and SPEF by corner, SDC by mode, the own
checks' IR, current and power reports by window, the ``gatesim`` BIST logs and the ``MANIFEST``.
Each of the four ``gatesim`` BIST logs (seeds 1 to 3 and all ones) holds ``BENCH PASS``. ``make
image`` drew ``doc/images/hanoi_route.png`` byte for byte equal to the picture that the README
shows, and ``make cells`` and ``make paths`` printed r24's figures. No tracked file of the clone
changed.

What was not run
================

- The extra drc rules were not run on r25's build. ``make drc-extra`` passed on r23's build, whose
  GDS equals r25's record by record (record of r24).
- ``make density`` was not run on r25's placement.
- The cause of the rtl check's two failures on this netlist, in r22's first release run and r24's
  sign-off run, was not looked for inside the command.
