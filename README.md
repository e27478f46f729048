# Hanoi-CPD

Hanoi-CPD is a 16-channel coherent chirp preamble detector for LPWAN gateways, a packaged IHP SG13G2
chip with a 100 MHz core clock. Sixteen 125 kHz complex channels arrive on a 12-bit DDR bus at the
west pads. Each sample is dechirped, buffered in ping-pong SRAM and transformed by a pipelined
128-point FFT, and blocks of four symbols are summed coherently under six residual-frequency
hypotheses. Each channel's strongest bin is compared with a mean-noise threshold and reported on a
16-bit bus with a forwarded 50 MHz clock at the east pads, exactly 2,400 core cycles after the
block's last sample is buffered. An SPI port carries configuration and runs March C- BIST over the
11 SRAM macros. The chip is one flat level, `hanoi`, with its pad ring and about 60,000 standard
cells.

<img src="doc/images/hanoi_route.png" alt="Routed chip" width="420">

The picture shows the routed chip of run r25 (release 1.1) without its grid and fill, with the
symbol buffers and the FFT delay line in the west column.

## Targets and results

The design is not signed off (section Known weaknesses). The RTL is frozen at commit 43e51f8, and
a later RTL change needs a reason from a report, a review or a failing test. The one change since
is the metal revision field of release 1.2 (commit 47f26b8), because a metal-only change must be
able to mark its revision in `ID[3:0]`. The outline, a 3,280 um square die with a 2,560 um core,
was fixed at RTL freeze for a utilization of 53%.
Release 1.1 keeps it, so utilization falls with the cell area.

The figures come from run r35 (record of r35): the routed database of r34, `make signoff` of commit
5ee67c5 in a fresh clone (record of r34), taken through the repair stage of e542c31, the final and
GDS stages, the sign-off command and the own checks by hand. The own grid check in five windows is
r34's, since it was not run on r35. Power figures use the SRAMs' counted power. Neither run is a
release, since no release run or hand-off set was made; release 1.1's figures are those of r25
(section Releases).

