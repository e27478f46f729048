import argparse
import hashlib
import os
import re
import subprocess
import sys
import time

import activity

ROOT = activity.ROOT
SRAM_LIB_DIR = f"{activity.PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/lib"
MONITOR = os.path.join(ROOT, "scripts/sram_access.sv")
SCOPE = "hanoi_tb.dut."
PEAK = "peak"


class PowerError(Exception):
    pass


# liberty
LIBERTY_TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"[^"]*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def value(self, name):
        if name not in self.attributes:
            raise PowerError(f"{self.kind}({','.join(self.args)}) has no {name}")
        return self.attributes[name]


def liberty_tokens(path):
    if not os.path.isfile(path):
        raise PowerError(f"no such file {path}")
    with open(path) as handle:
        text = handle.read()
    tokens = []
    position = 0
    line = 1
    while position < len(text):
        match = LIBERTY_TOKEN.match(text, position)
        if not match:
            raise PowerError(f"{path}:{line}: cannot read the Liberty here")
        token = match.group(0)
        if not token.isspace() and not token.startswith("/*") and token != "\\\n":
            tokens.append((token.strip('"'), line))
        line += token.count("\n")
        position = match.end()
    return tokens


def parse_liberty(path):
    tokens = liberty_tokens(path)
    position = 0

    def expect(wanted):
        nonlocal position
        if position >= len(tokens) or tokens[position][0] != wanted:
            line = tokens[min(position, len(tokens) - 1)][1]
            raise PowerError(f"{path}:{line}: expected '{wanted}'")
        position += 1

    def body(group):
        nonlocal position
        while position < len(tokens) and tokens[position][0] != "}":
            name, line = tokens[position]
            position += 1
            if position < len(tokens) and tokens[position][0] == ":":
                position += 1
                group.attributes[name] = tokens[position][0]
                position += 1
                if position < len(tokens) and tokens[position][0] == ";":
                    position += 1
            elif position < len(tokens) and tokens[position][0] == "(":
                position += 1
                args = []
                while position < len(tokens) and tokens[position][0] != ")":
                    if tokens[position][0] != ",":
                        args.append(tokens[position][0])
                    position += 1
                expect(")")
                if position < len(tokens) and tokens[position][0] == "{":
                    position += 1
                    child = Group(name, args)
                    body(child)
                    expect("}")
                    group.groups.append(child)
                else:
                    group.attributes[name] = args
                    if position < len(tokens) and tokens[position][0] == ";":
                        position += 1
            else:
                raise PowerError(f"{path}:{line}: cannot read the Liberty at '{name}'")

    top = Group("file", [])
    body(top)
    if position != len(tokens):
        raise PowerError(f"{path}:{tokens[position][1]}: unbalanced '}}'")
    if len(top.groups) != 1 or top.groups[0].kind != "library":
        raise PowerError(f"{path} holds no single library group")
    return top.groups[0]


def evaluate(expression, levels):
    tokens = re.findall(r"[A-Za-z_][A-Za-z_0-9\[\]]*|[!&|*+()]", expression)
    if "".join(tokens) != re.sub(r"\s+", "", expression):
        raise PowerError(f"cannot read the when condition '{expression}'")
    position = 0

    def primary():
        nonlocal position
        token = tokens[position] if position < len(tokens) else None
        position += 1
        if token == "!":
            return not primary()
        if token == "(":
            result = either()
            if position >= len(tokens) or tokens[position] != ")":
                raise PowerError(f"unbalanced parentheses in '{expression}'")
            position += 1
            return result
        if token in levels:
            return levels[token]
        raise PowerError(f"the when condition '{expression}' names {token}, which the monitor does not see")

    def both():
        nonlocal position
        result = primary()
        while position < len(tokens) and tokens[position] in "&*":
            position += 1
            result = primary() and result
        return result

    def either():
        nonlocal position
        result = both()
        while position < len(tokens) and tokens[position] in "|+":
            position += 1
            result = both() or result
        return result

    result = either()
    if position != len(tokens):
        raise PowerError(f"cannot read the when condition '{expression}'")
    return result


UNIT_SCALE = {"f": 1e-15, "p": 1e-12, "n": 1e-9, "u": 1e-6, "m": 1e-3, "": 1.0}


def unit(text, base):
    match = re.fullmatch(rf"\s*([\d.]+)\s*([fpnum]?){base}\s*", text, re.I)
    if not match:
        raise PowerError(f"cannot read the unit '{text}'")
    return float(match.group(1)) * UNIT_SCALE[match.group(2).lower()]


