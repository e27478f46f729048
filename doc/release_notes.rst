=======================
Hanoi-CPD release notes
=======================

Hanoi-CPD is released by commit. Both releases carry the RTL frozen at commit 43e51f8, the last
change to ``rtl/``, and the outline fixed at RTL freeze for a utilization of 53%, a 3,280 um square
die with a 2,560 um core. The figures of a release are those of its recorded runs, and each figure
names the run that made it. Every power, IR and current-density figure rests on the SRAMs'
typical-only Liberty and is an estimate.

Neither release is signed off. The sign-off routing check counts the pad cells' own bond-pad pins
on TopMetal2 as signal nets above Metal5, so its top-layer row is open in every run. The row is a
fault of the command and stays in ``signoff/pending``, and ``make check-layout``, which finds every
signal wire on Metal1 to Metal5, stands in for it. The release bars allow no open item, so every
release run ends SIGNOFF FAIL on that row.

.. list-table:: Releases
   :header-rows: 1
   :widths: 10 14 16 22 12 26

   * - Release
     - Commit
     - Design files
     - Runs
     - Hand-off set
     - Release runs
   * - 1.0
     - a81e79a
     - fdb6258
     - r16, r17, r18
     - r18, 41 files
     - r17
   * - 1.1
     - 23d1b8f
     - 3aaff2e
     - r21, r22, r24, r25 (first build r20, r23 without a verdict)
     - r25, 41 files
     - two in r22, one each in r20, r24 and r25

Release 1.0
===========

Runs of release 1.0
-------------------

Release 1.0 was built in run r16 from a clean checkout of 5fb54d1, whose design files equal those
of fdb6258. One ``make signoff`` rebuilt the chip from RTL and ended SIGNOFF OPEN with the
top-layer row alone open, and every own check passed (record of r16). Run r18 ran the README's
commands in a fresh clone of fdb6258, with the flow stages kept from a copy of r16's build. It also
ended SIGNOFF OPEN, and its ``make handoff`` gave the hand-off set of the release (record of r18).

The release run r17 ran ``signoff run --release`` on r16's databases at commit c661e13 and ended
SIGNOFF FAIL, because the release bars allow no open item. Every other check passed. Its drc left
out the kit's extra rules, as the command does at a release of over 10,000 cells (record of r17).

.. list-table:: Figures of release 1.0 (estimates where marked)
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Result
     - Run
   * - Setup at the slow corner, func and bist
     - +0.438 ns
     - r16
   * - Hold at the fast corner
     - +0.031 ns
     - r16
   * - Power in the sign-off window, clock network
     - 134.4 mW, 39.6 mW (estimate)
     - r16
   * - Cell area, utilization
     - 1,279,593 um2, 53.74%
     - r16
   * - Static IR drop at the sign-off peak, VDD
     - 0.902% (estimate)
     - r16
   * - Current density at the sign-off peak
     - 50.7% (estimate)
     - r16
   * - Mutants caught, all modules and control
     - 30 of 30 and 19 of 20
     - r17

Bench and mutants
-----------------

The bench of c661e13, which the release run used, adds a report sent in test mode, a datapath reset,
a BIST start and frame errors in the symbol-3 burst, and a falling ``rst_n`` after power-up. Release
1.1 keeps this bench.

Verilator applies an asynchronous reset only on its falling edge. The bench therefore drops
``rst_n`` once after power-up, with ``spi_csn`` pulsed, so that every reset net falls. Before that
change, runs from random initial values failed for some seeds, although the design clears those
registers on the level of the reset.

Mutant 113 survives the mutant check (r17, r20, r22, r24 and r25). It holds
``u_core.u_detect.in_valid`` at 1 as the enable of the detector's noise sum (``rtl/hanoi_detect.sv``,
line 219). A reading of the RTL, not a proof, finds that it changes no port in any state reached
from reset under the rules of the interface:

* The mutant lets ``noise_sum``, ``noise_carry`` and ``channel_sat`` load in cycles where
  ``in_valid`` is 0. They are read for a decision one cycle after a channel's last bin, and each
  restarts at the bin with ``in_pos`` 0, so the mutant can only show if ``in_valid`` is 0 between a
  channel's bins 0 and 127.
