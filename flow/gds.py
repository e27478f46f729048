import array
import glob
import os
import re
import sys
import tempfile
import time

import pya

design = "hanoi"
build_dir = os.environ["BUILD_DIR"]
platform_dir = os.path.join(os.environ["FLOW_HOME"], "platforms/ihp-sg13g2")
sram_dir = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_sram")
def_file = os.path.join(build_dir, "final.def")
gds_file = os.path.join(build_dir, "final.gds")
errors = []

# def with absolute lef paths
# The platform's .lyt names its LEF files relative to the DEF's folder, and a
# DEF read from elsewhere silently loses its vias, so every path is set here.
technology = pya.Technology()
technology.load(os.path.join(platform_dir, "sg13g2.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.map_file = os.path.join(platform_dir, "sg13g2.map")
lefdef.read_lef_with_def = False
lefdef.lef_files = [
    os.path.join(platform_dir, "lef/sg13g2_tech.lef"),
    os.path.join(platform_dir, "lef/sg13g2_stdcell.lef"),
    os.path.join(platform_dir, "lef/sg13g2_io.lef"),
    os.path.join(platform_dir, "lef/bondpad_70x70.lef"),
] + sorted(glob.glob(os.path.join(sram_dir, "lef/RM_IHPSG13_*.lef")))
layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)
print(f"read {def_file}: {top.child_instances()} instances")

# cell layouts
# Each library is copied in its own cell mapping. The SRAM files share cell
# names whose contents differ (RM_IHPSG13_1P_CTRL, for one), so reading them
# into one layout would merge those cells.
masters = {cell.name: cell for cell in layout.each_cell() if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_")}
for cell in masters.values():
    cell.clear()
libraries = [
    os.path.join(platform_dir, "gds/sg13g2_stdcell.gds"),
    os.path.join(platform_dir, "gds/sg13g2_io.gds"),
    os.path.join(platform_dir, "gds/bondpad_70x70.gds"),
] + [os.path.join(sram_dir, f"gds/{name}.gds") for name in sorted(masters) if name.startswith("RM_IHPSG13_")]
merged = set()
for path in libraries:
    library = pya.Layout()
    library.read(path)
    pairs = [(masters[cell.name].cell_index(), cell.cell_index()) for cell in library.each_cell() if cell.name in masters and cell.name not in merged]
    if not pairs:
        errors.append(f"{path} holds no cell of the design")
        continue
    mapping = pya.CellMapping()
    mapping.for_multi_cells_full(layout, [target for target, _ in pairs], library, [source for _, source in pairs])
    layout.copy_tree_shapes(library, mapping)
    merged.update(library.cell(source).name for _, source in pairs)
    print(f"merged {len(pairs)} cells from {path}")

# checks of the merge
# The kit's SRAM files hold a few empty BITKIT cells of their own.
kit_empty = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_")
for name in sorted(set(masters) - merged):
    errors.append(f"no layout for {name}")
for cell in layout.each_cell():
    if cell.is_empty() and not kit_empty.match(cell.name):
        errors.append(f"empty cell {cell.name}")
    if cell.cell_index() != top.cell_index() and cell.parent_cells() == 0:
        errors.append(f"orphan cell {cell.name}")
cuts = {19: "Via1", 29: "Via2", 49: "Via3", 66: "Via4", 125: "TopVia1", 133: "TopVia2"}
via_count = dict.fromkeys(cuts.values(), 0)
for instance in top.each_inst():
    cell = layout.cell(instance.cell_index)
    if cell.name.startswith("VIA_"):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            if info.layer in cuts and info.datatype == 0 and not cell.shapes(index).is_empty():
                via_count[cuts[info.layer]] += instance.size()
print("vias " + ", ".join(f"{name} {count}" for name, count in via_count.items()))
if not sum(via_count.values()):
    errors.append("no vias in the top cell")
for error in errors:
    print(f"ERROR {error}")
if errors:
    sys.exit(1)

# names without dollar signs
# The copies of cells that two SRAM files share get a dollar sign, which Tcl
# tools such as Magic read as a variable, so it becomes an underscore.
for cell in layout.each_cell():
    if "$" in cell.name:
        cell.name = cell.name.replace("$", "_")

# seal ring
# The kit's PCell adds its edge box on each side of the given size, so the
# ring with its boundary covers the die exactly. The ring is flattened into the
# top cell, so that the top holds no cell that the database lacks.
die = pya.Region(top.shapes(layout.layer(189, 4))).bbox()
if die.empty():
    sys.exit("ERROR the DEF gave no die area")
seal_library = pya.Library.library_by_name("SG13_dev")
if seal_library is None:
    sys.exit("ERROR no SG13_dev library, run klayout -n sg13g2 with KLAYOUT_PATH at the kit")
seal_declaration = seal_library.layout().pcell_declaration("sealring")
seal_defaults = {parameter.name: parameter.default for parameter in seal_declaration.get_parameters()}
edge_box = float(re.sub("[a-z]+", "", seal_defaults["edgeBox"]))
seal_width = die.width() * layout.dbu - 2 * edge_box
seal_height = die.height() * layout.dbu - 2 * edge_box
seal_variant = layout.add_pcell_variant(seal_library, seal_declaration.id(), {"w": f"{seal_width}u", "l": f"{seal_height}u"})
seal_index = layout.convert_cell_to_static(seal_variant)
layout.delete_cell(seal_variant)
seal = pya.Region(layout.cell(seal_index).begin_shapes_rec(layout.layer(39, 0))).moved(die.left, die.bottom)
top.insert(pya.CellInstArray(seal_index, pya.Trans(die.left, die.bottom))).flatten()
layout.delete_cell(seal_index)
print(f"seal ring {seal.bbox()}")

# fill
# Activ and GatPoly fill stays clear of every cell, and metal fill of the pads
# and, below Metal5, of the SRAMs. Metal2 to Metal5 fill also goes over the I/O
# fillers between the pads, kept clear of their own metal: in run r07 the kit's
# density deck found Metal2 at 29.6% of the die against a minimum of 35%, and
# the pad ring is a fifth of the die. Metal1 fill goes only over core fillers,
# where it sits between the rails, so its grid follows the rows.
micron = round(1 / layout.dbu)


def um(value):
    return round(value * micron)


with open(def_file) as handle:
    header = [line.split() for line in handle if line.startswith(("UNITS ", "ROW "))][:3]
def_micron = int(header[0][3])
row_origin = int(header[1][4]) * micron // def_micron
row_height = abs(int(header[2][4]) - int(header[1][4])) * micron // def_micron


def kind_of(name):
    if name.startswith("sg13g2_fill_"):
        return "filler"
    if name.startswith("RM_IHPSG13_"):
        return "macro"
    if name.startswith("sg13g2_Filler"):
        return "iofiller"
    if name.startswith(("sg13g2_IOPad", "sg13g2_Corner", "bondpad_")):
        return "pad"
    return "logic"


outlines = {"logic": pya.Region(), "filler": pya.Region(), "pad": pya.Region(), "iofiller": pya.Region(), "macro": pya.Region()}
for instance in top.each_inst():
    name = layout.cell(instance.cell_index).name
    if name.startswith("VIA_"):
        continue
    outlines[kind_of(name)].insert(instance.bbox())
for region in outlines.values():
    region.merged_semantics = False
inside = seal.holes().sized(-um(5))
outside = pya.Region(die.enlarged(um(100), um(100))) - inside


def grid(width, height, pitch_x, pitch_y, origin_y=0, origin_x=0):
    row = pya.Region()
    for x in range(die.left + origin_x % pitch_x, die.right - width, pitch_x):
        row.insert(pya.Box(x, 0, x + width, height))
    boxes = pya.Region()
    first = die.bottom + (origin_y - die.bottom) % pitch_y
    for y in range(first, die.top - height, pitch_y):
        boxes.insert(row.moved(0, y))
    return boxes


def drawn(number, skipped):
    iterator_layers = [layout.layer(number, datatype) for datatype in (0, 2, 23)]
    shapes = pya.Region()
    shapes.merged_semantics = False
    for index in iterator_layers:
        iterator = top.begin_shapes_rec(index)
        if skipped:
            iterator.unselect_cells(skipped)
        shapes.insert(iterator)
    return shapes


def add_fill(passes, boxes, keepout):
    boxes.merged_semantics = False
    keepout.merged_semantics = False
    kept = boxes.not_interacting(keepout)
    passes.append(kept)
    return kept


cell_names = {kind: [] for kind in outlines}
for name in masters:
    cell_names[kind_of(name)].append(name)


def fill_devices():
    device_keepout = outside.dup()
    for region in outlines.values():
        device_keepout += region.sized(um(1.1))
    # Activ squares with a GatPoly bar in the gap beside each
    activ = []
    add_fill(activ, grid(um(3.6), um(3.6), um(5.1), um(5.0)), device_keepout)
    gatpoly = []
    add_fill(gatpoly, grid(um(0.7), um(3.6), um(5.1), um(5.0)).moved(um(4.0), 0), device_keepout)
    return [("Activ", 1, activ), ("GatPoly", 5, gatpoly)]


# layer, GDS number, cells kept clear, and passes of box width, height, space
# to fill and space to drawn metal
# The second pass puts narrow boxes along the preferred direction into the
# gaps between routed wires, where the first leaves none.
# A third pass puts the smallest legal squares (1 um, 0.45 um from drawn metal
# and other fill, against the kit's 0.42) into what is left: in run r07 the
# kit's density deck found Metal2 at 29.6% of the die (minimum 35%) and ten
# 800 um windows of Metal2 and three of Metal3 under 25% over the logic.
# With these passes, on the chip of run r08, the deck still found two windows of
# Metal2 (23.1% and 24.3%) and one of Metal3 (24.9%) under 25%. On those two
# layers the first pass keeps 0.6 um from drawn metal instead of 1.0, and a
# fourth pass repeats the squares on a grid shifted by half its pitch, which
# finds the gaps that the first grid's squares straddle. With those, the deck
# found one window of Metal2 at 24.87% (run r10), and Metal2 gets two more
# passes of squares, shifted along one axis each. With those, the window read
# 24.97% (run r11), and four more passes at quarter-pitch offsets follow.
shifted = (1.0, 1.0, 0.45, 0.45, 0.725, 0.725)
shifted_x = (1.0, 1.0, 0.45, 0.45, 0.725, 0.0)
shifted_y = (1.0, 1.0, 0.45, 0.45, 0.0, 0.725)
quarter = [(1.0, 1.0, 0.45, 0.45, x, y) for x, y in ((0.36, 0.36), (1.09, 1.09), (0.36, 1.09), (1.09, 0.36))]
metals = [
    ("Metal1", 8, ["logic", "pad", "iofiller", "macro"], [(2.0, 2.4, 0.6, 0.45)]),
    ("Metal2", 10, ["pad", "macro"], [(2.0, 5.0, 1.2, 0.6), (1.0, 2.5, 0.45, 0.45), (1.0, 1.0, 0.45, 0.45), shifted, shifted_x, shifted_y, *quarter]),
    ("Metal3", 30, ["pad", "macro"], [(5.0, 2.0, 1.2, 0.6), (2.5, 1.0, 0.45, 0.45), (1.0, 1.0, 0.45, 0.45), shifted]),
    ("Metal4", 50, ["pad", "macro"], [(2.0, 5.0, 1.2, 1.0), (1.0, 2.5, 0.45, 0.45), (1.0, 1.0, 0.45, 0.45)]),
    ("Metal5", 67, ["pad"], [(5.0, 2.0, 1.2, 1.0), (2.5, 1.0, 0.45, 0.45), (1.0, 1.0, 0.45, 0.45)]),
    ("TopMetal1", 126, ["pad", "iofiller"], [(10.0, 5.0, 3.0, 4.9)]),
    ("TopMetal2", 134, ["pad", "iofiller"], [(5.0, 10.0, 3.0, 4.9)]),
]


def fill_metal(name, number, blocked, passes):
    shapes = drawn(number, [masters[cell].cell_index() for kind in blocked for cell in cell_names[kind]])
    filled = pya.Region()
    filled.merged_semantics = False
    kept = []
    for width, height, fill_space, drawn_space, *offset in passes:
        shift_x, shift_y = (um(offset[0]), um(offset[1])) if offset else (0, 0)
        keepout = outside + shapes.sized(um(drawn_space)) + filled.sized(um(fill_space))
        for kind in blocked:
            keepout += outlines[kind].sized(um(drawn_space))
        if name == "Metal1":
            boxes = grid(um(width), um(height), um(width + fill_space), row_height, row_origin + (row_height - um(height)) // 2)
        else:
            boxes = grid(um(width), um(height), um(width + fill_space), um(height + fill_space), shift_y, shift_x)
        filled += add_fill(kept, boxes, keepout)
    return [(name, number, kept)]


# one process a layer
# The layers are independent, so each is filled in a forked copy of the
# layout, which writes its boxes in order to a file of its own. The parent
# makes the layers and inserts the boxes in the order of a serial fill, so the
# GDS is the same as that of one process (run r22's, compared record by
# record). The serial fill took 47 minutes, Metal2's passes alone 35.
for number in (1, 5):
    layout.layer(number, 22)
for name, number, *_ in metals:
    for datatype in (0, 2, 23, 22):
        layout.layer(number, datatype)
jobs = [fill_devices] + [lambda metal=metal: fill_metal(*metal) for metal in metals]
scratch = tempfile.mkdtemp(prefix="fill_", dir=build_dir)
limit = max(1, int(os.environ.get("FLOW_THREADS", "1")))
running = {}
failed = []
started = time.time()
for index, job in enumerate(jobs):
    while len(running) >= limit:
        pid, status = os.wait()
        if status:
            failed.append(running[pid])
        del running[pid]
    pid = os.fork()
    if pid == 0:
        status = 1
        try:
            with open(os.path.join(scratch, f"{index}.bin"), "wb") as handle:
                for name, number, passes in job():
                    handle.write(f"{name} {number} {len(passes)}\n".encode())
                    for kept in passes:
                        corners = array.array("i")
                        for polygon in kept.each():
                            if not polygon.is_box():
                                raise ValueError(f"{name} fill shape is not a box")
                            box = polygon.bbox()
                            corners.extend((box.left, box.bottom, box.right, box.top))
                        handle.write(f"{len(corners)}\n".encode())
                        corners.tofile(handle)
            status = 0
        except Exception as error:
            print(f"ERROR fill job {index}: {error}", flush=True)
        finally:
            os._exit(status)
    running[pid] = index
while running:
    pid, status = os.wait()
    if status:
        failed.append(running[pid])
    del running[pid]
if failed:
    sys.exit(f"ERROR fill jobs {sorted(failed)} failed")

for index in range(len(jobs)):
    path = os.path.join(scratch, f"{index}.bin")
    with open(path, "rb") as handle:
        while True:
            header = handle.readline().split()
            if not header:
                break
            name, number, count = header[0].decode(), int(header[1]), int(header[2])
            for _ in range(count):
                corners = array.array("i")
                corners.fromfile(handle, int(handle.readline()))
                kept = pya.Region()
                kept.merged_semantics = False
                for offset in range(0, len(corners), 4):
                    kept.insert(pya.Box(*corners[offset:offset + 4]))
                top.shapes(layout.layer(number, 22)).insert(kept)
                print(f"{name} fill {kept.count()} boxes, {100 * kept.area() / die.area():.1f}% of the die")
    os.remove(path)
os.rmdir(scratch)
print(f"fill in {len(jobs)} processes, {time.time() - started:.0f} s")

options = pya.SaveLayoutOptions()
options.write_context_info = False
layout.write(gds_file, options)
print(f"wrote {gds_file}")