def scalar(group, path, pin):
    if group.args not in ([], ["scalar"]):
        raise PowerError(f"{path}: {pin} {group.kind} is a table over {group.args[0]}, not a scalar")
    values = group.value("values")
    values = values if isinstance(values, list) else [values]
    if len(values) != 1 or "," in values[0]:
        raise PowerError(f"{path}: {pin} {group.kind} has {values}, not one value")
    return float(values[0])


def clock_energies(master):
    path = f"{SRAM_LIB_DIR}/{master}_typ_1p20V_25C.lib"
    library = parse_liberty(path)
    farads = unit(library.value("capacitive_load_unit")[0] + library.value("capacitive_load_unit")[1], "f")
    volts = unit(library.value("voltage_unit"), "v")
    to_pj = farads * volts * volts / 1e-12
    to_mw = unit(library.value("leakage_power_unit"), "w") / 1e-3
    cells = [group for group in library.groups if group.kind == "cell" and group.args == [master]]
    if len(cells) != 1:
        raise PowerError(f"{path} has no cell {master}")
    cell = cells[0]

    # energy of one rising edge of each clock pin, by the levels of its enables
    pins = {}
    for pin in cell.groups:
        if pin.kind != "pin" or pin.attributes.get("clock") != "true":
            continue
        name = pin.args[0]
        prefix = name[:-len("CLK")]
        table = {}
        for levels in range(8):
            when_levels = {f"{prefix}MEN": bool(levels & 4), f"{prefix}WEN": bool(levels & 2),
                           f"{prefix}REN": bool(levels & 1)}
            matched = [power for power in pin.groups if power.kind == "internal_power"
                       and ("when" not in power.attributes or evaluate(power.attributes["when"], when_levels))]
            if not matched:
                raise PowerError(f"{path}: no internal_power of {name} covers {when_levels}")
            energy = 0.0
            for power in matched:
                for edge in power.groups:
                    if edge.kind in ("rise_power", "fall_power"):
                        energy += scalar(edge, path, name) * to_pj
            table[levels] = energy
        pins[name.lower()] = table
    if not pins:
        raise PowerError(f"{path}: {master} has no clock pin")
    return pins, float(cell.value("cell_leakage_power")) * to_mw


READ = 0b101
WRITE = 0b110


# design
def macro_instances(netlist):
    instances = {}
    with open(netlist) as handle:
        for line in handle:
            match = re.match(r"\s*(RM_IHPSG13_\w+)\s+\\?(\S+)\s*\(", line)
            if match:
                instances[match.group(2)] = match.group(1)
    if not instances:
        raise PowerError(f"{netlist} has no SRAM macro")
    return instances


def read_windows(path, names):
    if not os.path.isfile(path):
        raise PowerError(f"no such file {path}")
    windows = {}
    with open(path) as handle:
        for line in handle:
            match = re.fullmatch(r"(\w+) (\d+) (\d+)", line.strip())
            if not match:
                raise PowerError(f"cannot read line of {path}: {line.strip()}")
            windows[match.group(1)] = (int(match.group(2)), int(match.group(3)))
    for name in names:
        if name not in windows:
            raise PowerError(f"window {name} is not in {path}")
    return {name: windows[name] for name in names}


# accesses
def count_accesses(binary, test, window, span, instances, pins, out):
    log_path = os.path.join(out, f"access_{window}.log")
    text = activity.simulate(binary, test, log_path,
                             [f"+access_from_ns={span[0]}", f"+access_to_ns={span[1]}"])
    counts = {}
    for line in text.splitlines():
        if not line.startswith("ACCESS "):
            continue
        match = re.fullmatch(r"ACCESS (\S+)\.(\w+)((?: \d+){8})", line)
        if not match or not match.group(1).startswith(SCOPE):
            raise PowerError(f"cannot read line of {log_path}: {line}")
        instance = match.group(1)[len(SCOPE):]
        if instance not in instances or match.group(2) not in pins[instances[instance]][0]:
            raise PowerError(f"{log_path} counts {instance} {match.group(2)}, which is no clock pin of a macro")
        counts[instance, match.group(2)] = [int(number) for number in match.group(3).split()]
    for instance, master in instances.items():
        for pin in pins[master][0]:
            if (instance, pin) not in counts:
                raise PowerError(f"{log_path} has no count of {instance} {pin.upper()}")
    return counts


# enables seen by the flow, so that a window without counted accesses is caught
def enable_pins(instances, pins):
    return {instance: {f"{pin.upper()[:-3]}{enable}" for pin in pins[master][0] for enable in ("MEN", "WEN", "REN")}
            for instance, master in instances.items()}


