=======================================================
r33: sign-off of release 1.2's scripts in a fresh clone
=======================================================

Run r33 is one ``make signoff SIGNOFF_FLAGS=--record`` at 8 threads in a fresh clone of commit
6c65d66, inside the project's working folder so that the sign-off command compares the lock, with
``build/`` linked to an empty folder. The flow scripts are those of commit ba7a9e6. Since r29
(commit 6796c0d) four commits changed the layout: 4d4aefc ends the scan chains on registers that
hold still, 8106a8d makes the repair stage on the routed database repair clock pin slew before its
other repairs, and 37d52f2 and ba7a9e6 set the test-mode aim of the clock muxes (record of r31 and
r32). The RTL, constraints and sign-off configuration are those of r29.

``make signoff`` started at 05:15 and built the chip from RTL to the final database in 112
minutes. Every database, the netlist and every stage report up to the final database equal r32's
byte for byte (``cmp``), so r32's figures taken without the GDS are r33's. The GDS and the views
were done at 07:29 and the own checks, beside them, at 08:03. The sign-off command ran alone from
08:03 to 08:48, and ``check-current`` ended the invocation at 08:49, 3 hours 35 minutes after it
started.

Verdict
=======

The sign-off command compared the lock (``lock``, 3 of 3 items) and printed::

    OPEN  routing      5 of 6 items passed, 961 s
            fail top_layer: 48 nets above Metal5: core_clk on TopMetal2 at 801.000 3175.000 um, ...
    PASS  rtl          7 of 7 items passed, 1608 s
            note: not a full proof: 32 of 29774 compare points rest on 20000 random cycles (...)
    PASS  mutants      2 of 2 items passed, 1791 s
            note: survivor 113 (control): rtl/hanoi_detect.sv:219: u_core.u_detect.in_valid ...
    PASS  drc          3 of 3 items passed, 2184 s
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
    PASS  lvs          26 of 26 items passed, 2686 s
    SIGNOFF OPEN hanoi (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record

and the invocation ended::

    current density: PASS, worst 19.9% against 56% (68 s)
    sign-off and own checks: 0 failed

Every other check passed with all its items: design 14, size 2, structure 7, bench 17, equiv 6,
placement 3, crossings 12, antenna 1, coverage 17, parasitics 3, electrical 28, slack 60, corners
15, constrained 26, clocks 27, sdc 31, exceptions 3, grid 11, gatesim 24, macros 15, power 5, ir 2
and goals 5. The only open item is the top-layer row of ``signoff/pending``, tried again here with
signoff 1.6d: it names the same 48 pad-to-bond-pad nets, and ``make check-layout``, which stands in
for it, passed. Mutant 113 survived as before. The rtl check left the same 32 compare points to
random cycles as r29, whose list of points equals r33's byte for byte. ``runs/signoff.csv`` holds
the 21 figures that this run wrote.

Before and after
================

The figures of r29 are those of its record and of its build. Slack comes from the sign-off slack
check (5% derates, 0.3 ns setup and 0.05 ns hold uncertainty), port skew and clock pin slew from
the clocks check, power and static IR drop from the power and ir checks (the power of the sign-off
window, the symbol-3 burst; estimates, since they rest on the SRAMs' typical-only Liberty power),
cells from ``make cells`` (``scripts/cell_classes.tcl``) on each stage's database, and the SRAM
clock offsets and branch spread from the tree stage's report (``reports/cts.txt``, a placement
estimate at the slow corner). The hold of r29's failing path was timed by OpenSTA in a scratch
session on each run's final database, with the sign-off command's parasitics and the functional
constraints; on r29 it gives the slack check's -0.026 ns.

.. list-table:: Slack by mode and corner (ns)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Mode
     - Setup at slow, r29 / r33
     - Setup at fast, r29 / r33
     - Hold at slow, r29 / r33
     - Hold at fast, r29 / r33
   * - func
     - +1.437 / +1.227
     - +3.628 / +3.624
     - -0.026 / +0.156
     - +0.031 / +0.031
   * - shift
     - +1.003 / +0.791
     - +5.568 / +5.480
     - -0.026 / +0.156
     - +0.031 / +0.031
   * - bist
     - +1.437 / +1.227
     - +3.628 / +3.624
     - -0.026 / +0.156
     - +0.031 / +0.031

.. list-table:: Other figures
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - r29
     - r33
   * - Hold from ``u_core.u_symbuf.u_sb3.expect_q[1]_reg/Q`` to
       ``u_core.u_fft.u_b1_delay.line[0][6]_reg/SCD``, slow and fast corner
     - -0.026 and +0.079 ns
     - +0.714 and +0.393 ns
   * - Port skew in shift mode, slow, typical and fast corner (limit 1.2 ns)
     - 1.1745, 0.736, 0.663 ns
     - 0.827, 0.737, 0.691 ns
   * - Worst register clock pin slew at the typical corner (limit 150 ps)
     - 209.41 ps, ``u_core.u_symbuf.u_sb3.bist_data_q_reg``
     - 101.86 ps, ``u_core.u_fft.u_b1_delay.line[0][9]_reg``
   * - Cell area without spare, decap and fill cells; utilization (``make cells``)
     - 1,174,501 um2; 52.13%
     - 1,174,897 um2; 52.14%
   * - Cell area and utilization by the sign-off placement check
     - 1,186,948 um2; 52.32%
     - 1,187,343 um2; 52.33%
   * - Power of the sign-off window, with the counted SRAM power and by the Liberty
     - 138.73 and 121.62 mW
     - 129.97 and 112.86 mW
   * - Pads, clock network, switching, leakage
     - 8.67, 24.22, 35.31, 0.074 mW
     - 0.02, 24.17, 27.60, 0.074 mW
   * - Static IR drop at the sign-off peak, VDD and VSS
     - 0.723% (8.67 mV), 0.726% (8.71 mV)
     - 0.724% (8.68 mV), 0.712% (8.55 mV)
   * - SRAM clock offsets, aim 1.5 ns: FFT delay line; slices 0, 1 and 2 (``u_acc_g0``, ``u_acc_g1``)
     - 1.469; 1.498, 1.496; 1.501, 1.500; 1.495, 1.526 ns
     - the same
   * - SRAM clock offsets: symbol buffers 0 to 3
     - 1.488, 1.492, 1.411, 1.429 ns
     - 1.483, 1.487, 1.421, 1.422 ns
   * - Spread of the ``core_clk`` branch (1,642 sinks) at slow; test-mode delay cells
     - 0.795 ns; 10
     - 0.798 ns; 14
   * - Signal wire length
     - 3,873,598 um
     - 3,872,001 um

The slow-corner hold miss of r29 is mended. On r29's routed database the repair stage ended its
hold repair clean and only then sized six clock leaves for slew and routed 106 nets again; which of
those moved this path was not traced. Since 8106a8d the stage sizes clock leaves and buffers far
registers first, and on r33 its hold repair put a ``sg13g2_dlygate4sd3_1`` on this path (0.56 ns
at the slow corner). The stage's own extraction read -0.195 ns of hold at the slow corner before
its repairs and +0.156 ns after them, as the sign-off check does. The databases equal r29's up to
global placement; from the scan stitching on they differ by the chain ends (4d4aefc), and the tree
stage also by the test-mode aim of the clock muxes (37d52f2, ba7a9e6), which put 14 test-mode delay
cells ahead of the muxes against 10. The symbol buffers' offsets moved by up to 0.010 ns.

.. list-table:: Hold delay cells added by each stage
   :header-rows: 1
   :widths: 52 24 24

   * - Stage
     - r29
     - r33
   * - tree (``4_1_cts``)
     - 0
     - 0
   * - repair after the tree (``4_2_cts_repaired``)
     - 515
     - 512
   * - shift-mode hold (``4_3_shift_hold``)
     - 308
     - 317
   * - global route and its repair (``5_1_grt``)
     - 63
     - 110
   * - detailed route (``5_2_route``)
     - 0
     - 0
   * - repair on the routed database (``6_1_eco``)
     - 73
     - 35
   * - final database, in all
     - 959
     - 974

Scan chains
===========

The stitching report (``reports/scan_chains.txt``) and the scan shift check give the chains. Their
lengths and lockup latches are those of r29; only the last register changed, and each ``scan_out``
is now driven by a register that holds still in functional use.

.. list-table:: Scan chains
   :header-rows: 1
   :widths: 8 10 12 35 35

   * - Chain
     - Flops
     - Lockup latches
     - Last register, r29
     - Last register, r33
   * - 0
     - 2,192
     - 1
     - ``rpt_valid_core_reg``
     - ``u_core.u_regs.scratch[9]_reg``
   * - 1
     - 2,193
     - 2
     - ``u_core.bin_pos[1]_reg``
     - ``u_core.u_symbuf.u_sb1.bist_fail_reg``
   * - 2
     - 2,192
     - 1
     - ``u_core.u_symbuf.read_pending[1]_reg``
     - ``u_core.u_symbuf.u_sb3.bist_men_q_reg``
   * - 3
     - 2,193
     - 2
     - ``u_core.u_slice1.u_acc_g0.men_q_reg``
     - ``u_core.u_slice1.u_acc_g0.bist_en_q_reg``

``make scan-shift`` traced the four chains from the final netlist and flushed each at the shift
clock: 2,192, 2,193, 2,192 and 2,193 flops with 1, 2, 1 and 2 lockup latches, shifts of 2,191,
2,193, 2,191 and 2,192 cycles, spread 0.05%, pass, as in r29.

Own checks
==========

Beside the GDS stage and the views, ``four-state`` (23 outputs, 1,000 samples, none unknown),
``check-layout`` (11 of 11) and the grid check passed, and ``check-current`` passed after the
command. Figures are estimates, since they rest on the SRAMs' typical-only Liberty power.

.. list-table:: Own grid and current checks
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - r29
     - r33
   * - Symbol-2 burst: power with counted SRAM power; worst VDD and VSS drop
     - 144.43 mW; 1.513%, 1.171%
     - 141.36 mW; 1.505%, 1.166%
   * - Symbol-2 burst: worst current density
     - 32.4%
     - 32.3%
   * - Idle window: power; worst VDD drop
     - 11.78 mW; 0.148%
     - 11.72 mW; 0.207%
   * - BIST phases 1, 2 and 3: power with counted SRAM power
     - 42.02, 73.90, 73.91 mW
     - 48.19, 80.03, 80.04 mW
   * - BIST phases: worst VDD drop; worst current density
     - 0.676%; 17.4%
     - 0.691%; 17.8%
   * - BIST phases: pads (left out of the grid)
     - 0.09, 0.10, 0.10 mW
     - 6.28 mW in each
   * - Current density at the sign-off peak (``check-current``)
     - 19.8%
     - 19.9%

The pads' power in the BIST phases rose from 0.1 to 6.28 mW, 6.18 mW of it in the ``scan_out[2]``
pad (OpenSTA's power of each pad cell with phase 2's activity, a scratch run on the final
database). Chain 2 now ends on ``u_core.u_symbuf.u_sb3.bist_men_q_reg``, which holds still in
functional use but follows the BIST controller's memory enable of symbol buffer 3 in the BIST
phases, so the pad switches its board load while BIST runs. The sign-off window and the idle
window are not affected (pads 0.02 and 0.01 mW).

ECO and metal-change scripts
============================

No script or patch of an ECO or a metal change was made for r29's layout or for any earlier one,
so none stays in the tree. The repair stage on the routed database (``flow/eco.tcl``) is a flow
stage that ``make final`` runs, not a patch.

Not run
=======

The release run (``signoff run --release``), ``make handoff``, ``make drc-extra`` (the kit's extra
drc rules), ``make paths`` and ``make image`` were not run on r33's build. The picture in the README
is still r25's.
