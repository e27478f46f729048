=========================================
r13 to r15: repair on the routed database
=========================================

Both runs start from the routed database of r12 (``5_2_route.odb``, commit 74f9ceb, unchanged
up to detailed routing) and run only the repair stage (``make eco``), then ``make final gds
views``, at 8 threads. The aim was the last open timing item of r12: 7 slew and 2 capacitance
misses at the slow corner on two nets, which the flow's repair at global route does not see.

Why the flow missed them
------------------------

Sign-off extracts the routed wires with the kit's OpenRCX rules and scales the capacitance of the
nominal extraction by 1.12 at the slow corner and 0.88 at the fast one (the ``C_UNIT`` of its
SPEF files; resistances are equal). An extraction of r12's routed database by the flow with the
same rules gave the same nets to the digit, so the gap lies between the estimates before routing
and the routed wires:

- ``_048051_``, a ``sg13g2_nand2_1`` driving 7 loads, two of them 1,240 um away: 240 fF and
  2.23 ns of slew on the placement estimate (of the global-route database), 301 fF and 2.79 ns in sign-off (limit 2.507 ns).
- ``u_core.u_slice2.total_sat``, a scan flop's Q with a scan load 820 um away: 150 fF on the
  placement estimate, 323 fF in sign-off (limit 300 fF).

With the repair margins of the global-route stage (40% slew, 30% capacitance) neither net was
over its target on the estimates.

The repair stage had not been used since r09, whose database sign-off found with 16,989 Metal2, 1,932
Metal3 and 545 Metal4 minimum-area violations although the router reported none. The first attempt
of r13 kept the stage's order (extract, repair, route the touched nets), and the detailed router
stopped at once on 75 nets::

    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(1812.48, 2569.98) end=(1812.595, 2570.53), layer Metal2 on net net6154

With the wires of those nets removed it reported 480,765 markers, nearly all between nets that
nothing had touched, and did not converge, as a plain ``detailed_route`` had on r07 (495,480).
Sign-off's routing documentation states that ``extract_parasitics`` drops the router's patches, and
the stage had extracted in its own session before routing (r13) and before writing its database
(r09).

The stage now writes its input, extracts it in a session of its own (``flow/extract.tcl``),
reads the SPEF once per corner with sign-off's scale, repairs, routes the touched nets
incrementally, writes ``6_1_eco.odb`` and only then extracts again for its report. The router
then read the routed wires cleanly: 156 markers on the new routing after the first pass, 0 after
the fourth, and 0 again after one antenna round.

r13
---

Repair: ``repair_design`` at margins of 10% on the scaled extraction, then the hold pass with a
margin of 0.03 ns. ``Found 4 slew violations``, ``Found 13 capacitance violations``, ``Resized
2 instances``, ``Inserted 8 buffers in 20 nets``; 2 delay cells on hold endpoints; 12 new or
resized cells. Stage report (``reports/eco.txt``, flow extraction with sign-off's scale)::

    routed    slow setup   0.438 hold   0.181  fast setup   3.666 hold   0.029
    routed   9 slew or capacitance violations: max_slew slow _099738_/B, ... max_capacitance slow u_core.u_slice2.total_sat_reg/Q, max_capacitance slow _098905_/Y
    eco       slow setup   0.438 hold   0.182  fast setup   3.665 hold   0.031
    eco      1 slew or capacitance violations: max_capacitance slow u_core.u_slice2.total_sat_reg/Q

``_048051_`` was mended (its driver became a ``sg13g2_nand2_2``); ``total_sat`` was left as it
was: the scan flops are ``dont_use`` for the resizer, and the net was not buffered. Not taken
further.

r14
---

Change against r13: before ``repair_design``, each net over a limit on the extracted wires gets a
``sg13g2_buf_4`` beside its driver that takes all its loads (``eco: 2 nets buffered at their
drivers: _098905_/Y u_core.u_slice2.total_sat_reg/Q``). The first version of the loop went by
pins and buffered the 7-load net five times over, since its loads moved to the new net; it now
collects the nets first.

Stage report, with the timing of r13::

    eco      0 slew or capacitance violations:
    nets buffered at their drivers 2
    new or resized cells 14
    delay cells on hold endpoints 2
    nets routed again 13
    router violations 0

The stage took 11 minutes; run again from the same input it wrote the same database (the final
stage's input hash did not change). ``make final`` now takes ``6_1_eco.odb``.

Sign-off of r14
---------------

Every check ran in one run on 14 cores (``signoff run signoff/hanoi.toml -D build=build/hanoi13
-j 14 --record``) in 80 minutes, 79 of them in the drc check:

- ``slack`` passed in every mode and corner: setup +0.438 ns (func and bist, slow), hold
  +0.031 ns (fast); shift setup +1.073 ns.
- ``electrical`` passed every item: no pin over the slew, capacitance or fanout limits at any
  corner. It reads as failed only because its row in ``signoff/pending`` had nothing left under
  it; the row is removed.
- ``drc`` passed every deck (main, extra, density; Metal2 37.07% of the die, no window under
  its limit), besides the 822 markers inside black boxes where a bond pad meets its I/O cell,
  which the command does not count. Its pending row is removed for the same reason.
- ``routing``: open only on the top-layer row (the 48 pad-to-bond-pad nets, tried again with
  signoff 1.6d), which stays in ``signoff/pending`` as a fault of the command. Every other check
  passed, and the run's last line was::

    SIGNOFF FAIL hanoi (not signed off): 26 passed; failed: drc, electrical; open: routing; not applicable: frozen, rebuilt, levels, faults, record

With the two rows removed, ``--only electrical,routing`` on the same chip gave ``PASS electrical
28 of 28 items passed`` and ``OPEN routing 5 of 6 items passed``. The drc check was not run again
for the new pending list.

Own checks on r14
-----------------

``make scan-shift`` (4 chains of 2,192 and 2,193 flops, spread 0.05%), ``make four-state`` (23
outputs, 1,000 samples after rst_n, none unknown) and ``make check-layout`` (utilization 53.74%,
cells 1,279,593 um2, macros 2,240,674 um2, core 6,550,784 um2) pass. ``make grid-ir`` passes in all
four windows, with 143.81 mW, 1.366% VDD and 1.066% VSS drop against 1.6% and 18.4% of the LEF
current limit (a Metal4 VDD pad connection) in the symbol-2 burst, and at most 0.836% and 15.9% in
the BIST phases. ``make check-current`` on the currents of r14's sign-off ``ir`` check
(``CURRENT_CSV`` set to ``build/signoff/r14/ir``) passes at 50.7% against 56%, on a Metal1 VDD
strap at (2915.26, 1391.04) um, as on r11. The SRAM power in these figures comes from their typical
Liberty, so the figures are estimates.

r15: rebuild at commit 110bab9
------------------------------

After the fill, routing and antenna code of the routing and repair stages moved into one shared
file (``flow/route_rounds.tcl``), ``make gds`` rebuilt the chip from r14's global-route database in
a new folder at 8 threads: the routed database (``5_2_route.odb``), the repaired one
(``6_1_eco.odb``) and ``final.odb`` came out byte-identical to r14's (same SHA-256), and
``final.gds`` differs from r14's only in the time stamps of its records (3,372 bytes, same size).
Route 20 minutes, repair 10, GDS 20.

What was not run
----------------

Sign-off's drc check on r12's GDS (``--only drc``) was stopped after its density deck, to free the
cores for r14, so the main and extra decks were not run on r12. The density deck found no window
under its limit (the r11 window, Metal2 at 24.967%, is gone).
