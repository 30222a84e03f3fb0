import argparse
import pathlib
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("output")
parser.add_argument("--corner", required=True)
parser.add_argument("--variant", required=True)
parser.add_argument("--mode", nargs=4, action="append", required=True, metavar=("NAME", "LIB", "ARRIVALS", "BOUNDS"))
parser.add_argument("--released", nargs=3, action="append", default=[], metavar=("NAME", "LIB", "PIN"))
parser.add_argument("--summary", required=True)
args = parser.parse_args()

# test pins as each mode's constraints hold them
CONDITIONS = {
    "func": ("!test_mode&!scan_en", "test_mode == 1'b0 && scan_en == 1'b0"),
    "shift": ("test_mode&scan_en", "test_mode == 1'b1 && scan_en == 1'b1"),
}

# the latest arrival measured at a port must equal its arc's table at the port's own load
MATCH_NS = 0.002

CHECKS = ("setup_rising", "hold_rising", "setup_falling", "hold_falling")
EDGES = ("rising_edge", "falling_edge")
TREES = ("max_clock_tree_path", "min_clock_tree_path")

GROUP = re.compile(r'(\w+)\s*\(([^()]*)\)\s*\{')
COMPLEX = re.compile(r'(\w+)\s*\((.*)\)\s*;')
SIMPLE = re.compile(r'(\w+)\s*:\s*(.*?)\s*;?')


def fail(message):
    sys.exit(f"views_liberty: {message}")


class Group:
    def __init__(self, kind, argument):
        self.kind = kind
        self.argument = argument
        self.items = []

    @property
    def name(self):
        return self.argument.strip().strip('"')

    def groups(self, kind):
        return [item for item in self.items if isinstance(item, Group) and item.kind == kind]

    def value(self, name):
        values = [item[2] for item in self.items if isinstance(item, tuple) and item[1] == name]
        if len(values) != 1:
            fail(f"{self.kind}({self.argument}) has {len(values)} values of {name}")
        return values[0]

    def copy(self):
        twin = Group(self.kind, self.argument)
        twin.items = [item.copy() if isinstance(item, Group) else item for item in self.items]
        return twin


def parse(path):
    root = Group("", "")
    stack = [root]
    for number, raw in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        line = raw.strip()
        if not line:
            continue
        if line.startswith("/*"):
            if not line.endswith("*/"):
                fail(f"{path}:{number}: comment over several lines")
            continue
        if line == "}":
            if len(stack) == 1:
                fail(f"{path}:{number}: closing brace without a group")
            stack.pop()
            continue
        for pattern, kind in ((GROUP, "group"), (COMPLEX, "complex"), (SIMPLE, "simple")):
            match = pattern.fullmatch(line)
            if match:
                break
        else:
            fail(f"{path}:{number}: cannot read {raw!r}")
        if kind == "group":
            group = Group(match[1], match[2])
            stack[-1].items.append(group)
            stack.append(group)
        else:
            stack[-1].items.append((kind, match[1], match[2]))
    if len(stack) != 1:
        fail(f"{path}: {len(stack) - 1} groups left open")
    libraries = root.groups("library")
    if len(libraries) != 1 or len(root.items) != 1:
        fail(f"{path}: not one library")
    return libraries[0]


def write(group, depth, lines):
    pad = "  " * depth
    lines.append(f"{pad}{group.kind}({group.argument}) {{")
    for item in group.items:
        if isinstance(item, Group):
            write(item, depth + 1, lines)
        elif item[0] == "simple":
            lines.append(f"{pad}  {item[1]} : {item[2]};")
        else:
            lines.append(f"{pad}  {item[1]}({item[2]});")
    lines.append(f"{pad}}}")


def numbers(text):
    return [float(word) for word in text.strip().strip('"').split(",")]


def table(group):
    values = numbers(group.value("values"))
    index = [item for item in group.items if isinstance(item, tuple) and item[1] == "index_1"]
    axis = numbers(index[0][2]) if index else [0.0]
    if len(axis) != len(values) or any(isinstance(item, tuple) and item[1] not in ("index_1", "values") for item in group.items):
        fail(f"{group.kind}({group.argument}) is not a table over load alone")
    return axis, values


def interpolate(axis, values, load):
    if len(axis) == 1:
        return values[0]
    low = 0
    while low < len(axis) - 2 and load > axis[low + 1]:
        low += 1
    share = (load - axis[low]) / (axis[low + 1] - axis[low])
    return values[low] + share * (values[low + 1] - values[low])


