==============================================================
r31 and r32: release 1.2's open items mended, checked by parts
==============================================================

Runs r31 and r32 built the working copy's scripts from an empty ``build/`` to the final database
at 8 threads, beside r29, and ran the sign-off checks that need no GDS on it with ``signoff run
--only`` (``-j 6``, an output folder of their own). They test the three changes that release 1.2's
sign-off run needs after r28 (record of r28):

- Scan chains end on registers that hold still in functional use (commit 4d4aefc). The four chains
  end on ``u_core.u_regs.scratch[9]_reg``, ``u_sb1.bist_fail_reg``, ``u_sb3.bist_men_q_reg`` and
  ``u_slice1.u_acc_g0.bist_en_q_reg``, 218 to 478 um from the registers that the stitching by
  location ends them on.
- The repair stage on the routed database sizes clock leaves first and then puts a buffer beside
  each register still over 0.15 ns behind a ``sg13g2_buf_16`` leaf, before its other repairs
  (commit 8106a8d). On r30's routed database (r28's) alone, it sized 7 leaves and added 6 such
  buffers, and no register clock pin stayed over 0.15 ns at either corner on its extraction (30
  before); hold at the slow corner ended at +0.017 ns.
- The tree stage reads the test-mode latencies below the sample and SPI clock muxes with
  ``test_mode`` at 1 instead of composing them from functional arrivals (0.2 ns apart on r29's
  tree), and brings the midpoint of the sample mux's port registers to the register target. The
  sample tree's rising branch (``first_half``) and its falling branch (``held_word``) lie 1.46 ns
  apart in test mode, and the mean of all its 44 registers, which the pass aimed before, sits in
  the falling branch. The port skew check compares each port register with the mean arrival of
  all ``core_clk`` registers, 1.2 ns either side in shift mode.

r31 (scripts of commit 8106a8d)
===============================

r31 aimed the SPI muxes by the midpoint of their port registers as well. Its repair stage sized 6
clock leaves, added 4 buffers beside far registers, and left no register clock pin over 0.15 ns;
on its extraction it ended at +0.433 ns of setup and +0.156 ns of hold at the slow corner::

    PASS  size, structure, equiv, crossings, antenna, placement, grid, parasitics, electrical,
          corners, macros, power, constrained, exceptions, sdc, ir
    FAIL  slack        59 of 60 items passed
            fail hold/shift/fast_1p32V_m40C: -0.06446 ns (at least 0),
            u_core.u_spi.held_data[15]_reg/Q to scan_lockup_0_47/D; 1 of 18921 endpoints miss
    FAIL  clocks       27 of 29 items passed
            fail pending/slew/*: nothing fails under the pending row hanoi:clocks:slew/*
            fail pending/port_skew/shift/*: nothing fails under the pending row

Both clock items pass: the shift-mode port skew is 0.821 ns at the slow corner (1.2135 in r28) and
the worst register clock pin reads 90.7 ps at the typical corner (243.6 in r28). The hold miss is
new. The lockup latch ``scan_lockup_0_47`` hangs on a copy of the SPI clock mux of its own, which
the pass brings to the register target, while the midpoint aim moved the SPI registers that feed it
0.3 ns ahead of the target. The SPI port registers lay within 0.7 ns of the mean in r29, so the SPI
muxes need no midpoint: commit ba7a9e6 gives them back the mean of all their registers, read in test
mode.

r32 (scripts of commit ba7a9e6)
===============================

r32 rebuilt from the tree stage on, in r31's folder, with the SPI muxes aimed by their mean. The
sample mux took its delay as in r31 (midpoint 5.419 ns against the 5.430 ns target), the SPI mux
stopped at a mean of 5.338 ns, and the tree stage put 14 delay cells ahead of the muxes. The repair
after the tree put in 514 hold delay cells, the repair on the routed database sized 6 clock leaves
and added 4 buffers beside far registers, leaving no register clock pin over 0.15 ns; on its
extraction it ended at +0.437 ns of setup and +0.156 ns of hold at the slow corner and +0.031 ns
of hold at the fast one. The same checks as r31's::

    PASS  size, structure, equiv, crossings, antenna, placement, parasitics, electrical, slack
          (60 of 60), corners, grid, macros, constrained, exceptions, sdc, power, ir
    FAIL  clocks       27 of 29 items passed
            fail pending/slew/*: nothing fails under the pending row hanoi:clocks:slew/*
            fail pending/port_skew/shift/*: nothing fails under the pending row

Every clock item passes: port skew 0.827 ns in shift at the slow corner, the worst register clock pin 101.9 ps at the
typical corner. The lockup latch holds by +0.055 ns in shift at the fast corner (+0.115 in r29). The
two pending rows are removed, since nothing fails under them. The final database holds 974 hold
delay cells and 1,174,897 um2 of cells without spare, decap and fill cells (utilization 52.14%).

Not run on r31 and r32: the GDS, drc, lvs, rtl, bench, gatesim, coverage, mutants, the own checks
and the hand-off set. They come with release 1.2's sign-off run in a fresh clone.

Figures
=======

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - r29
     - r31
     - r32
   * - Power of the sign-off window, counted and by the Liberty (estimates)
     - 138.73 and 121.62 mW
     - 129.96 and 112.86 mW
     - 129.97 and 112.86 mW
   * - Pads, clock network, switching, leakage (estimates)
     - 8.67, 24.22, 35.31, 0.074 mW
     - 0.02, 24.15, 27.60, 0.074 mW
     - 0.02, 24.17, 27.60, 0.074 mW
   * - Setup at slow: func and bist, shift
     - +1.437, +1.003 ns
     - +1.442, +0.804 ns
     - +1.227, +0.791 ns
   * - Hold at fast: func and bist, shift; at slow: func and bist, shift
     - +0.031, +0.031; -0.026, -0.026 ns
     - +0.035, -0.064; +0.156, +0.090 ns
     - +0.031, +0.031; +0.156, +0.156 ns
   * - Port skew in shift at slow; worst register clock pin slew at typical
     - 1.1745 ns; 209.41 ps
     - 0.821 ns; 90.7 ps
     - 0.827 ns; 101.9 ps
   * - Cell area (sign-off's count); static IR drop at the sign-off peak (estimate)
     - 1,186,948 um2; 0.726%
     - 1,187,612 um2; 0.724%
     - 1,187,343 um2; 0.724%

The pads' power falls from 8.67 to 0.02 mW with the quiet chain ends, and the Liberty power of the
window to 112.86 mW, under release 1.1's 119.24 mW, which release 1.2 may exceed by the added
cells' leakage (0.05 mW) only. Setup in func at the slow corner falls from +1.437 to +1.227 ns
(target +0.6), on the same worst path as r29's, ``spi_csn`` to ``u_spi.u_csn_sync.sync_first_reg``,
whose input budget counts from the mean clock arrival; the worst register path is +1.579 ns. Hold
at the fast corner keeps +0.031 ns.
