#!/usr/bin/env python3
import argparse
import os
import random
import math
import re
import subprocess
import sys
import time

CHAIN_COUNT = 4
BALANCE_LIMIT = 0.05

# The pattern is short and followed by zeros, so only a window of each chain
# toggles at a time. Random data in every flop at once made the simulation
# six times slower.
RANDOM_CYCLES = 256
TOGGLE_CYCLES = 64
TAIL_CYCLES = 32


def fail(message, check="scan shift"):
    print(f"FAIL {message}")
    print(f"{check}: FAIL")
    sys.exit(1)


def kit_paths():
    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
    return {
        "cells": os.path.join(kit, "sg13g2_stdcell", "verilog", "sg13g2_stdcell.v"),
        "primitives": os.path.join(kit, "sg13g2_stdcell", "verilog", "sg13g2_udp.v"),
        "pads": os.path.join(kit, "sg13g2_io", "verilog", "sg13g2_io.v"),
        "sram": os.path.join(kit, "sg13g2_sram", "verilog"),
    }


def output_pins(model_files):
    outputs = {}
    for path in model_files:
        module = None
        with open(path) as model:
            for line in model:
                found = re.match(r"\s*module\s+(\w+)", line)
                if found:
                    module = found.group(1)
                    outputs.setdefault(module, set())
                    continue
                found = re.match(r"\s*output\s+(?:wire\s+|reg\s+)?(?:\[[^\]]*\]\s*)?([\w\s,]+);", line)
                if found and module:
                    outputs[module].update(name.strip() for name in found.group(1).split(","))
    return outputs


def read_netlist(path):
    with open(path) as netlist:
        text = netlist.read()
    instances = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    connection = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)")
    for cell, name, body in pattern.findall(text):
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: (net or "").strip() for pin, net in connection.findall(body)}
        instances[name.strip()] = (cell, pins)
    assigns = {}
    for left, right in re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\\\S+\s|\S+)\s*;", text, re.M):
        assigns[left.strip()] = right.strip()
    return instances, assigns


def clock_inverted(net, drivers, instances):
    """True when the clock net reaches its source through an odd number of
    inverters, across buffers and delay cells."""
    inverted = False
    for step in range(64):
        if net not in drivers:
            break
        name, pin = drivers[net]
        cell, pins = instances[name]
        if re.match(r"sg13g2_(buf|dlygate)", cell):
            net = pins["A"]
        elif cell.startswith("sg13g2_inv"):
            inverted = not inverted
            net = pins["A"]
        else:
            break
    return inverted


def shift_cycles(stages):
    """Cycles from scan_in to scan_out. The bench moves scan_in a quarter
    period after the rising edge. Each stage takes the data at its first event
    after the data arrived: a rising-edge flop at a rising edge (phase 0), a
    falling-edge flop at a falling edge (phase 0.5), and a lockup latch when it
    opens, at the falling edge behind a rising-edge flop and at the rising edge
    behind a falling-edge one. A run of falling-edge flops ahead of rising-edge
    ones thus shortens the shift by one cycle, as the hardware does."""
    time = 0.25
    for phase in stages:
        time = math.floor(time - phase) + 1 + phase
    return math.ceil(time)