def corrected(group, offset, slope, own_load):
    twin = group.copy()
    axis, values = table(group)
    values = ",".join(f"{value + offset + slope * (load - own_load):.5f}" for load, value in zip(axis, values))
    twin.items = [("complex", "values", f'"{values}"') if isinstance(item, tuple) and item[1] == "values" else item
                  for item in twin.items]
    return twin


def pins(group, found):
    for item in group.groups("pin"):
        found[item.name] = item
    for item in group.groups("bus"):
        pins(item, found)
    return found


def arrivals(path):
    found = {}
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        words = line.split("\t")
        if len(words) != 8 or words[2] not in ("rise", "fall"):
            fail(f"{path}:{number}: cannot read {line!r}")
        port, clock_port, edge = words[:3]
        load, rise_min, rise_max, fall_min, fall_max = (float(word) for word in words[3:])
        loads = found.setdefault((port, clock_port, edge), {})
        if load in loads:
            fail(f"{path}: {port} from {clock_port} twice at {load} pF")
        loads[load] = {"rise": (rise_min, rise_max), "fall": (fall_min, fall_max)}
    for key, loads in found.items():
        if sorted(loads)[0] != 0.0 or len(loads) != 2:
            fail(f"{path}: {key[0]} from {key[1]} needs arrivals with bare ports and at one load")
    return found


def bounds(path):
    found = {}
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        words = line.split("\t")
        if len(words) != 6 or words[2] not in ("rise", "fall") or words[3] not in ("setup", "latest") \
                or words[4] not in ("rise", "fall"):
            fail(f"{path}:{number}: cannot read {line!r}")
        sides = found.setdefault(tuple(words[:4]), {})
        if words[4] in sides:
            fail(f"{path}: {words[4]} of {words[0]} from {words[1]} twice")
        sides[words[4]] = float(words[5])
    return found


# each mode's model as write_timing_model gave it, its clock-to-output arrivals and the delays
# that the bounds without clock latency cover
modes = []
for name, lib, arrival_file, bound_file in args.mode:
    if name not in CONDITIONS:
        fail(f"no pin condition for mode {name}")
    library = parse(lib)
    cells = library.groups("cell")
    if len(cells) != 1:
        fail(f"{lib}: not one cell")
    modes.append((name, library, cells[0], pins(cells[0], {}), arrivals(arrival_file), bounds(bound_file)))
base_name, base, _, base_pins, _, _ = modes[0]

released = {}
for name, lib, pin in args.released:
    cells = parse(lib).groups("cell")
    if len(cells) != 1 or pin not in pins(cells[0], {}) or pin not in base_pins:
        fail(f"{lib}: not one cell with the pin {pin}")
    released[name] = cells[0]

# library attributes and bus types must agree between modes
for name, library, _, cell_pins, _, _ in modes[1:]:
    for kind in ("simple", "complex"):
        ours = [item for item in base.items if isinstance(item, tuple) and item[0] == kind]
        theirs = [item for item in library.items if isinstance(item, tuple) and item[0] == kind]
        if ours != theirs:
            fail(f"library attributes of {name} differ from {base_name}")
    ours, theirs = [], []
    for group, lines in ((base, ours), (library, theirs)):
        for bus_type in group.groups("type"):
            write(bus_type, 0, lines)
    if ours != theirs:
        fail(f"bus types of {name} differ from {base_name}")
    if sorted(cell_pins) != sorted(base_pins):
        fail(f"ports of {name} differ from {base_name}")
    for pin, group in cell_pins.items():
        for attribute in ("direction", "capacitance"):
            if group.value(attribute) != base_pins[pin].value(attribute):
                fail(f"{attribute} of {pin} differs between {base_name} and {name}")

# table templates of all modes, renamed where two modes use one name for different axes
templates = {}
renames = {}
for name, library, _, _, _, _ in modes:
    for template in library.groups("lu_table_template"):
        key = tuple(item for item in template.items if isinstance(item, tuple))
        if key not in templates:
            templates[key] = Group(template.kind, f"template_{len(templates) + 1}")
            templates[key].items = template.items
        renames[(name, template.name)] = templates[key].argument


def retemplated(group, mode):
    twin = group.copy()
    for item in twin.groups("cell_rise") + twin.groups("cell_fall") + twin.groups("rise_transition") \
            + twin.groups("fall_transition") + twin.groups("rise_constraint") + twin.groups("fall_constraint"):
        if item.argument != "scalar":
            if (mode, item.argument) not in renames:
                fail(f"{mode} table names an unknown template {item.argument}")
            item.argument = renames[(mode, item.argument)]
    return twin


