================================================================
r35: closing rounds of the repair stage on r34's routed database
================================================================

Cause and fix
=============

Run r34 ended SIGNOFF FAIL on electrical: the repair stage on the routed database left two pins
over slew and one over capacitance at the slow corner, none of which its first extraction had
reported (record of r34). The stage buffers at their drivers only the nets that are over a limit on
the routed wires, and leaves the rest to ``repair_design``, which judges them on estimated wires;
its own routing then moved these nets or their neighbours over a limit, and the stage read them
after its routing but did nothing more. Commit e542c31 adds closing rounds to ``flow/eco.tcl``:
each net still over a limit on the extraction of the written database is buffered at its driver,
the new cells are legalized, their nets routed and the database extracted again, for up to two
rounds.

Run
===

Run r35 took r34's routed database (``5_2_route.odb``, scripts of 5ee67c5 up to detailed routing)
into a folder of its own and ran the rest by hand from the main checkout at commit e542c31, at 8
threads, with the commands that the Makefile's stages use:

- the repair stage, ``flow/eco.tcl`` (05:46 to 06:21);
- the final stage, ``flow/final.tcl``, and the GDS stage, ``flow/gds.py`` (06:22 to 06:43);
- ``make scan-shift four-state check-layout`` beside the GDS stage, with ``BUILD_DIR``,
  ``PHYS_DIR``, ``NETSIM_DIR`` and ``SIGNOFF_OUT`` set to the run's folder;
- the sign-off command alone, ``signoff run signoff/hanoi.toml -j 8 -D build=FOLDER --record``
  (06:43 to 07:33);
- then ``make check-current drc-tm2`` with the same settings.

It is therefore not one ``make signoff``. The views were not written, and ``make grid-ir`` (the
own grid check in five windows) was not run on r35; it passed on r34, whose grid and cells differ
from r35's by the two buffers of the closing round. The synthesized netlist is r34's.

The repair stage's report (``reports/eco.txt``)::

    routed    slow setup   0.415 hold  -0.175  fast setup   3.625 hold  -0.052
    routed   9 slew or capacitance violations: ...
    eco       slow setup   0.415 hold   0.129  fast setup   3.625 hold   0.013
    eco      3 slew or capacitance violations: max_slew slow _100721_/A1, max_slew slow _100720_/Y, max_capacitance slow u_core.u_symbuf.u_sb3.dout[17]_reg/Q
    close1    slow setup   0.415 hold   0.129  fast setup   3.625 hold   0.013
    close1   0 slew or capacitance violations:
    nets buffered at their drivers in closing rounds 2
    router violations 0

Up to its first extraction after routing the stage repeats r34's, line for line. One closing round
buffered the two nets (``_100720_/Y`` and ``u_core.u_symbuf.u_sb3.dout[17]_reg/Q``) and left
none over, with the same slack and no router marker. The stage took 35 minutes against r34's 22.

Verdict
=======

The sign-off command compared the lock (3 of 3) and printed::

    PASS  electrical   28 of 28 items passed, 415 s
    OPEN  routing      5 of 6 items passed, 1053 s
            fail top_layer: 48 nets above Metal5: core_clk on TopMetal2 at 801.000 3175.000 um, ...
    PASS  rtl          7 of 7 items passed, 1685 s
    PASS  mutants      2 of 2 items passed, 1836 s
            note: survivor 113 (control): rtl/hanoi_detect.sv:219: u_core.u_detect.in_valid stuck at 1 ...
    PASS  drc          3 of 3 items passed, 2248 s
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
    PASS  lvs          26 of 26 items passed, 2967 s
    SIGNOFF OPEN hanoi (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record

Every other check passed with all its items. The only open item is the top-layer row of
``signoff/pending``, with the same 48 pad-to-bond-pad nets. The own checks that ran passed: scan
shift (4 chains of 2,192 to 2,193 flops, spread 0.05%), four-state (0 of 23 outputs unknown),
layout (11 checks), current density at the sign-off peak (19.6%) and ``make drc-tm2`` (0 markers
of the kit's deck and 0 as stated). ``runs/signoff.csv`` holds the 21 figures that this run wrote.

Before and after
================

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - r34
     - r35
   * - Electrical, pins over at slow in each mode
     - 2 over slew, 1 over capacitance
     - 0
   * - Setup at slow, func / shift; hold at slow / fast
     - +1.264 / +0.790; +0.129 / +0.013 ns
     - +1.264 / +0.790; +0.129 / +0.013 ns
   * - Port skew in shift, slow corner; worst clock pin slew, typical corner
     - 0.825 ns; 92.61 ps
     - 0.824 ns; 92.62 ps
   * - Cell area and utilization by the sign-off placement check
     - 1,187,307 um2; 52.33%
     - 1,187,336 um2; 52.33%
   * - Power of the sign-off window with the counted SRAM power; clock network (estimates)
     - 129.95; 24.13 mW
     - 129.95; 24.13 mW
   * - Static IR drop at the sign-off peak, VDD and VSS (estimates)
     - 0.724%, 0.712%
     - 0.724%, 0.712%
   * - Signal wire length
     - 3,874,397 um
     - 3,874,368 um

Not run
=======

``make grid-ir``, the views, ``make drc-extra``, the release run, ``make handoff``, ``make paths``
and ``make image`` were not run on r35. A ``make signoff`` in a fresh clone of the scripts of
e542c31 has not been run.