| Target | Required | Result | Source |
| --- | --- | --- | --- |
| Processing, buffering of a block's last sample to the last decision | at most 2,250 cycles | 2,210 cycles | bench `test=workload` (r35) |
| First report word after buffering | exactly 2,400 cycles | 2,400 cycles | bench `test=workload` (r35) |
| Dropped samples in the sustained run | 0 | 0 | bench `test=workload` (r35) |
| Bench runs on RTL | all pass | 17 of 17 items (r35) | `bench` |
| Bench runs on the synthesized and final netlists, BIST included | all pass | 24 of 24 items, each from three random starts and all ones (r35) | `gatesim` |
| Mutants caught, all modules and control | 26 of 30 and 14 of 20 | 30 of 30 and 19 of 20 (r35) | `mutants` |
| RTL coverage, lines and branches | 90% each | pass, 17 of 17 items (r35); 100% of 1,263 lines and 100% of 400 branches with 8 written exclusions on the same RTL and bench (r17) | `coverage` |
| Final netlist against synthesis and RTL | equal | equal to synthesis (r35); equal to the RTL with `scan_en` at 0 in r35 (1,685 s), r34, r33, r29 and in r25's sign-off and release runs, but the rtl check failed in r24 and in r22's first release run on r22's netlist (record of r25) | `equiv`, `rtl` |
| Die area | at most 10,758,400 um2 | 10,758,400 um2 (3,280 by 3,280 um); core 6,550,784 um2 (r35) | `placement`, `goals` |
| Utilization, cells and macros over the core | 53% routed | 52.33%: 1,187,336 um2 of cells and 2,240,674 um2 of macros (r35); 12,447 um2 of spare cells (r33) | `placement`, `make cells` |
| Setup at the slow corner, hold at the fast corner | no negative slack | func +1.264 and +0.013 ns, shift +0.790 and +0.013 ns, bist +1.264 and +0.013 ns; hold at the slow corner +0.129 ns in every mode (r35) | `slack` |
| Port registers near the mean clock arrival | 1.2 ns in shift | 0.824 ns at the slow corner (r35) | `clocks` |
| Clock pin slew | 150 ps at the typical corner | 92.62 ps at `u_core.u_fft.u_b1_delay.line[26][6]_reg`, the worst of 8,776 pins (r35) | `clocks` |
| Slew, capacitance and fanout | Liberty and SDC limits | 0 pins over in every mode and corner (r35); 2 over slew and 1 over capacitance at the slow corner in r34, before the repair stage's closing rounds | `electrical` |
| Power in the sign-off window, symbol-3 burst | not above release 1.0's 134.4 mW by the Liberty | 129.95 mW with the counted SRAM power, clock network 24.13 mW, pads 0.02 mW (r35, estimates); 112.86 mW by the Liberty (r33) | `power` |
| Static IR drop at the sign-off peak | within 1.6% | VDD 0.724% (8.68 mV), VSS 0.712% (8.54 mV), at 129.95 mW (r35, estimate) | `ir` |
| Own IR drop and current density, symbol-2 burst, idle and BIST phases | 1.6% and 56% of the LEF limits | symbol-2 burst VDD 1.507% (18.08 mV), VSS 1.167%, current density 32.4%, at 141.37 mW; idle and BIST phases pass, worst 0.692% (r34, estimates; not run on r35); 1.703% VDD on the grid of cf82939 (r20) | `make grid-ir` |
| Current density at the sign-off peak | 56% of the LEF limits | 19.6%, a Metal1 VSS strap at (686, 1319) um (r35, estimate); 55.0% on the grid of cf82939 (r20) | `make check-current` |
| Scan chains, flush at the shift clock | every chain, balanced within 5% | 4 chains of 2,192 to 2,193 flops, spread 0.05%, pass (r35) | `make scan-shift` |
| Four-state run after reset | no unknown output | 23 outputs, 0 unknown over 1,000 samples (r35) | `make four-state` |
| LVS | clean | clean, 26 of 26 items (r35) | `lvs` |
| DRC | clean | 0 violations of the main and density decks (r35); 0 markers of the kit's recommended rule TM2.bR (r34 and r35, `make drc-tm2`); 0 of the extra rules on r23's GDS (`make drc-extra`), not run since | `drc` |

The 822 markers where a bond pad meets its I/O cell lie inside the kit's black boxes and are not
counted by the drc check. The worst paths (`make paths`) are in the records of r16 (every mode and
corner) and r20 (func).

## Releases

Each release is named by its commit. Its changes and runs are described in Hanoi-CPD release
notes, sections Release 1.0 and Release 1.1.