def conditioned(group, mode):
    when, sdf_cond = CONDITIONS[mode]
    place = [item[1] if isinstance(item, tuple) else "" for item in group.items].index("timing_type") + 1
    group.items[place:place] = [("simple", "when", f'"{when}"'), ("simple", "sdf_cond", f'"{sdf_cond}"')]
    return group


def bounded(timing, key, delays, name):
    pin, related = key[:2]
    twin = timing.copy()
    for item in twin.items:
        if isinstance(item, Group) and item.kind in ("rise_constraint", "fall_constraint"):
            side = item.kind.split("_")[0]
            if item.argument != "scalar" or side not in delays:
                fail(f"{name} {side} check from {related} at {pin} has no scalar table or no bounded delay")
            old = table(item)[1][0]
            item.items = [("complex", "values", f'"{delays[side]:.5f}"') if isinstance(entry, tuple) and entry[1] == "values"
                          else entry for entry in item.items]
            summary.append(("bound", pin, related, name, side, f"{delays[side] - old:.4f}"))
            used_bounds.add((name, *key, side))
    return twin


# timing groups of every pin, each mode's under its pin condition, with an earliest arc
# for every clock-to-output arc
summary = []
counts = {}
used = set()
used_bounds = set()
for pin, group in base_pins.items():
    timings = []
    trees = {}
    for order, (name, _, _, cell_pins, measured, bound) in enumerate(modes):
        for timing in cell_pins[pin].groups("timing"):
            kind = timing.value("timing_type")
            if kind in TREES:
                rise, fall = (table(timing.groups(side)[0])[1][0] for side in ("cell_rise", "cell_fall"))
                if order == 0:
                    trees[kind] = (rise, fall)
                    timings.append(((order, "", kind, 0), retemplated(timing, name)))
                elif kind not in trees:
                    fail(f"{name} has a {kind} at {pin} that {base_name} lacks")
                else:
                    summary.append(("tree", pin, kind, name, f"{rise - trees[kind][0]:.4f}", f"{fall - trees[kind][1]:.4f}"))
                continue
            related = timing.value("related_pin").strip('"')
            clock_edge = "rise" if kind.endswith("rising") or kind == "rising_edge" else "fall"
            if kind in CHECKS:

                # a port that its constraints bound with set_max_delay -ignore_clock_latency gets a
                # setup check of its delay to the register and the register's own setup or
                # recovery, without the clock insertion that write_timing_model takes off it
                key = (pin, related, clock_edge, "setup")
                if key in bound:
                    if not kind.startswith("setup"):
                        fail(f"{name} {kind} from {related} at {pin}, whose bound ignores the clock latency")
                    timing = bounded(timing, key, bound[key], name)
                timings.append(((order, related, kind, 0), conditioned(retemplated(timing, name), name)))
                counts[(name, kind.split("_")[0])] = counts.get((name, kind.split("_")[0]), 0) + 1
                continue
            if kind not in EDGES:
                fail(f"{name} arc {kind} from {related} to {pin} has no rule here")
            edge = "rise" if kind == "rising_edge" else "fall"
            if (pin, related, edge) not in measured:
                fail(f"no {name} arrivals at {pin} from {related}")
            used.add((name, pin, related, edge))
            late = retemplated(timing, name)

            # write_timing_model scales each clock-to-output arc by its driver's table alone, which
            # leaves out the block's own wire from the driver to the pin. Every table is tilted in
            # load to meet the block's arrival with the fit load as well as with the bare port
            spreads = []
            fits = []
            key = (pin, related, clock_edge, "latest")
            for order_of_side, side in enumerate(("rise", "fall")):
                delays = late.groups(f"cell_{side}")
                slews = late.groups(f"{side}_transition")
                if len(delays) != 1 or len(slews) != 1:
                    fail(f"{name} arc from {related} to {pin} lacks its {side} tables")
                bare, fitted = sorted(measured[(pin, related, edge)].items())
                earliest, latest = bare[1][side]
                axis, values = table(delays[0])
                own_load = float(group.value("capacitance"))
                own = interpolate(axis, values, own_load)
                if abs(own - latest) > MATCH_NS:
                    fail(f"{name} {side} arc from {related} to {pin} reads {own:.4f} ns at its own load, "
                         f"the latest arrival {latest:.4f} ns")
                if earliest > latest:
                    fail(f"{name} {side} arrival at {pin} is earlier at its latest than at its earliest")
                load, (loaded_earliest, loaded_latest) = fitted[0], fitted[1][side]
                growth = interpolate(axis, values, own_load + load) - own
                slopes = [(loaded - unloaded - growth) / load for loaded, unloaded in
                          ((loaded_latest, latest), (loaded_earliest, earliest))]

                # an output bounded without clock latency carries its arrival less the insertion of
                # its register. The earliest arc keeps its spread from the latest
                shift = 0.0
                if key in bound:
                    if side not in bound[key]:
                        fail(f"{name} {side} arc from {related} to {pin} has no bounded arrival")
                    shift = bound[key][side] - latest
                    summary.append(("bound", pin, related, name, side, f"{shift:.4f}"))
                    used_bounds.add((name, *key, side))
                late_table = corrected(delays[0], shift, slopes[0], own_load)
                late.items = [late_table if item is delays[0] else item for item in late.items]

                # OpenSTA keeps only one of two timing groups with the same pins, type, condition and
                # edges, so each earliest arc is a group of one output edge beside the latest arc's
                # group of both edges
                early = Group("timing", "")
                early.items = [item for item in late.items if isinstance(item, tuple)]
                early.items += [corrected(delays[0], earliest - latest + shift, slopes[1], own_load), slews[0].copy()]
                for load_point, early_value, late_value in zip(axis, table(early.items[-2])[1], table(late_table)[1]):
                    if load_point >= own_load and early_value > late_value + MATCH_NS:
                        fail(f"{name} earliest {side} arc from {related} to {pin} passes its latest at {load_point} pF")
                timings.append(((order, related, kind, 2 + order_of_side), conditioned(early, name)))
                spreads.append(f"{latest - earliest:.4f}")
                fits.append(max(abs(slope) * load for slope in slopes))
            timings.append(((order, related, kind, 1), conditioned(late, name)))
            counts[(name, "latest")] = counts.get((name, "latest"), 0) + 1
            counts[(name, "earliest")] = counts.get((name, "earliest"), 0) + 2
            summary.append(("spread", pin, related, name, *spreads))
            summary.append(("fit", pin, related, name, f"{max(fits):.4f}"))

    # a control pin that every mode holds gets the checks of the session that released it, under
    # no condition, since they hold at either level of the other pins
    for order, (name, lib, released_pin) in enumerate(args.released, len(modes)):
        if released_pin != pin:
            continue
        if timings:
            fail(f"{pin} has arcs in the modes that hold it")
        for timing in pins(released[name], {})[pin].groups("timing"):
            kind = timing.value("timing_type")
            if kind not in CHECKS or any(item.argument != "scalar" for item in timing.items if isinstance(item, Group)):
                fail(f"{name} arc {kind} at {pin} is not a scalar check")
            timings.append(((order, timing.value("related_pin").strip('"'), kind, 0), timing.copy()))
            counts[(name, kind.split("_")[0])] = counts.get((name, kind.split("_")[0]), 0) + 1
    keys = [key for key, _ in timings]
    if len(set(keys)) != len(keys):
        fail(f"{pin} has two timing groups of one kind from one clock in one mode")
    group.items = [item for item in group.items if not (isinstance(item, Group) and item.kind == "timing")]
    group.items += [timing for _, timing in sorted(timings, key=lambda pair: pair[0])]

