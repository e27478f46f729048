================================================================
r29: sign-off with the tree repair stage timing the built tree
================================================================

Run r29 is one ``make signoff SIGNOFF_FLAGS=--record`` at 8 threads in a fresh clone of commit
6796c0d with ``build/`` linked to an empty folder. That commit makes the repair stage after the
tree (``flow/cts_repair.tcl``) propagate the clocks right after it reads the functional
constraints. Before it, the stage's electrical, setup and hold repair and its report timed ideal
clocks, without the 1.5 ns SRAM clock offset (Hanoi-CPD specification, section SRAM clock offset).
The global route and repair stages now propagate the clocks right after reading the constraints
too, and so do the IR and SRAM power scripts on the final database. Nothing else changed from r28's
scripts but the scan shift check's handling of the spare flops.

Run r30 rebuilt r28's scripts (commit c4995b7) to the final database in a second clone, at 8
threads, for the figures of each stage that r28 kept no database of. Its databases equal r29's up to
the tree stage (``4_1_cts.odb`` byte for byte, and the tree report line for line), its repair stage
report equals r28's, and the sign-off clocks and slack checks on it give r28's figures to the
picosecond (243.62 ps, 1.2135 ns, +1.3748 and +0.0197 ns). r30's columns below are therefore r28's.
No script or patch of an ECO or a metal change made for r28's layout exists in the tree.

Verdict
=======

::

    SIGNOFF FAIL hanoi (not signed off): 25 passed; failed: slack, clocks; open: routing;
    not applicable: lock, frozen, rebuilt, levels, faults, record
    sign-off and own checks: 1 failed

``slack`` fails on one endpoint at the slow corner in every mode:
``u_core.u_symbuf.u_sb3.expect_q[1]_reg/Q`` to ``u_core.u_fft.u_b1_delay.line[0][6]_reg/SCD``,
-0.026 ns. The repair stage's own extraction read the same -0.026 ns after its routing; its hold
repair (margin 0.03 ns) had ended clean before the stage sized six clock leaves up for slew and
routed 106 nets again. Which of those moved this path was not traced.

``clocks`` fails on its pending rows. The shift-mode port skew passes at 1.1745 ns, so its pending
row covers nothing and fails. The clock pin of ``u_core.u_symbuf.u_sb3.bist_data_q_reg`` reads
209.41 ps at the typical corner against 150 and stays open under its row. The repair stage sized
its leaf buffer up to ``sg13g2_buf_16`` and, having looked for far registers before sizing, put no
buffer beside it (commit 8106a8d mends that order).

The routing check's open row is the top-layer row of every earlier run. The lock was not compared,
because the clone lay outside the project's working folder; ``signoff lock`` passes in the working
copy. Every other check passed: design, size, structure, bench (17 of 17), equiv, placement,
antenna, crossings, coverage, parasitics, electrical, corners, grid, constrained, exceptions, sdc,
gatesim (24 of 24), macros, power, ir, rtl (in 1,583 s), mutants (survivor 113, as before), drc
(3 of 3) and lvs. The own checks passed: scan shift (four chains of 2,192 to 2,193 flops),
four-state (0 of 23 outputs unknown), layout, grid IR in all five windows (worst 1.513% VDD in the
symbol-2 burst) and current density (32.4% in the symbol-2 burst, 19.8% at the sign-off peak).
``runs/signoff.csv`` holds the 21 figures that this run wrote.

Before and after
================

Cells added by each stage, counted by ``make cells`` (``scripts/cell_classes.tcl``) on each
stage's database. Hold delay cells are the delay cells (``sg13g2_dlygate*``) outside the clock
tree, and buffers and inverters those outside the tree.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Stage
     - Hold delay cells, r30 (r28) / r29
     - Buffers and inverters added, r30 / r29
     - Antenna diodes added, r30 / r29
   * - tree (``4_1_cts``)
     - 0 / 0
     - 1 / 1
     - 0 / 0
   * - repair after the tree (``4_2_cts_repaired``)
     - 1,280 / 515
     - 7 / 9
     - 0 / 0
   * - shift-mode hold (``4_3_shift_hold``)
     - 794 / 308
     - 0 / 0
     - 0 / 0
   * - global route and its repair (``5_1_grt``)
     - 169 / 63
     - 434 / 459
     - 2,222 / 2,256 (macro pin diodes and repair)
   * - detailed route (``5_2_route``)
     - 0 / 0
     - 0 / 0
     - 29 / 14
   * - repair on the routed database (``6_1_eco``)
     - 89 / 73
     - 28 / 29
     - 28 / 8
   * - final database, in all
     - 2,332 / 959
     - 12,309 / 12,337
     - 2,279 / 2,278

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - r30 (r28)
     - r29
   * - Cell area without spare, decap and fill cells; utilization (``make cells``)
     - 1,196,934 um2; 52.48%
     - 1,174,501 um2; 52.13%
   * - Power of the sign-off window, with the counted SRAM power and by the Liberty (estimates)
     - 139.27 and 122.17 mW
     - 138.73 and 121.62 mW
   * - Clock network, switching, pads, leakage (estimates)
     - 24.29, 35.37, 8.67, 0.074 mW
     - 24.22, 35.31, 8.67, 0.074 mW
   * - Setup at slow: func, shift, bist
     - +1.375, +1.038, +1.375 ns
     - +1.437, +1.003, +1.437 ns
   * - Setup at fast: func, shift, bist
     - +3.626, +5.578, +3.626 ns
     - +3.628, +5.568, +3.628 ns
   * - Hold at slow: func, shift, bist
     - +0.020, +0.020, +0.020 ns
     - -0.026, -0.026, -0.026 ns
   * - Hold at fast: func, shift, bist
     - +0.031, +0.031, +0.031 ns
     - +0.031, +0.031, +0.031 ns
   * - Port skew in shift at slow; worst clock pin slew at typical
     - 1.2135 ns; 243.62 ps
     - 1.1745 ns; 209.41 ps
   * - SRAM clock offsets at slow (tree report), aim 1.5 ns: FFT delay line, slice 0, 1, 2
     - 1.469, 1.498 and 1.496, 1.501 and 1.500, 1.495 and 1.526 ns
     - the same: the tree stage is identical
   * - SRAM clock offsets at slow: symbol buffers 0 to 3
     - 1.488, 1.492, 1.411, 1.429 ns
     - the same
   * - Static IR drop at the sign-off peak (estimate)
     - 0.725%
     - 0.726% (8.71 mV)
   * - Signal wire length
     - 3,886,399 um
     - 3,873,598 um

With ideal clocks the repair after the tree found 772 endpoints within its 0.05 ns hold margin,
led by the accumulator SRAMs' ``A_DIN`` pins at -0.661 ns, which the 1.5 ns offset covers on the
built tree, and put in 1,280 delay cells, several on each. With the clocks propagated it found 9,063, most of them short register paths a few
picoseconds inside the margin, and closed them with 515. The shift-mode
hold stage and the global route stage, which start from that database, then added 308 and 63
against 794 and 169. The final database holds 1,373 fewer hold delay cells (22,433 um2 less cell
area), and the Liberty power of the sign-off window falls by 0.55 mW. The pads' 8.67 mW is the
``scan_out[3]`` pad (5.63 mW) and the ``scan_out[1]`` pad (3.01 mW), driven by chain ends that
change in every burst cycle (``u_slice1.u_acc_g0.men_q_reg`` and ``u_core.bin_pos[1]_reg``);
commit 4d4aefc ends the chains on registers that hold still.
