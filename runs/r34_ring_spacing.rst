====================================================================================
r34: the ring 5.5 um apart meets TM2.bR, and the repair stage leaves three pins over
====================================================================================

Cause
=====

The kit's recommended rule TM2.bR asks for 5.0 um between TopMetal2 lines where at least one is
wider than 5.0 um and they run side by side for more than 50.0 um. The sign-off command's drc runs
the kit's main and extra rules, not its recommended ones, and passed on every earlier layout. Run
on the GDS of commit 3df2386's power grid stage (``flow/gds.py`` on a DEF of ``2_3_pdn.odb``,
in a scratch folder), the rule as the kit's rule table states it finds three places::

    TM2.bR at (1639.92, 342.60): space 4.00 um, run 2588.84 um
    TM2.bR at (1639.92, 2920.18): space 4.96 um, run 2588.84 um
    TM2.bR at (1639.92, 2934.66): space 4.00 um, run 2588.84 um

The database of that stage shows their lines. The ring's TopMetal2 sides are 10 um wide and were
4 um apart (VDD at y 330.60 to 340.60 um and VSS at 344.60 to 354.60 um on the south side, VSS at
2922.66 to 2932.66 um and VDD at 2936.66 to 2946.66 um on the north side), and the north TopMetal2
strap of VDD, 12 um wide, ends at y 2917.70 um, 0.46 um inside the core and 4.96 um from the inner
ring side. Each marker's centre lies at the middle of the 2,588.84 um run. The kit's deck itself,
run on the same GDS with its TopMetal2 table and recommended rules on, finds none: it measures
from every TopMetal2 edge to the wide parts of the layer, and leaves out a pair of lines that are
both wide along their whole facing edges.

Fix
===

Commit 5ee67c5 sets the ring spacing and its offset from the core to 5.5 um (``flow/settings.tcl``).
The power grid stage then puts the south sides at 328.10 to 338.10 and 343.60 to 353.60 um and the
north sides at 2923.66 to 2933.66 and 2939.16 to 2949.16 um, 5.5 um apart, with the north strap
5.96 um from the ring. The strap ends joined to the ring stay 48 of VDD (24 narrowed) and 27 of VSS,
with six VDD strap ends left short, as before. Commit 25615d7 adds ``make drc-tm2``
(``scripts/drc_tm2.py``), which runs the kit's deck with its TopMetal2 table and the rule as stated,
and fails on a marker of either. On the power grid stage's GDS it fails on 3df2386's with the three
markers above and passes on 5ee67c5's. ``make drc-tm2-selftest`` passes: the check fails on two
generated layouts (two 10 um lines 4 um apart, which the kit's deck passes, and a 4 um line beside
a 10 um line, which both forms flag), on a missing GDS and on a wrong top cell.

Run
===

Run r34 is one ``make signoff SIGNOFF_FLAGS=--record`` at 8 threads in a fresh clone of 5ee67c5
inside the working folder, so that the sign-off command compares the lock. Its ``build/`` held a
copy of a folder in which ``make floorplan`` had just built the synthesized netlist and the
floorplan of the same commit, so the run took them over and started at global placement at 02:15.
The final database was written at 04:02 (106 minutes), the GDS at 04:22, the own checks ended at
04:54, the sign-off command ran alone from 04:54 to 05:40 and ``check-current`` ended the
invocation at 05:41.

From 04:32 to 05:02 a ``make drc-tm2`` started from the main checkout with ``BUILD_DIR`` set to
this run's folder rebuilt the floorplan, placement and tree stages into it, since a stage's hash
holds the paths of its inputs; it was stopped in global routing. It rewrote ``2_1_floorplan.odb``
to ``4_3_shift_hold.odb`` and the tree stage's reports. The routed, repaired and final databases,
the GDS, the netlist and the views are this run's own, and they are what the sign-off command and
the own checks read. The rebuilt floorplan and power grid databases equal those of the folder that
the run copied, byte for byte. The rebuild ran beside the grid checks of the last two windows and the
first eight minutes of the sign-off command, whose rtl check passed. ``make drc-tm2`` has no
prerequisite since then, so that, like the other own checks, it never rebuilds a database.
``make drc-tm2`` then ran on the run's GDS in 99 s, beside the sign-off command.

Verdict
=======