for name, _, _, _, measured, bound in modes:
    for pin, related, edge in measured:
        if (name, pin, related, edge) not in used:
            fail(f"{name} arrivals at {pin} from {related} have no arc in the model")
    for key, sides in bound.items():
        for side in sides:
            if (name, *key, side) not in used_bounds:
                pin, related = key[:2]
                fail(f"{name} bounded {side} delay at {pin} from {related} has no arc in the model")

# the merged library, on the first mode's header and cell
library = Group(base.kind, base.argument)
for item in base.items:
    if isinstance(item, Group) and item.kind in ("lu_table_template", "type", "cell") and templates:
        library.items += list(templates.values())
        templates = {}
    if not (isinstance(item, Group) and item.kind == "lu_table_template"):
        library.items.append(item)
lines = [f"/* crx timing model at {args.corner}, modes {' and '.join(name for name, *_ in modes)}, written by "
         f"scripts/views_liberty.py from 6_final.odb of flow variant {args.variant} */"]
write(library, 0, lines)
pathlib.Path(args.output).write_text("\n".join(lines) + "\n")

rows = [("arcs", name, kind, str(count)) for (name, kind), count in sorted(counts.items())] + summary
pathlib.Path(args.summary).write_text("".join("\t".join(row) + "\n" for row in rows))
print(f"{args.output}: " + ", ".join(f"{name} {kind} {count}" for (name, kind), count in sorted(counts.items())))
