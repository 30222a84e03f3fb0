import argparse
import fnmatch
import pathlib
import sys

parser = argparse.ArgumentParser()
parser.add_argument("timing")
parser.add_argument("--corners", nargs="+", required=True)
parser.add_argument("--variant", required=True)
parser.add_argument("--table")
parser.add_argument("--model-slack", default="model_slack_{corner}.tsv")
parser.add_argument("--check", action="store_true")
args = parser.parse_args()

# largest amount by which the model may read better than the block
TOLERANCE_NS = 0.01

INTERFACES = [
    ("decoder stream", ["dec_*"]),
    ("host bus", ["s_axi_*", "irq"]),
    ("front end", ["rx_*"]),
    ("handshakes", ["pm_*"]),
    ("resets", ["rst_*"]),
    ("test", ["scan_*", "test_mode"]),
]
# these ports have no clock and are bounded by set_max_delay -ignore_clock_latency,
# which a model with the clock latency inside its arcs cannot reproduce
ASYNCHRONOUS = ["handshakes", "resets"]


def read(name):
    slacks = {}
    for line in (pathlib.Path(args.timing) / name).read_text().splitlines():
        port, check, slack = line.split("\t")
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


rows = []
failures = []
for corner in args.corners:
    signed = read(f"block_slack_{corner}.tsv")
    nominal = read(f"block_nominal_slack_{corner}.tsv")
    model = read(args.model_slack.format(corner=corner))
    directions = {}
    for line in (pathlib.Path(args.timing) / f"crx_top_{corner}.v").read_text().splitlines():
        words = line.split()
        if words and words[0] in ("input", "output"):
            directions[words[-1].rstrip(";")] = words[0]
    for name, _ in INTERFACES:
        for check in ("setup", "hold"):
            keys = [key for key in nominal if key[1] == check and interface(key[0]) == name]
            timed = [key for key in keys if nominal[key] is not None or model.get(key) is not None]
            if not timed:
                continue
            differences = []
            for key in timed:
                port = key[0]
                direction = directions.get(port.split("[")[0], "input")
                judged = name not in ASYNCHRONOUS and not (check == "hold" and direction == "output")
                if nominal[key] is None or model.get(key) is None:
                    if judged:
                        failures.append(f"{corner} {port} {check}: block {fmt(nominal[key])}, model {fmt(model.get(key))}")
                    continue
                difference = model[key] - nominal[key]
                differences.append(difference)
                if judged and difference > TOLERANCE_NS:
                    failures.append(f"{corner} {port} {check}: model {model[key]:.3f} ns against the block's {nominal[key]:.3f}")
            rows.append([corner, name, check, str(len(timed)), fmt(worst(signed, timed)), fmt(worst(nominal, timed)), fmt(worst(model, timed)),
                         fmt(min(differences, default=None)), fmt(max(differences, default=None))])

if args.table:
    header = ["Corner", "Interface", "Check", "Ports", "Block", "Block, no derate", "Model", "Model less block, least", "Model less block, most"]
    lines = [
        f".. crx interface timing, Liberty model against the block, written by scripts/views_compare.py",
        f"   from 6_final.odb of flow variant {args.variant}",
        "",
        ".. list-table:: Worst slack through the ports in ns, mode func",
        "   :header-rows: 1",
        "",
    ]
    for row in [header] + rows:
        lines.append("   * - " + row[0])
        lines.extend("     - " + cell for cell in row[1:])
    pathlib.Path(args.table).write_text("\n".join(lines) + "\n")

for failure in failures:
    print("FAIL " + failure)
if args.check:
    if failures:
        print(f"VIEWS ARCS FAIL ({len(failures)})")
        sys.exit(1)
    print(f"VIEWS ARCS PASS: {len(rows)} rows, the model reads no better than the block by over {TOLERANCE_NS} ns where judged")
