===================================================================
r25: release 1.1 in one invocation, the sign-off command run alone
===================================================================

Run r25 is one ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit 23d1b8f with
``build/`` a link to an empty folder, followed by a release run and ``make handoff`` on the same
build. Commit 23d1b8f differs from e9a8912 (r24) in the Makefile of f34373c and in run records and
document text. ``make signoff`` runs the own checks beside the GDS stage and the views, and the
sign-off command after them with nothing beside it, because both failures of the rtl check came with
the own checks beside the command (record of r24). The RTL, constraints, flow scripts and sign-off
configuration are those of e9a8912.

``make signoff`` started at 02:43 and built the chip from RTL to the final database in 136 minutes
without a stop. Fill and GDS took 33 minutes, with the views and the own checks beside them, and the
own checks ended at 06:02. Every database and flow report is byte-identical to r22's and r24's, and
the GDS holds the same 24,662,276 records as r22's, each equal apart from the time stamps. The
sign-off command ran from 06:02 to 07:05 with nothing beside it, and ``check-current`` ended the
invocation at 07:07, 4 hours 23 minutes after it started.

Results
=======

The sign-off command printed, among the passing checks::

    OPEN  routing      5 of 6 items passed, 1148 s
            fail top_layer: 48 nets above Metal5: core_clk on TopMetal2 at 801.000 3175.000 um, ...
    PASS  rtl          7 of 7 items passed, 2727 s
            note: not a full proof: 32 of 30260 compare points rest on 20000 random cycles (...)
    PASS  drc          3 of 3 items passed, 3334 s
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
            note: not counted: 822 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, ...)
    SIGNOFF OPEN hanoi (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record

and the invocation ended::

    current density: PASS, worst 20.4% against 56% (77 s)
    sign-off and own checks: 0 failed

Every other check passed with all its items: lock 3, design 14, size 2, structure 7, bench 17,
equiv 6, placement 3, coverage 17, crossings 12, antenna 1, parasitics 3, electrical 28, slack 60,
corners 15, constrained 26, exceptions 3, clocks 27, sdc 31, grid 11, gatesim 24, power 5, macros
15, ir 2, mutants 2, lvs 26 and goals 5.

This is the first ``make signoff`` from an empty build that ends SIGNOFF OPEN with every own check
passing in the same invocation. The only open item is the top-layer row, a fault of the command
kept in ``signoff/pending``, which named the same 48 pad-to-bond-pad nets with signoff 1.6d. The
``figures:`` line equals r22's and r24's, ``runs/signoff.csv`` is unchanged from r22's, and of the
report's figures only the RTL bench's run time differs (41.8 s against r24's 54.6 s). The command
took 63 minutes alone, against 72 in r24 with the own checks beside it, and drc took 56 minutes
without the extra rules. Mutant 113 survived as before.

The rtl check passed, paired the registers as in its other passing runs and left the same 32
compare points to the random cycles, and its ``points.txt`` equals that of r24's release run byte
for byte. On identical RTL and final netlists the check has now run nine times and failed twice,
both times with other work beside the command and the mutant check still running when the rtl check
ended. No run with the command alone has failed it. That is a correlation, not a cause, and the
cause inside the command was not looked for. Hanoi-CPD release notes, section Release 1.1, list the
nine runs.

Own checks
==========

Beside the GDS stage and the views, from 05:00 to 06:02, ``scan-shift`` (4 chains of 2,192 and
2,193 flops, spread 0.05%, 124 s), ``four-state`` (23 outputs, 1,000 samples, none unknown) and
``check-layout`` passed, and the grid check printed for the symbol-2 burst::

    activity: PASS, 5 windows in 1048 s
    sym2         power 143.08 mW counted (macros 65.29 mW), 128.66 mW by the Liberty
                 pass VDD worst static drop 16.40 mV (1.366%, limit 1.6%)
                 pass VSS worst static drop 13.92 mV (1.160%, limit 1.6%)
                 current density: PASS, worst 32.5% against 56%

The idle window and the BIST phases passed with r22's figures, worst VDD 0.887% in BIST phases 2
and 3. After the command, ``check-current`` passed at 20.4% on a Metal1 VDD rail at (2903, 1414) um.
The worst current density of the symbol-2 burst lies on a Metal5 VDD strap at (418, 2762) um.

Before and after
================

Release 1.0 is run r16, with the definitions of the record of r20. The flow's clock report is
byte-identical to r20's, r22's and r24's. The symbol-3 figures by the Liberty alone come from the
power check run without the ``[power]`` table on r21's final database, which is byte-identical to
r25's. Every power, IR and current-density figure is an estimate on the SRAMs' typical-only Liberty.

.. table:: Release 1.0 (r16) and release 1.1 (r25)

   ===========================================  ===========================  ==================================
   Figure                                       r16                          r25
   ===========================================  ===========================  ==================================
   Flops and latches                            8,776, 557,104 um2           8,776, 557,260 um2
   Logic                                        44,196, 432,698 um2          44,196, 432,693 um2
   Buffers and inverters                        12,502, 91,645 um2           12,108, 98,273 um2
   Clock tree                                   1,800, 77,936 um2            1,832, 45,121 um2
   Hold delay cells                             2,426, 39,616 um2            2,330, 38,048 um2
   Antenna diodes                               2,241, 12,198 um2            2,265, 12,329 um2
   Tie cells                                    9,424, 68,396 um2            1,322, 9,595 um2
   Cell area, utilization                       1,279,593 um2, 53.74%        1,193,318 um2, 52.42%
   ``sg13g2_buf_16``, ``sg13g2_buf_1``          1,773, 5,192                 791, 0
   Power, symbol-3, Liberty / counted (macros)  134.4 (20.18) mW             119.24 (20.17) / 136.34 (37.28) mW
   Power, symbol-2, Liberty / counted (macros)  143.8 (50.87) mW             128.66 (50.87) / 143.08 (65.29) mW
   Clock network power, symbol-3                39.59 mW                     24.28 mW
   Setup at slow, func / shift / bist           +0.438 / +1.073 / +0.438 ns  +0.803 / +0.900 / +0.803 ns
   Hold at fast / slow, every mode              +0.031 / +0.182 ns           +0.039 / +0.054 ns
   Skew at slow, core_clk / FFT / detector      0.800 / 0.580 / 0.167 ns     0.706 / 0.252 / 0.075 ns
   Skew at slow, slices 0 / 1 / 2               0.376 / 0.485 / 0.322 ns     0.347 / 0.419 / 0.135 ns
   Skew at fast, core_clk / FFT / detector      0.640 / 0.470 / 0.091 ns     0.604 / 0.224 / 0.045 ns
   Skew at fast, slices 0 / 1 / 2               0.335 / 0.368 / 0.246 ns     0.334 / 0.357 / 0.102 ns
   IR drop at the sign-off peak, VDD / VSS      0.902% / 0.897% (Liberty)    0.695% / 0.733% (counted)
   IR drop, symbol-2, VDD / VSS (own check)     1.366% / 1.066% (Liberty)    1.366% / 1.160% (counted)
   Current density at the sign-off peak         50.7% (Liberty)              20.4% (counted)
   Signal wire length                           3,805,056 um                 3,849,547 um
   ===========================================  ===========================  ==================================

The SRAM clock offsets of the flow's clock report (register mean less macro arrival at the slow
corner, aim 1.5 ns) are those of r20, r22 and r24: FFT delay line 1.632 ns, slice 0 1.559, slice 1
1.410, slice 2 1.511, symbol buffers 0 to 3 1.528, 1.515, 1.555 and 1.555. ``make paths`` on r25's
final database, with the parasitics of its sign-off run, gave the paths of r22 and r24, which are
r20's within 4 ps (record of r20).

Release run
===========

``signoff run signoff/hanoi.toml --release -j 8`` ran on r25's build from 07:07 to 08:10 with
nothing beside it, and ended::

    FAIL  routing      5 of 6 items passed, 1202 s
    PASS  rtl          7 of 7 items passed, 3195 s
    PASS  drc          3 of 3 items passed, 3739 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    SIGNOFF FAIL hanoi (not signed off): 29 passed; failed: routing; not applicable: frozen, rebuilt, levels, faults

The release bars allow no open item, so the top-layer row fails it alone, as in r17, r20, r22's
second release run and r24. Every other check passed, the record check found the figures equal to
``runs/signoff.csv``, and the rtl check passed with the mutant check ending 303 s before it.

``make handoff`` in the same clone then built nothing and gave 41 files in
``build/hanoi/handoff/``. Each of the four ``gatesim`` BIST logs (seeds 1 to 3 and all ones) holds
``BENCH PASS``. ``make image`` drew ``doc/images/hanoi_route.png`` byte for byte equal to the
picture that the README shows, and ``make cells`` and ``make paths`` printed r24's figures. No
tracked file of the clone changed.

What was not run
================

- The extra drc rules were not run on r25's build. ``make drc-extra`` passed on r23's build, whose
  GDS equals r25's record by record (record of r24).
- ``make density`` was not run on r25's placement.
- The cause of the rtl check's two failures on this netlist, in r22's first release run and r24's
  sign-off run, was not looked for inside the command.