* ``in_valid`` follows slice 0's ``mag_valid``, the FFT's ``out_valid`` delayed by a fixed
  pipeline, which covers 2,048 consecutive cycles with the position stepping from 0 to 127 in each
  channel.
* Only the datapath clear ends it early, and the clear empties every valid flag from the symbol
  buffer to the detector, so the next burst starts again at position 0.

The bench puts a datapath reset and an accepted BIST start into a symbol-3 burst
(``datapath_reset``, ``bist``) and a misplaced and a missing ``smp_frame`` into one
(``frame_errors``), and checks the ports. The mutant passes all of them. It would show only if two
bursts overlapped, which needs samples far faster than the interface allows, or in a state loaded
through the scan chains.

Mutant 98 sets the detector's ``pair_valid`` instead of clearing it on the datapath clear. It is
caught by ``test=datapath_reset`` only from the all-ones start that the mutant check uses. The
spurious decision that it makes sets ``STATUS.SAT`` only where ``channel_sat`` and the position
pipeline hold a power-up value (1 and bin 127) before the first block, so from all zeros or from
random starts the run passes with the mutant.

Release 1.1
===========

Changes
-------

Release 1.1 keeps the RTL and the bench of release 1.0. Its flow, sign-off configuration and grid
differ as follows:

* The tie cells are shared after placement, up to 8 pins within 120 um each, so 1,322 cells hold
  the 9,424 tied pins that had 9,424 cells. In r22, 1,306 ``sg13g2_tiehi`` and 16 ``sg13g2_tielo``
  hold them.
* Layout stages may size a scan flop within its family and never use ``sg13g2_buf_1``.
* The clock tree starts its leaves at ``sg13g2_buf_4`` without dummy loads (record of r19) and trims
  each leaf to within 0.1 ns of its branch median, where a leaf buffer can be sized or delayed.
* The repair stage on the routed database mends clock pins over the slew limit on the extracted
  wires (commit cf82939).
* Sign-off and the own grid check take the SRAMs at their counted power. The sign-off power check
  adds one figure to every instance of an SRAM master, the largest difference between counted and
  Liberty power among them, so the symbol buffers that are not read in the symbol-3 burst are
  overstated. On r16's layout it added 17.1 mW against a counted difference of 14.8 mW.
* The grid joins each TopMetal2 strap end to the ring side of its own net with a TopVia2 array, and
  the straps are 12 um wide (commit 3aaff2e). The grid of pdngen had left most straps short of the
  ring's TopMetal1 sides, and the east supply pad fed the core mainly through the Metal1 rails
  (record of r21).

Nothing above Metal5 carries a signal, so the grid changed no other stage. The placement, routing
and final database of r22 are byte-identical to those of r21, which built the same design files
first, and r21's placement and routed signal nets equal those of a build of cf82939's scripts on
the same machine.

Three later commits change only how the chip is built and checked:

* Commit dad14e2 computes the fill of each layer in a forked process and inserts it in the order
  of a serial fill, builds the GDS and the views side by side, and runs the own checks beside the
  sign-off command.
* Commit e9a8912 leaves the kit's extra drc rules out of the whole run, as the command does at a
  release of over 10,000 cells, and adds ``make drc-extra`` to run them alone. They passed on r23's
  GDS in 3.1 hours.
* Commit f34373c runs the own checks beside the GDS stage and the views, and the sign-off command
  after them, alone, because both failures of the rtl check came with the own checks beside it. It
  changes only the Makefile.

Release 1.1 is commit 23d1b8f, which holds f34373c and adds only records.

First build
-----------

The first build of release 1.1's scripts, run r20 at commit cf82939, still had release 1.0's grid.
Its sign-off run passed every check but the top-layer row, its release run failed on that row alone,
and it made a hand-off set. Once the macros drew their counted power, its own grid check read 1.703%
VDD drop in the symbol-2 burst against 1.6%, and its current density at the sign-off peak was 55.0%
against 56% (record of r20). Commit 458ac4b, which carries the grid of 3aaff2e, replaces it.