def check_enables(path, high, wanted):
    for instance, names in wanted.items():
        missing = names - set(high.get(instance, {}))
        if missing:
            raise PowerError(f"{path} has no activity of {instance} {', '.join(sorted(missing))}")


def saif_enables(path, instances, pins):
    if not os.path.isfile(path):
        raise PowerError(f"no such file {path}")
    high = {}
    current = None
    depth = 0
    with open(path) as handle:
        for line in handle:
            depth += line.count("(") - line.count(")")
            stripped = line.strip()
            if stripped.startswith("(INSTANCE "):
                name = stripped[len("(INSTANCE "):]
                current = name if name in instances and name not in high else None
                if current:
                    high[current] = {}
                continue
            if current:
                match = re.match(r"\(([AB]_(?:BIST_)?[MWR]EN) \(T0 \d+\) \(T1 (\d+)\)", stripped)
                if match:
                    high[current][match.group(1)] = int(match.group(2)) > 0
    if depth != 0:
        raise PowerError(f"{path} is cut short, {depth} parentheses are left open")
    check_enables(path, high, enable_pins(instances, pins))
    return high


def signoff_enables(path, instances, pins):
    if not os.path.isfile(path):
        raise PowerError(f"no such file {path}")
    high = {instance: {} for instance in instances}
    pattern = re.compile(r'set "::so::activity\((\S+)\.([AB]_(?:BIST_)?[MWR]EN)\)" \{(\S+) (\S+)\}')
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match and match.group(1) in high:
                high[match.group(1)][match.group(2)] = float(match.group(4)) > 0
    check_enables(path, high, enable_pins(instances, pins))
    return high


def accesses_expected(enables):
    for pin, on in enables.items():
        prefix = pin[:-3]
        if pin.endswith("MEN") and on and (enables.get(f"{prefix}WEN") or enables.get(f"{prefix}REN")):
            return True
    return False


# power that the flow gives
def signoff_flow(path, instances):
    if not os.path.isfile(path):
        raise PowerError(f"no such file {path}")
    flow = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n")
        if header != "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w":
            raise PowerError(f"{path} has columns {header}")
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise PowerError(f"cannot read line of {path}: {line.strip()}")
            if fields[0] in instances:
                if fields[1] != instances[fields[0]]:
                    raise PowerError(f"{path} gives {fields[0]} as {fields[1]}")
                flow[fields[0]] = 1000.0 * float(fields[5])
    for instance in instances:
        if instance not in flow:
            raise PowerError(f"{path} has no power of {instance}")
    return flow


FLOW_SCRIPT = """source {root}/flow/common.tcl
read_liberty $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $platform_dir/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
foreach master $sram_masters {{
  read_liberty $sram_dir/lib/${{master}}_typ_1p20V_25C.lib
}}
read_db {odb}
read_constraints
set_propagated_clock [all_clocks]
set routed 0
foreach net [[ord::get_db_block] getNets] {{
  if {{[$net getWire] != "NULL"}} {{
    set routed 1
    break
  }}
}}
if {{$routed}} {{
  extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
}} else {{
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
}}
foreach {{window saif}} {{{windows}}} {{
  puts "WINDOW $window"
  read_saif -scope hanoi_tb/dut $saif
  lassign [sta::design_power [sta::cmd_scene]] internal switching leakage total
  puts "DESIGN $window $total [lindex [sta::design_power [sta::cmd_scene]] 19]"
  foreach inst [sta::network_leaf_instances] {{
    set cell [get_property $inst ref_name]
    if {{$cell in $sram_masters}} {{
      puts "FLOW $window [get_full_name $inst] $cell [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]"
    }}
  }}
}}
"""


