import argparse
import pathlib
import re

parser = argparse.ArgumentParser()
parser.add_argument("sdc")
parser.add_argument("output")
parser.add_argument("--mode", required=True)
parser.add_argument("--variant", required=True)
parser.add_argument("--insertion", nargs="*", default=[])
parser.add_argument("--keep-derates", action="store_true")
parser.add_argument("--no-driving-cell", action="store_true")
parser.add_argument("--release", nargs="*", default=[], metavar="PORT")
parser.add_argument("--release-delay", type=float, default=10.0)
args = parser.parse_args()

text = pathlib.Path(args.sdc).read_text()


def dropped(line):
    if line.startswith("source /opt/signoff/"):
        return True
    if args.no_driving_cell and line.startswith("set_driving_cell"):
        return True
    if not args.keep_derates and ("set_timing_derate" in line or "get_lib_cells" in line):
        return True
    held = re.fullmatch(r"set_case_analysis [01] \[get_ports (\S+)\]", line)
    if held and held[1] in args.release:
        return True
    return False


# budgets count from the clock port, since the registers are not seen from outside
text = re.sub(r"\[at_mean_arrival (\w+)\]", r"[list -clock \1]", text)

paragraphs = []
for paragraph in text.strip().split("\n\n"):
    lines = paragraph.split("\n")
    kept = [line for line in lines if not dropped(line)]
    if any(line and not line.startswith("#") for line in kept):
        paragraphs.append("\n".join(kept))

# insertion table after the clocks
rows = []
for name in args.insertion:
    for line in pathlib.Path(name).read_text().split("\n"):
        if line:
            mode, corner, clock, sinks, low, mean, high, register_mean = line.split()
            if mode == args.mode:
                rows.append((clock, corner, low, mean, high, register_mean))
table = []
if rows:
    corners = sorted({row[1] for row in rows}, key=lambda corner: "stf".index(corner[0]))
    table.append("# clock insertion of the final layout in ns: the late rising edge at every register and")
    table.append("# macro clock pin (min, mean, max), then the mean register arrival, midway between early")
    table.append("# and late, from which the port budgets of the block count")
    table.append("#")
    table.append("# clock    " + "".join(f"{corner:<29}" for corner in corners).rstrip())
    for clock in sorted({row[0] for row in rows}):
        cells = []
        for corner in corners:
            match = [row for row in rows if row[0] == clock and row[1] == corner]
            cells.append(" ".join(match[0][2:]) if match else "-")
        table.append(f"# {clock:<8} " + "".join(f"{cell:<29}" for cell in cells).rstrip())
    for index, paragraph in enumerate(paragraphs):
        if "create_clock" in paragraph:
            paragraphs.insert(index + 1, "\n".join(table))
            break

# a released control pin is timed like every tester input, from the clock of each domain. The
# crossings are cut, so that each domain sees the pin from its own clock alone
if args.release:
    clocks = re.findall(r"create_clock -name (\w+)", text)
    ports = " ".join(args.release)
    released = [f"# {ports} released and driven from every clock, crossings cut"]
    released.append(f"foreach clock {{{' '.join(clocks)}}} {{")
    for bound, delay in (("max", args.release_delay), ("min", 0.0)):
        released.append(f"  set_input_delay -clock $clock -{bound} {delay} -add_delay [get_ports {{{ports}}}]")
    released.append("}")
    for source in clocks:
        for target in clocks:
            if source != target:
                released.append(f"set_false_path -from [get_clocks {source}] -to [get_clocks {target}]")
    paragraphs.append("\n".join(released))

header = (f"# crx constraints for mode {args.mode}, written by scripts/views_sdc.py from {args.sdc}\n"
          f"# and 6_final.odb of flow variant {args.variant}")
pathlib.Path(args.output).write_text(header + "\n\n" + "\n\n".join(paragraphs) + "\n")
