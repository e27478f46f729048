================================================
r05: clock tree and routing of the 2,560 um core
================================================

The placed database of r04 was taken through the clock tree, the repair after it, global routing
and detailed routing with ``make route`` at 8 threads, and then through the repair on the routed
database with ``make eco``. The scripts are those of the trial in r03, with one change: the
router writes its marker file after every pass.

Clock tree
==========

The tree builder ran with clusters of 8 sinks and a buffer distance of 200 um. The script then put
a root buffer behind each clock gate, moved the divider inverter to the end of the trunk, split
two nets over the fanout limit and balanced the branches with 28 delay cells in four passes.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow corner
     - Fast corner
   * - Register latency, branch means
     - 4.74 to 4.80 ns
     - 2.56 to 2.70 ns
   * - Register latency, spread of all sinks
     - 4.58 to 5.38 ns
     - 2.49 to 3.09 ns
   * - SRAM clock offset ahead of the registers
     - 1.47 to 1.56 ns
     - 0.54 to 0.70 ns
   * - Worst clock-pin slew
     - 0.140 ns
     - not measured
   * - Report ports ahead of ``rpt_clk`` at the pads
     - 0.46 to 0.71 ns
     - 0.46 to 0.67 ns

The repair after the tree left one flow-only path below zero: the scan path from the last
``core_clk`` lockup latch of a chain into ``u_core.u_smp_reset_sync.released_reg/SCD`` on
``smp_clk`` (-0.958 ns). It is timed only because the flow leaves ``scan_en`` free, and in shift
mode both ends run on ``core_clk`` at 40 ns. Hold repair added 315 buffers.

Routing
=======

Global routing had no overflow, with Metal2 at 26% and Metal3 at 19% of their derated capacity.
Antenna repair at global route added 498 diodes and 113 jumpers, beside the 1,940 diodes placed at
the macro pins. The repair with global-route parasitics left the functional paths at +0.32 ns
(``u_core.u_dechirp.partial_high[2][15]_reg/D``) and the fast-corner hold of three scan paths at
-0.04 ns.

Detailed routing converged in five passes and 28 minutes:

::

    [INFO DRT-0199]   Number of violations = 22703.
    [INFO DRT-0199]   Number of violations = 4829.
    [INFO DRT-0199]   Number of violations = 4219.
    [INFO DRT-0199]   Number of violations = 118.
    [INFO DRT-0199]   Number of violations = 0.

Two rounds of antenna repair followed (8 and then 1 diode), each with its own detailed route,
and the last antenna check found nothing. The whole stage took 63 minutes. The trial of r03 on the
2,900 um floorplan had stopped at 3,218 markers after four passes, at 4 threads and with the same
mix of Metal2 shorts and spacing in its first pass; the wider slice channels of the present
floorplan are the likely difference, which was not tested further.

.. list-table::
   :header-rows: 1

   * - Figure
     - After detailed routing
   * - Router markers
     - 0
   * - Antenna violations
     - 0
   * - Signal wire length
     - 3,764,907 um (Metal2 1.07 m, Metal3 1.33 m, Metal4 0.89 m, Metal5 0.48 m)
   * - Vias
     - 495,480
   * - Utilization reported by the router
     - 53%

The stage report counts 48 nets without wires. Each of them joins a pad
cell to its bond pad, which overlap, so they need no wire.
