======================================================
r07: scan stitching, port budgets and test-mode repair
======================================================

The misses of r06 were traced to the flow, and each was fixed before the chip was built again from
RTL with ``make route`` at 8 threads in a fresh build folder:

- Lockup latches went also between a falling-edge run and a rising-edge run of a chain, where the
  latch opens on the capturing edge. The stitching now puts none there, keeps the core tree last
  in each chain, so that scan_out is read from core_clk registers, and never leaves a synchronizer
  first stage at the end of a run.
- Port delays of the pads are set against the clock pin edge, as the specification's budgets are.
- The core_clk to smp_clk paths, which are all scan paths into SCD pins, are bounded like the
  other crossings.
- test_mode is freed from case analysis while repair_design buffers it.
- A stage after the tree repairs hold under the shift constraints alone.
- Slew and capacitance are repaired with a margin of 20% at global route.

The checks of timing, crossings and routing were then run on the new chip, with the build folder
passed as a variable:

::

    signoff run signoff/hanoi.toml -D build=build/hanoi2 -j 6 --only structure,crossings,parasitics,corners,slack,clocks,sdc,electrical,routing,antenna

.. list-table::
   :header-rows: 1

   * - Figure
     - r06
     - r07
   * - Worst setup slack
     - -0.049 ns (func)
     - -0.300 ns (shift output spi_miso)
   * - Worst hold slack
     - -1.847 ns (shift)
     - +0.021 ns
   * - Crossings, sdc
     - fail
     - pass
   * - Shift port skew at the slow corner
     - 1.512 ns
     - 1.794 ns
   * - Slew and capacitance misses at the slow corner
     - 381 and 26
     - 102 and 8
   * - Router markers after detailed routing
     - 0
     - 0
   * - Utilization reported by the router
     - 53%
     - 54%

Global routing had setup at +0.016 ns and hold at +0.050 ns. The remaining misses need repair on
the routed database, where ``make eco`` still stops, and a balance of the sample and SPI trees
against the core tree in shift. The whole sign-off run on this chip followed, after its GDS was streamed:

::

    signoff run signoff/hanoi.toml -D build=build/hanoi2 -j 7 --record --out build/signoff/r07full

It passed lock, design, size, structure, bench, antenna, equiv, crossings, grid, placement,
coverage, parasitics, corners, exceptions, constrained, sdc, macros, gatesim, power, ir, mutants,
lvs, rtl and goals, with the timing misses above. The drc check took 3 hours 19 minutes; the
kit's main and extra rules found nothing but the 822 bond pad markers that the command does not
count, and its density deck found::

    M2.j     ratio_percent : 29.603   limit_percent : 35.000 (min)
    M2Fil.h  10 windows of 800 um, 18.2% to 25.0% against 25% (min)
    M3Fil.h  3 windows, 20.6% to 23.0% against 25% (min)

The fill of ``flow/gds.py`` left Metal2 short over the dense logic and left the I/O fillers
unfilled.