Runs of release 1.1
-------------------

Run r22 built 458ac4b in a fresh clone with an empty build folder. ``make signoff`` rebuilt the chip
in 185 minutes, and the sign-off run ended SIGNOFF OPEN with the top-layer row alone open. The end
of the machine's work session stopped the invocation after three of its five own checks, and the
other two passed in a second invocation on the same build. The first release run on that build
ended SIGNOFF FAIL on the rtl check and the top-layer row. A second release run and a run of the rtl
check alone, on the same build, passed the rtl check, so the second release run failed on the
top-layer row alone. ``make handoff`` gave the 41 files of the hand-off set (record of r22). The
commits between 458ac4b and dad14e2 add only run records, document text and the layout picture,
which was drawn from the final database of r21 and equals the picture that ``make image`` drew in
r22's build.

Run r23 built dad14e2 in a fresh clone with an empty build folder. The chip was rebuilt in 176
minutes against r22's 185, every database byte-identical to r22's and the GDS equal to it record by
record but for its time stamps. The sign-off command passed every check that ended, with the
top-layer row open, and ``scan-shift``, ``four-state``, ``check-layout`` and ``grid-ir`` passed
beside it with r22's figures. The end of the machine's work session stopped the command during lvs
and drc, so it printed no verdict and ``check-current`` did not run (record of r23).

Run r24 built e9a8912 in a fresh clone with an empty build folder, and one ``make signoff`` ended in
4 hours 10 minutes. Every database was byte-identical to r22's, and every own check passed in the
invocation with r22's figures. The sign-off command ended SIGNOFF FAIL on its rtl check alone,
beside the top-layer row, with the same items and counts as in r22's first release run. The release
run on r24's build, with nothing beside it, passed every check but the top-layer row, the rtl check
included. ``make handoff`` gave the 41 files of the hand-off set, and ``make image`` drew a picture
byte for byte equal to r22's (record of r24).

Run r25 built 23d1b8f in a fresh clone with an empty build folder, and one ``make signoff`` ended in
4 hours 23 minutes with SIGNOFF OPEN. The top-layer row was the only open item, and every own check
passed in the same invocation (``sign-off and own checks: 0 failed``). Every database was
byte-identical to r22's and r24's, and the GDS equal to them record by record. ``runs/signoff.csv``,
which the run wrote again, is unchanged from r22's. The release run on r25's build, with nothing
beside it, passed every check but the top-layer row, the rtl check included, and so ended SIGNOFF
FAIL. ``make handoff`` gave the 41 files of the hand-off set of release 1.1, and ``make image`` drew
the picture that the README shows (record of r25).

Figures
-------

Release 1.1 meets its targets for cell area, power, clock network power, setup, hold and tie cells
in r22, r24 and r25, and the spread within every clock branch is below release 1.0's at both
corners. With the macros at their counted power the own
grid check passes in every window (r25), and one ``make signoff`` from an empty build ended SIGNOFF
OPEN with every own check passing in the same invocation (r25).

.. list-table:: Release 1.0 (r16), the first build of 1.1 (r20) and release 1.1 (r25), estimates
   where marked
   :header-rows: 1
   :widths: 31 18 17 17 17

   * - Figure
     - Target
     - r16
     - r20
     - r25
   * - Cell area (um2)
     - at most 1,215,600
     - 1,279,593
     - 1,193,220
     - 1,193,318
   * - Utilization
     - 53% routed
     - 53.74%
     - 52.42%
     - 52.42%
   * - Power in the sign-off window by the Liberty (estimate)
     - below 134.4 mW
     - 134.4 mW
     - 119.2 mW
     - 119.24 mW
   * - Same, with the counted SRAM power (estimate)
     -
     -
     - 136.3 mW
     - 136.34 mW
   * - Clock network power (estimate)
     - at most 30 mW
     - 39.6 mW
     - 24.27 mW
     - 24.28 mW
   * - Setup at the slow corner, func and bist
     - at least +0.6 ns
     - +0.438 ns
     - +0.803 ns
     - +0.803 ns
   * - Hold at the fast corner
     - above +0.031 ns
     - +0.031 ns
     - +0.043 ns
     - +0.039 ns
   * - Tie cells
     - at most 1,500
     - 9,424
     - 1,322
     - 1,322
   * - Static IR drop at the sign-off peak, VDD (estimate)
     - within 1.6%
     - 0.902%
     - 0.92%
     - 0.695%
   * - Own grid check, symbol-2 burst, VDD, counted SRAM power (estimate)
     - within 1.6%
     -
     - 1.703%
     - 1.366%
   * - Current density at the sign-off peak (estimate)
     - 56% of the LEF limits
     - 50.7%
     - 55.0%
     - 20.4%

