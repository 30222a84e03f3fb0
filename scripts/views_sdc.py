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
args = parser.parse_args()

text = pathlib.Path(args.sdc).read_text()


def dropped(line):
    if line.startswith("source /opt/signoff/"):
        return True
    if args.no_driving_cell and line.startswith("set_driving_cell"):
        return True
    if not args.keep_derates and ("set_timing_derate" in line or "get_lib_cells" in line):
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

header = (f"# crx constraints for mode {args.mode}, written by scripts/views_sdc.py from {args.sdc}\n"
          f"# and 6_final.odb of flow variant {args.variant}")
pathlib.Path(args.output).write_text(header + "\n\n" + "\n\n".join(paragraphs) + "\n")
