====================================================
r18: the README's commands in a fresh clone
====================================================

Run r18 tried the build as a new user would, in a fresh clone of commit fdb6258 with ``build/`` a
link to a folder that held a copy of r16's stage results without its views: ``make signoff
FLOW_THREADS=8``, then ``make handoff``. Every flow stage from synthesis to the GDS was found up to
date by the content of its inputs and kept; the views were written again (three Liberty corners and
the SDC of four modes), then the sign-off command ran in whole, drc with the kit's extra rules
included, and the own checks followed. The run took 96 minutes. ``make handoff`` was repeated at
commit 944b36e, which adds the reports' ``README.txt``, and gave the hand-off set of the release.

The sign-off command, as printed, notes left out::

    signoff 1.6d: hanoi (block, ihp-sg13g2); logs in /var/cache/hanoi-r18/signoff/hanoi
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 8 s
    PASS  structure    7 of 7 items passed, 20 s
    PASS  bench        17 of 17 items passed, 72 s
    PASS  equiv        6 of 6 items passed, 93 s
    PASS  crossings    12 of 12 items passed, 112 s
    PASS  coverage     17 of 17 items passed, 131 s
    PASS  antenna      1 of 1 items passed, 147 s
    PASS  placement    3 of 3 items passed, 152 s
    PASS  parasitics   3 of 3 items passed, 164 s
    PASS  electrical   28 of 28 items passed, 165 s
    PASS  grid         11 of 11 items passed, 171 s
    PASS  slack        60 of 60 items passed, 172 s
    PASS  corners      15 of 15 items passed, 180 s
    PASS  constrained  26 of 26 items passed, 243 s
    PASS  clocks       27 of 27 items passed, 243 s
    PASS  sdc          31 of 31 items passed, 244 s
    PASS  exceptions   3 of 3 items passed, 244 s
    PASS  power        5 of 5 items passed, 572 s
    PASS  gatesim      24 of 24 items passed, 597 s
    PASS  macros       15 of 15 items passed, 618 s
    OPEN  routing      5 of 6 items passed, 643 s
            fail top_layer: 48 nets above Metal5: core_clk on TopMetal2 at 801.000 3175.000 um, gen_rpt_data[0].u_pad.pad on TopMetal2 at 3175.000 399.000 um, gen_rpt_data[10].u_pad.pad on TopMetal2 a
    PASS  ir           2 of 2 items passed, 712 s
    PASS  mutants      2 of 2 items passed, 1129 s
    PASS  rtl          7 of 7 items passed, 1178 s
    PASS  lvs          26 of 26 items passed, 1408 s
    PASS  drc          3 of 3 items passed, 4479 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF OPEN hanoi (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, levels, faults

The own checks passed: ``scan shift: 4 chains, lengths 2192 2193 2192 2193, spread 0.05%``,
``four state: 23 outputs, 1000 samples after rst_n release, 0 with X or Z``, ``layout checks:
PASS, 11 passed``, ``current density: PASS, worst 50.7% against 56%``, and ``grid IR: PASS`` with
current density 18.4%, 8.4%, 15.9%, 12.6% and 12.6% in the symbol-2, idle and three BIST
windows. The make target ended ``sign-off and own checks: 0 failed`` and the hand-off with
``hand-off: 41 files in build/hanoi/handoff``, with ``hanoi.v`` the final stage's netlist
(9,995,862 bytes).

Against r16 every figure of ``report.json`` is equal but ``mutants_percent`` (100 against 96.7,
the bench of fdb6258 catches mutant 15) and the RTL simulation time.

What failed on the way
----------------------

A ``signoff run --record`` of r16's databases, started beside r18 to write ``runs/signoff.csv``,
was killed by the kernel's out-of-memory killer (``Out of memory: Killed process 28406
(python3)``, exit 137) when the drc decks of both runs ran at once. The KLayout processes of the
decks it had started ran on without it until a kill signal ended them. Two whole sign-off runs with drc do not fit in
the machine's 47 GB together. The record was then written by a run of every check but drc on r16's
databases (record of r16), since drc gives no recorded figure.
