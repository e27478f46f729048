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

The picture shows the routed chip of run r14: the signal wires on Metal2 to Metal5 over the
symbol-buffer macros and the FFT delay line in the west column, the six accumulator macros of
slices 0 to 2 and the pad ring, with the grid and fill left out.

## Targets and results

The design is not signed off. The RTL is frozen at commit 43e51f8 (the last change to `rtl/`),
and later RTL changes need a reason from a report, a review or a failing test. The outline is
fixed with it: a 3,280 um square die and a 2,560 um core, where the routed chip of run r05 held
1,242,982 um2 of cells and 2,240,674 um2 of macros, 53.2% of the core. The figures below come from
run r14: the routed database of run r12 (commit 74f9ceb) through the repair stage, the final
database, GDS and views of commit b639f24, and one whole run of the sign-off command on it, drc
included. A rebuild from the global-route database at commit 110bab9 gave byte-identical routed,
repaired and final databases, and a GDS that differs only in its time stamps. The runs are
recorded in `runs/`.

| Target | Required | Result | Source |
| --- | --- | --- | --- |
| Processing, buffering of a block's last sample to the last decision | at most 2,250 cycles | 2,210 cycles | bench `test=workload` (r14) |
| First report word after buffering | exactly 2,400 cycles | 2,400 cycles | bench `test=workload` (r14) |
| Dropped samples in the sustained run | 0 | 0 | bench `test=workload` (r14) |
| Bench runs on RTL | all pass | all pass | `bench` (r14) |
| Bench runs, BIST included, on the synthesized and final netlists | all pass | 24 of 24 | `gatesim` (r14) |
| Mutants caught, all modules and control | 26 of 30 and 14 of 20 | passed | `mutants` (r14) |
| RTL coverage, lines and branches | 90% each | passed, with 8 written exclusions | `coverage` (r14) |
| Final netlist against synthesis and RTL | equal | equal | `equiv`, `rtl` (r14) |
| Utilization, cells and macros over the core | 53% routed | 53.74% | `make check-layout` (r14) |
| Setup and hold in `func`, `shift`, `bist` at slow, typical and fast | no negative slack | setup +0.438 ns, hold +0.031 ns | `slack` (r14) |
| Port registers near the mean clock arrival | 1.2 ns in shift | passed | `clocks` (r14) |
| Slew and capacitance | Liberty and SDC limits | passed | `electrical` (r14) |
| Static IR drop at the simulated peak | within 1.6% | passed, an estimate on the typical-only SRAM power | `ir` (r14) |
| Own IR and current density, symbol-2 burst and BIST phases | 1.6% and 56% of the LEF limits | 1.366% (VDD, symbol-2 burst) and 18.4%, estimates on the SRAM Liberty | `make grid-ir` (r14) |
| Current density at the sign-off peak | 56% of the LEF limits | 50.7%, a Metal1 VDD strap | `make check-current` (r14) |
| Scan chains, flush at the shift clock | every chain, balanced within 5% | 4 chains of 2,192 to 2,193 flops, pass | `make scan-shift` (r14) |
| Four-state run after reset | no unknown output | pass, 23 outputs over 1,000 samples | `make four-state` (r14) |
| LVS | clean | pass | `lvs` (r14) |
| DRC | clean | pass: main, extra and density decks (Metal2 37.07% of the die, no window under its limit); the 822 markers where a bond pad meets its I/O cell lie inside the kit's black boxes and are not counted by the command | `drc` (r14) |

Open items stand in `signoff/pending`, each with its figure. The sign-off routing check counts the
pad cells' own bond-pad pins on TopMetal2 as signal nets above Metal5; that row is a fault of the
command, and `make check-layout`, which finds every signal wire on Metal1 to Metal5, stands in.

## Status

Closed: the specification and interface, the reference model and its cases, the frozen RTL with
its bench, coverage and mutants, the constraints of the three modes, and the flow from RTL to a
routed, filled and sealed GDS with hand-off views: synthesis, floorplan, scan, grid, placement,
clock tree with test-mode balancing of the sample and SPI trees, shift-mode hold repair, global and
detailed routing, the repair stage on the routed database (`make eco`), the final database, GDS
and views. Whole sign-off runs have been made (r07, r10 to r12 with drc in a run of their own,
and r14 in one run, drc included). In r14 every check passes but the routing check's top-layer
row; the run's last line reads SIGNOFF FAIL only because the `signoff/pending` rows of the
electrical and drc checks had nothing left under them. Both rows are removed, and the electrical
and routing checks run again with the new list read PASS and OPEN (the drc check was not run
again). The project's
own checks (`scan-shift`, `four-state`, `check-layout`, `grid-ir`, `check-current`)
pass on r14.

Open, in `signoff/pending`: the routing check's top-layer row, a fault of the command (see
above), for which `make check-layout` stands in. No other check is open; the known weaknesses
follow.

## Known weaknesses

- Two mutants survive the mutant check of run r14, which passes its bars: the test clock input
  of the report divider's clock mux inverted (`rtl/hanoi_clock_mux.sv`, line 8, at
  `u_core.u_divider_clock_mux`), and `u_core.u_detect.in_valid` held at 1 in the detector's noise
  sum (`rtl/hanoi_detect.sv`, line 219). No better test has been written for either yet. The
  first shows only in test mode while a report is sent, since the `rpt_clk` register follows a
  phase that is 0 outside reports; no bench run sends a report in test mode. For the second, a
  reading of the RTL (not a proof) finds the noise sum taken one cycle after a channel's last bin,
  before a held `in_valid` could add to it; whether `in_valid` can fall within a channel's bins was
  not checked.
- The estimates before routing miss long nets: `u_core.u_slice2.total_sat` read 150 fF on the
  placement estimate and 323 fF on the routed wires (r12). Slew and capacitance are closed by the
  repair stage on the routed database, which takes sign-off's capacitance scale by corner (1.12
  slow, 0.88 fast, as read from the command's SPEF files) and keeps 10% on top.
- Scan flops are kept from resizing, so a scan flop that drives a long net gets a buffer.
- Every flop has a reset pin, so the flops without a reset take a tie cell: 8,168 of the 9,344
  `sg13g2_tiehi` cells in the final database of r14 hold a flop's reset high.
- The Booth partial-product code is written twice, in the accumulator and in the FFT
  multiplier; with the RTL frozen it stays so.
- Power and IR figures rest on the SRAMs' typical-only Liberty power and are estimates.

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
folder outside the checkout. `FLOW_THREADS` sets the thread count of the flow (8 by default).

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
| `constraints/` | SDC for the `func`, `shift` and `bist` modes |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and their settings |
| `scripts/` | the project's own checks: floorplan, layout, scan shift, four-state, grid IR and current density |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface, design review |
| `runs/` | table of runs and run records |
