# Hanoi-CPD

Hanoi-CPD is a 16-channel coherent chirp preamble detector for LPWAN gateways, a packaged IHP SG13G2
chip with a 100 MHz core clock. A radio's channelizer delivers sixteen 125 kHz complex channels on a
12-bit DDR bus at the west pads. Each sample is dechirped against a generated reference chirp,
buffered in ping-pong SRAM, transformed by a pipelined 128-point FFT and summed coherently over
blocks of four symbols under six residual-frequency hypotheses. For every block, each channel's
strongest bin and hypothesis are compared with a mean-noise threshold and reported on a 16-bit bus
with a forwarded 50 MHz clock at the east pads, exactly 2,400 core cycles after the block's last
sample is buffered. An SPI port carries configuration and runs March C- BIST over all 11 SRAM macros.
The chip is one flat level, `hanoi`, with its pad ring, about 60,000 standard cells and the macros.

<img src="doc/images/hanoi_route.png" alt="Routed chip" width="420">

The picture shows the routed chip of run r16: the signal wires on Metal2 to Metal5 over the
symbol-buffer macros and the FFT delay line in the west column, the six accumulator macros of
slices 0 to 2 and the pad ring, with the grid and fill left out.

## Targets and results

The design is not signed off: one item of the sign-off command stays open as a fault of the
command (below). The RTL is frozen at commit 43e51f8 (the last change to `rtl/`), and later RTL
changes need a reason from a report, a review or a failing test. The outline is fixed with it: a
3,280 um square die and a 2,560 um core.

The figures come from run r16, one `make signoff` from a clean checkout of commit 5fb54d1 with
`build/` empty and `FLOW_THREADS=8`: RTL to GDS and views, one whole run of the sign-off command,
drc included, and every own check. Its last line reads SIGNOFF OPEN with only the routing check's
top-layer row open. The bench, coverage, mutant and gatesim figures marked r17 come from the
release run, `signoff run --release` on r16's databases with the bench that has the tests added
since r16 (section Release 1.0). The runs are recorded in `runs/`.

| Target | Required | Result | Source |
| --- | --- | --- | --- |
| Processing, buffering of a block's last sample to the last decision | at most 2,250 cycles | 2,210 cycles | bench `test=workload` (r16) |
| First report word after buffering | exactly 2,400 cycles | 2,400 cycles | bench `test=workload` (r16) |
| Dropped samples in the sustained run | 0 | 0 | bench `test=workload` (r16) |
| Bench runs on RTL | all pass | 12 of 12 runs, 17 of 17 items (r16 and r17) | `bench` |
| Bench runs on the synthesized and final netlists, BIST included | all pass | 24 of 24 items, each from three random starts and all ones (r16 and r17) | `gatesim` |
| Mutants caught, all modules and control | 26 of 30 and 14 of 20 | 29 of 30 and 19 of 20 (r16, bench of 5fb54d1); 30 of 30 and 19 of 20 (r17) | `mutants` |
| RTL coverage, lines and branches | 90% each | 100% of 1,263 lines and 100% of 400 branches, with 8 written exclusions (r16 and r17) | `coverage` |
| Final netlist against synthesis and RTL | equal | equal with `scan_en` at 0; the RTL comparison rests on 20,000 random cycles for 32 of 30,260 points (r16) | `equiv`, `rtl` |
| Die area | at most 10,758,400 um2 | 10,758,400 um2 (3,280 by 3,280 um); core 6,550,784 um2 (2,559.84 by 2,559.06 um) (r16) | `placement`, `goals` |
| Utilization, cells and macros over the core | 53% routed | 53.74%: 1,279,593 um2 of cells and 2,240,674 um2 of macros (r16) | `placement`, `make check-layout` |
| Setup at the slow corner, hold at the fast corner | no negative slack | func +0.438 and +0.031 ns, shift +1.073 and +0.031 ns, bist +0.438 and +0.031 ns (r16) | `slack` |
| Port registers near the mean clock arrival | 1.2 ns in shift | 1.031 ns (slow), `u_core.u_spi.miso_shift[10]_reg` (r16) | `clocks` |
| Slew, capacitance and fanout | Liberty and SDC limits | 0 pins over in every mode and corner; worst fanout 6 of 8 (r16) | `electrical` |
| Static IR drop at the sign-off peak, symbol-3 burst | within 1.6% | VDD 0.902% (10.82 mV), VSS 0.897% (10.77 mV), at 134.4 mW (129.0 mW on the core grid), estimates on the typical-only SRAM power (r16) | `ir`, `power` |
| Own IR drop and current density, symbol-2 burst, idle and BIST phases | 1.6% and 56% of the LEF limits | VDD 1.366% (16.39 mV) and VSS 1.066% (12.79 mV) in the symbol-2 burst at 143.8 mW, worst current density 18.4% (r16); idle between bursts 14.8 mW, VDD 0.287% (r17); estimates on the SRAM Liberty | `make grid-ir` |
| Current density at the sign-off peak | 56% of the LEF limits | 50.7%, a Metal1 VDD strap at (2915, 1391) um (r16) | `make check-current` |
| Scan chains, flush at the shift clock | every chain, balanced within 5% | 4 chains of 2,192 to 2,193 flops, spread 0.05%, pass (r16) | `make scan-shift` |
| Four-state run after reset | no unknown output | 23 outputs, 0 unknown over 1,000 samples (r16) | `make four-state` |
| LVS | clean | 319,729 instances, 79,777 nets and 52 ports compared, 0 port faults (r16) | `lvs` |
| DRC | clean | 0 violations of the 863 rules of the main, extra and density decks (r16) | `drc` |