def trace_chains(instances, assigns, outputs):
    drivers = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if net and pin in outputs.get(cell, ()):
                drivers[net] = (name, pin)

    pad_of = {}
    for name, (cell, pins) in instances.items():
        if cell.startswith("sg13g2_IOPad") and "pad" in pins:
            pad_of[pins["pad"]] = name
    for port, net in assigns.items():
        if net in pad_of:
            pad_of[port] = pad_of[net]

    chains = []
    for chain in range(CHAIN_COUNT):
        scan_in_pad = pad_of.get(f"scan_in[{chain}]")
        scan_out_pad = pad_of.get(f"scan_out[{chain}]")
        if scan_in_pad is None or scan_out_pad is None:
            fail(f"chain {chain}: no pad cell on scan_in[{chain}] or scan_out[{chain}]")
        start = instances[scan_in_pad][1].get("p2c")
        net = instances[scan_out_pad][1].get("c2p")
        flops = []
        latches = []
        stages = []
        visited = set()
        inverted = False
        while net != start:
            if net in visited:
                fail(f"chain {chain}: loop through {net}")
            visited.add(net)
            if net not in drivers:
                fail(f"chain {chain}: net {net} after {len(flops)} flops from scan_out has no driver")
            name, pin = drivers[net]
            cell, pins = instances[name]
            if "SCD" in pins:
                flops.append(name)
                stages.append(0.5 if clock_inverted(pins["CLK"], drivers, instances) else 0.0)
                inverted ^= pin == "Q_N"
                net = pins["SCD"]
            elif re.match(r"sg13g2_dl[lh]", cell):
                latches.append(name)
                stages.append(0.0 if clock_inverted(pins["GATE_N"], drivers, instances) else 0.5)
                net = pins["D"]
            elif re.match(r"sg13g2_(buf|dlygate)", cell):
                net = pins["A"]
            elif cell.startswith("sg13g2_inv"):
                inverted = not inverted
                net = pins["A"]
            else:
                fail(f"chain {chain}: {cell} {name} drives the chain after {len(flops)} flops from scan_out")
        flops.reverse()
        stages.reverse()
        chains.append({"flops": flops, "latches": latches, "inverted": inverted,
                       "cycles": shift_cycles(stages)})

    # Spare flip-flops stay off the chains until a metal-only change uses them,
    # so they are left out by name and must be on none.
    scan_flops = {name for name, (cell, pins) in instances.items() if "SCD" in pins and not name.startswith("spare")}
    chained = [name for chain in chains for name in chain["flops"]]
    if len(set(chained)) != len(chained):
        fail("a flop is on two chains")
    spares = sorted(name for name in chained if name.startswith("spare"))
    if spares:
        fail(f"{len(spares)} spare flops are on a chain, the first is {spares[0]}")
    missing = sorted(scan_flops - set(chained))
    if missing:
        fail(f"{len(missing)} scan flops are on no chain, the first is {missing[0]}")
    return chains


def write_cell_models(source_path, target_path):
    with open(source_path) as source:
        text = source.read()

    # Icarus rejects the edge-sensitive ifnone paths, so the specify blocks go
    # and the delayed copies of the inputs become plain wires.
    text = re.sub(r"\bspecify\b.*?\bendspecify\b", "", text, flags=re.S)

    def assign_delayed(found):
        names = [name.strip() for name in found.group(1).split(",")]
        assigns = "".join(f"\n\tassign {name} = {name[len('delayed_'):]};" for name in names)
        return found.group(0) + assigns

    text = re.sub(r"\bwire\s+(delayed_\w+(?:\s*,\s*delayed_\w+)*)\s*;", assign_delayed, text)

    # Flop and latch outputs get 100 ps, so that every clock edge has reached
    # all flops through the zero-delay clock tree before any output moves.
    text, count = re.subn(r"\bbuf \((Q|Q_N), int_fwire_(IQ|IQN)\)", r"buf #(0.1) (\1, int_fwire_\2)", text)
    with open(target_path, "w") as target:
        target.write(text)
    return count


def run_step(step, command, work, timeout):
    log_path = os.path.join(work, f"{step}.log")
    started = time.time()
    try:
        with open(log_path, "w") as log:
            process = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        return f"{step} timed out after {timeout} s"
    except OSError as error:
        return f"{step} did not start: {error}"
    with open(log_path) as log:
        lines = log.readlines()
    if process.returncode != 0:
        print("".join(lines[-10:]), end="")
        return f"{step} exited with {process.returncode}, see {log_path}"
    print(f"{step} {time.time() - started:.0f} s")
    return None


def sram_models(instances, sram_dir):
    masters = sorted({cell for cell, pins in instances.values() if cell.startswith("RM_IHPSG13")})
    files = [os.path.join(sram_dir, f"{master}.v") for master in masters]
    files.append(os.path.join(sram_dir, "RM_IHPSG13_1P_core_behavioral_bm_bist.v"))
    files.append(os.path.join(sram_dir, "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"))
    return files


