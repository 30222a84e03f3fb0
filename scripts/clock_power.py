"""Clock network power by kind of cell, from sign-off's power of each instance.

A cell's switching power includes its output net, so the tree cells' rows hold
the clock nets too. The registers' own clock power is left out.
"""
import csv
import re
import sys

KINDS = [
    ("tree buffers", re.compile(r"crx_ct_")),
    ("delay and balance cells", re.compile(r"crx_clk_pad_")),
    ("root and unit gates", re.compile(r"u_clkrst\.u_gate_(root|dp|cmb)\.u_gate$")),
    ("rx_clk and clk_slp trees", re.compile(r"^(clkbuf|clkload)\S*_(rx_clk|clk_slp)$")),
]


def main(path):
    try:
        handle = open(path, newline="")
    except OSError as error:
        sys.exit(f"CLOCK POWER FAIL: cannot read {path}: {error}")
    with handle:
        rows = csv.reader(handle, delimiter="\t")
        header = next(rows, None)
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            sys.exit(f"CLOCK POWER FAIL: unexpected header {header}")
        totals = {name: [0, 0.0, 0.0, 0.0] for name, _ in KINDS}
        block = 0.0
        for line, row in enumerate(rows, start=2):
            if len(row) != 6:
                sys.exit(f"CLOCK POWER FAIL: line {line} has {len(row)} fields")
            try:
                internal, switching, _, total = (float(value) for value in row[2:])
            except ValueError:
                sys.exit(f"CLOCK POWER FAIL: line {line} is not numeric")
            block += total
            for name, pattern in KINDS:
                if pattern.search(row[0]):
                    entry = totals[name]
                    entry[0] += 1
                    entry[1] += internal
                    entry[2] += switching
                    entry[3] += total
                    break
    print(f"{'kind':26} {'cells':>6} {'internal_mw':>12} {'switching_mw':>13} {'total_mw':>9}")
    network = 0.0
    cells = 0
    for name, _ in KINDS:
        count, internal, switching, total = totals[name]
        network += total
        cells += count
        print(f"{name:26} {count:6d} {internal * 1e3:12.3f} {switching * 1e3:13.3f} {total * 1e3:9.3f}")
    if totals["tree buffers"][0] == 0:
        sys.exit("CLOCK POWER FAIL: no tree buffer in the report")
    print(f"{'clock network':26} {cells:6d} {'':12} {'':13} {network * 1e3:9.3f}")
    print(f"instances in the report: {block * 1e3:.3f} mW")


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit("usage: clock_power.py INSTANCES_TSV")
    main(sys.argv[1])
