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

The picture shows the routed chip of run r25 (release 1.1): the signal wires on Metal2 to Metal5
over the symbol-buffer macros and the FFT delay line in the west column, the six accumulator macros
of slices 0 to 2 and the pad ring, with the grid and fill left out.

## Targets and results

The design is not signed off: one item of the sign-off command stays open as a fault of the
command, and its rtl check has failed in two of nine runs on the same netlist, each time with other
work beside the command. The RTL is frozen at commit 43e51f8 (the last change to `rtl/`), and later RTL changes
need a reason from a report, a review or a failing test. The outline was fixed at RTL freeze for a
utilization of 53%: a 3,280 um square die and a 2,560 um core. Release 1.1 keeps it, so
utilization falls with the cell area.

The figures come from run r25, `make signoff SIGNOFF_FLAGS=--record` in a fresh clone of commit
23d1b8f with `build/` empty (record of r25). The sign-off command ended SIGNOFF OPEN with the
routing check's top-layer row open as in every run and every other check passing, every own check
passed in the same invocation, and `runs/signoff.csv`, which it wrote again, is unchanged from
r22's. Power, IR and
current density are given with the SRAMs at their counted power (section Releases). The runs are
recorded in `runs/`.

| Target | Required | Result | Source |
| --- | --- | --- | --- |
| Processing, buffering of a block's last sample to the last decision | at most 2,250 cycles | 2,210 cycles | bench `test=workload` (r25) |
| First report word after buffering | exactly 2,400 cycles | 2,400 cycles | bench `test=workload` (r25) |
| Dropped samples in the sustained run | 0 | 0 | bench `test=workload` (r25) |
| Bench runs on RTL | all pass | 17 of 17 items (r25) | `bench` |
| Bench runs on the synthesized and final netlists, BIST included | all pass | 24 of 24 items, each from three random starts and all ones (r25) | `gatesim` |
| Mutants caught, all modules and control | 26 of 30 and 14 of 20 | 30 of 30 and 19 of 20 (r25) | `mutants` |
| RTL coverage, lines and branches | 90% each | pass, 17 of 17 items (r25); 100% of 1,263 lines and 100% of 400 branches with 8 written exclusions on the same RTL and bench (r17) | `coverage` |
| Final netlist against synthesis and RTL | equal | equal to synthesis (r25); equal to the RTL with `scan_en` at 0 in r25's sign-off and release runs and in five runs before them, but the rtl check failed in r24 and in r22's first release run on the same netlist (record of r25) | `equiv`, `rtl` |
| Die area | at most 10,758,400 um2 | 10,758,400 um2 (3,280 by 3,280 um); core 6,550,784 um2 (r25) | `placement`, `goals` |
| Utilization, cells and macros over the core | 53% routed | 52.42%: 1,193,318 um2 of cells and 2,240,674 um2 of macros (r25) | `placement`, `make cells` |
| Setup at the slow corner, hold at the fast corner | no negative slack | func +0.803 and +0.039 ns, shift +0.900 and +0.039 ns, bist +0.803 and +0.039 ns (r25) | `slack` |
| Port registers near the mean clock arrival | 1.2 ns in shift | 0.972 ns (r20); pass (r25) | `clocks` |
| Clock pin slew | 150 ps at the typical corner | pass (r25) | `clocks` |
| Slew, capacitance and fanout | Liberty and SDC limits | 0 pins over in every mode and corner (r25) | `electrical` |
| Power in the sign-off window, symbol-3 burst | not above release 1.0's 134.4 mW by the Liberty | 119.24 mW by the Liberty, 136.34 mW with the counted SRAM power; clock network 24.28 mW (r25, estimates) | `power` |
| Static IR drop at the sign-off peak | within 1.6% | VDD 0.695% (8.34 mV), VSS 0.733% (8.79 mV), at 136.34 mW (r25, estimate) | `ir` |
| Own IR drop and current density, symbol-2 burst, idle and BIST phases | 1.6% and 56% of the LEF limits | symbol-2 burst VDD 1.366% (16.40 mV), VSS 1.160%, current density 32.5%, at 143.1 mW; idle and BIST phases pass, worst 0.887% (r25, estimates); 1.703% VDD on the grid of cf82939 (r20) | `make grid-ir` |
| Current density at the sign-off peak | 56% of the LEF limits | 20.4%, a Metal1 VDD rail at (2903, 1414) um (r25, estimate); 55.0% on the grid of cf82939 (r20) | `make check-current` |
| Scan chains, flush at the shift clock | every chain, balanced within 5% | 4 chains of 2,192 to 2,193 flops, spread 0.05%, pass (r25) | `make scan-shift` |
| Four-state run after reset | no unknown output | 23 outputs, 0 unknown over 1,000 samples (r25) | `make four-state` |
| LVS | clean | clean, 26 of 26 items (r25) | `lvs` |
| DRC | clean | 0 violations of the main and density decks (r25); 0 of the extra rules on r23's GDS, equal to r25's record by record (`make drc-extra`) | `drc` |