def make_pattern(cycle_count, seed):
    generator = random.Random(seed)
    pattern = []
    for cycle in range(cycle_count):
        if cycle < RANDOM_CYCLES:
            pattern.append([generator.randint(0, 1) for chain in range(CHAIN_COUNT)])
        elif cycle < RANDOM_CYCLES + TOGGLE_CYCLES:
            pattern.append([(cycle - RANDOM_CYCLES) // 2 % 2] * CHAIN_COUNT)
        else:
            pattern.append([0] * CHAIN_COUNT)
    return pattern


def check_chain(chain, length, inverted, pattern, observed):
    cycle_count = len(pattern)

    def mismatches(delay):
        errors = []
        for cycle in range(delay, cycle_count):
            expected = "01"[pattern[cycle - delay][chain] ^ inverted]
            if observed[cycle][chain] != expected:
                errors.append(cycle)
        return errors

    errors = mismatches(length)
    if not errors:
        return None
    for delay in range(max(0, length - 64), length + 64):
        if not mismatches(delay):
            return f"scan_out[{chain}] follows scan_in[{chain}] by {delay} cycles"
    first = errors[0]
    return (f"{len(errors)} of {cycle_count - length} cycles wrong, first at cycle {first} "
            f"(scan_out[{chain}] = {observed[first][chain]})")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--bench", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=900)
    options = parser.parse_args()

    if not os.path.isfile(options.netlist):
        fail(f"no netlist {options.netlist}")
    os.makedirs(options.work, exist_ok=True)
    paths = kit_paths()
    started = time.time()

    instances, assigns = read_netlist(options.netlist)
    if not instances:
        fail(f"no cells read from {options.netlist}")
    sram_files = sram_models(instances, paths["sram"])
    outputs = output_pins([paths["cells"], paths["pads"]] + sram_files)
    chains = trace_chains(instances, assigns, outputs)
    lengths = [len(chain["flops"]) for chain in chains]
    print(f"traced {len(instances)} cells, chains of {', '.join(map(str, lengths))} flops "
          f"in {time.time() - started:.0f} s")

    cells = os.path.join(options.work, "sg13g2_stdcell_sim.v")
    if write_cell_models(paths["cells"], cells) == 0:
        fail("no flop output found in the cell models")

    longest = max(lengths)
    cycle_count = longest + RANDOM_CYCLES + TOGGLE_CYCLES + TAIL_CYCLES
    pattern = make_pattern(cycle_count, seed=1)
    pattern_file = os.path.join(options.work, "pattern.txt")
    with open(pattern_file, "w") as target:
        for bits in pattern:
            target.write("".join(str(bit) for bit in reversed(bits)) + "\n")

    image = os.path.join(options.work, "scan_shift.vvp")
    compile_command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-o", image, "-s", "scan_shift_tb",
                       options.bench, options.netlist, cells, paths["primitives"], paths["pads"]] + sram_files
    result_file = os.path.join(options.work, "scan_out.txt")
    run_command = ["vvp", "-n", image, f"+pattern={pattern_file}", f"+result={result_file}",
                   f"+cycles={cycle_count}"]
    if os.path.exists(result_file):
        os.remove(result_file)
    for step, command in (("compile", compile_command), ("simulation", run_command)):
        problem = run_step(step, command, options.work, options.timeout)
        if problem:
            fail(problem)

    observed = []
    if os.path.exists(result_file):
        with open(result_file) as result:
            observed = [line.strip()[::-1] for line in result if line.strip()]
    if len(observed) != cycle_count:
        fail(f"bench wrote {len(observed)} of {cycle_count} cycles")

    failures = 0
    for chain, traced in enumerate(chains):
        problem = check_chain(chain, traced["cycles"], traced["inverted"], pattern, observed)
        verdict = "PASS" if problem is None else f"FAIL {problem}"
        if problem is not None:
            failures += 1
        print(f"chain {chain}: {lengths[chain]} flops, {len(traced['latches'])} lockup latches, "
              f"shift of {traced['cycles']} cycles, {cycle_count - traced['cycles']} cycles compared, {verdict}")

    spread = (longest - min(lengths)) / longest
    if spread > BALANCE_LIMIT:
        print(f"FAIL chains differ by {100 * spread:.1f}%, more than {100 * BALANCE_LIMIT:.0f}%")
        failures += 1

    verdict = "PASS" if failures == 0 else "FAIL"
    print(f"scan shift: {CHAIN_COUNT} chains, lengths {' '.join(map(str, lengths))}, "
          f"spread {100 * spread:.2f}%, {time.time() - started:.0f} s, {verdict}")
    sys.exit(0 if failures == 0 else 1)


if __name__ == "__main__":
    main()
