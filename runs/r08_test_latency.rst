=====================================================
r08: test-mode clock latency, output register, repair
=====================================================

The misses of the r07 sign-off run were traced, and the fixes below went into the flow before the
chip was built again from the stitching stage with ``make route`` at 8 threads:

- ``clocks`` port skew in shift, 1.794 ns against 1.2: the sample registers were clocked 1.8 ns
  ahead of the core_clk port registers, because in test mode the sample clock mux takes core_clk
  from a leaf of the core tree and the sample tree below it is short. The tree stage now puts
  delay cells in front of the mux's test input until the sample registers reach the register
  target in test mode too (4 cells, tree log: ``sample tree in test mode: 3.508 ns, 1.558 ns short
  of the target`` down to ``0.043 ns``). The functional path is untouched.
- ``slack`` output_setup in shift, -0.300 ns on spi_miso: the SPI logic had been placed 1,800 um
  from its north pads, with two wire buffers in front of the pad. The stitching stage now moves the
  register that drives the pad to the core edge in front of the pad before the chains are ordered.
- ``electrical``, 102 slew misses: a 520 um net from a sg13g2_xor2_1 read 1.97 ns at global route
  and 3.60 ns in sign-off (limit 2.507), and the test_mode net read 3.17 ns at global route,
  because repair_design skips a net that case analysis holds constant. Global route now repairs
  with margins of 40% (slew) and 30% (capacitance), and test_mode is freed around repair_design
  after the tree and at global route.

Detailed routing converged with 0 router markers in 37 minutes. The sign-off command was run on
every check but the RTL-level ones (bench, coverage, mutants, unchanged since r07) and drc:

::

    signoff run signoff/hanoi.toml -j 6 --only lock,design,size,structure,crossings,placement,macros,grid,routing,antenna,power,ir,lvs,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,equiv,rtl,gatesim --out build/signoff/r08

.. list-table::
   :header-rows: 1

   * - Figure
     - r07
     - r08
   * - Worst setup slack
     - -0.300 ns (shift output spi_miso)
     - +0.477 ns
   * - Worst hold slack
     - +0.021 ns
     - -0.899 ns (func and bist, smp_data[8] to held_word[8], 12 endpoints)
   * - Shift port skew at the slow corner
     - 1.794 ns (sample registers)
     - 1.572 ns (SPI registers)
   * - Slew and capacitance misses at the slow corner
     - 102 and 8
     - 0 and 3
   * - LVS
     - pass
     - pass
   * - Cell area and utilization (``make check-layout``)
     - not measured
     - 1,279,361 um2, 53.73%

Sign-off output for the new hold miss (fast corner)::

    0.0000  250.0000 ^ input external delay
    0.0421  250.0421 ^ gen_smp_data[8].u_pad.u_io/p2c (sg13g2_IOPadIn)
    0.2443  250.2864 ^ hold17823/X (sg13g2_dlygate4sd3_1)
    ...     250.7748   data arrival time
    1.6634  251.6634 ^ u_core.u_capture.held_word[8]_reg/CLK
           -0.8356   slack (VIOLATED)

The flow's hold repair in the two-corner session stopped on these endpoints (global route log:
``u_core.u_capture.held_word[8]_reg/D`` at -1.27 ns through every pass), although the same paths
have over 100 ns of setup slack at the 500 ns sample clock. In r07 the same repair had left seven
delay cells on them.

The own checks on the r08 chip: ``make scan-shift`` first failed on three chains by one cycle
(``scan_out[0] follows scan_in[0] by 2191 cycles``). The chains of r07 and r08 start with runs of
falling-edge flops and no lockup latch ahead of the rising-edge run, so the hardware shifts one
cycle fewer than it has flops; the check expected one cycle a flop. It now computes each chain's
shift from the edges of its flops and latches, and passes (2,191, 2,193, 2,191 and 2,192
cycles). ``make four-state`` fails: scan_out[3:0] are unknown after reset in func mode, since each
chain ends on a core register without reset; the miss is listed in ``signoff/pending``.
``make grid-ir`` passes (worst 13.2% of the LEF limit, a Metal1 VSS strap, against 56%), and
``make check-layout`` passes.

Repair on the routed database
-----------------------------

The first version of ``make eco`` kept the routed wires and ran an incremental global route; the
router then reported 464,470 markers, and a plain one-pass ``detailed_route`` on the routed chip
of r07, with nothing changed, reported 495,480 (mostly Metal1 and Metal2), so the router does not
read a routed database back cleanly in a fresh session. The stage now keeps the placement, repairs
on extracted wires, and routes every core net again from a new global route. On the r07 chip at 4
threads it inserted 65 buffers and 15 hold buffers and resized 9 cells, and detailed routing
reached 0 markers. The stage now also puts delay cells on register inputs that still miss hold,
and was run on the r08 chip as run r09, at 8 threads.

r09: the repair stage on the r08 chip
-------------------------------------

Stage report (``reports/eco.txt``, nominal extraction of the flow)::

    routed  slow setup   0.715 hold  -0.863  fast setup   3.661 hold  -1.898
    eco  slow setup   0.674 hold   0.166  fast setup   3.663 hold   0.045
    new or resized cells 64
    nets routed again 79444
    router violations 0

Sign-off on its final database (``--only structure,crossings,antenna,parasitics,corners,slack,
clocks,electrical,sdc,routing --out build/signoff/r09``): slack passed in every mode and corner,
hold included; port skew 1.579 ns (SPI registers, as in r08); 9 slew misses (worst 2.885 ns
against 2.507) and 4 capacitance misses; and the routing check failed on the technology LEF's
rules::

    rules/Min_Area/Metal2: 16989 ... _000086_ at 568.800 1639.680 um
    rules/Min_Area/Metal3: 1932
    rules/Min_Area/Metal4: 545
    rules/Metal_Spacing/Metal2: 2 ... u_core.u_fft.u_m2_twiddle.w_im[9] at 1484.638 1357.628 um

The router itself reported no marker, so the wires that the stage's fresh session wrote differ
from what the router checked; the cause was not found in this run. ``make final`` therefore
keeps the routed database of r08 (``FINAL_SOURCE``), and the hold misses of r08 stay open.

Fill
----

The fill of ``flow/gds.py`` now has a third pass of 1 um squares and covers the I/O fillers
from Metal2 to Metal5. The kit's density deck (``density.drc``, run by hand on the r08 database
streamed with the new fill) then found the global Metal2 density above its minimum and three
800 um windows still short: Metal2 at 23.1% and 24.3%, Metal3 at 24.9%, against 25%.
