import argparse
import csv
import hashlib
import os
import re
import shutil
import sys


REPORTS_NOTE = """IR drop and current density of the final database

ir_peak.txt     worst static drop of each supply net in the sign-off command's peak window
em_peak.txt     current density of every strap, via and pad connection in that window (make check-current)
ir_WINDOW.txt   grid analysis of make grid-ir: power, worst drop of each net with its place, pad drops
em_WINDOW.txt   current density in that window, each layer's worst against 56% of the LEF limit
power_WINDOW.txt  power by group in that window

The windows are the symbol-2 burst (sym2), an idle window between bursts (idle) and the three
BIST phases (bist_phase1 to bist_phase3). The supplies are ideal at the core supply pads, and the
pad cells' own current is left out. Macro power rests on the SRAMs' typical-only Liberty, so every
power, drop and current-density figure here is an estimate.
"""


class HandoffError(Exception):
    pass


def newest_input(path, reference):
    if not os.path.isfile(path):
        raise HandoffError(f"{path}: no such file")
    if os.path.getmtime(path) < os.path.getmtime(reference):
        raise HandoffError(f"{path} is older than {reference}, so it was not made from the final database")


def peak_drop(signoff_dir):
    lines = ["Static IR drop in the sign-off command's peak window (its power check's workload window),",
             "read from its ir folder. Macro power rests on the SRAMs' typical-only Liberty and is an estimate.",
             ""]
    for net in ("VDD", "VSS"):
        log_path = os.path.join(signoff_dir, "ir", f"{net}.log")
        voltage_path = os.path.join(signoff_dir, "ir", f"{net}.voltage.csv")
        with open(log_path) as log:
            text = log.read()
        supply = re.search(r"^Supply voltage\s*:\s*(\S+) V", text, re.M)
        power = re.search(r"^Total power\s*:\s*(\S+) W", text, re.M)
        if not supply or not power:
            raise HandoffError(f"{log_path}: no supply voltage or total power")
        supply = float(supply[1])
        worst = None
        with open(voltage_path) as table:
            for row in csv.DictReader(table):
                drop = abs(supply - float(row["Voltage"]))
                if worst is None or drop > worst[0]:
                    worst = (drop, row)
        if worst is None:
            raise HandoffError(f"{voltage_path}: no rows")
        drop, row = worst
        reference = supply if supply > 0 else 1.2
        lines.append(f"{net}: worst drop {1000 * drop:.2f} mV ({100 * drop / reference:.3f}% of {reference:.2f} V) "
                     f"at {row['Instance']} {row['Terminal']} {row['Layer']} ({row['X location']}, {row['Y location']}), "
                     f"window power {1000 * float(power[1]):.1f} mW")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True)
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--phys", required=True)
    parser.add_argument("--design", default="hanoi")
    parser.add_argument("--out", required=True)
    parser.add_argument("--windows", nargs="+", default=["sym2", "idle", "bist_phase1", "bist_phase2", "bist_phase3"])
    args = parser.parse_args()

    final = os.path.join(args.build, "final.odb")
    views = os.path.join(args.build, "views")
    design = args.design
    files = {
        f"{design}.gds": os.path.join(args.build, "final.gds"),
        f"{design}.v": os.path.join(views, f"{design}.v"),
        f"{design}_pg.v": os.path.join(views, f"{design}_pg.v"),
        f"{design}.lef": os.path.join(views, f"{design}.lef"),
    }
    for corner in ("slow", "typ", "fast"):
        files[f"{design}_{corner}.lib"] = os.path.join(views, f"{design}_{corner}.lib")
        files[f"{design}_{corner}.spef"] = os.path.join(views, f"{design}_{corner}.spef")
    for mode in ("func", "shift", "bist", "capture"):
        files[f"{design}_{mode}.sdc"] = os.path.join(views, f"{design}_{mode}.sdc")
    files["reports/em_peak.txt"] = os.path.join(args.phys, "logs", "check_current.log")
    files["spare_cells.txt"] = os.path.join(args.build, "spare_cells.txt")
    for window in args.windows:
        folder = os.path.join(args.phys, "ir", window)
        files[f"reports/ir_{window}.txt"] = os.path.join(folder, "grid_ir.log")
        files[f"reports/em_{window}.txt"] = os.path.join(folder, "check_current.log")
        files[f"reports/power_{window}.txt"] = os.path.join(folder, "power.txt")
    gatesim = os.path.join(args.signoff, "gatesim", "final")
    bist_logs = sorted(name for name in os.listdir(gatesim) if name.startswith("run.test=bist.")) \
        if os.path.isdir(gatesim) else []
    if not any(name.endswith(".log") for name in bist_logs):
        raise HandoffError(f"{gatesim}: no gatesim log of test=bist on the final netlist")
    for name in bist_logs:
        files[f"gatesim/{name}"] = os.path.join(gatesim, name)

    for source in files.values():
        newest_input(source, final)
    for name in ("VDD", "VSS"):
        newest_input(os.path.join(args.signoff, "ir", f"{name}.voltage.csv"), final)

    if os.path.isdir(args.out):
        shutil.rmtree(args.out)
    os.makedirs(os.path.join(args.out, "reports"))
    os.makedirs(os.path.join(args.out, "gatesim"))
    for name, source in files.items():
        shutil.copyfile(source, os.path.join(args.out, name))
    with open(os.path.join(args.out, "reports", "ir_peak.txt"), "w") as report:
        report.write(peak_drop(args.signoff))
    with open(os.path.join(args.out, "reports", "README.txt"), "w") as note:
        note.write(REPORTS_NOTE)

    manifest = []
    for root, _, names in os.walk(args.out):
        for name in names:
            path = os.path.join(root, name)
            digest = hashlib.sha256()
            with open(path, "rb") as handle:
                for block in iter(lambda: handle.read(1 << 20), b""):
                    digest.update(block)
            manifest.append((os.path.relpath(path, args.out), os.path.getsize(path), digest.hexdigest()))
    with open(os.path.join(args.out, "MANIFEST"), "w") as listing:
        for name, size, digest in sorted(manifest):
            listing.write(f"{digest}  {size:>12}  {name}\n")
    print(f"hand-off: {len(manifest) + 1} files in {args.out}")


if __name__ == "__main__":
    try:
        main()
    except (HandoffError, OSError) as error:
        print(f"FAIL hand-off: {error}")
        sys.exit(1)
