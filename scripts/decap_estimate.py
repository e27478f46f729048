#!/usr/bin/env python3
import argparse
import ast
import os
import re
import shutil
import subprocess
import sys
import tempfile

PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
NETLIST = f"{PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/spice/sg13g2_stdcell.spice"
NGSPICE_DIR = f"{PDK_ROOT}/ihp-sg13g2/libs.tech/ngspice"
CORNER_LIB = f"{NGSPICE_DIR}/models/cornerMOSlv.lib"
LIBERTY = f"{FLOW_HOME}/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
DECAPS = ["sg13g2_decap_4", "sg13g2_decap_8"]
SPARES = [
    "sg13g2_nand2_1", "sg13g2_nor2_1", "sg13g2_inv_1", "sg13g2_mux2_1", "sg13g2_a21o_1",
    "sg13g2_o21ai_1", "sg13g2_xor2_1", "sg13g2_buf_4", "sg13g2_sdfrbpq_1", "sg13g2_tiehi",
    "sg13g2_tielo",
]
EPS0 = 8.8541878128e-12
SCALE = {"t": 1e12, "g": 1e9, "meg": 1e6, "k": 1e3, "m": 1e-3, "u": 1e-6, "n": 1e-9, "p": 1e-12, "f": 1e-15}
NUMBER = re.compile(r"(?<![\w.])((?:\d+\.?\d*|\.\d+)(?:e[-+]?\d+)?)(meg|[tgkmunpf])?[a-z]*(?![\w.])", re.I)
ASSIGNMENT = re.compile(r"(\w+)\s*=\s*('[^']*'|\{[^}]*\}|[^\s=]+)")


class EstimateError(Exception):
    pass


# spice values and expressions

def spice_number(text):
    match = NUMBER.fullmatch(text.strip())
    if not match:
        raise EstimateError(f"cannot read '{text}' as a number")
    return float(match.group(1)) * SCALE.get((match.group(2) or "").lower(), 1.0)


def evaluate(text, scope, where):
    shown = text.strip().strip("'{}").strip()
    expression = shown
    expression = NUMBER.sub(lambda match: repr(spice_number(match.group(0))), expression)
    try:
        tree = ast.parse(expression, mode="eval")
    except SyntaxError:
        raise EstimateError(f"cannot parse '{shown}' ({where})")

    def walk(node):
        if isinstance(node, ast.Expression):
            return walk(node.body)
        if isinstance(node, ast.Constant) and isinstance(node.value, (int, float)):
            return float(node.value)
        if isinstance(node, ast.Name):
            if node.id.lower() not in scope:
                raise EstimateError(f"model parameter {node.id} in '{shown}' is not set ({where})")
            return evaluate(scope[node.id.lower()], scope, where)
        if isinstance(node, ast.UnaryOp) and isinstance(node.op, (ast.USub, ast.UAdd)):
            value = walk(node.operand)
            return -value if isinstance(node.op, ast.USub) else value
        if isinstance(node, ast.BinOp):
            left, right = walk(node.left), walk(node.right)
            operations = {ast.Add: lambda: left + right, ast.Sub: lambda: left - right,
                          ast.Mult: lambda: left * right, ast.Div: lambda: left / right,
                          ast.Pow: lambda: left ** right}
            if type(node.op) in operations:
                return operations[type(node.op)]()
        raise EstimateError(f"unsupported expression '{shown}' ({where})")

    return walk(tree)


def read_lines(path):
    if not os.path.isfile(path):
        raise EstimateError(f"no file {path}")
    lines = []
    last = None
    with open(path, errors="replace") as handle:
        for raw in handle:
            line = raw.rstrip("\n")
            stripped = line.strip()
            if stripped.startswith("+") and last is not None:
                lines[last] += " " + stripped[1:]
                continue
            lines.append(line)
            if stripped and not stripped.startswith("*"):
                last = len(lines) - 1
    return lines


# cell netlist