The 822 markers where a bond pad meets its I/O cell lie inside the kit's black boxes and are not
counted by the drc check. Open items stand in `signoff/pending`, each with its figure. The
sign-off routing check counts the pad cells' own bond-pad pins on TopMetal2 as signal nets above
Metal5. That row is a fault of the command, and `make check-layout`, which finds every signal
wire on Metal1 to Metal5, stands in (pass on r16).

The worst paths of every mode at the slow and fast corners, with their clock latencies and cell
and wire delays, are in the record of run r16 (`make paths`).

## Release 1.0

Release 1.0 carries the tag `release-1.0`. Its RTL, bench, constraints, flow and sign-off
configuration are those of commit fdb6258. Run r18 ran the commands above in a fresh clone of
that commit (`make signoff`, then `make handoff`): the flow stages were kept from a copy of r16's
build by the content of their inputs, the views were written again, and one whole sign-off run
ended SIGNOFF OPEN with only the top-layer row open, every own check passing. `make handoff`,
repeated at commit 944b36e, whose only change to it is a note file among the reports, gave the
hand-off set of the release.

The release run r17, `signoff run signoff/hanoi.toml --release` on r16's databases, was made at
commit c661e13, which differs from fdb6258 only in the Makefile's path of the own checks' netlist,
a run record and the reason text of the pending row. It ended SIGNOFF FAIL, because the release
bars allow no open item and the routing check's top-layer row stays open: 29 checks passed and
that row alone failed. Its drc check left out the kit's extra rules, as the command does at a
release of over 10,000 cells; r16 and r18 ran them and passed. Later commits add only run records,
the hand-off note and document text.

Closed: the specification and interface, the reference model, the RTL with its bench, coverage
and mutants (30 of 30 and 19 of 20 in r17), the constraints of the three sign-off modes and of
the capture cycles of scan test, the flow from RTL to a sealed, filled GDS, the hand-off set and
the integration notes, and every sign-off check but one.

Open: the routing check's top-layer row, a fault of the command for which `make check-layout`
stands in. Every power, IR and current-density figure rests on the SRAMs' typical-only Liberty
power and is an estimate. The known weaknesses follow.

## Known weaknesses

- Mutant 113 survives the mutant check (r17): `u_core.u_detect.in_valid` held at 1 as the enable
  of the detector's noise sum (`rtl/hanoi_detect.sv`, line 219). A reading of the RTL, not a proof,
  finds that it changes no port in any state reached from reset under the rules of the interface.
  The mutant lets `noise_sum`, `noise_carry` and `channel_sat` load in cycles where `in_valid` is 0.
  They are read for a decision one cycle after a channel's last bin, and each restarts at the bin
  with `in_pos` 0, so the mutant can only show if `in_valid` is 0 between a channel's bins 0 and
  127. `in_valid` follows slice 0's `mag_valid`, the FFT's `out_valid` delayed by a fixed pipeline,
  which covers 2,048 consecutive cycles with the position stepping from 0 to 127 in each channel.
  Only the datapath clear ends it early, and the clear empties every valid flag from the symbol
  buffer to the detector, so the next burst starts again at position 0. The bench puts a datapath
  reset and an accepted BIST start into a symbol-3 burst (`datapath_reset`, `bist`) and a
  misplaced and a missing `smp_frame` into one (`frame_errors`), and checks the ports; the mutant
  passes all of them. It would show only if two bursts overlapped, which needs samples far faster
  than the interface allows, or in a state loaded through the scan chains.