The 822 markers where a bond pad meets its I/O cell lie inside the kit's black boxes and are not
counted by the drc check. Open items stand in `signoff/pending`, each with its figure. The
sign-off routing check counts the pad cells' own bond-pad pins on TopMetal2 as signal nets above
Metal5. That row is a fault of the command, and `make check-layout`, which finds every signal
wire on Metal1 to Metal5, stands in (pass on r25).

The worst paths of every mode at the slow and fast corners, with their clock latencies and cell
and wire delays, are in the records of runs r16, r20 and r22 (`make paths`).

## Releases

Each release is named by its commit. The figures of a release are those of its recorded runs.

| Release | Commit | Runs | Verdict | Main figures |
| --- | --- | --- | --- | --- |
| 1.0 | a81e79a (design files of fdb6258) | r16, r17, r18 | SIGNOFF OPEN in r16 and r18 with the top-layer row open; SIGNOFF FAIL at the release bars in r17 on that row alone | setup +0.438 ns, hold +0.031 ns, 134.4 mW in the sign-off window (39.6 mW clock), cell area 1,279,593 um2, utilization 53.74%, IR 0.902% VDD, current density 50.7% |
| 1.1, first build | cf82939 | r20 | SIGNOFF OPEN with the top-layer row open; own grid check over its IR bar in the symbol-2 burst with the counted SRAM power; SIGNOFF FAIL at the release bars on that row alone; replaced by 458ac4b | setup +0.803 ns, hold +0.043 ns, 119.2 mW in the sign-off window by the Liberty (136.3 mW counted, 24.27 mW clock), cell area 1,193,220 um2, utilization 52.42%, IR 0.92% VDD, current density 55.0% |
| 1.1 | 23d1b8f (design files of 3aaff2e) | r21, r22, r24, r25 | SIGNOFF OPEN in r25 with the top-layer row alone open and every own check passing in the same invocation, and in r22, whose own checks needed a second invocation; SIGNOFF FAIL in r24 on the rtl check; release runs SIGNOFF FAIL on the top-layer row alone (r22's second, r24's, r25's), once also on the rtl check (r22's first) | setup +0.803 ns, hold +0.039 ns, 119.24 mW in the sign-off window by the Liberty (136.34 mW counted, 24.28 mW clock), cell area 1,193,318 um2, utilization 52.42%, IR 0.695% VDD, own grid check 1.366% VDD in the symbol-2 burst, current density 20.4% |

