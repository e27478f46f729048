====================================================
r02: first placement on the six-hypothesis floorplan
====================================================

The full RTL at six hypotheses was taken through synthesis, floorplan, scan flop swap, power grid,
global placement, chain stitching, repair and legalization with ``make place`` at 8 threads. The
floorplan is the one of the specification: a 2,520 um core in a 3,240 um die, symbol-buffer pairs
in the west corners, the delay line above the south pair, slices 0 and 1 in the north half, slice 2
in the south-west accumulator column, and the south-east quadrant free of macros.

An earlier run on the first floorplan (2,900 um core, eight hypotheses) placed at 48% utilization
with a worst setup slack of -5.27 ns. Its report named three causes, each fixed before this run:

::

    rpt_clk_core_reg/RESET_B (recovery, core_clk fall)        -1.29 (VIOLATED)
    u_core.u_slice2.total_sat_reg/D                            -4.15 (VIOLATED)
    spi_miso (output)                                          -5.27 (VIOLATED)

The falling-edge ``rpt_clk`` divider took its reset from the core's rising-edge synchronizer, which
left half a cycle of recovery, so it now has its own synchronizer on the divider clock.
``spi_miso`` was gated by ``spi_csn`` through a combinational AND, so the 8 ns input budget and the
8 ns output budget met in one half period. The AND was removed because the MISO register is
already cleared while ``spi_csn`` is high. A false path first written for the route through that
clear matched no path in any mode, because the timer does not time it, so it was dropped again. The accumulator sums and several FFT and report paths were pipelined in the RTL
(commit "Pipeline the long paths found at placement"), and the flow gained a setup repair
step after legalization.

.. list-table::
   :header-rows: 1

   * - Figure
     - First floorplan, 8 hypotheses
     - r02
   * - Synthesized cells, buffers and ties aside
     - 74,157
     - 59,344
   * - Placed standard cells
     - 85,031
     - 74,119
   * - Utilization (cells and macros over the core)
     - 48.2%
     - 53.1%
   * - Worst setup slack, slow corner, ideal clocks
     - -5.27 ns
     - +0.164 ns
   * - Total negative slack
     - -344.9 ns
     - 0
   * - Worst slack of core_clk paths
     - -4.15 ns
     - +0.511 ns
   * - Congested global-route edges
     - 7
     - 1

Slack is taken with global-route parasitics after a trial global route, 5% derates and 0.3 ns
uncertainty, with scan flops and clock gates in. The ``rpt_clk`` group is timed with an ideal
forwarded clock, whose pad and divider delays only count after the clock tree, so its figure is
pessimistic here. The clock tree, routing, hold and every other corner were not run on this
floorplan. The placed cells gather in the middle band and leave the slice channels and the north
and south ends of the FFT column nearly empty, which the routing stage will have to answer.
