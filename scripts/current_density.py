# ============================================================================
# current_density.py -- supply wire and via currents against the LEF limits
# ============================================================================

import csv
import os
import re
import sys
from collections import defaultdict

import odb
import openroad

# Currents at 1.25 times the workload, held to 60% of the LEF limit for
# the mission's life
SCALE = 1.25
DERATE = 0.60
CORE_SUPPLY = 1.20
BUCKET_UM = 50.0
HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
          "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]

errors = 0


def fail(message):
    global errors
    errors += 1
    print(f"FAIL {message}")


def stop(message):
    print(f"FAIL {message}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Limits from the technology LEF
# ----------------------------------------------------------------------------

# Entry of the largest tabulated width or cut area not above the key
def lookup(table, key):
    value = table[0][1]
    for bound, entry in table:
        if key >= bound:
            value = entry
    return value


# Layer types, and per layer a table of (width or cut area, mA)
def read_limits(path):
    limits = {}
    kinds = {}
    layer = None
    statements = []
    with open(path) as stream:
        for line in stream:
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if layer is None:
                if words[0] == "LAYER" and len(words) == 2:
                    layer, statements = words[1], []
                continue
            if words == ["END", layer]:
                kinds[layer], limit = parse_layer(layer, statements)
                if limit is not None:
                    limits[layer] = limit
                layer = None
                continue
            statements.extend(" ".join(words).replace(";", " ; ").split())
    return kinds, limits


def parse_layer(layer, tokens):
    sentences = []
    current = []
    for token in tokens:
        if token == ";":
            sentences.append(current)
            current = []
        else:
            current.append(token)
    kind = next((words[1] for words in sentences if words[:1] == ["TYPE"] and len(words) == 2), None)
    for index, words in enumerate(sentences):
        if words[:2] != ["DCCURRENTDENSITY", "AVERAGE"]:
            continue
        rest = words[2:]
        try:
            if len(rest) == 1:
                return kind, [(0.0, float(rest[0]))]
            if rest[:1] in (["WIDTH"], ["CUTAREA"]):
                keys = [float(word) for word in rest[1:]]
                entries = sentences[index + 1] if index + 1 < len(sentences) else []
                if entries[:1] != ["TABLEENTRIES"] or len(entries) - 1 != len(keys):
                    raise ValueError("TABLEENTRIES does not match the keys")
                return kind, sorted(zip(keys, (float(word) for word in entries[1:])))
            raise ValueError("unknown form")
        except ValueError as error:
            stop(f"DCCURRENTDENSITY of {layer} not understood ({' '.join(words)}): {error}")
    return kind, None


# ----------------------------------------------------------------------------
# Supply shapes from the database
# ----------------------------------------------------------------------------

class Shapes:
    def __init__(self, block, net, dbu):
        self.size = round(BUCKET_UM * dbu)
        self.wires = defaultdict(list)
        self.vias = defaultdict(list)
        self.via_list = []
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    self.add_via(box)
                else:
                    self.add_wire(box.getTechLayer().getName(),
                                  (box.xMin(), box.yMin(), box.xMax(), box.yMax()), "grid")
        # The solver also places nodes in the pins of cells, SRAMs, pads and
        # bond pads, so their shapes give the width there
        for iterm in net.getITerms():
            owner = "pin of " + iterm.getInst().getName().replace("\\", "")
            for layer, rect in iterm.getGeometries():
                if layer.getType() == "ROUTING":
                    self.add_wire(layer.getName(), (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()), owner)

    def buckets(self, box):
        for x in range(box[0] // self.size, box[2] // self.size + 1):
            for y in range(box[1] // self.size, box[3] // self.size + 1):
                yield x, y

    def add_wire(self, layer, box, owner):
        for key in self.buckets(box):
            self.wires[(layer,) + key].append((box, owner))

    def add_via(self, box):
        via = box.getBlockVia() or box.getTechVia()
        origin_x, origin_y = box.getViaXY()
        cuts = [shape for shape in via.getBoxes() if shape.getTechLayer().getType() == "CUT"]
        if not cuts:
            stop(f"via {via.getName()} has no cut")
        layer = cuts[0].getTechLayer().getName()
        area = (cuts[0].xMax() - cuts[0].xMin()) * (cuts[0].yMax() - cuts[0].yMin())
        entry = {"layer": layer, "cuts": len(cuts), "area": area, "current": 0.0, "rows": 0,
                 "at": (origin_x, origin_y), "box": (box.xMin(), box.yMin(), box.xMax(), box.yMax())}
        self.via_list.append(entry)
        for key in self.buckets(entry["box"]):
            self.vias[(layer,) + key].append(entry)

    def holding(self, layer, point):
        return [(box, owner) for box, owner in self.wires.get((layer, point[0] // self.size, point[1] // self.size), ())
                if box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]]

    # Width across the run of the widest shape holding the whole segment.
    # A segment that passes from one shape into another is judged at the
    # narrower of the two.
    def width(self, layer, start, end):
        run_x, run_y = abs(end[0] - start[0]), abs(end[1] - start[1])

        def across(box):
            if run_x > run_y:
                return box[3] - box[1]
            if run_y > run_x:
                return box[2] - box[0]
            return min(box[2] - box[0], box[3] - box[1])

        at_start = self.holding(layer, start)
        at_end = self.holding(layer, end)
        both = [(box, owner) for box, owner in at_start if (box, owner) in at_end]
        if both:
            return max((across(box), owner) for box, owner in both)
        if not at_start or not at_end:
            return None
        return min(max((across(box), owner) for box, owner in at_start),
                   max((across(box), owner) for box, owner in at_end))

    # The solver splits a via array into several resistors, whose nodes lie
    # in the array or beside it. Their currents are summed per array.
    def via(self, cut, points):
        found = []
        for point in points:
            for entry in self.vias.get((cut, point[0] // self.size, point[1] // self.size), ()):
                box = entry["box"]
                if box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3] \
                        and all(entry is not other for other in found):
                    found.append(entry)
        if len(found) > 1:
            both = [entry for entry in found
                    if all(entry["box"][0] <= point[0] <= entry["box"][2]
                           and entry["box"][1] <= point[1] <= entry["box"][3] for point in points)]
            found = both if len(both) == 1 else found
        if not found:
            # Nodes beside a via array: the one via inside the span of the two
            span = (min(points[0][0], points[1][0]), min(points[0][1], points[1][1]),
                    max(points[0][0], points[1][0]), max(points[0][1], points[1][1]))
            for key in self.buckets(span):
                for entry in self.vias.get((cut,) + key, ()):
                    box = entry["box"]
                    if box[0] <= span[2] and span[0] <= box[2] and box[1] <= span[3] and span[1] <= box[3] \
                            and all(entry is not other for other in found):
                        found.append(entry)
        return found



# ----------------------------------------------------------------------------
# Feed points and static drop
# ----------------------------------------------------------------------------

def read_feeds(path):
    if not os.path.isfile(path):
        stop(f"{path} does not exist")
    feeds = {}
    text = open(path).read()
    for name, body in re.findall(r"sources\.(\w+)\s*=\s*\[(.*?)\n\]", text, re.S):
        feeds[name] = [(layer, float(x), float(y))
                       for layer, x, y in re.findall(r'\["(\w+)",\s*([-\d.]+),\s*([-\d.]+)\]', body)]
    if not feeds:
        stop(f"{path} lists no feed point")
    return feeds


def report_drop(name, stem, feeds, ground):
    log = stem + ".log"
    voltages = stem + ".voltage.csv"
    for path in (log, voltages):
        if not os.path.isfile(path):
            fail(f"{name}: {path} does not exist")
            return
    figures = {}
    for line in open(log):
        match = re.match(r"\s*(Total power|Supply voltage)\s*:\s*([-+\d.eE]+)", line)
        if match:
            figures[match.group(1)] = float(match.group(2))
    if len(figures) != 2:
        fail(f"{name}: {log} gives no total power and supply voltage")
        return
    # A ground net's drop is given against the core supply
    supply = figures["Supply voltage"] if not ground else CORE_SUPPLY
    worst = None
    with open(voltages, newline="") as stream:
        reader = csv.reader(stream)
        next(reader, None)
        for line, row in enumerate(reader, start=2):
            try:
                volts = float(row[5])
                point = (row[0], float(row[3]), float(row[4]))
            except (ValueError, IndexError):
                stop(f"{voltages} line {line} not understood: {','.join(row)}")
            drop = volts if ground else supply - volts
            if worst is None or drop > worst[0]:
                worst = (drop, point)
    if worst is None:
        fail(f"{name}: {voltages} holds no node")
        return
    print(f"\n{name}: {figures['Total power'] * 1e3:.1f} mW at {figures['Supply voltage']:.2f} V, fed at {len(feeds)} points")
    for layer, x, y in feeds:
        print(f"  feed      {layer} at ({x:.2f}, {y:.2f})")
    drop, (instance, x, y) = worst
    print(f"  worst drop {drop * 1e3:.1f} mV ({drop / supply:.3%} of {supply:.2f} V) at "
          f"{instance} ({x:.2f}, {y:.2f})")


# ----------------------------------------------------------------------------
# Currents of one net
# ----------------------------------------------------------------------------

def check_net(name, path, shapes, cuts_between, kinds, limits, dbu):
    worst_wire = None
    worst_grid = None
    worst_via = None
    over = []
    unplaced = []
    rows = 0
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if header is None or [word.strip() for word in header] != HEADER:
            stop(f"{path}: header is {header}, not {','.join(HEADER)}")
        for line, row in enumerate(reader, start=2):
            try:
                if len(row) != 7:
                    raise ValueError(f"{len(row)} fields")
                lower, upper = row[0].strip(), row[3].strip()
                start = (round(float(row[1]) * dbu), round(float(row[2]) * dbu))
                end = (round(float(row[4]) * dbu), round(float(row[5]) * dbu))
                amperes = abs(float(row[6]))
            except ValueError as error:
                stop(f"{path} line {line} not understood ({error}): {','.join(row)}")
            rows += 1
            milliamps = amperes * 1e3 * SCALE
            if lower == upper:
                if lower not in limits or kinds.get(lower) != "ROUTING":
                    stop(f"{path} line {line}: no current limit for routing layer {lower}")
                found = shapes.width(lower, start, end)
                if found is None:
                    unplaced.append(line)
                    continue
                width_um = found[0] / dbu
                limit = DERATE * lookup(limits[lower], width_um) * width_um
                ratio = milliamps / limit
                middle = ((start[0] + end[0]) / 2 / dbu, (start[1] + end[1]) / 2 / dbu)
                item = (ratio, milliamps, limit, f"{lower} {width_um:.2f} um wide ({found[1]})", middle)
                if worst_wire is None or ratio > worst_wire[0]:
                    worst_wire = item
                if found[1] == "grid" and (worst_grid is None or ratio > worst_grid[0]):
                    worst_grid = item
                if ratio > 1.0:
                    over.append(item)
            else:
                cut = cuts_between.get((lower, upper)) or cuts_between.get((upper, lower))
                if cut is None:
                    stop(f"{path} line {line}: no cut layer between {lower} and {upper}")
                found = shapes.via(cut, (start, end))
                if len(found) != 1:
                    unplaced.append(line)
                    continue
                found[0]["current"] += amperes
                found[0]["rows"] += 1
    if rows == 0:
        stop(f"{path} holds no segment")

    vias = [entry for entry in shapes.via_list if entry["rows"]]
    for entry in vias:
        cut = entry["layer"]
        if cut not in limits or kinds.get(cut) != "CUT":
            stop(f"no current limit for cut layer {cut}")
        per_cut = entry["current"] * 1e3 * SCALE / entry["cuts"]
        limit = DERATE * lookup(limits[cut], entry["area"] / dbu / dbu)
        ratio = per_cut / limit
        at = (entry["at"][0] / dbu, entry["at"][1] / dbu)
        item = (ratio, per_cut, limit,
                f"{cut} x {entry['cuts']} cuts, {entry['current'] * 1e3 * SCALE:.4f} mA in all", at)
        if worst_via is None or ratio > worst_via[0]:
            worst_via = item
        if ratio > 1.0:
            over.append(item)

    print(f"\n{name}: {rows} segments from {path}, {len(vias)} vias carry current")
    for label, item in (("worst wire", worst_wire), ("grid wire", worst_grid), ("worst via", worst_via)):
        if item is None and label == "grid wire":
            print(f"  {label:<10} none, every wire judged lies in a pin")
            continue
        if item is None:
            fail(f"{name}: no {label.split()[1]} judged")
            continue
        ratio, current, limit, where, at = item
        unit = "mA per cut" if label == "worst via" else "mA"
        print(f"  {label:<10} {ratio:6.3f} of {DERATE:.0%} of the LEF limit, {current:.4f} {unit} against {limit:.4f}, "
              f"{where} at ({at[0]:.3f}, {at[1]:.3f})")
    if unplaced:
        fail(f"{name}: {len(unplaced)} segments lie on no wire, pin or via of the net, e.g. lines {unplaced[:3]}")
    if over:
        over.sort(key=lambda item: -item[0])
        examples = "; ".join(f"{item[3]} at ({item[4][0]:.3f}, {item[4][1]:.3f}) {item[0]:.2f}" for item in over[:3])
        fail(f"{name}: wires and vias above {DERATE:.0%} of the limit at {SCALE} times the current: {len(over)}, "
             f"worst {examples}")
    return worst_wire, worst_via


# ----------------------------------------------------------------------------
# Cells' own currents through their supply pins
# ----------------------------------------------------------------------------

# The solver joins every shape of a cell's supply pin at one terminal node
# through links of 1 mOhm, so in its results rail current crosses the cell
# through the pin's dead-end fingers. Each cell's own current is therefore
# also judged, against the narrowest Metal1 shape of its supply pin.
def read_powers(path):
    if not os.path.isfile(path):
        stop(f"{path} does not exist")
    powers = {}
    with open(path, newline="") as stream:
        reader = csv.reader(stream, delimiter="\t")
        header = next(reader, None)
        if header is None or "instance" not in header or "total_w" not in header:
            stop(f"{path}: header is {header}, without instance and total_w")
        name_at, total_at = header.index("instance"), header.index("total_w")
        for line, row in enumerate(reader, start=2):
            try:
                powers[row[name_at]] = float(row[total_at])
            except (ValueError, IndexError):
                stop(f"{path} line {line} not understood: {' '.join(row)}")
    if not powers:
        stop(f"{path} lists no instance")
    return powers


def check_cell_pins(block, nets, powers, limits, dbu):
    worst = None
    over = []
    cells = 0
    supply = {net.getName() for net in nets}
    for inst in block.getInsts():
        name = inst.getName().replace("\\", "")
        if name not in powers or inst.getMaster().isBlock() or inst.getMaster().isPad():
            continue
        milliamps = powers[name] / CORE_SUPPLY * 1e3 * SCALE
        judged = False
        for iterm in inst.getITerms():
            if iterm.getNet() is None or iterm.getNet().getName() not in supply:
                continue
            widths = [min(rect.dx(), rect.dy()) for layer, rect in iterm.getGeometries()
                      if layer.getName() == "Metal1"]
            if not widths:
                continue
            judged = True
            width_um = min(widths) / dbu
            limit = DERATE * lookup(limits["Metal1"], width_um) * width_um
            item = (milliamps / limit, milliamps, limit,
                    f"{iterm.getNet().getName()} of {name} ({inst.getMaster().getName()}), "
                    f"narrowest Metal1 shape {width_um:.2f} um")
            if worst is None or item[0] > worst[0]:
                worst = item
            if item[0] > 1.0:
                over.append(item)
        cells += judged
    if not cells:
        fail("cell pins: no cell with a power figure and a Metal1 supply pin")
        return None
    ratio, current, limit, where = worst
    print(f"\ncell supply pins: {cells} cells, each cell's own current through its narrowest Metal1 supply shape")
    print(f"  worst pin  {ratio:6.3f} of {DERATE:.0%} of the LEF limit, {current:.4f} mA against {limit:.4f}, {where}")
    if over:
        over.sort(key=lambda item: -item[0])
        fail(f"cell supply pins above {DERATE:.0%} of the limit at {SCALE} times the current: {len(over)}, "
             f"worst {over[0][3]} {over[0][0]:.2f}")
    return worst


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    for variable in ("DB", "CURRENTS"):
        if not os.environ.get(variable):
            stop(f"set {variable}")
    database = os.environ["DB"]
    folder = os.environ["CURRENTS"]
    lef = os.environ.get("TECH_LEF") or os.path.join(os.environ.get("FLOW_HOME", ""),
                                                     "platforms/ihp-sg13g2/lef/sg13g2_tech.lef")
    for path in (database, lef):
        if not os.path.isfile(path):
            stop(f"{path} does not exist")
    if not os.path.isdir(folder):
        stop(f"{folder} is not a folder")

    kinds, limits = read_limits(lef)
    print(f"limits from {lef}, {DERATE:.0%} of DCCURRENTDENSITY AVERAGE, currents times {SCALE}")
    print(f"  {'layer':<10} {'type':<8} {'limit':>8}")
    for layer, table in limits.items():
        unit = "mA/um" if kinds[layer] == "ROUTING" else "mA per cut"
        text = " ".join(f"{entry:g}" for _, entry in table)
        print(f"  {layer:<10} {kinds[layer]:<8} {text:>8} {unit}")

    db = openroad.get_db()
    odb.read_db(db, database)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    cuts_between = {}
    for layer in db.getTech().getLayers():
        if layer.getType() == "CUT" and layer.getLowerLayer() and layer.getUpperLayer():
            cuts_between[(layer.getLowerLayer().getName(), layer.getUpperLayer().getName())] = layer.getName()

    nets = [net for net in block.getNets() if net.getSigType() in ("POWER", "GROUND") and net.getSWires()]
    if not nets:
        stop(f"{database} has no supply grid")
    names = {re.sub(r"[^\w.!-]", "_", net.getName()) for net in nets}
    for file_name in sorted(os.listdir(folder)):
        if file_name.endswith(".current.csv") and file_name[:-len(".current.csv")] not in names:
            fail(f"{file_name} names no supply net with a grid")

    feeds = read_feeds(os.environ.get("FEEDS") or "signoff/erlcorr.power.toml")
    print(f"IR drop at 1.0 times the peak window's power against 1.6% (2% at {SCALE} times); "
          f"wire and via currents below are multiplied by {SCALE}")

    judged = []
    for net in sorted(nets, key=lambda net: net.getName()):
        stem = os.path.join(folder, re.sub(r"[^\w.!-]", "_", net.getName()))
        path = stem + ".current.csv"
        if not os.path.isfile(path):
            fail(f"{net.getName()}: {path} does not exist")
            continue
        report_drop(net.getName(), stem, feeds.get(net.getName(), []), net.getSigType() == "GROUND")
        shapes = Shapes(block, net, dbu)
        worst_wire, worst_via = check_net(net.getName(), path, shapes, cuts_between, kinds, limits, dbu)
        judged.append((net.getName(), worst_wire, worst_via))

    powers = read_powers(os.environ.get("INSTANCES") or os.path.join(folder, os.pardir, "power", "instances.tsv"))
    check_cell_pins(block, nets, powers, limits, dbu)

    print("")
    if errors:
        print(f"FAIL current_density: {errors} failures")
        sys.exit(1)
    worst = max((item for _, wire, via in judged for item in (wire, via)), key=lambda item: item[0])
    print(f"PASS current_density: {', '.join(name for name, _, _ in judged)} within {DERATE:.0%} of the limits, "
          f"worst {worst[0]:.3f} of it ({worst[3]})")


try:
    main()
except Exception as error:
    stop(f"current_density: {type(error).__name__}: {error}")