def own_flow(odb, saifs, sdc, instances, threads, out, label):
    script = os.path.join(out, f"flow_{label}.tcl")
    with open(script, "w") as handle:
        handle.write(FLOW_SCRIPT.format(root=ROOT, odb=os.path.abspath(odb),
                                        windows=" ".join(f"{name} {os.path.abspath(path)}"
                                                         for name, path in saifs.items())))
    environment = dict(os.environ, SDC_FILE=sdc, FLOW_THREADS=str(threads))
    log_path = os.path.join(out, f"flow_{label}.log")
    started = time.time()
    with open(log_path, "w") as log:
        result = subprocess.run(["openroad", "-exit", "-no_splash", "-threads", str(threads), script],
                                stdout=log, stderr=subprocess.STDOUT, cwd=ROOT, env=environment)
    if result.returncode != 0:
        raise PowerError(f"openroad exited with {result.returncode}, see {log_path}")
    print(f"{os.path.basename(log_path)}: {time.time() - started:.0f} s")
    flow = {name: {} for name in saifs}
    design = {}
    window = None
    with open(log_path) as handle:
        for line in handle:
            words = line.split()
            if line.startswith("WINDOW "):
                window = words[1]
            elif line.startswith("Annotated "):
                if not re.fullmatch(r"Annotated [1-9]\d* pin activities\.", line.strip()):
                    raise PowerError(f"{log_path}: window {window}: {line.strip()}")
                design.setdefault(window, None)
            elif line.startswith("DESIGN "):
                if len(words) != 4:
                    raise PowerError(f"cannot read line of {log_path}: {line.strip()}")
                design[words[1]] = (1000.0 * float(words[2]), 1000.0 * float(words[3]))
            elif line.startswith("FLOW "):
                if len(words) != 5 or words[2] not in instances or words[3] != instances[words[2]]:
                    raise PowerError(f"cannot read line of {log_path}: {line.strip()}")
                flow[words[1]][words[2]] = 1000.0 * float(words[4])
    for name in saifs:
        if design.get(name) is None:
            raise PowerError(f"{log_path} has no annotated activity or power for window {name}")
        for instance in instances:
            if instance not in flow[name]:
                raise PowerError(f"{log_path} has no power of {instance} in window {name}")
    return flow, design


# report
def table_rows(windows, counts, expectations, flow, instances, pins):
    rows = []
    for window, (start, end) in windows.items():
        duration_ns = end - start
        window_accesses = 0
        for instance in sorted(instances):
            master = instances[instance]
            energies, leakage_mw = pins[master]
            reads = writes = 0
            energy_pj = 0.0
            for pin, table in energies.items():
                edges = counts[window][instance, pin]
                reads += edges[READ]
                writes += edges[WRITE]
                energy_pj += sum(edges[levels] * table[levels] for levels in range(8))
            accesses = sum(counts[window][instance, pin][levels] for pin in energies
                           for levels in range(8) if levels & 4 and levels & 3)
            if accesses == 0 and expectations[window][instance]:
                raise PowerError(f"no access of {instance} counted in window {window} ({start} to {end} ns), "
                                 f"where the flow's activity has its enables high")
            window_accesses += accesses
            expected_mw = energy_pj / duration_ns + leakage_mw
            rows.append((window, instance, master, reads, writes, accesses - reads - writes,
                         expected_mw, flow[window][instance]))
        if window_accesses == 0 and any(expectations[window].values()):
            raise PowerError(f"no access counted in window {window}")
    return rows


