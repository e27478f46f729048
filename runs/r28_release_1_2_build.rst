======================================================
r28: release 1.2's scripts built to the final database
======================================================

Run r28 built the scripts of commit e6f355f from synthesis to the final database at 8 threads, with
the flops named after their RTL bits, the revision field, 59 spare groups, decap in stripes before
the first detailed route, and the macro offset pass after legalization. Its databases up to the
placement are byte-identical to r27's. The GDS script ran on its final DEF by hand, since a copied
build's stamps name another folder and ``make gds`` began to rebuild the stages, identically, from
the floorplan.

Flow
====

Placement put the spare groups and tie cells in as in r27 (59 groups, 948 cells, 12,446.8 um2,
the farthest register 216.7 um from a group, 1,306 and 16 shared tie cells). The tree stage took
1,589 s, 12 minutes more than r25's, most of it in the macro offset pass. The routing stage kept
66,660 decap cells and routed with no router violation. The repair stage placed its 124 new and
resized cells among the decap stripes::

    routed    slow setup   0.409 hold  -0.341  fast setup   3.626 hold  -0.190
    eco       slow setup   0.407 hold   0.020  fast setup   3.626 hold   0.031
    nets buffered at their drivers 6
    delay cells on hold endpoints 89
    clock pins over the slew limit after sizing 30

The routed database held more hold misses than r25's (-0.341 against -0.047 ns at the slow
corner), which the repair stage closed with 89 delay cells against 25. Thirty register clock pins
of the FFT delay line stay over 0.15 ns at the slow corner after sizing, against 6 in r25. The
sign-off limit holds at the typical corner, where the clocks check is still to run.

Sign-off checks run
===================

``signoff run -j 6 --only`` ran the logic, layout and timing checks that need no GDS on the final
database, beside the loaded rtl runs below::

    PASS  size         2 of 2 items passed, 13 s
    PASS  structure    7 of 7 items passed, 52 s
    PASS  equiv        6 of 6 items passed, 111 s
    PASS  crossings    12 of 12 items passed, 112 s
    PASS  antenna      1 of 1 items passed, 133 s
    PASS  placement    3 of 3 items passed, 264 s
    PASS  parasitics   3 of 3 items passed, 381 s
    PASS  electrical   28 of 28 items passed, 381 s
    PASS  slack        60 of 60 items passed, 385 s
    PASS  corners      15 of 15 items passed, 388 s
    PASS  grid         11 of 11 items passed, 482 s
    PASS  macros       15 of 15 items passed, 661 s
    PASS  power        5 of 5 items passed, 662 s
    PASS  constrained  26 of 26 items passed, 677 s
    PASS  exceptions   3 of 3 items passed, 678 s
    FAIL  clocks       23 of 27 items passed, 678 s
            fail slew/func/typ_1p20V_25C: 243.62 ps (at most 150), u_core.u_symbuf.u_sb3.bist_data_q_reg/CLK; 1 of 8776 pins over
            fail port_skew/shift/slow_1p08V_125C/core_clk: 1.2135 ns (at most 1.2), u_core.u_capture.first_half[10]_reg/CLK at 3.024, mean 4.238; 8 of 54 port registers over
    PASS  sdc          31 of 31 items passed, 678 s
    OPEN  routing      5 of 6 items passed, 885 s
    PASS  ir           2 of 2 items passed, 1005 s

The spare cells, the decap and the revision tie cells pass structure, placement and grid with no
entry of their own. The routing check's open row is the top-layer row of every earlier run.

The clocks check fails twice, and both must be fixed before the release run. The clock pin of
``u_core.u_symbuf.u_sb3.bist_data_q_reg`` (the same pin fails in func, shift and bist) reads
243.6 ps at the typical corner behind a ``sg13g2_buf_16`` leaf delay buffer that drives two
registers and an antenna diode that the routing stage put on the net. The repair stage adds a
buffer beside a register whose clock slew is over 0.15 ns at the slow corner behind the largest
buffer, yet it added none, and left 30 clock pins over that figure at the slow corner. Why this
pin was not taken is not yet found. In shift mode
eight of the 54 ``smp_clk`` port registers of the capture stage are clocked up to 1.2135 ns ahead
of their mean against 1.2 ns. The tree's register target rose from 5.307 to 5.430 ns, and the
test-mode delay ahead of the sample clock mux took 10 delay cells against 17 in r25.

The power check passed, but the power of the sign-off window rose from 136.34 to 139.27 mW with
the counted SRAM power, which is 122.17 mW by the Liberty against r25's 119.24 mW. Release 1.2
allows only the added cells' leakage on top (0.05 mW, almost all of it the decap's). The pad
power rose from 5.90 to 8.67 mW, 3.01 mW of it in the ``scan_out[1]`` pad: the stitching by
location now ends chain 1 on ``u_core.bin_pos[1]_reg``, which toggles every cycle of a burst and
drives the pad's 10 pF in func mode, where r25's chain 1 ended on the quiet
``u_core.symbuf_clear_reg``. Leakage rose by the expected 0.05 mW. The chain ends are to be chosen
among registers that hold still in a burst.

The rtl check under load
========================

As in r26, ``signoff run -j 8 --only rtl`` ran three times at once beside eight busy threads, now
also beside the sign-off run above and the GDS stage. All three passed, in 432 to 443 s against
765 to 808 s for r25's netlist under the lighter load of r26::

    try 1: PASS  rtl          7 of 7 items passed, 432 s
    try 2: PASS  rtl          7 of 7 items passed, 438 s
    try 3: PASS  rtl          7 of 7 items passed, 443 s