def read_cells(path, names):
    cells = {}
    current = None
    for line in read_lines(path):
        words = line.split()
        if not words or words[0].startswith("*"):
            if current is not None:
                current["text"].append(line)
            continue
        key = words[0].lower()
        if key == ".subckt" and len(words) > 1 and words[1] in names:
            current = {"pins": [word for word in words[2:] if "=" not in word], "devices": [], "text": [line]}
            cells[words[1]] = current
        elif current is not None:
            current["text"].append(line)
            if key == ".ends":
                current = None
            elif key[0] in "mx" and len(words) >= 6:
                params = {name.lower(): value for name, value in ASSIGNMENT.findall(" ".join(words[6:]))}
                for required in ("w", "l"):
                    if required not in params:
                        raise EstimateError(f"{path}: device {words[0]} of {words[1]} has no {required}=")
                current["devices"].append({
                    "name": words[0], "nodes": words[1:5], "model": words[5],
                    "w": spice_number(params["w"]), "l": spice_number(params["l"]),
                    "ng": spice_number(params.get("ng", "1")), "m": spice_number(params.get("m", "1")),
                })
    missing = [name for name in names if name not in cells]
    if missing:
        raise EstimateError(f"not in the kit netlist {path}: {' '.join(missing)}")
    return cells


# device models

class Models:
    def __init__(self, corner_lib, corner):
        self.corner_lib = corner_lib
        self.corner = corner
        self.params = {}
        self.files = []
        self.cache = {}
        section = False
        includes = []
        for line in read_lines(corner_lib):
            words = line.split()
            if not words:
                continue
            key = words[0].lower()
            if key == ".lib" and len(words) == 2 and words[1].lower() == corner.lower():
                section = True
            elif section and key == ".endl":
                break
            elif section and key == ".param":
                for name, value in ASSIGNMENT.findall(line.split(None, 1)[1]):
                    self.params[name.lower()] = value
            elif section and key == ".include":
                includes.append(self.resolve(corner_lib, words[1]))
        if not section:
            raise EstimateError(f"no section {corner} in {corner_lib}")
        while includes:
            path = includes.pop(0)
            if path in self.files:
                continue
            self.files.append(path)
            for line in read_lines(path):
                words = line.split()
                if words and words[0].lower() == ".include":
                    includes.append(self.resolve(path, words[1]))

    @staticmethod
    def resolve(parent, name):
        return os.path.normpath(os.path.join(os.path.dirname(parent), name.strip("'\"")))

    def find(self, kind, name):
        for path in self.files:
            lines = read_lines(path)
            for index, line in enumerate(lines):
                words = line.split()
                if len(words) >= 2 and words[0].lower() == kind and words[1].lower() == name.lower():
                    return path, lines, index
        raise EstimateError(f"no {kind} {name} in the files of {self.corner} ({self.corner_lib})")

    def device(self, name):
        if name in self.cache:
            return self.cache[name]
        path, lines, start = self.find(".subckt", name)
        scope = dict(self.params)
        for key, value in ASSIGNMENT.findall(lines[start]):
            scope[key.lower()] = value
        cards = []
        for line in lines[start + 1:]:
            words = line.split()
            if words and words[0].lower() == ".ends":
                break
            if len(words) >= 6 and words[0][0].lower() == "n" and words[5] not in cards:
                cards.append(words[5])
        if not cards:
            raise EstimateError(f"subckt {name} in {path} instantiates no model card")

        # the _rf cards must agree with the plain ones on the oxide
        results = []
        for card in cards:
            card_path, card_lines, index = self.find(".model", card)
            values = {key.lower(): value for key, value in ASSIGNMENT.findall(card_lines[index])}
            where = f"card {card} in {card_path}"
            for required in ("type", "toxo", "epsroxo"):
                if required not in values:
                    raise EstimateError(f"model parameter {required} missing, {where}")
            results.append({
                "subckt_file": path, "card": card, "card_file": card_path,
                "type": "nmos" if evaluate(values["type"], scope, where) > 0 else "pmos",
                "toxo_text": values["toxo"].strip("'"),
                "tox": evaluate(values["toxo"], scope, where),
                "epsrox": evaluate(values["epsroxo"], scope, where),
                "used": sorted(set(re.findall(r"[a-z_]\w*", values["toxo"].lower())) & set(scope)),
                "scope": scope,
            })
        first = results[0]
        for other in results[1:]:
            if abs(other["tox"] - first["tox"]) > 1e-15 or other["epsrox"] != first["epsrox"]:
                raise EstimateError(f"cards {first['card']} and {other['card']} of {name} disagree on the oxide")
        self.cache[name] = first
        return first