def table_text(rows, windows, pins):
    lines = [f"{'window':12} {'instance':34} {'reads':>6} {'writes':>6} {'both':>5} "
             f"{'expected mW':>11} {'flow mW':>8} {'difference':>10}"]
    for window in windows:
        start, end = windows[window]
        lines.append(f"{window} {start} to {end} ns")
        totals = {}
        for row in rows:
            if row[0] != window:
                continue
            _, instance, master, reads, writes, both, expected, flow = row
            lines.append(f"{'':12} {instance:34} {reads:6d} {writes:6d} {both:5d} "
                         f"{expected:11.3f} {flow:8.3f} {expected - flow:+10.3f}")
            total = totals.setdefault(master, [0, 0, 0, 0.0, 0.0, 0])
            total[0] += reads
            total[1] += writes
            total[2] += both
            total[3] += expected
            total[4] += flow
            total[5] += 1
        for master, (reads, writes, both, expected, flow, count) in sorted(totals.items()):
            lines.append(f"{'':12} {master + ' x' + str(count):34} {reads:6d} {writes:6d} {both:5d} "
                         f"{expected:11.3f} {flow:8.3f} {expected - flow:+10.3f}")
        expected = sum(total[3] for total in totals.values())
        flow = sum(total[4] for total in totals.values())
        lines.append(f"{'':12} {'all macros':34} {'':6} {'':6} {'':5} {expected:11.3f} {flow:8.3f} "
                     f"{expected - flow:+10.3f}")
    lines.append("")
    lines.append("Liberty energy of one rising clock edge (typical corner, scalar tables):")
    for master, (energies, leakage_mw) in sorted(pins.items()):
        for pin, table in sorted(energies.items()):
            lines.append(f"  {master} {pin.upper()}: read {table[READ]:.4f} pJ, write {table[WRITE]:.4f} pJ, "
                         f"read and write {table[0b111]:.4f} pJ, leakage {1000 * leakage_mw:.1f} uW")
    return "\n".join(lines)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--activity", required=True)
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--windows", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--table", required=True)
    parser.add_argument("--threads", type=int, default=3)
    args = parser.parse_args()
    started = time.time()
    os.makedirs(args.out, exist_ok=True)
    try:
        if not os.path.isfile(args.odb):
            raise PowerError(f"no such file {args.odb}")
        windows = read_windows(os.path.join(args.activity, "windows.txt"), args.windows)
        netlist = activity.write_netlist(args.odb, args.out)
        instances = macro_instances(netlist)
        pins = {master: clock_energies(master) for master in sorted(set(instances.values()))}

        # activity and power of the flow
        signoff_activity = os.path.join(args.signoff, "activity/activity.tcl")
        expectations = {PEAK: {instance: accesses_expected(enables)
                               for instance, enables in signoff_enables(signoff_activity, instances, pins).items()}}
        saifs = {window: os.path.join(args.activity, f"{window}.saif") for window in windows}
        for window, path in saifs.items():
            expectations[window] = {instance: accesses_expected(enables)
                                    for instance, enables in saif_enables(path, instances, pins).items()}
        flow = {PEAK: signoff_flow(os.path.join(args.signoff, "power/instances.tsv"), instances)}

        # the monitor is compiled in beside the netlist, since build takes one netlist file
        sources = os.path.join(args.out, "netlist_access.sv")
        with open(sources, "w") as handle:
            handle.write(f'`include "{netlist}"\n`include "{MONITOR}"\n')
        binary = activity.build(os.path.abspath(sources), args.out, args.threads)

        # windows of the bench
        workload_log = os.path.join(args.out, "workload.log")
        text = activity.simulate(binary, "workload", workload_log)
        if "BENCH PASS" not in text:
            raise PowerError(f"run workload did not pass on the netlist, see {workload_log}")
        spans = {PEAK: (activity.figure(text, "peak_start_ns", workload_log),
                        activity.figure(text, "peak_end_ns", workload_log))}
        if "sym2" in windows:
            sym2 = (activity.figure(text, "sym2_start_ns", workload_log),
                    activity.figure(text, "sym2_end_ns", workload_log))
            if sym2 != windows["sym2"]:
                raise PowerError(f"the bench gives sym2 {sym2}, {args.activity}/windows.txt {windows['sym2']}")
        spans.update(windows)

        counts = {}
        for window, span in spans.items():
            test = "bist" if window.startswith("bist") else "workload"
            counts[window] = count_accesses(binary, test, window, span, instances, pins, args.out)

        design = {}
        for label, sdc in (("func", "constraints/func.sdc"), ("bist", "constraints/bist.sdc")):
            chosen = {window: path for window, path in saifs.items() if window.startswith("bist") == (label == "bist")}
            if chosen:
                window_flow, window_design = own_flow(args.odb, chosen, sdc, instances, args.threads, args.out, label)
                flow.update(window_flow)
                design.update(window_design)

        rows = table_rows(spans, counts, expectations, flow, instances, pins)
    except (PowerError, activity.ActivityError) as error:
        print(f"FAIL {error}")
        print("sram power: FAIL")
        return 1

    lines = [table_text(rows, spans, pins), ""]
    for window, (total, macros) in design.items():
        lines.append(f"flow {window}: {total:.2f} mW, of which macros {macros:.2f} mW")

    # sign-off adds one figure to every instance of a master, so the largest difference is taken
    lines.append("")
    for master in sorted(pins):
        added = max(max(0.0, row[6] - row[7]) for row in rows if row[0] == PEAK and row[2] == master)
        lines.append(f"macro_mw.{master} = {added:.3f}")
    for row in rows:
        if row[6] < row[7] - 0.0005:
            lines.append(f"below the flow, nothing taken off: {row[0]} {row[1]} {row[6]:.3f} mW against {row[7]:.3f} mW")
    with open(os.path.join(args.out, "sram_power.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")

    with open(args.table, "w") as handle:
        handle.write("# generated by scripts/sram_power.py (make sram-power), do not edit\n")
        handle.write(f"# database sha256 {sha256(args.odb)}\n")
        handle.write("window\tinstance\tmaster\tflow_mw\texpected_mw\tadded_mw\n")
        for window, instance, master, reads, writes, both, expected, flow_mw in rows:
            if window != PEAK:
                handle.write(f"{window}\t{instance}\t{master}\t{flow_mw:.4f}\t{expected:.4f}\t"
                             f"{max(0.0, expected - flow_mw):.4f}\n")
    print(f"sram power: PASS, {len(spans)} windows, table in {args.table} ({time.time() - started:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
