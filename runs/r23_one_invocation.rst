=============================================================
r23: release 1.1 in one invocation, with the faster GDS stage
=============================================================

Run r23 is one ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit dad14e2 with
``build/`` a link to an empty folder. r22 did not end inside one work session of the machine: it
took about seven hours, two of them in the own checks after the command and 49 minutes in fill.
Commit dad14e2 therefore changes only the way the chip is built after the final database. The fill
of each layer is computed in a forked process of its own and written in the order of a serial fill,
the GDS and the views are built side by side, and the own checks run beside the sign-off command
rather than after it. Its design files, constraints and flow stages up to the final database are
those of 458ac4b (r22).

``make signoff`` started at 15:39 and built the chip from RTL to GDS and views in 176 minutes
without a stop: 144 s for synthesis, 14 minutes for placement, 17 for the clock tree, 18 for global
route, 40 for detailed route, 44 for the repair stage, 39 for fill and GDS, and the views (97 s for
the slowest corner) while the GDS was written. Every database from synthesis to the final one is
byte-identical to r22's. The GDS holds the same 24,662,276 records as r22's, each equal apart from
the time stamps of the library and its cells, so the forked fill gives the serial fill's GDS. The
SPEF views differ from r22's in their date line alone, and the Liberty views hold the same lines,
in another order for the typical and fast corners, as r21's and r22's fast views already did.

Results
=======

The sign-off command started at 18:35 with the own checks beside it and printed, up to the stop::

    OPEN  routing      5 of 6 items passed, 1193 s
            fail top_layer: 48 nets above Metal5: core_clk on TopMetal2 at 801.000 3175.000 um, ...
    PASS  gatesim      24 of 24 items passed, 1334 s
    PASS  macros       15 of 15 items passed, 1644 s
    PASS  power        5 of 5 items passed, 1650 s
    PASS  ir           2 of 2 items passed, 2118 s
    PASS  mutants      2 of 2 items passed, 2820 s
    PASS  rtl          7 of 7 items passed, 3096 s

Every check that ended passed, the 19 before routing included, with the top-layer row open as in
r22 and every earlier run (a fault of the command, kept in ``signoff/pending``). The rtl check
passed, as in r22's sign-off run. lvs (Magic's extraction) and drc were still running when the run
was stopped at 19:50, at the end of the work session's landing window. drc had ended its back-end
and density decks and two of the six extra-rule decks, with the wells deck and three extra-rule
decks running and the front-end deck and one extra-rule deck still to run. Its first extra-rule
deck, the one that took 2.6 hours on one thread in r22, had run for 45 minutes. The command printed
no verdict, ``check-current`` (which follows the command) did not run, and ``runs/signoff.csv``
stays r22's.

Beside the command, ``scan-shift``, ``four-state``, ``check-layout`` and ``grid-ir`` ran one after
another from 18:35 and all passed by 19:47 with r22's figures::

    scan shift: 4 chains, lengths 2192 2193 2192 2193, spread 0.05%, 157 s, PASS
    four state: 23 outputs, 1000 samples after rst_n release, 0 with X or Z, 30 s, PASS
    layout checks: PASS, 11 passed (39 s)
    activity: PASS, 5 windows in 1290 s
    sym2         VDD 1.366% (16.40 mV), VSS 1.160%; current density 32.5%

(the grid check's lines shortened). The idle window and the three BIST phases passed with r22's
figures, worst VDD 0.887% and current density at most 17.4%. Beside the command they took 72 minutes against about 70 after
it in r22. Most of the command's checks ended within a minute of their times in r22, some later
(``coverage`` at 579 s against 387 s, ``grid`` at 723 s against 546 s and ``macros`` at 1,644 s
against 1,221 s from the start).

Before and after
================

.. table:: Whole runs from an empty build, r22 and r23

   ==========================  ======================================  ===========================
   Figure                      r22                                     r23
   ==========================  ======================================  ===========================
   Flow, RTL to GDS and views  185 minutes                             176 minutes
   Fill and GDS                49 minutes                              39 minutes
   Own checks                  about 70 minutes, after the command     72 minutes, beside it
   Sign-off command            ended, SIGNOFF OPEN                     stopped during lvs and drc
   ==========================  ======================================  ===========================

From an empty build, the flow now takes 176 minutes and the sign-off command's drc alone, from the
29 minutes in which the command holds the GDS to the database, about three hours more (r22). A
whole run is therefore about six and a half hours, still over the six hours in which a session must
land its work. The drc deck with the kit's extra rules is the command's own and runs on one thread.
Releases r16, r18 and r20 ran the same decks in 67 to 76 minutes for the whole drc check on layouts
of the same size, so the time of that deck in r22 is not understood. It was not measured again
alone.

What was not run
================

- The sign-off command did not end: lvs and drc were stopped, with no verdict and no
  ``runs/signoff.csv``.
- ``check-current`` did not run, since it reads the command's IR report after the command.
- No release run, ``make handoff`` or ``make image`` was made on r23's build. The final database
  and GDS equal r22's, whose hand-off set and picture stand.