# liberty

def group_body(text, start):
    depth = 1
    for match in re.finditer(r"[{}]", text[start:]):
        depth += 1 if match.group(0) == "{" else -1
        if depth == 0:
            return text[start:start + match.start()]
    raise EstimateError("unbalanced braces in the Liberty")


def read_liberty(path, names):
    if not os.path.isfile(path):
        raise EstimateError(f"no file {path}")
    with open(path, errors="replace") as handle:
        text = re.sub(r"/\*.*?\*/", " ", handle.read(), flags=re.S)
    unit = re.search(r'leakage_power_unit\s*:\s*"?\s*([\d.]+)\s*([munpf]?)W', text)
    if not unit:
        raise EstimateError(f"no leakage_power_unit in {path}")
    scale = float(unit.group(1)) * SCALE.get(unit.group(2), 1.0)

    cells = {}
    for match in re.finditer(r'\bcell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', text):
        if match.group(1) not in names:
            continue
        body = group_body(text, match.end())
        total = re.search(r"cell_leakage_power\s*:\s*([^;]+);", body)
        if not total:
            raise EstimateError(f"{match.group(1)} has no cell_leakage_power in {path}")
        states = [spice_number(value) * scale
                  for value in re.findall(r"leakage_power\s*\(\s*\)\s*\{[^{}]*?value\s*:\s*([^;]+);", body)]
        cells[match.group(1)] = {
            "leakage": spice_number(total.group(1)) * scale,
            "states": states,
            "decap": bool(re.search(r"is_decap_cell\s*:\s*true", body)),
        }
    missing = [name for name in names if name not in cells]
    if missing:
        raise EstimateError(f"not in the Liberty {path}: {' '.join(missing)}")
    return cells, f"{unit.group(1)}{unit.group(2)}W"


# counts

def read_counts(path):
    if not os.path.isfile(path):
        raise EstimateError(f"no file {path}")
    rows = []
    seen = set()
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            words = raw.split("#")[0].split()
            if not words:
                continue
            if len(words) != 3 or not words[2].isdigit():
                raise EstimateError(f"{path}:{number}: expected REGION MASTER COUNT, read '{raw.strip()}'")
            if (words[0], words[1]) in seen:
                raise EstimateError(f"{path}:{number}: {words[1]} is counted twice in {words[0]}")
            seen.add((words[0], words[1]))
            rows.append((words[0], words[1], int(words[2])))
    if not rows:
        raise EstimateError(f"no counts in {path}")
    return rows


# ngspice cross-check

