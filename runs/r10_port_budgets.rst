=====================================================
r10 and r11: SPI tree in test mode, chain ends, hold
=====================================================

Both runs built the chip from RTL on a new machine with ``make`` at 8 threads (``FLOW_THREADS``),
r10 in ``build/hanoi`` and r11 in a folder of its own, so that the sign-off runs of r10 could go on
while r11 was built.

r10
---

Changes against r08, each aimed at an open item of r08:

- ``clocks`` port skew in shift, 1.572 ns against 1.2 (SPI registers 1.57 ns ahead of the mean):
  the tree stage puts delay cells ahead of the test input of every copy of the SPI clock mux, as it
  did for the sample clock mux, until the registers below reach the register target in test mode
  (17 cells on the sample and SPI muxes). Repair had made copies of both muxes (``clone_1_``,
  ``clone_2_``), each with registers of its own, so each copy is balanced on its own.
- four-state check, scan_out[3:0] unknown after reset: the stitching stage ends each chain on the
  register with a real reset nearest to the chain's old end (111 to 386 um away), on the same clock
  tree, so no latch is added.
- hold on the sample inputs (r08: -0.897 ns, 12 endpoints): the port budgets were counted from the
  mean clock arrival (``at_mean_arrival`` of the sign-off command's ``sdc.tcl``), so that the
  sample tree's latency was no longer charged to the inputs' hold; and the global-route stage puts
  delay cells on hold endpoints that ``repair_timing`` leaves. The first version of that loop found
  no endpoint, because the timer's pin names carry no escaped brackets and the database's do:
  pins are now taken over by object, and a second round lists the endpoints on the new global
  routes (global route log: ``hold round 1: worst hold slack 0.036 ns, 2 endpoints within the
  margin``; 4 cells in all).
- density (M2Fil.h and M3Fil.h windows of r08): the first Metal2 and Metal3 fill pass keeps 0.6 um
  from drawn metal instead of 1.0, and a pass of squares on a grid shifted by half its pitch
  follows.

Flow results: global route hold +0.050 ns (fast), setup +0.099 ns (slow); detailed routing 0
markers in 20 minutes; ``make check-layout`` 53.36% (cells 1,254,683 um2).

Sign-off ran every check but drc with ``--record`` (``signoff run signoff/hanoi.toml -j 6 --only``),
and drc in a run of its own. Failed or open:

- ``sdc``: the command judges the budgets of pad ports against the pin edge, so the budgets counted
  from the mean arrival read as ``[2.234, 112.2] ns against the pin edge`` for smp_data (minimum
  at most 0) and likewise for the SPI, scan and report ports. The constraints therefore keep their
  plain ``-clock`` budgets at the pins (r11).
- ``clocks``: nothing failed under the shift port-skew row: the SPI tree's test-mode delay closed it.
- ``slack``: hold in shift, spi_csn to ``u_core.u_spi.u_csn_sync.sync_first_reg/D``, -0.066 ns
  (fast), 1 endpoint; setup +1.125 ns.
- ``electrical``: 5 pins over capacitance at the slow corner, worst
  ``u_core.u_slice2.total_sat_reg/Q`` 336.5 fF against 300.
- ``routing``: only the top-layer row on the pad-to-bond-pad nets. Every other check passed.
- drc: the kit's density deck found one window left, Metal2 at 24.874% in (1600, 1200) to
  (2400, 2000) um against 25%; global densities pass (Metal2 36.78%, Metal3 48.12%).

Own checks on r10: ``make scan-shift`` passes (chains of 2,192 and 2,193 flops, shifts of 2,191 to
2,193 cycles), ``make four-state`` passes (23 outputs, 1,000 samples after rst_n, none unknown),
``make check-layout`` passes.

In shift, with the SPI registers at the target, the ``spi_miso`` register (placed at its pad since
r08) launched on the falling scan clock edge 1.28 ns too late for its 10 ns output budget (flow
timing after the tree: ``spi_miso (output) 29.70 30.98 -1.28 (VIOLATED)``); the mean-arrival
budgets hid this.

r11
---

Changes against r10: the constraints keep their budgets at the pins (``-clock``), with the new bound
on the scan path from the sample tree into the SPI tree; the ``spi_miso`` register's mux aims
1.0 ns under the register target in test mode, and the register's scan load is put behind a
buffer; Metal2 fill gets two more passes of squares, shifted along one axis each.

Flow results: the hold loop at global route now has work, since the sample inputs are timed at
their pins again (``hold pass 0: 13 delay cells`` to ``hold pass 4: 4 delay cells``, then
``hold round 1: worst hold slack -0.185 ns, 19 endpoints within the margin`` and
``hold round 2: worst hold slack -0.012 ns, 1 endpoints within the margin``; 73 cells in all);
global route hold +0.044 ns (fast), setup +0.017 ns (slow); detailed routing 0 markers;
``make check-layout`` 53.73% (cells 1,279,190 um2).

Sign-off ran every check but drc with ``--record``, and drc in a run of its own:

- ``slack`` passed in every mode and corner (setup +0.352 ns, hold +0.028 ns); it reads as failed
  only because the hold row of ``signoff/pending`` had nothing left under it.
- ``sdc`` passed again.
- ``clocks``: shift port skew 1.2341 ns against 1.2, ``u_core.u_spi.miso_shift[15]_reg/CLK at
  2.666, mean 3.901; 1 of 57 port registers over``. The same path's output setup in shift had
  1.712 ns of slack, so the register was aimed too far under the target.
- ``electrical``: 10 pins over the slew limit at the slow corner (worst ``_099738_/B`` 2.834 ns
  against 2.507, on a 7-load net with no diode) and 3 over capacitance (worst
  ``u_core.u_symbuf.u_sb3.bist_men_q_reg/Q`` 324.5 fF against 300).
- ``routing``: only the top-layer row on the pad-to-bond-pad nets (tried again with signoff 1.6d,
  same 48 nets).
- drc: the kit's density deck found one window, Metal2 at 24.967% in (1600, 1200) to (2400, 2000)
  um against 25%; Metal2 over the die 36.71%.

Own checks on r11: ``make scan-shift``, ``make four-state`` and ``make check-layout`` pass;
``make grid-ir`` passes in all four windows (symbol-2 burst: VDD drop 1.366% and VSS 1.066%
against 1.6%, worst current 18.4% of the LEF limit against 56%, a Metal4 pad connection; BIST
phases at most 0.835%; figures rest on the SRAMs' typical Liberty power and are estimates);
``make check-current`` on the currents of the sign-off ``ir`` check (``CURRENT_CSV`` set to
``build/signoff/r11/ir``) passes, worst 50.7% of the LEF limit against 56%, a Metal1 VDD strap
at (2915.26, 1391.04) um.

r12
---

Changes against r11, built from the tree stage on (``make route`` in a third folder, 8 threads):
the ``spi_miso`` register's mux aims 0.4 ns under the register target instead of 1.0; at global
route, ``repair_design`` runs once more after the hold rounds (``Found 88 slew violations``,
``Inserted 7 buffers in 87 nets``, at the 40% margin); Metal2 fill gets four more passes of
squares at quarter-pitch offsets. The first version of the second repair ran after the antenna
diodes and stopped with ``EST-0104 inconsistent parasitics state``; it now runs ahead of them.

Flow results: global route hold +0.023 ns (fast), setup +0.017 ns (slow); detailed routing 0
markers.

Sign-off, ``--only`` every check but drc with ``--record`` (``--out build/signoff/r12``):

- ``slack`` and ``clocks`` passed in every mode and corner (setup +0.438 ns, hold +0.029 ns); each reads as failed only because
  its row in ``signoff/pending`` (hold, shift port skew) had nothing left under it, and both rows
  are removed.
- ``electrical``: 7 pins over the slew limit at the slow corner (worst ``_099738_/B`` 2.806 ns
  against 2.507) and 2 over capacitance (worst ``u_core.u_slice2.total_sat_reg/Q`` 323.2 fF
  against 300).
- ``routing``: only the top-layer row. Every other check passed.
- drc was not run on this GDS. The kit's density deck (``density.drc``, the same command line as
  the drc check's, run by hand on ``final.gds``) found no window under its limit, with Metal2 at
  37.08% of the die.

Own checks on r12: ``make scan-shift``, ``make four-state`` and ``make check-layout`` (53.73%,
cells 1,279,313 um2) pass. ``make grid-ir`` and ``make check-current`` were not finished on r12
before this record; their figures are r11's.