| Release | Commit | Runs | Hand-off set | Verdict | Setup, power by the Liberty, cell area |
| --- | --- | --- | --- | --- | --- |
| 1.0 | a81e79a (design files of fdb6258) | r16, r17, r18 | r18 | SIGNOFF OPEN in r16 and r18, SIGNOFF FAIL in the release run r17, both on the top-layer row | +0.438 ns, 134.4 mW, 1,279,593 um2 |
| 1.1 | 23d1b8f (design files of 3aaff2e) | r21, r22, r24, r25 | r25 | SIGNOFF OPEN in r22 and r25 with the top-layer row open, SIGNOFF FAIL in r24 on the rtl check, release runs SIGNOFF FAIL on that row (r22's first also on rtl) | +0.803 ns, 119.24 mW, 1,193,318 um2 |

Release 1.2 adds to the same RTL the means for a metal-only change: 59 spare groups, the metal
revision field and decap before the first detailed route (Hanoi-CPD specification, sections
Decoupling and Metal-only changes), and a synthesis that keeps every flop's RTL name. Its flow times
the built tree in every stage after the tree (6796c0d), ends the scan chains on registers that hold
still in functional use (4d4aefc), repairs clock pin slew on the routed database before its other
repairs (8106a8d), and aims the test-mode delay ahead of the clock muxes by their registers'
latencies read in test mode (37d52f2, ba7a9e6). Run r33, the sign-off run of these scripts in a
fresh clone of 6c65d66, ends SIGNOFF OPEN with only the top-layer row open and every own check
passing, at 112.86 mW by the Liberty against release 1.1's 119.24 mW (record of r33). The
slow-corner hold miss and the clock pin over 150 ps of r29, the sign-off of 6796c0d, are gone. No ECO or
metal-change patch was made for r29's or an earlier layout, so none stays in the tree. Release 1.2's
release run and hand-off set have not been made, so the releases table has no row for it.

The ring's TopMetal2 sides lay 4 um apart in releases 1.0 and 1.1 and in every run up to r33, and
in release 1.1 the north TopMetal2 strap lay 4.96 um from the ring: both break the kit's
recommended rule TM2.bR (5 um beside a line wider than 5 um over a run of more than 50 um), which
the sign-off command's drc does not run. Since 5ee67c5 the ring's sides lie 5.5 um apart and 5.5 um
outside the core, and `make drc-tm2` passed on the GDS of r34 and r35. The layout under the ring
changed with it, and the repair stage of r34 left three pins over a slew or capacitance limit;
since e542c31 its closing rounds buffer such nets and route them again (records of r34 and r35).

## Known weaknesses

- The sign-off routing check counts the pad cells' bond-pad pins on TopMetal2 as signal nets above
  Metal5. Its top-layer row, the one item of `signoff/pending`, is a fault of the command, and
  `make check-layout` stands in (pass on r35).
- The flow scripts of main, those of e542c31, have not been taken through one `make signoff` in a
  fresh clone. Run r35 ran their repair stage on r34's routed database and the rest by hand; the
  own grid check in five windows, the views and the kit's extra drc rules were not run on its
  layout (record of r35).
- The sign-off rtl check failed in r24's sign-off run and in r22's first release run, and passed in
  seven other runs on the same netlist and RTL. Both failures had other work beside the command.
  Three loaded runs of the check alone on that netlist passed (record of r26). Its search for
  registers that names do not pair stops after 30 minutes, and 2,094 of that netlist's RTL
  registers did not pair by name. From release 1.2 every flop keeps its RTL name, and the check
  passed on release 1.2's netlists in r28 (three loaded runs of the check alone), r29, r33, r34 and r35.
- Mutant 113 (`u_core.u_detect.in_valid` held at 1 as the noise sum's enable, `rtl/hanoi_detect.sv`
  line 219) survives (r17, r20, r22, r24, r25, r29, r33, r34 and r35). A reading of the RTL, not a proof, finds that it
  changes no port in any state reached from reset (Hanoi-CPD release notes, section Release 1.0).
- Mutant 98 (the detector's `pair_valid` set by the datapath clear) is caught by
  `test=datapath_reset` only from the all-ones start of the mutant check.
- Estimates before routing miss long nets (`u_core.u_slice2.total_sat`, 150 fF placed and 323 fF
  routed in r12). The repair stage on the routed database closes slew and capacitance with
  sign-off's capacitance scale (1.12 slow, 0.88 fast) and 10% on top.
- The repair stage on the routed database repairs hold under the functional constraints only. A
  hold miss in shift mode that routing makes stays to sign-off, as a lockup latch's did in r31
  (record of r31 and r32).
- Repair stops at positive slack, so the core's worst paths still start at
  `u_core.u_slice1.odd_total_re[15]_reg`, a `sg13g2_sdfrbpq_1` driving 224 fF into four
  `sg13g2_buf_2` (record of r20).
- Flops without a reset hold their reset pin high through shared tie cells (1,306 `sg13g2_tiehi`
  and 16 `sg13g2_tielo` for 9,424 pins in r22).
- Late clock subtrees keep the core_clk branch's spread at 0.71 ns and slice 1's at 0.42 ns at the
  slow corner (r22); release 1.2's tree widens the core_clk branch to 0.798 ns and the 813-sink
  branch from 0.075 to 0.079 ns (r33; 0.795 and 0.079 ns in r28 and r29). Four of the eleven SRAM
  clock offsets lay further from their 1.5 ns aim than in r16, within the 0.1 ns balancing
  tolerance (record of r20). The macro pass of release 1.2 brings five within 0.005 ns and the FFT
  delay line and symbol buffers 0 and 1 within 0.031 ns, but slice 2's `u_acc_g1` and symbol
  buffers 2 and 3 stay further than in r16, at 1.526, 1.421 and 1.422 ns (r33; 1.526, 1.411 and
  1.429 ns in r28 and r29, after three forms of the pass). The pass judges them on a placement
  estimate that reads symbol buffers 2 and 3 about 0.05 ns early, and the delay cells step by
  about 0.2 ns.
- Chain 2 ends on `u_core.u_symbuf.u_sb3.bist_men_q_reg`, which holds still in functional use but
  follows symbol buffer 3's BIST memory enable, so the `scan_out[2]` pad switches its board load
  while BIST runs: the pads take 6.28 mW in each BIST phase against 0.1 mW in r29 (own grid check
  of r33, estimate).
- The Booth partial-product code is written twice, in the accumulator and in the FFT multiplier.
- Verilator applies an asynchronous reset only on its falling edge, so the bench drops `rst_n` once
  after power-up, with `spi_csn` pulsed, to make every reset net fall.
- Power, IR and current density rest on the SRAMs' typical-only Liberty power and are estimates.
  Sign-off overstates the symbol buffers not read in the symbol-3 burst (17.1 mW added against
  14.8 mW counted on r16).
- About 5 mV of the worst static drop arises at Metal1 rail ends that stop at the keep-out of
  slice 0's `u_acc_g1` (record of r21). Six VDD strap ends on TopMetal2 stay short of the ring.

## Building and testing

The test command, which CI runs, is:

    make ci

It runs the sign-off command on the lock, the design description, the bench, coverage and the
mutants, then the flow through global placement with its checks (no unconstrained endpoint, no
constraint that matches nothing, no illegal macro, no unconnected supply), the sign-off early check
and the floorplan check. It ends with a line `N passed, N failed`.

Stages run alone with `make synth`, `make floorplan`, `make place`, `make cts`,
`make global-route`, `make route`, `make eco` (repair on the routed database, which `make final`
takes), `make final`, `make gds` and `make views`. A stage is redone when the content of its inputs
changes. Results go to `build/`, which may be a link to a folder outside the checkout, and
`FLOW_THREADS` sets the thread count (8 by default).

`make signoff` rebuilds the chip, builds the GDS and views with the own checks `scan-shift`,
`four-state`, `check-layout` and `grid-ir` beside them, then runs the sign-off command alone and
`check-current` on its IR report and `drc-tm2` on the GDS, in three to four hours from an empty
build (3 h 35 min in r33). `make drc-tm2` runs the kit's recommended rule TM2.bR (5 um beside a
TopMetal2 line wider than 5 um over a run of more than 50 um), which the sign-off command's drc
leaves out, both with the kit's deck and as the kit's rule table states it. With
`SIGNOFF_FLAGS=--record`, `make signoff` writes the figures to `runs/signoff.csv`. The kit's extra drc rules,
whose largest deck runs 2.6 hours on one thread, are left out as at a release, and
`make drc-extra` runs them alone. Own checks never rebuild a database. Each has a self-test target
(for example `make scan-shift-selftest`) that passes only when the check fails on a broken input.

After `make signoff`,

    make handoff

collects the GDS, netlists, LEF, Liberty, SPEF, SDC, the spare-cell list, the own checks' reports,
the `gatesim` BIST logs and a `MANIFEST` of sizes and SHA-256 sums in `build/hanoi/handoff/` (Hanoi-CPD integration
notes, section Hand-off views). `make paths` reports the worst paths of every mode, `make density`
the placed cell density in 100 um bins, `make metal-density` the metal density of the GDS,
`make cells` the cells by class (spare and decap cells apart), and `make sram-power` the
counted SRAM power that the grid check reads (`scripts/sram_power.tsv`).

The flow needs the `signoff` command (`signoff/hanoi.toml`, limits in `signoff/hanoi.limits.toml`),
Yosys with `read_slang`, OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3 and the
IHP SG13G2 PDK in `$PDK_ROOT/ihp-sg13g2` with the platform in `$FLOW_HOME/platforms/ihp-sg13g2`.
