=====================================================================
r24: release 1.1 in one invocation without the extra rules, rtl fails
=====================================================================

Run r24 is one ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit e9a8912 with
``build/`` a link to an empty folder, followed by a release run and ``make handoff`` on the same
build. In r22 the largest deck of the kit's extra drc rules ran for 2.6 hours on one thread, which
put a whole run at about six and a half hours, over one working session of the machine (record of
r23). Commit e9a8912 therefore leaves the extra rules out of the whole run, as the command does at a
release of over 10,000 cells, and ``make drc-extra`` runs drc with them on its own. It differs from
dad14e2 (r23) only in the sign-off configuration and the Makefile, so the RTL, constraints and flow
scripts are those of r22's commit 458ac4b apart from the forked fill.

``make signoff`` started at 20:40 and built the chip from RTL to GDS and views in 172 minutes
without a stop. Every database and flow report is byte-identical to r22's and r23's, and the GDS
holds the same 24,662,276 records as r22's, each equal apart from the time stamps. The sign-off
command ran from 23:32 to 00:44 with the own checks beside it, and ``check-current`` ended the
invocation at 00:50, 4 hours 10 minutes after it started.

Results
=======

The sign-off command printed (the rtl items shortened)::

    OPEN  routing      5 of 6 items passed, 1534 s
            fail top_layer: 48 nets above Metal5: core_clk on TopMetal2 at 801.000 3175.000 um, ...
    FAIL  rtl          4 of 6 items passed, 3104 s
            fail registers: 412 of 8228 registers' next states differ from the RTL: u_core.u_fft.u_fft_delay.check_q, u_core.bin_im[10], ...
            fail macros: 374 of 2656 macro inputs differ from the RTL: u_core.u_symbuf.u_sb2.u_ram/A_BIST_ADDR[0], ...
            note: 1090 registers of the RTL have no partner: u_core.u_slice0.u_acc_g0.bist_wen_q, ...
            note: 803 registers of the final netlist have no partner: u_core.u_fft.u_a2_delay.line[0][100]_reg, ...
    PASS  drc          3 of 3 items passed, 4003 s
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
    SIGNOFF FAIL hanoi (not signed off): 27 passed; failed: rtl; open: routing; not applicable: frozen, rebuilt, levels, faults, record

Every other check passed. The ``figures:`` line equals r22's, and ``runs/signoff.csv``, which the
run wrote again, is unchanged. Of the report's figures only the RTL bench's run time differs (54.6
against 53.7 s). The top-layer row, a fault of the command kept in ``signoff/pending``, named the
same 48 pad-to-bond-pad nets with signoff 1.6d. The whole drc check took 67 minutes without the
extra rules.

The rtl check failed with exactly the items and counts of r22's first release run. It paired 8,228
registers against 9,261 in its passing runs, left 1,090 of the RTL's registers and 803 of the
netlist's without a partner, and listed 2,718 points as not proved against 32. Its scripts for
reading the RTL equal those of r23's passing run apart from the folder names. On these identical
netlists the check had then run seven times with two failures, both with the own checks' window
simulation and grid analysis beside the command and the mutant check still running when the rtl
check ended (Hanoi-CPD release notes, section Release 1.1). The cause inside the command was not
looked for. No pending row was added, since a row under which the check passes must be removed, and
a row would let a real mismatch stay open.

Commit f34373c, after this run, moves the own checks beside the GDS stage and the views, so that the
command runs alone. Its ``make signoff`` was seen to fail on r24's build with a failing command, a
missing own check and a missing current file (3 failed), and with a view that could not be built
(1 failed), and to pass with a passing command (0 failed).

Own checks
==========

Beside the command, ``scan-shift`` (4 chains of 2,192 and 2,193 flops, spread 0.05%, 174 s),
``four-state`` and ``check-layout`` passed, and the grid check passed in all five windows with
r22's figures (symbol-2 burst 1.366% VDD and 1.160% VSS drop, current density 32.5%). After the
command the invocation ended::

    current density: PASS, worst 20.4% against 56% (92 s)
    sign-off and own checks: 1 failed

Every own check passed, and the one failure that the invocation counts is the command's.

Extra drc rules
===============

``make drc-extra`` was tried on r23's build, whose GDS equals r24's record by record, from 20:41 to
23:46 beside r24's flow. Its command (``signoff run`` on the target's copy of the configuration)
was run with ``-j 4``, since ``make`` would have redone the GDS stage at four threads::

    PASS  drc          3 of 3 items passed, 11098 s
            note: not counted: 822 markers inside black boxes, where a bond pad meets its I/O cell (...)
    SIGNOFF PARTIAL hanoi (not signed off): 1 passed; not run: lock, design, ...

The main, extra and density decks found no violation. The largest extra deck again took about 2.6
hours on one thread.

Before and after
================

The chip is r22's, and ``make cells`` and ``make paths`` gave r22's figures (record of r22). The
table compares the runs of release 1.1 from an empty build.

.. table:: Whole runs of r22, r23 and r24

   ============================  ========================  ========================  ===================
   Figure                        r22                       r23                       r24
   ============================  ========================  ========================  ===================
   Commit                        458ac4b                   dad14e2                   e9a8912
   Flow, RTL to GDS and views    185 minutes               176 minutes               172 minutes
   Fill and GDS                  49 minutes                39 minutes                33 minutes
   Detailed route, repair stage  42, 39 minutes            40, 44 minutes            48, 41 minutes
   Own checks                    after the command         beside the command        beside the command
   drc decks                     main, extra, density      stopped                   main, density
   Sign-off command              189 minutes               stopped after 75 minutes  72 minutes
   Whole invocation              stopped, two invocations  stopped, no verdict       4 hours 10 minutes
   Verdict                       SIGNOFF OPEN              none                      SIGNOFF FAIL on rtl
   ============================  ========================  ========================  ===================

Release run
===========

``signoff run signoff/hanoi.toml --release -j 8`` ran on r24's build from 00:50 to 02:09 with
nothing beside it, and ended::

    FAIL  routing      5 of 6 items passed, 1419 s
    PASS  rtl          7 of 7 items passed, 3629 s
            note: not a full proof: 32 of 30260 compare points rest on 20000 random cycles (...)
    SIGNOFF FAIL hanoi (not signed off): 29 passed; failed: routing; not applicable: frozen, rebuilt, levels, faults

The release bars allow no open item, so the top-layer row fails it alone, as in r17, r20 and r22's
second release run. Every other check passed, the record check found the figures equal to
``runs/signoff.csv``, and the rtl check passed on the netlist on which it had failed in the
sign-off run, with the mutant check ending 326 s before it. That is the seventh run of the check on
this netlist and the fifth pass.

``make handoff`` in the same clone then built nothing and gave 41 files in
``build/hanoi/handoff/``. ``make image`` drew ``doc/images/hanoi_route.png`` byte for byte equal to
the picture that the README shows. No tracked file of the clone changed.

What was not run
================

- The extra drc rules were not run on r24's build. ``make drc-extra`` passed on r23's build, whose
  GDS equals r24's record by record, and its commands were run by hand with ``-j 4`` rather than
  through ``make``.
- ``make density`` was not run on r24's placement.
