import argparse
import csv
import fnmatch
import pathlib
import sys

parser = argparse.ArgumentParser()
parser.add_argument("timing")
parser.add_argument("--corners", nargs="+", required=True)
parser.add_argument("--modes", nargs="+", required=True)
parser.add_argument("--pins", required=True)
parser.add_argument("--variant", required=True)
parser.add_argument("--table")
parser.add_argument("--model-slack", default="model_slack_{mode}_{corner}.tsv")
parser.add_argument("--check", action="store_true")
args = parser.parse_args()

# largest difference between the model and the block where judged, either way
TOLERANCE_NS = 0.01

INTERFACES = [
    ("decoder stream", ["dec_*"]),
    ("host bus", ["s_axi_*", "irq"]),
    ("front end", ["rx_*"]),
    ("handshakes", ["pm_*"]),
    ("resets", ["rst_*"]),
    ("test", ["scan_*", "test_mode"]),
]
# ports whose bounded paths can end on the reset multiplexers' bypass, which case analysis cuts
CUT = ["rst_*"]

# a mode that releases a control pin is compared at that pin alone
RELEASED = {"shift_scan_en": ["scan_en"]}

# why a port has no timing in a mode, in the block and in the model alike
UNTIMED = [
    (["scan_en"], ["func", "shift"],
     "Both modes hold scan_en by case analysis. Its arcs come from the session of ``shift_scan_en``, "
     "the shift constraints with scan_en released and driven from the clock of each domain."),
    (["test_mode"], ["func", "shift"],
     "Every mode holds test_mode by case analysis, since it selects the clock gates' test enables and "
     "the reset bypass. A change of test_mode is a change of mode, which no constraints time, so the "
     "model has no arc for it."),
    (["rst_*"], ["shift"],
     "The tester holds every reset released for the whole shift, by case analysis."),
    (["s_axi_awaddr[[]0[]]", "s_axi_awaddr[[]1[]]", "s_axi_araddr[[]0[]]", "s_axi_araddr[[]1[]]", "s_axi_wstrb[[]*[]]"],
     ["func", "shift"],
     "The register file takes word addresses and writes whole words, so these inputs drive no logic."),
    (["s_axi_bresp[[]*[]]", "s_axi_rresp[[]*[]]"], ["func", "shift"],
     "The register file ties both responses to OKAY, so these outputs are constant."),
]

timing = pathlib.Path(args.timing)
with open(args.pins) as pins:
    directions = {row["port"]: row["direction"] for row in csv.DictReader(pins)}


def read(name, clocked=True):
    slacks = {}
    for line in (timing / name).read_text().splitlines():
        port, check, slack, slack_clocked = line.split("\t")
        if clocked:
            slack = slack_clocked
        if port in directions:
            slacks[(port, check)] = None if slack == "none" else float(slack)
    return slacks


def interface(port):
    for name, patterns in INTERFACES:
        if any(fnmatch.fnmatchcase(port, pattern) for pattern in patterns):
            return name
    return "other"


def fmt(value):
    return "" if value is None else f"{value:.3f}"


def worst(slacks, keys):
    return min((slacks[key] for key in keys if slacks.get(key) is not None), default=None)


# model against the block, port by port, where the block's paths end at a check or a port. A
# path that ends on a pin that case analysis cuts is listed apart
rows = []
summary = []
cut = []
untimed = {}
failures = []
for corner in args.corners:
    arcs = {}
    spreads = {}
    for line in (timing / f"liberty_{corner}.tsv").read_text().splitlines():
        words = line.split("\t")
        if words[0] == "arcs":
            arcs[(words[1], words[2])] = words[3]
        elif words[0] == "spread":
            spread = max(float(words[4]), float(words[5]))
            if spread > spreads.get(words[3], ("", -1.0))[1]:
                spreads[words[3]] = (words[1], spread)
    for mode in args.modes:
        signed = read(f"block_slack_{mode}_{corner}.tsv")
        nominal = read(f"block_nominal_slack_{mode}_{corner}.tsv")
        every_end = read(f"block_nominal_slack_{mode}_{corner}.tsv", clocked=False)
        model = read(args.model_slack.format(mode=mode, corner=corner))
        compared = [port for port in directions if mode not in RELEASED or port in RELEASED[mode]]
        for port in compared:
            if all(nominal.get((port, check)) is None and model.get((port, check)) is None for check in ("setup", "hold")) \
                    and (port, "setup") in nominal:
                untimed.setdefault(port, set()).add(mode)
        judged_differences = []
        for name, _ in INTERFACES:
            for check in ("setup", "hold"):
                keys = [key for key in nominal if key[1] == check and interface(key[0]) == name and key[0] in compared]
                timed = [key for key in keys if nominal[key] is not None or model.get(key) is not None]
                if not timed:
                    continue
                differences = []
                for key in timed:
                    port = key[0]
                    if nominal[key] is None or model.get(key) is None:
                        failures.append(f"{mode} {corner} {port} {check}: block {fmt(nominal[key])}, model {fmt(model.get(key))}")
                        continue
                    difference = model[key] - nominal[key]
                    differences.append(difference)
                    judged_differences.append(difference)
                    if abs(difference) > TOLERANCE_NS:
                        failures.append(f"{mode} {corner} {port} {check}: model {model[key]:.3f} ns against the block's {nominal[key]:.3f}")
                    if every_end[key] is not None and every_end[key] < nominal[key]:
                        if not any(fnmatch.fnmatchcase(port, pattern) for pattern in CUT):
                            failures.append(f"{mode} {corner} {port} {check}: a path ends on a cut pin, at {every_end[key]:.3f} ns")
                        cut.append([mode, corner, f"``{port}``", check, fmt(every_end[key]), fmt(nominal[key]), fmt(model[key]),
                                    fmt(model[key] - every_end[key])])
                rows.append([mode, corner, name, check, str(len(timed)), fmt(worst(signed, timed)), fmt(worst(nominal, timed)),
                             fmt(worst(model, timed)), fmt(min(differences, default=None)), fmt(max(differences, default=None))])
        port, spread = spreads.get(mode, ("", None))
        if mode in RELEASED:
            port, spread = "", None
        summary.append([corner, mode] + [arcs.get((mode, kind), "0") for kind in ("setup", "hold", "latest", "earliest")]
                       + [fmt(min(judged_differences, default=None)), fmt(max(judged_differences, default=None)),
                          f"{spread:.3f} (``{port}``)" if port else ""])


