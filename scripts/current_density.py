#!/usr/bin/env python3
# ============================================================================
# current_density.py -- supply wire and via currents against the LEF limits
# ============================================================================

import argparse
import os
import re
import sys
from collections import defaultdict

import numpy
import scipy.sparse
import scipy.sparse.csgraph
import scipy.sparse.linalg

# Currents at 1.25 times the workload, held to 60% of the LEF limit for
# the mission's life
SCALE = 1.25
DERATE = 0.60
AIM = 0.90
CORE_SUPPLY = 1.20
BUCKET_UM = 50.0
RESIDUAL = 1e-9

errors = 0


def fail(message):
    global errors
    errors += 1
    print(f"FAIL {message}")


def stop(message):
    print(f"FAIL {message}")
    print("FAIL current_density: the analysis did not run to the end")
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
# Shapes of the net
# ----------------------------------------------------------------------------

class Shapes:
    def __init__(self, path):
        if not os.path.isfile(path):
            stop(f"{path} does not exist")
        self.wires = defaultdict(list)
        self.vias = defaultdict(list)
        self.via_list = []
        self.cells = {}
        self.dbu = None
        with open(path) as stream:
            for line, text in enumerate(stream, start=1):
                fields = text.rstrip("\n").split("\t")
                try:
                    if fields[0] == "dbu" and len(fields) == 2:
                        self.dbu = int(fields[1])
                        self.size = round(BUCKET_UM * self.dbu)
                        continue
                    if self.dbu is None:
                        raise ValueError("no dbu line first")
                    box = tuple(int(word) for word in fields[2:6])
                    if fields[0] == "wire" and len(fields) == 6:
                        self.add_wire(fields[1], box, "grid")
                    elif fields[0] == "pin" and len(fields) == 7:
                        self.add_wire(fields[1], box, fields[6])
                    elif fields[0] == "via" and len(fields) == 8:
                        self.add_via(fields[1], box, int(fields[6]), int(fields[7]))
                    elif fields[0] == "cell" and len(fields) == 8:
                        self.cells[fields[6]] = (box, fields[7])
                    else:
                        raise ValueError("unknown line")
                except (ValueError, IndexError) as error:
                    stop(f"{path} line {line} not understood ({error}): {text.strip()}")
        if self.dbu is None:
            stop(f"{path} is empty")

    def buckets(self, box):
        for x in range(box[0] // self.size, box[2] // self.size + 1):
            for y in range(box[1] // self.size, box[3] // self.size + 1):
                yield x, y

    def add_wire(self, layer, box, owner):
        for key in self.buckets(box):
            self.wires[(layer,) + key].append((box, owner))

    def add_via(self, layer, box, cuts, area):
        entry = {"layer": layer, "cuts": cuts, "area": area, "current": 0.0, "rows": 0, "box": box}
        self.via_list.append(entry)
        for key in self.buckets(box):
            self.vias[(layer,) + key].append(entry)

    def holding(self, layer, point):
        return [(box, owner) for box, owner in self.wires.get((layer, point[0] // self.size, point[1] // self.size), ())
                if box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]]

    # Width across the run of the widest shape holding the whole segment,
    # and its owner, the grid before a pin. A segment that passes from one
    # shape into another is judged at the narrower of the two.
    def width(self, layer, start, end):
        run_x, run_y = abs(end[0] - start[0]), abs(end[1] - start[1])

        def across(item):
            box, owner = item
            if run_x > run_y:
                size = box[3] - box[1]
            elif run_y > run_x:
                size = box[2] - box[0]
            else:
                size = min(box[2] - box[0], box[3] - box[1])
            return size, owner == "grid", owner

        at_start = self.holding(layer, start)
        at_end = self.holding(layer, end)
        both = [item for item in at_start if item in at_end]
        if both:
            return max(across(item) for item in both)
        if not at_start or not at_end:
            return None
        return min(max(across(item) for item in at_start), max(across(item) for item in at_end))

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
# The solver's network
# ----------------------------------------------------------------------------

NODE = re.compile(r"(ITerm|BPin)?Node_(\w+?)_(-?\d+)_(-?\d+)$")


class Network:
    def __init__(self, path):
        if not os.path.isfile(path):
            stop(f"{path} does not exist")
        self.index = {}
        self.names = []
        self.resistors = []
        self.links = defaultdict(list)
        self.sinks = defaultdict(list)
        self.feeds = {}
        owner = None
        with open(path) as stream:
            for line, text in enumerate(stream, start=1):
                words = text.split()
                if not words or words[0].startswith("."):
                    continue
                if words[0] == "*":
                    match = re.match(r"\* Sink for (\S+)/(\S+)$", text.strip())
                    owner = match.group(1).replace("\\", "") if match else None
                    continue
                try:
                    kind = words[0][0]
                    if kind == "R" and len(words) == 4 and words[3].startswith("R="):
                        ohms = float(words[3][2:])
                        if not ohms > 0:
                            raise ValueError("resistance not positive")
                        first, second = words[1], words[2]
                        if first.startswith("ITermNode") and second.startswith("ITermNode"):
                            raise ValueError("two terminals joined")
                        if first.startswith("ITermNode"):
                            self.links[first].append((self.node(second), ohms))
                        elif second.startswith("ITermNode"):
                            self.links[second].append((self.node(first), ohms))
                        else:
                            self.resistors.append((self.node(first), self.node(second), ohms))
                    elif kind == "I" and len(words) == 5 and words[2] == "0" and words[3] == "DC":
                        if owner is None:
                            raise ValueError("sink without its instance")
                        # Cells placed at one spot share a terminal name
                        self.sinks[words[1]].append((owner, float(words[4])))
                        owner = None
                    elif kind == "V" and len(words) == 5 and words[2] == "0" and words[3] == "DC":
                        self.feeds[self.node(words[1])] = float(words[4])
                    else:
                        raise ValueError("unknown element")
                except ValueError as error:
                    stop(f"{path} line {line} not understood ({error}): {text.strip()}")
        if not self.resistors:
            stop(f"{path} holds no resistor")
        if not self.feeds:
            stop(f"{path} holds no voltage source")

    def node(self, name):
        at = self.index.get(name)
        if at is None:
            if not NODE.match(name) or name.startswith("ITerm"):
                raise ValueError(f"node name {name} not understood")
            at = self.index[name] = len(self.names)
            self.names.append(name)
        return at

    def place(self, at):
        match = NODE.match(self.names[at])
        return match.group(2), (int(match.group(3)), int(match.group(4)))


# Each cell's current is drawn at the nodes its terminal is linked to, each
# node taking the part of the cell's width nearest to it. Nodes at one x
# share their part evenly.
def spread(nodes, outline, network):
    places = [network.place(at)[1][0] for at, _ in nodes]
    columns = sorted(set(places))
    low, high = outline[0], outline[2]
    weights = {}
    for index, x in enumerate(columns):
        left = low if index == 0 else max(low, (columns[index - 1] + x) / 2)
        right = high if index == len(columns) - 1 else min(high, (x + columns[index + 1]) / 2)
        weights[x] = max(0.0, right - left)
    total = sum(weights.values())
    if total <= 0:
        weights = {x: 1.0 for x in columns}
        total = len(columns)
    shares = defaultdict(float)
    for (at, _), x in zip(nodes, places):
        shares[at] += weights[x] / total / places.count(x)
    return shares


def solve(name, network, shapes, through_terminals):
    count = len(network.names)
    rows, cols, values = [], [], []
    sink = numpy.zeros(count)
    terminals = {}

    for terminal, sinks in network.sinks.items():
        if terminal not in network.links:
            stop(f"{name}: sink at {terminal} ({sinks[0][0]}) is joined to no node")
        for owner, _ in sinks:
            if owner not in shapes.cells:
                stop(f"{name}: terminal {terminal} of {owner} matches no cell in the shapes")

    # Terminals: as the solver wrote them, or replaced by their currents.
    # The solver writes no sink for a cell without power.
    for terminal, nodes in network.links.items():
        if through_terminals:
            at = terminals[terminal] = count + len(terminals)
            for node, ohms in nodes:
                rows.append(node)
                cols.append(at)
                values.append(1.0 / ohms)
            continue
        for owner, amperes in network.sinks.get(terminal, ()):
            for node, share in spread(nodes, shapes.cells[owner][0], network).items():
                sink[node] += amperes * share
    if through_terminals:
        sink = numpy.concatenate([sink, numpy.zeros(len(terminals))])
        for terminal, at in terminals.items():
            sink[at] = sum(amperes for _, amperes in network.sinks.get(terminal, ()))
        count += len(terminals)

    for first, second, ohms in network.resistors:
        rows.append(first)
        cols.append(second)
        values.append(1.0 / ohms)
    edges = scipy.sparse.coo_matrix((values, (rows, cols)), shape=(count, count)).tocsr()
    edges = edges + edges.T
    conductance = scipy.sparse.diags(numpy.asarray(edges.sum(axis=1)).ravel()) - edges

    # Parts of the net that no feed reaches may carry no current
    parts, label = scipy.sparse.csgraph.connected_components(edges, directed=False)
    fed = numpy.zeros(parts, dtype=bool)
    for node in network.feeds:
        fed[label[node]] = True
    unfed = ~fed[label]
    if numpy.any(sink[unfed] != 0):
        stranded = numpy.flatnonzero(unfed & (sink != 0))
        stop(f"{name}: {len(stranded)} nodes draw current with no path to a feed, "
             f"e.g. {network.names[stranded[0]] if stranded[0] < len(network.names) else 'a terminal'}")

    fixed = numpy.zeros(count, dtype=bool)
    volts = numpy.zeros(count)
    for node, value in network.feeds.items():
        fixed[node] = True
        volts[node] = value
    free = numpy.flatnonzero(~fixed & ~unfed)
    held = numpy.flatnonzero(fixed)
    inner = conductance[free][:, free].tocsc()
    right = -sink[free] - conductance[free][:, held] @ volts[held]
    try:
        solution = scipy.sparse.linalg.spsolve(inner, right, permc_spec="MMD_AT_PLUS_A")
    except RuntimeError as error:
        stop(f"{name}: the network cannot be solved ({error})")
    if not numpy.all(numpy.isfinite(solution)):
        stop(f"{name}: the network cannot be solved (no finite solution)")
    residual = numpy.linalg.norm(inner @ solution - right) / max(numpy.linalg.norm(right), 1e-30)
    if residual > RESIDUAL:
        stop(f"{name}: the solution misses Kirchhoff's law by {residual:.1e} of the currents")
    volts[free] = solution

    # Currents out of the feeds must equal the currents drawn
    drawn = sum(amperes for sinks in network.sinks.values() for _, amperes in sinks)
    delivered = 0.0
    for first, second, ohms in network.resistors:
        if fixed[first] != fixed[second]:
            delivered += (volts[first] - volts[second]) / ohms * (1 if fixed[first] else -1)
    if through_terminals:
        for terminal, nodes in network.links.items():
            for node, ohms in nodes:
                if fixed[node]:
                    delivered += (volts[node] - volts[terminals[terminal]]) / ohms
    if abs(abs(delivered) - drawn) > 1e-6 * max(drawn, 1e-12):
        stop(f"{name}: the feeds deliver {abs(delivered) * 1e3:.6f} mA against {drawn * 1e3:.6f} mA drawn")
    return volts[:len(network.names)], drawn, unfed[:len(network.names)]


# ----------------------------------------------------------------------------
# Metal1 rails
# ----------------------------------------------------------------------------

# The solver meshes a rail together with the supply pins of the cells on
# it, and some of its resistors run diagonally through the pins' fingers.
# A rail is therefore judged by the current crossing it at each x: the sum
# of every Metal1 resistor of its band that spans that x. The band reaches
# half a row, the height of the lowest core cell, to each side.
class Rails:
    def __init__(self, shapes):
        self.boxes = []
        for key, items in shapes.wires.items():
            if key[0] != "Metal1":
                continue
            for box, owner in items:
                if owner == "grid" and box[2] - box[0] > box[3] - box[1] and box not in self.boxes:
                    self.boxes.append(box)
        self.boxes.sort(key=lambda box: (box[1], box[0]))
        heights = [box[3] - box[1] for box, kind in shapes.cells.values() if kind.startswith("CORE")]
        self.reach = min(heights) // 2 if heights else 0
        self.by_row = defaultdict(list)
        for index, box in enumerate(self.boxes):
            self.by_row[(box[1] + box[3]) // 2].append(index)
        self.rows = sorted(self.by_row)
        self.crossings = defaultdict(list)

    # Rail whose band holds both ends
    def find(self, start, end):
        if not self.rows:
            return None
        for centre in self.nearest(start[1]):
            if abs(start[1] - centre) > self.reach or abs(end[1] - centre) > self.reach:
                continue
            for index in self.by_row[centre]:
                box = self.boxes[index]
                if box[0] <= min(start[0], end[0]) and max(start[0], end[0]) <= box[2]:
                    return index
        return None

    def nearest(self, y):
        low, high = 0, len(self.rows)
        while low < high:
            middle = (low + high) // 2
            if self.rows[middle] < y:
                low = middle + 1
            else:
                high = middle
        return [self.rows[at] for at in (low - 1, low) if 0 <= at < len(self.rows)]

    def add(self, index, start, end, amperes):
        if start[0] != end[0]:
            self.crossings[index].append((start[0], end[0], amperes))

    # Largest current across each rail, with the span it holds over
    def worst(self):
        for index, items in self.crossings.items():
            points = sorted({x for first, second, _ in items for x in (first, second)})
            where = {x: at for at, x in enumerate(points)}
            steps = numpy.zeros(len(points))
            for first, second, amperes in items:
                # Current flowing towards larger x counts positive
                signed = amperes if second > first else -amperes
                steps[where[min(first, second)]] += signed
                steps[where[max(first, second)]] -= signed
            across = numpy.abs(numpy.cumsum(steps)[:-1])
            if not len(across):
                continue
            at = int(numpy.argmax(across))
            yield index, float(across[at]), points[at], points[at + 1]


# ----------------------------------------------------------------------------
# Currents of one net
# ----------------------------------------------------------------------------

def judge(name, network, shapes, volts, limits, kinds, cuts_between, listed):
    dbu = shapes.dbu
    worst = {}
    over = []
    aim = []
    unplaced = []
    ranked = defaultdict(list)
    rails = Rails(shapes)

    def note(group, item):
        if group not in worst or item[0] > worst[group][0]:
            worst[group] = item
        ranked[group].append(item)
        if item[0] > 1.0:
            over.append(item)
        elif item[0] > AIM:
            aim.append(item)

    for first, second, ohms in network.resistors:
        # Links inside the feed's own pin are the source, not a wire
        if network.names[first].startswith("BPin") or network.names[second].startswith("BPin"):
            continue
        amperes = (volts[first] - volts[second]) / ohms
        lower, start = network.place(first)
        upper, end = network.place(second)
        if lower == upper:
            if lower not in limits or kinds.get(lower) != "ROUTING":
                stop(f"{name}: no current limit for routing layer {lower}")
            rail = rails.find(start, end) if lower == "Metal1" else None
            if rail is not None:
                rails.add(rail, start, end, amperes)
                continue
            found = shapes.width(lower, start, end)
            if found is None:
                unplaced.append(f"{network.names[first]} {network.names[second]}")
                continue
            size, in_grid, owner = found
            width_um = size / dbu
            milliamps = abs(amperes) * 1e3 * SCALE
            limit = DERATE * lookup(limits[lower], width_um) * width_um
            middle = ((start[0] + end[0]) / 2 / dbu, (start[1] + end[1]) / 2 / dbu)
            where = f"{lower} {width_um:.2f} um wide" + ("" if in_grid else f", pin of {owner}")
            note("wire", (milliamps / limit, milliamps, limit, where, middle))
        else:
            cut = cuts_between.get((lower, upper)) or cuts_between.get((upper, lower))
            if cut is None:
                stop(f"{name}: no cut layer between {lower} and {upper}")
            found = shapes.via(cut, (start, end))
            if len(found) != 1:
                unplaced.append(f"{network.names[first]} {network.names[second]}")
                continue
            found[0]["current"] += abs(amperes)
            found[0]["rows"] += 1

    for index, amperes, low, high in rails.worst():
        box = rails.boxes[index]
        width_um = (box[3] - box[1]) / dbu
        milliamps = amperes * 1e3 * SCALE
        limit = DERATE * lookup(limits["Metal1"], width_um) * width_um
        where = f"Metal1 rail {width_um:.2f} um wide, x {low / dbu:.3f} to {high / dbu:.3f}"
        note("rail", (milliamps / limit, milliamps, limit, where, ((low + high) / 2 / dbu, (box[1] + box[3]) / 2 / dbu)))

    vias = [entry for entry in shapes.via_list if entry["rows"]]
    for entry in vias:
        cut = entry["layer"]
        if cut not in limits or kinds.get(cut) != "CUT":
            stop(f"{name}: no current limit for cut layer {cut}")
        per_cut = entry["current"] * 1e3 * SCALE / entry["cuts"]
        limit = DERATE * lookup(limits[cut], entry["area"] / dbu / dbu)
        box = entry["box"]
        at = ((box[0] + box[2]) / 2 / dbu, (box[1] + box[3]) / 2 / dbu)
        note("via", (per_cut / limit, per_cut, limit,
                     f"{cut} x {entry['cuts']} cuts, {entry['current'] * 1e3 * SCALE:.4f} mA in all", at))

    # A pin finger is a dead end of its own cell, so it carries at most the
    # cell's current, judged at the narrowest Metal1 shape of the pin
    narrowest = {}
    for key, items in shapes.wires.items():
        if key[0] != "Metal1":
            continue
        for box, owner in items:
            size = min(box[2] - box[0], box[3] - box[1])
            if owner != "grid" and (owner not in narrowest or size < narrowest[owner][0]):
                narrowest[owner] = (size, box)
    for owner, amperes in (sink for sinks in network.sinks.values() for sink in sinks):
        if owner not in narrowest or not shapes.cells[owner][1].startswith("CORE"):
            continue
        size, box = narrowest[owner]
        width_um = size / dbu
        milliamps = abs(amperes) * 1e3 * SCALE
        limit = DERATE * lookup(limits["Metal1"], width_um) * width_um
        at = ((box[0] + box[2]) / 2 / dbu, (box[1] + box[3]) / 2 / dbu)
        note("finger", (milliamps / limit, milliamps, limit, f"Metal1 {width_um:.2f} um wide, pin of {owner}", at))

    print(f"  {len(network.resistors)} segments, {len(rails.crossings)} Metal1 rails "
          f"(band {rails.reach / dbu:.2f} um each side), {len(vias)} vias carry current")
    for group, label in (("rail", "Metal1 rail"), ("wire", "other wire"), ("via", "via"), ("finger", "pin finger")):
        item = worst.get(group)
        if item is None:
            fail(f"{name}: no {label} judged")
            continue
        ratio, current, limit, where, at = item
        unit = "mA per cut" if group == "via" else "mA"
        print(f"  worst {label:<12} {ratio:6.3f} of {DERATE:.0%} of the LEF limit, {current:.4f} {unit} against "
              f"{limit:.4f}, {where} at ({at[0]:.3f}, {at[1]:.3f})")
    for group, label in (("rail", "Metal1 rails"), ("wire", "other wires"), ("via", "vias"), ("finger", "pin fingers")):
        items = sorted(ranked[group], key=lambda item: -item[0])[:listed]
        if listed and items:
            print(f"  highest {label}:")
            for ratio, current, limit, where, at in items:
                print(f"    {ratio:6.3f}  {current:.4f}  {where} at ({at[0]:.3f}, {at[1]:.3f})")
    if unplaced:
        fail(f"{name}: {len(unplaced)} segments lie on no wire, pin or via of the net, e.g. {unplaced[:2]}")
    if aim:
        print(f"  {len(aim)} wires and vias above the aim of {AIM} and within the limit")
    if over:
        over.sort(key=lambda item: -item[0])
        examples = "; ".join(f"{item[3]} at ({item[4][0]:.3f}, {item[4][1]:.3f}) {item[0]:.3f}" for item in over[:3])
        fail(f"{name}: wires and vias above {DERATE:.0%} of the limit at {SCALE} times the current: {len(over)}, "
             f"worst {examples}")
    return worst


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def signoff_drop(path):
    if not path or not os.path.isfile(path):
        return None
    for line in open(path):
        match = re.match(r"\s*Worstcase IR drop\s*:\s*([-+\d.eE]+)", line)
        if match:
            return float(match.group(1))
    return None


def main():
    parser = argparse.ArgumentParser(description="supply current density against the LEF limits")
    parser.add_argument("--network", required=True, help="folder of NET.sp and NET.shapes.tsv")
    parser.add_argument("--lef", default=os.path.join(os.environ.get("FLOW_HOME", ""),
                                                      "platforms/ihp-sg13g2/lef/sg13g2_tech.lef"))
    parser.add_argument("--signoff", help="sign-off's IR folder, for its drop beside this model's")
    parser.add_argument("--through-terminals", action="store_true",
                        help="keep the solver's terminal links, as its own analysis does")
    parser.add_argument("--list", type=int, default=5, help="rail segments and vias listed after the worst")
    parser.add_argument("nets", nargs="+")
    options = parser.parse_args()

    if not os.path.isfile(options.lef):
        stop(f"{options.lef} does not exist")
    kinds, limits = read_limits(options.lef)
    cuts_between = {}
    order = [layer for layer in kinds if kinds[layer] in ("ROUTING", "CUT")]
    for index, layer in enumerate(order[1:-1], start=1):
        if kinds[layer] == "CUT" and kinds[order[index - 1]] == "ROUTING" and kinds[order[index + 1]] == "ROUTING":
            cuts_between[(order[index - 1], order[index + 1])] = layer

    model = "terminal links as written" if options.through_terminals else "each cell drawn at its own pin"
    print(f"limits from {options.lef}, {DERATE:.0%} of DCCURRENTDENSITY AVERAGE, currents times {SCALE}")
    print(f"network: the IR solver's, with {model}")
    print(f"  {'layer':<10} {'type':<8} {'limit':>8}")
    for layer, table in limits.items():
        unit = "mA/um" if kinds[layer] == "ROUTING" else "mA per cut"
        text = " ".join(f"{entry:g}" for _, entry in table)
        print(f"  {layer:<10} {kinds[layer]:<8} {text:>8} {unit}")

    figures = []
    for name in options.nets:
        stem = os.path.join(options.network, name)
        shapes = Shapes(stem + ".shapes.tsv")
        network = Network(stem + ".sp")
        volts, drawn, unfed = solve(name, network, shapes, options.through_terminals)
        feed_volts = numpy.mean(list(network.feeds.values()))
        drop = float(numpy.max(numpy.abs(volts[~unfed] - feed_volts)))
        print(f"\n{name}: {drawn * 1e3:.3f} mA drawn at {len(network.sinks)} terminals, "
              f"{len(network.names)} nodes, {len(network.feeds)} of them feeds and "
              f"{numpy.count_nonzero(unfed)} in parts that carry no current and reach no feed")
        theirs = signoff_drop(os.path.join(options.signoff, name + ".log")) if options.signoff else None
        beside = f", sign-off's {theirs * 1e3:.2f} mV" if theirs is not None else ""
        print(f"  static drop in this model {drop * 1e3:.2f} mV ({drop / CORE_SUPPLY:.3%}), not judged here{beside}")
        worst = judge(name, network, shapes, volts, limits, kinds, cuts_between, options.list)
        figures.extend(worst.values())

    print("")
    if errors:
        print(f"FAIL current_density: {errors} failures")
        sys.exit(1)
    top = max(figures, key=lambda item: item[0])
    print(f"PASS current_density: {', '.join(options.nets)} within {DERATE:.0%} of the limits, "
          f"worst {top[0]:.3f} of it ({top[3]})")


try:
    main()
except SystemExit:
    raise
except Exception as error:
    stop(f"current_density: {type(error).__name__}: {error}")
