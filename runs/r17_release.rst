=======================================
r17: the release run of release 1.0
=======================================

Run r17 takes the databases of r16 as they are and runs, from a clone of commit c661e13, the
sign-off command with the release bars (``signoff run signoff/hanoi.toml --release -j 7 --out
build/signoff/release``), then the own checks that changed since r16 and the hand-off set. The
bench of c661e13 has the checks added after r16: a report sent in test mode, a datapath reset, a
BIST start and frame errors in the symbol-3 burst, ``rst_n`` falling once after power-up and a
datapath reset pulsed before the first block.

Release run
-----------

The release bars allow no open item, so the routing check's top-layer row, open in
``signoff/pending`` as a fault of the command, fails here. Every other check passes. The run
took 23 minutes. Its drc check ran the main and density decks only, with the note ``the kit's
extra rules were not run: this is a release of over 10,000 cells`` (1,419 s, against 4,536 s in
r16, which ran the extra rules too and passed them). As printed, other notes left out::

    signoff 1.6d: hanoi (block, ihp-sg13g2); logs in /var/cache/hanoi-r16/signoff/release
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 8 s
    PASS  structure    7 of 7 items passed, 21 s
    PASS  bench        17 of 17 items passed, 76 s
    PASS  equiv        6 of 6 items passed, 95 s
    PASS  crossings    12 of 12 items passed, 103 s
    PASS  antenna      1 of 1 items passed, 142 s
    PASS  coverage     17 of 17 items passed, 163 s
    PASS  parasitics   3 of 3 items passed, 228 s
    PASS  electrical   28 of 28 items passed, 229 s
    PASS  slack        60 of 60 items passed, 230 s
    PASS  corners      15 of 15 items passed, 231 s
    PASS  grid         11 of 11 items passed, 268 s
    PASS  placement    3 of 3 items passed, 353 s
    PASS  clocks       27 of 27 items passed, 439 s
    PASS  constrained  26 of 26 items passed, 440 s
    PASS  sdc          31 of 31 items passed, 443 s
    PASS  exceptions   3 of 3 items passed, 514 s
    PASS  power        5 of 5 items passed, 556 s
    PASS  macros       15 of 15 items passed, 615 s
    FAIL  routing      5 of 6 items passed, 630 s
            fail top_layer: 48 nets above Metal5: core_clk on TopMetal2 at 801.000 3175.000 um, gen_rpt_data[0].u_pad.pad on TopMetal2 at 3175.000 399.000 um, gen_rpt_data[10].u_pad.pad on TopMetal2 at 3175.000 1589.000 um, gen_rpt_data[11].u_pad.pad on TopMetal2 at 3175.000 1674.000 um, gen_rpt_data[12].u_pad.pad on TopMetal2 at 3175.000 1759.000 um and 43 more [open: tool: the 48 nets named are the pad-to-bond-pad nets, whose only shapes above Metal5 are the pad cells' own pad pins and the ports on the bond pads (TopMetal2); no signal wire lies above Metal5, which make check-layout checks in its place (runs r07 to r14; tried again on r14 with signoff 1.6d, same 48 nets)]
    PASS  gatesim      24 of 24 items passed, 979 s
    PASS  ir           2 of 2 items passed, 1013 s
    PASS  rtl          7 of 7 items passed, 1268 s
    PASS  mutants      2 of 2 items passed, 1336 s
    PASS  lvs          26 of 26 items passed, 1387 s
    PASS  drc          3 of 3 items passed, 1419 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       23 of 23 items passed, 0 s
    figures: bench_processing_cycles=2210 bench_report_latency_cycles=2400 bench_dropped_samples=0 bench_peak_start_ns=4.0985e+06 bench_peak_end_ns=4.121e+06 bench_sym2_start_ns=3.0745e+06 bench_sym2_end_ns=3.097e+06 synth_cells=59446 die_area_um2=1.0758e+07 core_area_um2=6.5508e+06 cell_area_um2=1.2796e+06 wire_length_um=3.8051e+06 power_mw=134.41 period_ns=10 setup_slack_ns=0.43826 hold_slack_ns=0.031169 timed_endpoints=58671 exceptions=21 excepted_endpoints=2150 max_delays_ns=68 multicycles=3
    SIGNOFF FAIL hanoi (not signed off): 29 passed; failed: routing; not applicable: frozen, rebuilt, levels, faults

The ``--record`` flag is refused together with ``--release`` (``SIGNOFF ERROR: CI and releases
compare figures with the record; write it in a run of your own``), so the release run compared its
figures with ``runs/signoff.csv`` of r14 and found all 23 within 2%.

.. list-table:: Function checks, r16 and r17
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - r16 (bench of 5fb54d1)
     - r17 (bench of c661e13)
   * - Mutants caught, all modules
     - 29 of 30 (15 survives)
     - 30 of 30
   * - Mutants caught, control
     - 19 of 20 (113 survives)
     - 19 of 20 (113 survives)
   * - Lines and branches covered
     - 100%, 100%
     - 100%, 100%
   * - Bench, gatesim
     - 17 of 17, 24 of 24
     - 17 of 17, 24 of 24

Mutant 15 (the inverted test clock input of the report divider's clock mux) is caught by
``test=pin_reset``: ``report outputs changed between rising core_clk edges in test mode``. The
bench change that gives ``rst_n`` a falling edge after power-up left mutant 98 (the detector's
``pair_valid`` set by the clear) uncaught in a run of its own, and ``test=datapath_reset`` now
catches it from the all-ones start of the mutant check (``STATUS in the first burst after DP_RST
pulsed from power-up: register 0x02 reads 0x0020, expected 0x0000``). Mutant 113 survives.
Hanoi-CPD release notes, section Release 1.0, give the reading of the RTL that finds it
unobservable.

Own checks and hand-off
-----------------------

``make activity grid-ir`` with the idle window added after r16 passed on r16's final database, with
the same figures as r16 in the other windows::

    idle
    power 14.84 mW, of which macros 0.02 mW (an estimate from the SRAM Liberty) and pads 0.26 mW (left out of the grid)
    pass VDD worst static drop 3.45 mV (0.287%, limit 1.6%) at FILLER_234_4731 VDD Metal1 2631.3600 1247.4000
    pass VSS worst static drop 2.49 mV (0.208%, limit 1.6%) at FILLER_413_613 VSS Metal1 656.1600 1924.0200
    grid IR: PASS (139 s)
    current density: PASS, worst 8.4% against 56% (27 s)

``make check-current`` on the release run's currents passed at 50.7%, as in r16.

``make handoff`` first collected a ``hanoi.v`` of 18.3 MB in place of the final stage's 10.0 MB:
the own checks' netlist target wrote its netlist, which keeps the physical cells, over
``build/hanoi/final.v``, and the views copied that file. The own checks now write their netlist to
``build/netsim/``. ``final.v`` was written again by ``flow/final.tcl`` from r16's repaired
database in a folder of its own (the final database came out byte-identical, and so did
``final.v`` against r15's), copied back, and ``make handoff`` then gave 40 files with the final
stage's netlist. The hand-off set of the release is that of r18 (see the run table), made by the
README's commands in a fresh clone.