Release 1.0 was built in r16 from a clean checkout of 5fb54d1, whose design files equal those of
fdb6258. Run r18 ran the README's commands in a fresh clone of fdb6258 with the flow stages kept
from a copy of r16's build, and `make handoff` there gave the hand-off set of the release. The
release run r17 (`signoff run --release` on r16's databases, at commit c661e13) ended SIGNOFF FAIL
because the release bars allow no open item; its drc left out the kit's extra rules, as the
command does at a release of over 10,000 cells.

Release 1.1 keeps the RTL of release 1.0. Its flow shares the tie cells after
placement (9,424 tied pins on 1,322 cells against 9,424 cells), may size scan flops within their
family and never uses `sg13g2_buf_1`, starts the clock tree's leaves at `sg13g2_buf_4` without
dummy loads and trims each leaf to its branch, and repairs clock pins over the slew limit on the
extracted wires. Sign-off and the own grid check take the SRAMs at their counted power. Its grid
joins each TopMetal2 strap end to the ring side of its own net with a TopVia2 array, and the straps
are 12 um wide (commit 3aaff2e), because pdngen had left most of them short of the ring's TopMetal1
sides and the east supply pad fed the core mainly through the Metal1 rails. Nothing above Metal5
carries a signal, so the grid changed no other stage: r22's placement, routing and final database
are byte-identical to those of r21, which built the same design files first, and r21's placement
and routed signal nets equal those of a build of cf82939's scripts on the same machine.

The first build of release 1.1's scripts, run r20 at commit cf82939, still had the old grid. Its
sign-off run passed every check but the top-layer row, and it made a hand-off set, but its own grid
check read 1.703% VDD drop in the symbol-2 burst against 1.6% once the macros drew their counted
power, and its current density at the sign-off peak was 55.0% against 56%. Commit 458ac4b replaces
it. Run r22 built 458ac4b in a fresh clone with an empty build folder: `make signoff` rebuilt the
chip in 185 minutes, and its sign-off run ended SIGNOFF OPEN with the top-layer row alone open. The
end of the machine's work session stopped the invocation after three of its five own checks, and
the other two passed in a second invocation on the same build. The release run on that build ended
SIGNOFF FAIL on the rtl check and the top-layer row; a second release run on the same build, and a
run of the rtl check alone, passed the rtl check, so the second release run failed on the
top-layer row alone. `make handoff` on r22's build gave the 41 files of the 1.1 hand-off set. The
commits after 458ac4b add only run records, document text and the layout picture, drawn from the
final database of r21, byte-identical to r22's and to the picture that `make image` drew in r22's
build.

Commit dad14e2 shortens the whole run without changing the chip. The fill of each layer is
computed in a forked process and inserted in the order of a serial fill, the GDS and the views are
built side by side, and `make signoff` runs the own checks beside the sign-off command. Run r23
built dad14e2 in a fresh clone with an empty build folder. The chip was rebuilt in 176 minutes
against r22's 185, every database byte-identical to r22's and the GDS equal to it record by record
but for its time stamps. Its sign-off command passed every check that ended, with the top-layer
row open, and `scan-shift`, `four-state`, `check-layout` and `grid-ir` passed beside it with r22's
figures, but the end of the machine's work session stopped it during lvs and drc, so it printed no
verdict and `check-current` did not run (record of r23).

Commit e9a8912 leaves the kit's extra drc rules out of the whole run, as the command does at a
release of over 10,000 cells, and adds `make drc-extra` to run them alone; they passed on r23's
GDS in 3.1 hours. Run r24 built e9a8912 in a fresh clone with an empty build folder, and one `make
signoff` ended in 4 hours 10 minutes. Every database was byte-identical to r22's, and every own
check passed in the invocation with r22's figures. The sign-off command ended SIGNOFF FAIL on its
rtl check alone, beside the top-layer row, with the same items and counts as in r22's first
release run; the check has passed on the same netlist and RTL in five other runs. The release run on r24's
build, with nothing beside it, passed every check but the top-layer row, the rtl check included.
`make handoff` on r24's build gave the 41 files of the 1.1 hand-off set, and `make image` drew the
picture above, byte for byte equal to r22's (record of r24). Commit f34373c, after the run, makes
`make signoff` run the own checks beside the GDS stage and the sign-off command after them, alone,
because both failures of the rtl check came with the own checks beside it. It changes only the
Makefile.

Release 1.1 is commit 23d1b8f, which holds f34373c and adds only records. Run r25 built it in a
fresh clone with an empty build folder, and one `make signoff` ended in 4 hours 23 minutes with
SIGNOFF OPEN, the top-layer row alone open, and every own check passing in the same invocation
(`sign-off and own checks: 0 failed`). Every database was byte-identical to r22's and r24's, and
the GDS equal to them record by record. The release run on r25's build, with nothing beside it, passed every check but the top-layer row, the rtl check included, and so ended SIGNOFF FAIL, since the release bars allow no open item. `make handoff` on r25's build gave the 41
files of the 1.1 hand-off set, and `make image` drew the picture above (record of r25).

Closed in 1.1: cell area 1,193,318 um2 against a target of at most 1,215,600, power in
the sign-off window 119.24 mW by the Liberty against 134.4, clock network power 24.28 mW against
at most 30, setup +0.803 ns in func and bist against at least +0.6, hold +0.039 ns at the fast
corner against release 1.0's +0.031, a spread within every clock branch below release 1.0's at
both corners, and 1,322 tie cells against at most 1,500 (r22, r24 and r25). With the macros at their counted
power, the own grid check passed in every window (r25, 1.366% VDD drop in the symbol-2 burst). One
`make signoff` from an empty build ended SIGNOFF OPEN with every own check passing in the same
invocation (r25).

Open in 1.1: the routing check's top-layer row stays open, a fault of the command for which `make
check-layout` stands in. The rtl check gave two results on the same netlist and RTL, failing in
two of nine runs, both with other work beside the command (record of r25). Four of the
eleven SRAM clock offsets lie further from their 1.5 ns aim than in release 1.0, within the
balancing tolerance. Every power, IR and current-density figure
rests on the SRAMs' typical-only Liberty and is an estimate. The known weaknesses follow.

## Known weaknesses

- Mutant 113 survives the mutant check (r17, r20, r22, r24 and r25): `u_core.u_detect.in_valid` held at 1 as the enable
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
- Repair may size a scan flop within its family but stops at positive slack, so the core's worst
  paths still start at `u_core.u_slice1.odd_total_re[15]_reg`, a `sg13g2_sdfrbpq_1` whose Q pin
  drives 224 fF into a chain of four `sg13g2_buf_2` (records of r20 and r22).
- Every flop has a reset pin, so the flops without a reset take a tie-high cell. The cells are
  shared after placement, up to 8 pins within 120 um each: 1,306 `sg13g2_tiehi` and 16
  `sg13g2_tielo` hold 9,424 pins in r22.
- The clock tree's leaf pass holds each leaf within 0.1 ns of its branch median only where a leaf
  buffer can be sized or delayed. Late subtrees keep the spread of the core_clk branch at 0.71 ns
  and of the slice 1 branch at 0.42 ns at the slow corner (r22), and the SRAM clock offsets of
  slice 0, slice 1 and symbol buffers 2 and 3 lie further from the 1.5 ns aim than in r16, each
  within the 0.1 ns tolerance of the balancing.
- The sign-off rtl check gave two results on the same final netlist and RTL: it failed in r24's
  sign-off run and in r22's first release run, pairing 8,228 registers with the RTL's where the
  other runs paired 9,261, and passed in seven runs (r22's sign-off run, a run of the check alone,
  r22's second release run, r23, r24's release run and r25's sign-off and release runs). The cause
  was not found. Both failing runs had the own checks' window simulation and grid analysis beside
  the command, and ended the rtl check while the mutant check was still running; no run with the
  command alone has failed it. Their notes named 1,090 registers of the RTL
  and 803 of the netlist without a partner.
- The Booth partial-product code is written twice, in the accumulator and in the FFT
  multiplier; with the RTL frozen it stays so.
- Verilator applies an asynchronous reset only on its falling edge. The bench therefore drops
  `rst_n` once after power-up, with `spi_csn` pulsed, so that every reset net falls; before that
  change, runs from random initial values failed for some seeds although the design clears those
  registers on the level of the reset.
- Power and IR figures rest on the SRAMs' typical-only Liberty power and are estimates. The
  sign-off check adds one figure to every instance of a master, the largest difference between
  counted and Liberty power among them, so the symbol buffers that are not read in the symbol-3
  burst are overstated (17.1 mW added against a counted difference of 14.8 mW on r16).
- The worst static drop lies on a few large clock buffers of slice 0's tree at the end of Metal1
  rails that stop at the keep-out of `u_acc_g1`, 47 um from their nearest via stack; about 5 mV of
  the symbol-2 burst's worst VDD drop arises near that rail end (record of r21). Six VDD strap
  ends on TopMetal2 stay short of the ring, where the VSS pad connections leave no room.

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
its result), `make final`, `make gds` and `make views`. `make signoff` rebuilds the chip to the
final database, then builds the GDS and the three corners' views side by side with the project's
own checks beside them (`scan-shift`, `four-state`, `check-layout` and `grid-ir`), then runs the
sign-off command alone and last `check-current`, which reads the command's IR report. The whole
run takes about five hours from an empty build. The sign-off configuration leaves the kit's extra
drc rules out, as the command does at a release of over 10,000 cells, because their largest deck
runs for about 2.6 hours on one thread; `make drc-extra` runs drc with them on its own. Each own check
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
of every mode on the final database with sign-off's parasitics, `make density` the local cell
density of the placed design in 100 um bins, and `make cells` the count and area of the final
database's cells by class. `make sram-power`, after `make signoff`, counts the SRAM accesses of
each window and writes `scripts/sram_power.tsv`, the counted macro power that the grid check
reads.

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