.. list-table:: Pairing with the RTL (``scripts/register_names.py``) and the check's proof
   :header-rows: 1
   :widths: 52 24 24

   * - Figure
     - r25
     - r28
   * - netlist flops paired with an RTL register by name
     - 7,125
     - 8,770 (all)
   * - RTL registers left without a name partner
     - 2,094
     - 449 (162 constant, 146 unread, 141 merged)
   * - netlist registers left without a name partner
     - 1,651
     - 6 lockup latches
   * - spare flip-flops, counted apart
     - none
     - 59
   * - registers' next states proved by the check
     - 9,229 of 9,261
     - 9,139 of 9,171
   * - compare points left to random cycles
     - 32 of 30,260
     - 32 of 29,774

The 32 points left to random cycles are bits 11 to 14 of ``u_core.u_report.flag_word`` in both.

Own checks and the GDS
======================

``make scan-shift four-state check-layout`` on the final database passed, once the scan shift
check left the spare flops out by name as the floorplan check does (its first run failed on the 59
spare flops, taken for scan flops on no chain)::

    scan shift: 4 chains, lengths 2192 2193 2192 2193, spread 0.05%, 105 s, PASS
    four state: 23 outputs, 1000 samples after rst_n release, 0 with X or Z, 20 s, PASS
    layout checks: PASS, 11 passed (27 s)

The GDS stage filled Metal1 over 11.8% of the die against 15.8% in r25, since the decap rows take
no fill, and ``make metal-density`` read the metals, drawn and fill, as 42.44% (Metal1, 43.84% in
r25), 37.17%, 48.08%, 50.39% and 53.06% (Metal2 to Metal5) of the die.

Before and after
================

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - r25 (release 1.1)
     - r28
   * - Cell area without spare, decap and fill cells
     - 1,193,318 um2
     - 1,196,934 um2
   * - Utilization, cells and macros over the core
     - 52.42%
     - 52.48%
   * - Spare cells (with their tie cells)
     - none
     - 948, 12,446.8 um2 (1.04%)
   * - Decap cells
     - none
     - 66,660, 822,685 um2
   * - Tie cells for the logic, and of the revision field
     - 1,322
     - 1,322, and 4
   * - Hold delay cells, antenna diodes
     - 2,330, 2,265
     - 2,332, 2,279
   * - Setup func / bist at slow, shift at slow
     - +0.803 / +0.803, +0.900 ns
     - +1.375 / +1.375, +1.038 ns
   * - Hold at fast (every mode), at slow
     - +0.039, +0.054 ns
     - +0.031, +0.020 ns
   * - Clock spread within a branch at slow: core_clk, FFT, 813-sink branch, slice 0, 1, 2
     - 0.706, 0.252, 0.075, 0.347, 0.419, 0.135 ns
     - 0.795, 0.147, 0.079, 0.317, 0.245, 0.110 ns
   * - SRAM clock offsets at slow, aim 1.5 ns: FFT delay line, slice 0, slice 1, slice 2
     - 1.632, 1.559, 1.410, 1.511 ns
     - 1.469, 1.498 and 1.496, 1.501 and 1.500, 1.495 and 1.526 ns
   * - SRAM clock offsets at slow: symbol buffers 0 to 3
     - 1.528, 1.515, 1.555, 1.555 ns
     - 1.488, 1.492, 1.411, 1.429 ns
   * - Power in the sign-off window, counted and by the Liberty; clock network (estimates)
     - 136.34 and 119.24 mW; 24.28 mW
     - 139.27 and 122.17 mW; 24.29 mW
   * - Pad power, switching power, leakage (estimates)
     - 5.90, 32.79, 0.022 mW
     - 8.67, 35.37, 0.074 mW
   * - Static IR drop at the sign-off peak (estimate)
     - 0.733% (8.79 mV)
     - 0.725% (8.70 mV)
   * - Signal wire length
     - 3,849,547 um
     - 3,886,399 um
   * - Worst func setup path at slow
     - ``spi_csn`` to ``u_csn_sync.sync_first_reg``
     - the same path, then ``u_capture.word_q[24]_reg`` to ``u_dechirp.partial_high[2][15]_reg`` (+1.581 ns)

Release 1.0 (r16) left the offsets 0.142, 0.039, 0.009, 0.012, 0.085, 0.088, 0.040 and 0.042 ns
from the aim. r28 is within those distances for the FFT delay line, both slice 0 and slice 1
macros, slice 2's ``u_acc_g0`` and symbol buffers 0 and 1, and further for slice 2's
``u_acc_g1`` (0.026 ns), symbol buffer 2 (0.089 ns) and symbol buffer 3 (0.071 ns). The pass
judged symbol buffers 2 and 3 at 0.04 ns late, but its trials move clock loads and put them back on
the placement estimate, and the fresh estimate after the last legalization reads them about 0.05 ns
later. The spread of the core_clk branch (0.795 against 0.706 ns) and of the 813-sink branch (0.079
against 0.075 ns) is worse than r25's, the others better.

Not run
=======

drc, lvs, gatesim, bench, coverage and mutants on this build, the grid IR and current-density
checks of the project, the views and the hand-off set were not run. They come with release 1.2's
sign-off run in a fresh clone, after the two clock failures and the chain end above are fixed.