# every port without timing in a mode needs its reason
reasons = []
for patterns, modes, reason in UNTIMED:
    ports = sorted(port for port in untimed if any(fnmatch.fnmatchcase(port, pattern) for pattern in patterns))
    held = sorted({mode for port in ports for mode in untimed[port] if mode in modes})
    if ports and held:
        reasons.append([", ".join(f"``{port}``" for port in ports), ", ".join(f"``{mode}``" for mode in held), reason])
for port, modes in sorted(untimed.items()):
    for mode in sorted(modes):
        if not any(mode in listed and any(fnmatch.fnmatchcase(port, pattern) for pattern in patterns)
                   for patterns, listed, _ in UNTIMED):
            failures.append(f"{mode} {port}: no timing in the block or the model, and no reason given")


def list_table(title, header, body):
    lines = ["", f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + body:
        lines.append("   * - " + row[0])
        lines.extend("     - " + cell if cell else "     -" for cell in row[1:])
    return lines


if args.table:
    lines = [
        ".. crx interface timing, Liberty model against the block, written by scripts/views_compare.py",
        f"   from 6_final.odb of flow variant {args.variant}",
    ]
    lines += list_table("Timing groups of the model and its largest differences from the block in ns",
                        ["Corner", "Mode", "Setup", "Hold", "Clock to output, latest", "Clock to output, earliest",
                         "Model less block, least", "Model less block, most", "Clock-to-output spread, largest"], summary)
    lines += list_table("Worst slack through the ports in ns",
                        ["Mode", "Corner", "Interface", "Check", "Ports", "Block", "Block, no derate", "Model",
                         "Model less block, least", "Model less block, most"], rows)
    lines += [
        "",
        "The block's figures count the paths that end at a timing check or a port.",
        "The handshake and reset ports are bounded by ``set_max_delay -ignore_clock_latency``, and their",
        "arcs carry the delay that the bound covers, without the clock insertion.",
        "A chip that times these ports against a clock instead must add the insertion of the",
        "``max_clock_tree_path`` groups: inputs then read that much too pessimistic and outputs that",
        "much too optimistic.",
    ]
    if cut:
        lines += [
            "",
            "In ``func`` the reset ports also reach the bypass input of their domain's reset multiplexer.",
            "``test_mode`` selects that input and is held at 0, so case analysis ends the path there,",
            "on a pin with no check and no clock, and the bound still covers it.",
            "No register lies behind that pin and the Liberty format has no arc without a related clock",
            "for an input, so the model leaves these paths out.",
            "The table gives each port where such a path is worse than the worst path to a check.",
        ]
        lines += list_table("Paths that end on a cut pin, slack in ns without derates",
                            ["Mode", "Corner", "Port", "Check", "Block, cut pin", "Block, checks", "Model",
                             "Model less block, cut pin"], cut)
    if reasons:
        lines += list_table("Ports without timing in a mode", ["Ports", "Modes", "Reason"], reasons)
    pathlib.Path(args.table).write_text("\n".join(lines) + "\n")

for failure in failures:
    print("FAIL " + failure)
if args.check:
    if failures:
        print(f"VIEWS ARCS FAIL ({len(failures)})")
        sys.exit(1)
    print(f"VIEWS ARCS PASS: {len(rows)} rows, the model within {TOLERANCE_NS} ns of the block where judged")
