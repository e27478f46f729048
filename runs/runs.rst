====
Runs
====

Each row is one run of the flow on the committed scripts. Slack figures are at the slow corner
with 5% derates and 0.3 ns uncertainty. Stage names are those of the Makefile. A record of each run
that decided something is in the file named in the first column.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Cell area (um2)
     - Note
   * - r01 (``r01_hypotheses.rst``)
     - synthesis
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not measured
     - ``NUM_HYP`` chosen as 6 from the cell counts
   * - r02 (``r02_placement.rst``)
     - global placement
     - +0.164
     - 0
     - not timed
     - 1 congested edge (trial global route)
     - not routed
     - 1,135,655
     - six-hypothesis floorplan, 53.1% utilization
   * - r03 (``r03_route_trial.rst``)
     - detailed route, stopped
     - -0.633 (global route)
     - -0.81 (global route)
     - -0.087 (fast)
     - 0
     - 3,218 router markers, not converged
     - not measured
     - trial on the earlier 2,900 um floorplan
   * - r04 (``r04_core_2560.rst``)
     - global placement
     - +0.109
     - 0
     - not timed
     - 1 congested edge (trial global route)
     - not routed
     - 1,135,823
     - core grown to 2,560 um, 51.5% utilization
   * - r05 (``r05_route.rst``)
     - detailed route
     - -0.002 (flow-only scan path, routed)
     - 0
     - +0.050 (fast, after the tree)
     - 0
     - 0 router markers
     - 1,242,982
     - clock tree and routing of the 2,560 um core
   * - r06 (``r06_signoff.rst``)
     - GDS, whole sign-off run (drc not finished)
     - -0.049
     - -0.05
     - -1.847 (shift)
     - 0
     - 0 router markers, deck not finished
     - 1,242,982
     - first whole sign-off run; repair stage stopped
   * - r07 (``r07_scan_ports.rst``)
     - GDS, whole sign-off run
     - -0.300 (shift output)
     - -0.30
     - +0.021
     - 0
     - 0 router markers; deck: density only (M2.j, M2Fil.h, M3Fil.h)
     - 1,273,800 (sign-off)
     - stitching, port budget and test-mode fixes; LVS passes
   * - r08 (``r08_test_latency.rst``)
     - GDS, sign-off run without drc
     - +0.477
     - 0
     - -0.899 (func, sample inputs)
     - 0
     - 0 router markers
     - 1,279,361
     - test-mode delay on the sample tree, output register by its pad, electrical margins
   * - r09 (``r08_test_latency.rst``)
     - repair on the routed database of r08, timing and routing checks
     - +0.674 (flow)
     - 0
     - hold met at every corner (sign-off)
     - 0
     - 0 router markers; sign-off: 16,989 Metal2, 1,932 Metal3 and 545 Metal4 minimum-area and 2 Metal2 spacing violations
     - not measured
     - failed: not taken as the final database
   * - r10 (``r10_port_budgets.rst``)
     - GDS, sign-off run of every check (drc in a run of its own)
     - +1.125
     - 0
     - -0.066 (shift, spi_csn)
     - 0
     - 0 router markers; deck: one Metal2 window at 24.874%
     - 1,254,683
     - failed: budgets from the mean arrival break the sdc check at the pads
   * - r11 (``r10_port_budgets.rst``)
     - GDS, sign-off run of every check (drc in a run of its own)
     - +0.352
     - 0
     - +0.028
     - 0
     - 0 router markers; deck: one Metal2 window at 24.967%
     - 1,279,190
     - budgets at the pins, hold met; shift port skew 1.234 ns on the MISO register
   * - r12 (``r10_port_budgets.rst``)
     - GDS, sign-off run of every check but drc
     - +0.438
     - 0
     - +0.029
     - 0
     - 0 router markers; drc not run (density deck by hand: no window)
     - 1,279,313
     - setup, hold and port skew pass; 7 slew and 2 capacitance misses
   * - r13 (``r13_eco.rst``)
     - repair on the routed database of r12, stage report only
     - +0.438 (flow, sign-off's extraction)
     - 0
     - +0.031 (flow)
     - 0
     - 0 router markers
     - not measured
     - 8 of 9 slew and capacitance misses mended; ``total_sat`` left at 323 fF
   * - r14 (``r13_eco.rst``)
     - GDS, whole sign-off run
     - +0.438
     - 0
     - +0.031
     - 0
     - 0 router markers; deck: clean
     - 1,279,593
     - driver buffers in the repair stage; electrical passes; only the top-layer row open
   * - r15 (``r13_eco.rst``)
     - GDS, rebuilt from r14's global-route database at commit 110bab9
     - as r14
     - as r14
     - as r14
     - 0
     - 0 router markers
     - 1,279,593
     - shared routing code; databases byte-identical to r14's, GDS differs only in time stamps
   * - r16 (``r16_clean_signoff.rst``)
     - GDS, one ``make signoff`` from a clean checkout of 5fb54d1: whole sign-off run and own checks
     - +0.438
     - 0
     - +0.031
     - 0
     - 0 router markers; deck: clean
     - 1,279,593
     - SIGNOFF OPEN, only the tool's top-layer row open; every own check passes; databases byte-identical to r14's
   * - r17 (``r17_release.rst``)
     - release run (``--release``) on r16's databases at c661e13, own checks with the idle window, hand-off
     - +0.438
     - 0
     - +0.031
     - 0
     - 0 router markers; deck: clean
     - 1,279,593
     - SIGNOFF FAIL on the top-layer row alone, which the release bars do not allow; mutants 30 of 30 and 19 of 20
   * - r18 (``r18_fresh_clone.rst``)
     - ``make signoff`` and ``make handoff`` in a fresh clone of fdb6258, stages kept from r16's build
     - +0.438
     - 0
     - +0.031
     - 0
     - 0 router markers; deck: clean
     - 1,279,593
     - SIGNOFF OPEN, only the top-layer row open; own checks pass; hand-off set of 41 files

   * - r19 (``r19_clock_tree_trials.rst``)
     - clock tree stage on r16's placement, four variants at 4 threads
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not measured
     - ``sg13g2_buf_4`` leaves without dummy loads cut the tree's cells from 34.1 to 20.4 mW at the slow corner; leaf pass added
   * - r20 (``r20_release_1_1.rst``)
     - GDS, ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone, resumed at the eco stage after the clock-pin repair; hand-off; release run
     - +0.803
     - 0
     - +0.043
     - 0
     - 0 router markers; deck: clean
     - 1,193,220
     - release 1.1: SIGNOFF OPEN, only the top-layer row open; 1,322 tie cells; clock network 24.27 mW; own grid check over 1.6% in the symbol-2 burst with the counted SRAM power
   * - r21 (``r21_grid_strap_ends.rst``)
     - GDS and views of commit 3aaff2e; sign-off grid, routing, macros, power, ir and drc without the kit's extra rules (lvs not ended); own grid and layout checks
     - not timed by sign-off
     - not timed by sign-off
     - not timed by sign-off
     - 0
     - 0 router markers; deck: clean without the extra rules
     - 1,193,318 (``make cells``)
     - TopMetal2 straps 12 um and joined to the ring: own grid check passes, symbol-2 burst VDD 1.366%; placement and routed signal nets equal to a build of 204e384
   * - r22 (``r22_release_1_1.rst``)
     - fresh clone of 458ac4b, ``make signoff``: GDS, views, whole sign-off run, own checks (two in a second invocation); two release runs; hand-off set
     - +0.803
     - 0
     - +0.039
     - 0
     - 0 router markers; deck: clean with the extra rules
     - 1,193,318
     - release 1.1: SIGNOFF OPEN, only the top-layer row open; every own check passes; release runs SIGNOFF FAIL on rtl and the top-layer row, then on the top-layer row alone; 41 hand-off files
   * - r23 (``r23_one_invocation.rst``)
     - fresh clone of dad14e2, ``make signoff``: GDS and views, sign-off run with the own checks beside it; stopped during drc
     - +0.803
     - 0
     - +0.039
     - 0
     - 0 router markers; deck: not ended
     - 1,193,318
     - databases byte-identical to r22's, GDS equal record by record; forked fill 39 minutes against 49; flow 176 minutes; every check that ended passed (top-layer row open); own checks beside the command passed; stopped at the end of the session during lvs and drc, no verdict
   * - r24 (``r24_release_1_1.rst``)
     - fresh clone of e9a8912, ``make signoff``: GDS and views, whole sign-off run without the extra drc rules, own checks beside it; release run; hand-off set
     - +0.803
     - 0
     - +0.039
     - 0
     - 0 router markers; deck: clean (main and density); extra rules clean on r23's equal GDS
     - 1,193,318
     - databases byte-identical to r22's; flow 172 minutes, whole invocation 4 hours 10 minutes; SIGNOFF FAIL on the rtl check (as in r22's first release run), top-layer row open; every own check passes; release run SIGNOFF FAIL on the top-layer row alone, rtl passing; 41 hand-off files
   * - r25 (``r25_release_1_1.rst``)
     - fresh clone of 23d1b8f, ``make signoff``: own checks beside the GDS stage and views, the sign-off command alone after them; release run; hand-off set
     - +0.803
     - 0
     - +0.039
     - 0
     - 0 router markers; deck: clean (main and density); extra rules clean on r23's equal GDS
     - 1,193,318
     - databases byte-identical to r22's and r24's; flow 136 minutes, whole invocation 4 hours 23 minutes; SIGNOFF OPEN with the top-layer row alone open, rtl passing, and every own check passing in the same invocation (0 failed); release run SIGNOFF FAIL on the top-layer row alone, rtl passing; 41 hand-off files
   * - r26 (``r26_rtl_under_load.rst``)
     - the sign-off rtl check alone on r25's build, three tries at once beside eight busy threads
     - not timed
     - not timed
     - not timed
     - not routed
     - not checked
     - 1,193,318
     - all three passed in 765 to 808 s, the failure not reproduced; 2,094 RTL and 1,651 netlist registers without a name partner
   * - r27 (``r27_decap_gaps.rst``)
     - first build of release 1.2's scripts, stopped in the repair stage
     - +0.427 (flow's extraction, before repair)
     - not timed
     - -0.311 (before repair)
     - 0
     - 0 router markers
     - not measured
     - spare and revision supply pins on no net, spare flops taken for flops off the chains, both fixed; the repair stage found no room between alternate decap cells, fixed with decap in stripes
   * - r28 (``r28_release_1_2_build.rst``)
     - release 1.2's scripts (e6f355f) to the final database; sign-off checks without the GDS
     - +1.375
     - 0
     - +0.031 (fast)
     - 0
     - 0 router markers; drc not run
     - 1,196,934
     - every flop paired with the RTL by name, rtl check passed three times under load in 432 to 443 s; 59 spare groups (1.04%), 66,660 decap cells; three SRAM clock offsets further from the aim than in r16
   * - r29 (``r29_repair_on_built_tree.rst``)
     - ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of 6796c0d: the repair after the tree times the built tree
     - +1.003 (shift)
     - 0
     - -0.026
     - 0
     - clean (main and density decks)
     - 1,174,501
     - SIGNOFF FAIL: hold at slow on one endpoint, the port skew row pending with nothing to cover, one clock pin at 209.4 ps; 959 hold delay cells against 2,332
   * - r30 (``r29_repair_on_built_tree.rst``)
     - r28's scripts (c4995b7) rebuilt to the final database for each stage's cells
     - +1.038 (shift)
     - 0
     - +0.020
     - 0
     - drc not run
     - 1,196,934
     - equal to r28 in every figure taken: tree stage, repair report, clocks and slack checks
   * - r31 (``r31_release_1_2_fixes.rst``)
     - scripts of 8106a8d to the final database; sign-off checks without the GDS
     - +0.804 (shift)
     - 0
     - -0.064 (shift, fast)
     - 0
     - drc not run
     - 1,187,612 (sign-off's count)
     - quiet chain ends (pads 0.02 mW, 112.86 mW by the Liberty), port skew 0.821 ns in shift, clock pin slew 90.7 ps; a lockup latch misses hold in shift
   * - r32 (``r31_release_1_2_fixes.rst``)
     - scripts of ba7a9e6 from the tree stage, in r31's folder; sign-off checks without the GDS
     - +0.791 (shift)
     - 0
     - +0.031 (fast)
     - 0
     - drc not run
     - 1,174,897
     - every check run passes but for the two clocks rows left pending, removed; 112.86 mW by the Liberty, port skew 0.827 ns in shift, clock pin slew 101.9 ps
   * - r33 (``r33_signoff_of_main.rst``)
     - ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of 6c65d66 (flow scripts of ba7a9e6), lock compared
     - +0.791 (shift)
     - 0
     - +0.031 (fast)
     - 0
     - clean (main and density decks)
     - 1,174,897
     - SIGNOFF OPEN, only the top-layer row open; every own check passes; databases equal r32's; 112.86 mW by the Liberty, port skew 0.827 ns in shift, clock pin slew 101.9 ps
   * - r34 (``r34_ring_spacing.rst``)
     - ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of 5ee67c5 (ring 5.5 um apart), lock compared
     - +0.790 (shift)
     - 0
     - +0.013 (fast)
     - 0
     - clean (main and density decks); TM2.bR 0 markers (``make drc-tm2``)
     - 1,187,307 (sign-off's count)
     - SIGNOFF FAIL on electrical: the repair stage left 2 pins over slew and 1 over capacitance at slow; the top-layer row open; every own check passes
   * - r35 (``r35_closing_rounds.rst``)
     - r34's routed database through the repair stage of e542c31 (closing rounds), final, GDS and the sign-off command by hand
     - +0.790 (shift)
     - 0
     - +0.013 (fast)
     - 0
     - clean (main and density decks); TM2.bR 0 markers (``make drc-tm2``)
     - 1,187,336 (sign-off's count)
     - SIGNOFF OPEN, only the top-layer row open; one closing round buffers two nets and leaves 0 pins over; grid-ir not run

``runs/signoff.csv`` holds the main figures written by ``signoff run --record`` in run r35; later
runs are compared with it.
