import argparse
import os
import re
import subprocess
import sys
import time

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
STDCELL_LIB = f"{PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
IO_LIB = f"{PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"
SRAM_DIR = f"{PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
SRAM_MODELS = [
    "RM_IHPSG13_1P_1024x32_c2_bm_bist.v",
    "RM_IHPSG13_1P_1024x64_c2_bm_bist.v",
    "RM_IHPSG13_2P_256x32_c2_bm_bist.v",
    "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
]
BENCH = os.path.join(ROOT, "tb/hanoi_tb.sv")
WINDOW_MODULE = os.path.join(ROOT, "scripts/activity_window.sv")
CELL_MODELS = os.path.join(ROOT, "scripts/activity_cells.v")
TIMEOUT_S = 1800


class ActivityError(Exception):
    pass


def run(command, log_path, timeout=TIMEOUT_S):
    started = time.time()
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout, cwd=ROOT)
        except subprocess.TimeoutExpired:
            raise ActivityError(f"{command[0]} timed out after {timeout} s, see {log_path}")
        except OSError as error:
            raise ActivityError(f"cannot run {command[0]}: {error}")
    if result.returncode != 0:
        raise ActivityError(f"{command[0]} exited with {result.returncode}, see {log_path}")
    print(f"{os.path.basename(log_path)}: {time.time() - started:.0f} s")
    with open(log_path) as log:
        return log.read()


def build(netlist, out, threads):
    cells = os.path.join(out, "cells.v")
    script = os.path.join(out, "cells.ys")
    with open(script, "w") as handle:
        handle.write(f"read_liberty -ignore_miss_func {STDCELL_LIB}\n")
        handle.write(f"read_liberty -ignore_miss_func {IO_LIB}\n")
        handle.write(f"write_verilog -noattr {cells}\n")
    run(["yosys", "-q", script], os.path.join(out, "cells.log"))

    # Netlist nets are named _123_, which Verilator leaves out of traces unless
    # told otherwise.
    binary = os.path.join(out, "obj", "hanoi_sim")
    sources = [BENCH, netlist, cells, CELL_MODELS] + [os.path.join(SRAM_DIR, name) for name in SRAM_MODELS]
    run(["verilator", "--binary", "--timing", "--trace-saif", "--trace-underscore",
         "-j", str(threads), "--threads", "1", "-Wno-fatal", "-Wno-lint", "-Wno-style",
         "+define+FUNCTIONAL", "--timescale", "1ns/1ps", "--top-module", "hanoi_tb",
         "-Mdir", os.path.join(out, "obj"), "-o", "hanoi_sim"] + sources + [WINDOW_MODULE],
        os.path.join(out, "build.log"), timeout=3 * TIMEOUT_S)
    return binary


# Verilog keeps nets and instances in one name space, so a net named like an
# instance (a lockup latch tie cell) is renamed.
NETLIST_SCRIPT = """read_db {odb}
set block [ord::get_db_block]
foreach inst [$block getInsts] {{
  set net [$block findNet [$inst getName]]
  if {{$net != "NULL"}} {{
    $net rename [$inst getName]_net
  }}
}}

set physical {{}}
foreach library [[ord::get_db] getLibs] {{
  foreach master [$library getMasters] {{
    if {{[$master getType] in {{COVER PAD_SPACER CORE_SPACER}}}} {{
      lappend physical [$master getName]
    }}
  }}
}}
write_verilog -remove_cells $physical {netlist}
"""


def write_netlist(odb_path, out):
    netlist = os.path.abspath(os.path.join(out, "netlist.v"))
    script = os.path.join(out, "netlist.tcl")
    with open(script, "w") as handle:
        handle.write(NETLIST_SCRIPT.format(odb=os.path.abspath(odb_path), netlist=netlist))
    run(["openroad", "-exit", "-no_splash", script], os.path.join(out, "netlist.log"))
    return netlist


def simulate(binary, test, log_path, extra=()):
    text = run([binary, f"+test={test}"] + list(extra), log_path)
    if "BENCH FAIL" in text or "%Error" in text:
        raise ActivityError(f"the bench failed in run {test}, see {log_path}")
    return text