def simulate(name, cell, args):
    ngspice = shutil.which("ngspice")
    if not ngspice:
        raise EstimateError("ngspice is not on PATH")
    pins = {"VDD": "vdd", "VSS": "0"}
    other = [pin for pin in cell["pins"] if pin not in pins]
    if other:
        raise EstimateError(f"--simulate needs a cell with only VDD and VSS pins, {name} has {' '.join(other)}")
    osdi = os.path.join(os.path.dirname(os.path.dirname(args.corner_lib)), "osdi")
    for model in ("psp103.osdi", "psp103_nqs.osdi"):
        if not os.path.isfile(os.path.join(osdi, model)):
            raise EstimateError(f"no file {os.path.join(osdi, model)}")

    # ngspice wants x lines for the kit's subckt devices, and cdl writes them as m lines
    body = ["x" + line.strip() if line.strip()[:1].lower() == "m" else line for line in cell["text"]]
    deck = "\n".join([
        f"{name} supply capacitance",
        f".lib {args.corner_lib} {args.corner}",
        *body,
        f".temp {args.temp}",
        f"xdut {' '.join(pins[pin] for pin in cell['pins'])} {name}",
        f"vdd vdd 0 dc {args.vdd} ac 1",
        ".control",
        f"pre_osdi {osdi}/psp103.osdi",
        f"pre_osdi {osdi}/psp103_nqs.osdi",
        "op",
        "let leak = -i(vdd)",
        f"ac lin 1 {args.frequency_hz} {args.frequency_hz}",
        "let cap = real(imag(i(vdd))/(-2*pi*real(frequency)))",
        'echo "result leak $&op1.leak"',
        'echo "result cap $&cap"',
        ".endc",
        ".end",
        "",
    ])
    with tempfile.TemporaryDirectory() as work:
        with open(os.path.join(work, "deck.sp"), "w") as handle:
            handle.write(deck)
        environment = dict(os.environ, OMP_NUM_THREADS="1")
        run = subprocess.run([ngspice, "-n", "-b", "deck.sp"], cwd=work, env=environment,
                             capture_output=True, text=True, timeout=300)
    output = run.stdout + run.stderr
    found = dict(re.findall(r"^result (\w+) (\S+)", output, re.M))
    if run.returncode or set(found) != {"leak", "cap"}:
        tail = "\n".join(output.strip().splitlines()[-15:])
        raise EstimateError(f"ngspice failed on {name} (exit {run.returncode}):\n{tail}")
    return float(found["cap"]), float(found["leak"]) * args.vdd


# report

def table(headers, rows, left=1):
    cells = [[str(value) for value in row] for row in [headers] + rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(headers))]
    lines = []
    for row in cells:
        lines.append("  ".join(value.ljust(width) if column < left else value.rjust(width)
                               for column, (value, width) in enumerate(zip(row, widths))).rstrip())
    lines.insert(1, "  ".join("-" * width for width in widths))
    return "\n".join(lines)


def tie(device, kind, pins):
    drain, gate, source, bulk = device["nodes"]
    rail, other = ("VSS", "VDD") if kind == "nmos" else ("VDD", "VSS")
    if "VDD" not in pins or "VSS" not in pins:
        return "no supply pins"
    if gate == other and drain == source == bulk == rail:
        return "inversion"
    return "signal"


def voltage(value):
    return f"{value:.3f} V" if abs(value) >= 1 else f"{value * 1e3:.1f} mV"