- Mutant 98 (the detector's `pair_valid` set instead of cleared by the datapath clear) is caught
  by `test=datapath_reset` only from the all-ones start that the mutant check uses. The spurious
  decision that it makes sets `STATUS.SAT` only where `channel_sat` and the position pipeline hold
  a power-up value (1 and bin 127) before the first block, so from all zeros or from random starts
  the run passes with the mutant.
- The estimates before routing miss long nets: `u_core.u_slice2.total_sat` read 150 fF on the
  placement estimate and 323 fF on the routed wires (r12). Slew and capacitance are closed by the
  repair stage on the routed database, which takes sign-off's capacitance scale by corner (1.12
  slow, 0.88 fast) and keeps 10% on top.
- Scan flops are kept from resizing, so a scan flop that drives a long net gets a buffer. The
  worst setup path of r16 starts at such a flop (record of r16).
- Every flop has a reset pin, so the flops without a reset take a tie cell: 8,168 of the 9,344
  `sg13g2_tiehi` cells in the final database hold a flop's reset high.
- The Booth partial-product code is written twice, in the accumulator and in the FFT
  multiplier; with the RTL frozen it stays so.
- Verilator applies an asynchronous reset only on its falling edge. The bench therefore drops
  `rst_n` once after power-up, with `spi_csn` pulsed, so that every reset net falls; before that
  change, runs from random initial values failed for some seeds although the design clears those
  registers on the level of the reset.
- Power and IR figures rest on the SRAMs' typical-only Liberty power and are estimates. The SRAM
  share of r16 (20.18 mW in the symbol-3 burst) has not been compared with the access counts times
  the Liberty energy of one access.

## Building and testing

The test command, which CI runs, is:

    make ci

It runs the sign-off command on the lock, the design description, the bench, coverage and the
mutants, then
the flow from RTL through global placement with its checks (no unconstrained endpoint, no
constraint that matches nothing, no illegal macro, no unconnected supply), the sign-off early
check on the placed database, and the floorplan check. It ends with a line of the form
`N passed, N failed`.

Stages can be run one at a time with `make synth`, `make floorplan`, `make place`, `make cts`,
`make global-route`, `make route`, `make eco` (repair on the routed database; `make final` takes
its result), `make final`, `make gds` and `make views`. `make signoff`
rebuilds the chip to GDS and the views, runs the sign-off command and then the project's own
checks: `scan-shift`, `four-state`, `check-layout`, `check-current` and `grid-ir`. Each own check
has a self-test target (for example `make scan-shift-selftest`) that passes only when the check
fails on a broken copy of its input. Own checks read the databases as they stand and never
rebuild them. A stage is
redone when the content of its inputs changes. Results go to `build/`, which may be a link to a
folder outside the checkout. `FLOW_THREADS` sets the thread count of the flow (8 by default), and
`make signoff SIGNOFF_FLAGS=--record` writes the run's figures to `runs/signoff.csv`.

The hand-off set for chip integration is built after `make signoff` with

    make handoff

into `build/hanoi/handoff/`: the sealed, filled GDS, the final netlist with and without supply
pins, the abstract LEF, Liberty models and SPEF at the slow, typical and fast corners, the SDC of
each mode, the IR and current-density reports of the own checks, the logs of sign-off's `gatesim`
run `test=bist` on the final netlist, and a `MANIFEST` with the size and SHA-256 of every file.
Integration notes are in `doc/integration.rst`. `make paths` reports the worst setup and hold paths
of every mode on the final database with sign-off's parasitics, and `make density` the local cell
density of the placed design in 100 um bins.

## Tools

The project needs the installed `signoff` command (the project's sign-off, configured in
`signoff/hanoi.toml` with the locked limits in `signoff/hanoi.limits.toml`), Yosys with
`read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3, and the IHP
SG13G2 PDK in `$PDK_ROOT/ihp-sg13g2` with the flow platform folder in
`$FLOW_HOME/platforms/ihp-sg13g2`.

## Contents

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog RTL, one module per file, with SRAMs, pads, clock gates, clock and reset muxes and synchronizers behind wrappers |
| `tb/` | self-checking top-level testbench |
| `model/` | bit-exact reference model and the generator of the test cases |
| `tests/cases/` | stimulus and expected report frames written by the model |
| `constraints/` | SDC for the `func`, `shift` and `bist` modes and the capture cycles of scan test |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and their settings |
| `scripts/` | the project's own checks (floorplan, layout, scan shift, four-state, grid IR and current density) and reports (paths, cell density, pad table, hand-off set) |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | table of runs and run records |
