"""Spacing beside wide TopMetal2 lines, the kit's recommended rule TM2.bR.

TM2.bR asks for 5.0 um between TopMetal2 lines where at least one of them is
wider than 5.0 um and they run side by side for more than 50.0 um. It is one
of the kit's recommended rules, which the sign-off command's drc leaves out.
This check runs the rule in two ways and fails on a marker of either:

- the kit's own deck, with its TopMetal2 table alone (TM2.a, TM2.b and, with
  recommended rules on, TM2.bR);
- the rule as the kit's rule table states it: every pair of TopMetal2 edges
  closer than 5.0 um, measured by projection over more than 50.0 um, of which
  at least one lies on a part of the layer wider than 5.0 um. The kit's deck
  leaves out a pair of lines that are both wide along their whole facing
  edges, so this form is the stricter one. Like the deck, it leaves out
  TopMetal2 inside inductor (IND) regions.

usage: drc_tm2.py --gds GDS --top CELL --out DIR
"""
import argparse
import glob
import os
import subprocess
import sys

import klayout.db as db
import klayout.rdb as rdb

TOPMETAL2 = (134, 0)
IND = (27, 0)
SPACE_UM = 5.0
WIDTH_UM = 5.0
RUN_UM = 50.0
KIT_RULES = ("TM2.a", "TM2.b", "TM2.bR")
MAX_LISTED = 20

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

failures = []


def fail(text):
    failures.append(text)
    print(f"FAIL {text}")


if not os.path.isfile(args.gds):
    sys.exit(f"FAIL {args.gds}: no such file")
os.makedirs(args.out, exist_ok=True)

# the layout
layout = db.Layout()
layout.read(args.gds)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"FAIL {args.gds} holds no cell {args.top}")
index = layout.find_layer(*TOPMETAL2)
if index is None:
    sys.exit(f"FAIL {args.gds} holds no TopMetal2 ({TOPMETAL2[0]}/{TOPMETAL2[1]})")
dbu = layout.dbu
metal = db.Region(top.begin_shapes_rec(index))
metal.merge()
if metal.is_empty():
    sys.exit(f"FAIL {args.gds} has no TopMetal2 shape under {args.top}")

# the kit's deck, TopMetal2 table
deck = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py")
if not os.path.isfile(deck):
    sys.exit(f"FAIL {deck}: no such file")
kit_dir = os.path.join(args.out, "kit")
for old in glob.glob(os.path.join(kit_dir, "*")):
    os.remove(old)
command = [sys.executable, deck, f"--path={args.gds}", f"--topcell={args.top}", "--table=topmetal2",
           f"--run_dir={kit_dir}"]
print("kit deck:", " ".join(command))
result = subprocess.run(command, capture_output=True, text=True)
with open(os.path.join(args.out, "kit_deck.log"), "w") as log:
    log.write(result.stdout + result.stderr)
# The deck ends with code 1 when it finds a marker, and also on other errors,
# so a code of 1 stands only beside a report that holds markers.
if result.returncode not in (0, 1):
    sys.exit(f"FAIL the kit's deck ended with code {result.returncode}, see {args.out}/kit_deck.log")
deck_logs = glob.glob(os.path.join(kit_dir, "*_topmetal2.log"))
reports = glob.glob(os.path.join(kit_dir, "*_topmetal2.lyrdb"))
if len(deck_logs) != 1 or len(reports) != 1:
    sys.exit(f"FAIL the kit's deck left {len(deck_logs)} table logs and {len(reports)} reports in {kit_dir}, 1 of each expected")
deck_log = open(deck_logs[0]).read()
if "RECOMMENDED enabled: true" not in deck_log:
    sys.exit("FAIL the kit's deck ran without its recommended rules")
for rule in KIT_RULES:
    if f"Executing rule {rule}\n" not in deck_log:
        sys.exit(f"FAIL the kit's deck did not run {rule}")
if "completed in" not in deck_log:
    sys.exit("FAIL the kit's deck did not complete its TopMetal2 table")
database = rdb.ReportDatabase("kit")
database.load(reports[0])
counts = {}
for category in database.each_category():
    counts[category.name()] = category.num_items()
for rule in KIT_RULES:
    if rule not in counts:
        sys.exit(f"FAIL the kit's report holds no category {rule}")
for name, count in sorted(counts.items()):
    print(f"kit deck {name}: {count} markers")
    if count:
        fail(f"kit deck {name}: {count} markers, see {reports[0]}")
if result.returncode == 1 and not any(counts.values()):
    sys.exit(f"FAIL the kit's deck ended with code 1 and no marker, see {args.out}/kit_deck.log")
for item in database.each_item():
    print(f"  marker {database.category_by_id(item.category_id()).name()}: "
          + "; ".join(value.to_s() for value in item.each_value())[:200])

# the rule as its table states it
ind_index = layout.find_layer(*IND)
if ind_index is not None:
    ind = db.Region(top.begin_shapes_rec(ind_index))
    if not ind.is_empty():
        print(f"IND regions: {ind.count()}, TopMetal2 inside them left out")
        metal = metal - ind
half_width = round(WIDTH_UM / 2 / dbu)
wide = metal.sized(-half_width).sized(half_width) & metal
space = round(SPACE_UM / dbu)
min_run = round(RUN_UM / dbu) + 1
pairs = metal.space_check(space, False, db.Metrics.Projection, None, min_run, None)
near_wide = pairs.interacting(wide)
print(f"TopMetal2: {metal.count()} merged shapes, {wide.count()} wide parts; "
      f"{pairs.count()} pairs closer than {SPACE_UM} um over more than {RUN_UM} um, {near_wide.count()} beside a wide part")
listed = 0
for pair in near_wide.each():
    box = pair.bbox()
    if listed < MAX_LISTED:
        print(f"  TM2.bR at ({box.center().x * dbu:.2f}, {box.center().y * dbu:.2f}): "
              f"space {pair.distance() * dbu:.2f} um, run {pair.first.length() * dbu:.2f} um")
    listed += 1
if near_wide.count():
    fail(f"TM2.bR as stated: {near_wide.count()} markers")
else:
    print("TM2.bR as stated: 0 markers")

if failures:
    print(f"drc_tm2: FAIL ({len(failures)} failed)")
    sys.exit(1)
print("drc_tm2: PASS")