Open items
----------

* The routing check's top-layer row stays open, a fault of the command for which ``make
  check-layout`` stands in.
* Four of the eleven SRAM clock offsets (slice 0, slice 1 and symbol buffers 2 and 3) lie further
  from their 1.5 ns aim than in release 1.0, each within the 0.1 ns tolerance of the balancing
  (record of r20). Late subtrees, which the leaf pass does not change, keep the spread of the
  core_clk branch at 0.71 ns and of the slice 1 branch at 0.42 ns at the slow corner (r22).
* Repair may size a scan flop but stops at positive slack, so the core's worst paths still start at
  ``u_core.u_slice1.odd_total_re[15]_reg``, a ``sg13g2_sdfrbpq_1`` whose Q pin drives 224 fF into a
  chain of four ``sg13g2_buf_2`` (record of r20).
* The worst static drop lies on a few large clock buffers of slice 0's tree at the end of Metal1
  rails that stop at the keep-out of ``u_acc_g1``, 47 um from their nearest via stack. About 5 mV of
  the symbol-2 burst's worst VDD drop arises near that rail end (record of r21). Six VDD strap ends
  on TopMetal2 stay short of the ring, where the VSS pad connections leave no room.
* The sign-off rtl check gave two results on the same netlist and RTL (section Sign-off rtl check).
* The settings of releases 1.0 and 1.1 put the ring's TopMetal2 sides 4 um apart, and those of
  release 1.1, whose TopMetal2 straps are 12 um wide, the north strap 4.96 um from the ring. Both
  break the kit's recommended rule TM2.bR (5 um beside a line wider than 5 um over a run of more
  than 50 um) along the north and south sides. The sign-off drc does not run that rule; ``make
  drc-tm2`` checks it.

Sign-off rtl check
------------------

The sign-off rtl check failed in r24's sign-off run and in r22's first release run. In both it paired
8,228 registers with the RTL's where the other runs paired 9,261, and its notes named 1,090
registers of the RTL and 803 of the netlist without a partner. It passed on the same final netlist
and RTL in seven runs: r22's sign-off run, a run of the check alone, r22's second release run, r23's
sign-off run, r24's release run and r25's sign-off and release runs. Both failing runs had the own
checks' window simulation and grid analysis beside the command, and ended the rtl check while the
mutant check was still running. No run with the command alone has failed it. That is a correlation
over nine runs, not a cause. The cause inside the command was not looked for, and no pending row was
added, since a row would let a real mismatch stay open.

.. table:: Runs of the rtl check on the identical final netlists of r22, r24 and r25

   =======================  ======  ======================================================================
   Run                      Result  Beside the run
   =======================  ======  ======================================================================
   r22, sign-off run        pass    nothing (own checks after the command), mutants ended 201 s before rtl
   r22, first release run   fail    ``check-current`` and ``grid-ir``, mutants ended 365 s after rtl
   r22, rtl check alone     pass    the second release run's first 11 minutes
   r22, second release run  pass    nothing after its first 11 minutes, mutants ended 25 s before rtl
   r23, sign-off run        pass    the own checks, mutants ended 276 s before rtl
   r24, sign-off run        fail    the own checks, mutants ended 18 s after rtl
   r24, release run         pass    nothing, mutants ended 326 s before rtl
   r25, sign-off run        pass    nothing, mutants ended 242 s before rtl
   r25, release run         pass    nothing, mutants ended 303 s before rtl
   =======================  ======  ======================================================================
