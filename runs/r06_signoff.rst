================================================
r06: first whole sign-off run on the routed chip
================================================

The routed database of r05 was written out as ``final.odb`` with ``make final``, streamed to a
GDS with seal ring and fill by ``make gds``, and judged by the whole sign-off command at 10 threads:

::

    signoff run signoff/hanoi.toml -j 10 --record --out build/signoff/full1

The routed database went to the final stage without the repair stage of ``make eco``, whose first
attempt failed (below).

Repair on the routed database
=============================

The first attempt of ``make eco`` stopped in the router as soon as it reached a region with a net
to route again:

::

    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(2832.115, 2369.97) end=(2832, 2370.06), layer Metal2 on net net7518

The router writes a path that starts at an extended point where it reaches an off-grid macro pin,
and reads such a path back as a diagonal. The 2,792 nets whose wires hold such a point were then
routed afresh in the second attempt, which read the database without error but began its first
pass with 470,302 markers (168,235 of them Metal2 minimum area and 161,428 Metal3 shorts) and was
stopped. A plain detailed route of the same routed database in a fresh session, without the
incremental global route, found no marker in its first pass, so the incremental global route of the
repair stage is the suspect. It was not taken further before this run.

Results
=======

The run had not ended when the work was landed: its drc check was still running after two hours,
so lvs, goals and record were not reached. Every other check ended:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, size, structure, placement, bench, antenna, equiv, coverage, parasitics,
       grid, corners, macros, exceptions, constrained, gatesim, power, ir, mutants, rtl
     - pass (gatesim 24 of 24 runs, IR drop 0.91% on VDD and 0.89% on VSS)
   * - crossings
     - fail: chains that end on sample and SPI registers, and a synchronizer first stage ahead of
       a lockup latch
   * - electrical
     - fail: the test_mode net was never buffered (3.754 ns), 26 pins over capacitance
   * - slack
     - fail: -1.847 ns shift hold from lockup latches that open on the capturing edge (28
       endpoints), -0.049 ns func setup on a scan path into the sample domain
   * - clocks
     - fail: shift port skew 1.512 ns against 1.2
   * - sdc
     - fail: port delays counted from the mean register arrival, where pads need the pin edge
   * - routing
     - fail: top_layer, the pad cells' bond-pad pins (a fault of the command)

The own checks on the same chip: ``make check-layout`` passed (53.18%), ``check-current`` passed
on the run's current files (worst 50.0%, a Metal1 rail), and the scan shift and four-state runs
passed on its netlist. Run r07 carries the fixes.