The sign-off command compared the lock (3 of 3) and printed::

    FAIL  electrical   22 of 28 items passed, 378 s
            fail slew/func/slow_1p08V_125C: 2 pins over; worst _100721_/A1 2.564 ns (at most 2.507), _100720_/Y 2.563 ns (at most 2.507)
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_core.u_symbuf.u_sb3.dout[17]_reg/Q 319.7 fF (at most 300)
            (the same two items in shift and bist)
    OPEN  routing      5 of 6 items passed, 964 s
            fail top_layer: 48 nets above Metal5: ...
    PASS  drc          3 of 3 items passed
    PASS  lvs          26 of 26 items passed, 2782 s
    SIGNOFF FAIL hanoi (not signed off): 27 passed; failed: electrical; open: routing; not applicable: frozen, rebuilt, levels, faults, record

Every other check passed with all its items, rtl in 1,692 s. The own checks passed: scan shift
(4 chains of 2,192 to 2,193 flops), four-state (0 of 23 outputs unknown), layout (11 checks),
grid IR in all five windows (symbol-2 burst VDD 1.507%, 18.08 mV; current density 32.4%),
current density at the sign-off peak (19.6%) and ``make drc-tm2``::

    kit deck TM2.a: 0 markers
    kit deck TM2.b: 0 markers
    kit deck TM2.bR: 0 markers
    TopMetal2: 266 merged shapes, 259 wide parts; 0 pairs closer than 5.0 um over more than 50.0 um, 0 beside a wide part
    TM2.bR as stated: 0 markers
    drc_tm2: PASS

The layout below the ring changed too: the wire length is 3,874,397 um against r33's 3,872,001.
The repair stage on the routed database (``reports/eco.txt``) read 9 pins over a limit on the
routed wires, buffered their six nets at their drivers and ran ``repair_design`` (26 buffers in 33
nets on its estimated wires) and hold repair (35 delay cells), and after its routing read 3 pins
over, which no step of the stage looked at again::

    routed   9 slew or capacitance violations: max_slew slow _100564_/A1, max_slew slow _100563_/Y, ...
    eco      slow setup   0.415 hold   0.129  fast setup   3.625 hold   0.013
    eco      3 slew or capacitance violations: max_slew slow _100721_/A1, max_slew slow _100720_/Y, max_capacitance slow u_core.u_symbuf.u_sb3.dout[17]_reg/Q

None of the three was over on the routed wires. ``_100720_`` is a ``sg13g2_nand4_1`` at (769.44,
1417.50) um whose only load, the ``sg13g2_a21oi_1`` ``_100721_`` at (1414.56, 1292.76) um, lies
645 um away, in the symbol buffers' BIST logic (``_100721_`` also reads
``u_core.u_symbuf.u_sb1.bist_fail``). ``_100563_`` and ``_100564_``, a pair of the same cells whose
``sg13g2_a21oi_1`` reads ``u_core.u_symbuf.u_sb3.bist_fail``, were over on the routed wires and were
buffered. ``dout[17]_reg`` sits
beside ``dout[18]_reg``, whose net was buffered and routed again.

Before and after
================

The figures of r33 are those of its record; its databases are not on this machine. The figures of
r34 are from the sign-off report.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - r33
     - r34
   * - TM2.bR markers, as stated (``make drc-tm2``)
     - 3 (on 3df2386's power grid stage)
     - 0
   * - Electrical, pins over at slow in each mode
     - 0
     - 2 over slew (2.564 ns), 1 over capacitance (319.7 fF)
   * - Setup at slow, func / shift
     - +1.227 / +0.791 ns
     - +1.264 / +0.790 ns
   * - Hold at slow / fast, every mode
     - +0.156 / +0.031 ns
     - +0.129 / +0.013 ns
   * - Port skew in shift, slow, typical and fast corner
     - 0.827, 0.737, 0.691 ns
     - 0.825, 0.732, 0.687 ns
   * - Worst register clock pin slew at the typical corner
     - 101.86 ps
     - 92.61 ps, ``u_core.u_fft.u_b1_delay.line[26][6]_reg``
   * - Cell area and utilization by the sign-off placement check
     - 1,187,343 um2; 52.33%
     - 1,187,307 um2; 52.33%
   * - Power of the sign-off window, with the counted SRAM power; clock network; pads (estimates)
     - 129.97; 24.17; 0.02 mW
     - 129.95; 24.13; 0.02 mW
   * - Static IR drop at the sign-off peak, VDD and VSS (estimates)
     - 0.724% (8.68 mV), 0.712%
     - 0.724% (8.68 mV), 0.712% (8.54 mV)
   * - Own grid check, symbol-2 burst, VDD; current density (estimates)
     - 1.505%; 32.3%
     - 1.507%; 32.4%
   * - Signal wire length
     - 3,872,001 um
     - 3,874,397 um

``runs/signoff.csv`` holds the 21 figures that this run wrote.

Not run
=======

``make drc-extra`` (the kit's extra rules), the release run, ``make handoff``, ``make paths`` and
``make image`` were not run on r34.