def figure(text, name, log_path):
    match = re.search(rf"^(?:FIGURE|ACTIVITY) {name} (\d+)$", text, re.MULTILINE)
    if not match:
        raise ActivityError(f"no {name} in {log_path}")
    return int(match.group(1))


def window_file(raw_path, path, from_ns):
    # The trace starts at the window, but Verilator counts the time before it
    # as low, so that time is taken off the duration and off T0.
    offset = None
    with open(raw_path) as source, open(path, "w") as target:
        for line in source:
            match = re.match(r"\(TIMESCALE (\d+)(ps|ns)\)", line.strip())
            if match:
                unit_ps = int(match.group(1)) * (1000 if match.group(2) == "ns" else 1)
                offset = round(from_ns * 1000 / unit_ps)
            if line.lstrip().startswith("(DURATION"):
                if offset is None:
                    raise ActivityError(f"{raw_path} has no TIMESCALE before DURATION")
                duration = int(re.search(r"\d+", line).group(0)) - offset
                line = f"(DURATION {duration})\n"
            elif "(T0 " in line:
                line = re.sub(r"\(T0 (\d+)\)", lambda m: f"(T0 {int(m.group(1)) - offset})", line)
            target.write(line)
    if offset is None:
        raise ActivityError(f"{raw_path} is not a SAIF file")
    return duration * unit_ps / 1000


def main():
    parser = argparse.ArgumentParser()
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--netlist")
    source.add_argument("--odb")
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--runs", default="workload,bist")
    args = parser.parse_args()
    started = time.time()
    os.makedirs(args.out, exist_ok=True)
    windows = []
    try:
        given = args.netlist or args.odb
        if not os.path.isfile(given):
            raise ActivityError(f"no such file {given}")
        netlist = args.netlist or write_netlist(args.odb, args.out)
        binary = build(os.path.abspath(netlist), args.out, args.threads)

        for test in args.runs.split(","):
            log_path = os.path.join(args.out, f"{test}.log")
            text = simulate(binary, test, log_path)
            if "BENCH PASS" not in text:
                raise ActivityError(f"run {test} did not pass on the netlist, see {log_path}")
            if test == "workload":
                sym2_start = figure(text, "sym2_start_ns", log_path)
                sym2_end = figure(text, "sym2_end_ns", log_path)
                windows.append(("sym2", sym2_start, sym2_end))

                # a burst's length of idle time, midway to the next burst
                idle_start = (sym2_end + figure(text, "peak_start_ns", log_path)) // 2
                windows.append(("idle", idle_start, idle_start + sym2_end - sym2_start))
            elif test == "bist":
                for phase in (1, 2, 3):
                    windows.append((f"bist_phase{phase}", figure(text, f"bist_phase{phase}_start_ns", log_path),
                                    figure(text, f"bist_phase{phase}_end_ns", log_path)))
            else:
                raise ActivityError(f"no window is defined for run {test}")

        for name, from_ns, to_ns in windows:
            test = "bist" if name.startswith("bist") else "workload"
            raw = os.path.join(args.out, f"{name}.raw.saif")
            simulate(binary, test, os.path.join(args.out, f"{name}.log"),
                     [f"+activity_from_ns={from_ns}", f"+activity_to_ns={to_ns}", f"+activity_file={raw}"])
            duration = window_file(raw, os.path.join(args.out, f"{name}.saif"), from_ns)
            os.remove(raw)
            if abs(duration - (to_ns - from_ns)) > 1.0:
                raise ActivityError(f"{name}.saif lasts {duration:.0f} ns, the window {to_ns - from_ns} ns")
            print(f"window {name} {from_ns} {to_ns} ns, {(to_ns - from_ns) / 10:.0f} cycles")
    except ActivityError as error:
        print(f"FAIL {error}")
        print("activity: FAIL")
        return 1

    with open(os.path.join(args.out, "windows.txt"), "w") as handle:
        for name, from_ns, to_ns in windows:
            handle.write(f"{name} {from_ns} {to_ns}\n")
    print(f"activity: PASS, {len(windows)} windows in {time.time() - started:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