def main():
    parser = argparse.ArgumentParser(description="Decap capacitance, spare and decap leakage, and burst droop estimate.")
    parser.add_argument("cells", nargs="*", help="cells to size besides sg13g2_decap_4 and sg13g2_decap_8")
    parser.add_argument("--counts", required=True, help="lines of REGION MASTER COUNT")
    parser.add_argument("--masters", nargs="+", default=SPARES, help="spare masters whose leakage is listed")
    parser.add_argument("--netlist", default=NETLIST, help="kit CDL or SPICE netlist of the standard cells")
    parser.add_argument("--liberty", default=LIBERTY)
    parser.add_argument("--corner-lib", default=CORNER_LIB)
    parser.add_argument("--corner", default="mos_tt")
    parser.add_argument("--power-mw", type=float, default=143.08)
    parser.add_argument("--period-ns", type=float, default=10.0)
    parser.add_argument("--vdd", type=float, default=1.2)
    parser.add_argument("--simulate", action="store_true", help="cross-check each decap in ngspice")
    parser.add_argument("--temp", type=float, default=25.0)
    parser.add_argument("--frequency-hz", type=float, default=1e6)
    args = parser.parse_args()

    try:
        counts = read_counts(args.counts)
        sized = list(dict.fromkeys(DECAPS + args.cells))
        masters = list(dict.fromkeys(sized + args.masters + [master for _, master, _ in counts]))
        cells = read_cells(args.netlist, masters)
        liberty, unit = read_liberty(args.liberty, masters)
        sized += [master for master in masters if liberty[master]["decap"] and master not in sized]
        models = Models(args.corner_lib, args.corner)

        # oxide
        oxide = {}
        for name in sized:
            for device in cells[name]["devices"]:
                oxide.setdefault(device["model"], models.device(device["model"]))
        print(f"netlist  {args.netlist}")
        print(f"models   {args.corner_lib}, section {args.corner}")
        print(f"liberty  {args.liberty} (leakage unit {unit})")
        print()
        rows = []
        for model, card in oxide.items():
            cox = EPS0 * card["epsrox"] / card["tox"]
            rows.append([model, card["type"], card["card"], os.path.basename(card["card_file"]),
                         card["toxo_text"], f"{card['tox'] * 1e9:.4f}", f"{card['epsrox']:g}",
                         f"{cox * 1e3:.3f}"])
        print(table(["device", "type", "card", "file", "toxo", "tox (nm)", "epsroxo", "cox (fF/um2)"], rows, left=5))
        for card in oxide.values():
            for name in card["used"]:
                print(f"  {name} = {card['scope'][name]}")
        print()

        # devices
        rows = []
        capacitance = {}
        for name in sized:
            total = 0.0
            ties = set()
            for device in cells[name]["devices"]:
                card = oxide[device["model"]]
                kind = tie(device, card["type"], cells[name]["pins"])
                ties.add(kind)
                # w is the total over all ng fingers (the kit's model takes w/ng per finger) and only m multiplies
                value = EPS0 * card["epsrox"] * device["w"] * device["l"] * device["m"] / card["tox"]
                total += value
                rows.append([name, device["name"], card["type"], " ".join(device["nodes"]),
                             f"{device['w'] * 1e6:.3f}", f"{device['l'] * 1e6:.3f}", f"{device['ng']:g}",
                             f"{device['m']:g}", f"{value * 1e15:.3f}", kind])
            capacitance[name] = {"oxide": total, "supply": ties == {"inversion"}}
        print(table(["cell", "device", "type", "d g s b", "w (um)", "l (um)", "ng", "m", "c oxide (fF)", "tie"],
                    rows, left=4))
        print()

        simulated = {}
        if args.simulate:
            for name in sized:
                if capacitance[name]["supply"]:
                    simulated[name] = simulate(name, cells[name], args)
        headers = ["cell", "c oxide (fF)"]
        if simulated:
            headers += ["c ngspice (fF)", "ngspice / oxide", "leakage ngspice (pW)"]
        headers += ["leakage liberty (pW)"]
        rows = []
        for name in sized:
            row = [name, f"{capacitance[name]['oxide'] * 1e15:.3f}"]
            if simulated:
                cap, leak = simulated.get(name, (None, None))
                row += ["-", "-", "-"] if cap is None else [
                    f"{cap * 1e15:.3f}", f"{cap / capacitance[name]['oxide']:.3f}", f"{leak * 1e12:.1f}"]
            row.append(f"{liberty[name]['leakage'] * 1e12:.2f}")
            rows.append(row)
        print(table(headers, rows))
        if simulated:
            print(f"ngspice: small-signal supply capacitance at {args.vdd:g} V and {args.frequency_hz:g} Hz, "
                  f"{args.temp:g} C, {args.corner}")
        for name in sized:
            if not capacitance[name]["supply"]:
                print(f"{name}: devices are not all tied in inversion across VDD and VSS, "
                      "so its oxide figure is not counted as decap")
        print()

        # leakage
        rows = []
        for name in masters:
            states = liberty[name]["states"]
            spread = f"{min(states) * 1e12:.2f} .. {max(states) * 1e12:.2f}" if states else "-"
            rows.append([name, f"{liberty[name]['leakage'] * 1e12:.2f}", spread])
        print(table(["master", "cell_leakage_power (pW)", "by state (pW)"], rows))
        print()

        # regions
        regions = {}
        for region, master, count in counts:
            regions.setdefault(region, []).append((master, count))
        summary = []
        totals = {"cells": 0, "decap": 0, "oxide": 0.0, "sim": 0.0, "leak_decap": 0.0, "leak": 0.0}
        for region, entries in regions.items():
            rows = []
            sums = dict.fromkeys(totals, 0)
            for master, count in entries:
                is_decap = master in capacitance and capacitance[master]["supply"]
                oxide_total = count * capacitance[master]["oxide"] if is_decap else 0.0
                sim_total = count * simulated[master][0] if is_decap and master in simulated else 0.0
                leak = count * liberty[master]["leakage"]
                sums["cells"] += count
                sums["decap"] += count if is_decap else 0
                sums["oxide"] += oxide_total
                sums["sim"] += sim_total
                sums["leak_decap"] += leak if is_decap else 0.0
                sums["leak"] += leak
                row = [master, count, f"{oxide_total * 1e12:.3f}" if is_decap else "-"]
                if simulated:
                    row.append(f"{sim_total * 1e12:.3f}" if is_decap else "-")
                rows.append(row + [f"{leak * 1e6:.4f}"])
            total_row = ["total", sums["cells"], f"{sums['oxide'] * 1e12:.3f}"]
            if simulated:
                total_row.append(f"{sums['sim'] * 1e12:.3f}")
            rows.append(total_row + [f"{sums['leak'] * 1e6:.4f}"])
            headers = ["master", "cells", "c oxide (pF)"] + (["c ngspice (pF)"] if simulated else []) + ["leakage (uW)"]
            print(f"region {region}")
            print(table(headers, rows))
            print()
            summary.append([region, sums])
            for key in totals:
                totals[key] += sums[key]
        summary.append(["total", totals])
        rows = []
        for region, sums in summary:
            row = [region, sums["cells"], sums["decap"], f"{sums['oxide'] * 1e12:.3f}"]
            if simulated:
                row.append(f"{sums['sim'] * 1e12:.3f}")
            rows.append(row + [f"{sums['leak_decap'] * 1e6:.4f}", f"{sums['leak'] * 1e6:.4f}"])
        headers = ["region", "cells", "decap cells", "c oxide (pF)"] + (["c ngspice (pF)"] if simulated else []) \
            + ["decap leakage (uW)", "leakage (uW)"]
        print(table(headers, rows))
        print("spare cells add leakage only, their own supply capacitance is not counted")
        print()

        # burst charge and droop
        charge = args.power_mw * 1e-3 * args.period_ns * 1e-9 / args.vdd
        print(f"charge per cycle  Q = P T / V = {args.power_mw:g} mW x {args.period_ns:g} ns / {args.vdd:g} V "
              f"= {charge * 1e9:.4f} nC")
        if totals["oxide"] <= 0:
            raise EstimateError("no decap capacitance in the counts, so no droop")
        print(f"droop on decap    Q / C = {charge * 1e9:.4f} nC / {totals['oxide'] * 1e9:.4f} nF "
              f"= {voltage(charge / totals['oxide'])} (oxide)")
        if simulated and totals["sim"] > 0:
            print(f"                  Q / C = {charge * 1e9:.4f} nC / {totals['sim'] * 1e9:.4f} nF "
                  f"= {voltage(charge / totals['sim'])} (ngspice)")
        print("the droop counts the decap alone, with no grid resistance and no supply")
    except EstimateError as error:
        print(f"decap_estimate: {error}", file=sys.stderr)
        return 1
    except subprocess.TimeoutExpired as error:
        print(f"decap_estimate: ngspice did not finish: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
