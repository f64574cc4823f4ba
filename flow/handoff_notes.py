import argparse
import pathlib

parser = argparse.ArgumentParser()
parser.add_argument("--template", type=pathlib.Path, required=True)
parser.add_argument("--revision", required=True)
parser.add_argument("--constraints", required=True, help="constraints folder, relative to the project")
parser.add_argument("--output", type=pathlib.Path, required=True)
parser.add_argument("arrivals", type=pathlib.Path, nargs="+", help="arrival tables of the SDC runs")
arguments = parser.parse_args()

# ARRIVAL TABLE
corners = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]
rows = []
for path in arguments.arrivals:
    for line in path.read_text().splitlines():
        mode, corner, clock, registers, early, late = line.split("\t")
        rows.append((mode, corners.index(corner), corner, clock, int(registers), float(early), float(late)))
if len(rows) != 2 * len(corners) * 2:
    raise SystemExit(f"expected {2 * len(corners) * 2} arrivals (two modes, three corners, two clocks), found {len(rows)}")
rows.sort(key=lambda row: (row[0] != "func", row[1], row[3]))

header = ("Mode", "Corner", "Clock", "Registers", "Early (ns)", "Late (ns)")
cells = [header] + [(mode, f"``{corner}``", f"``{clock}``", f"{registers:,}", f"{early:.3f}", f"{late:.3f}")
                    for mode, _, corner, clock, registers, early, late in rows]
widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
rule = "  ".join("=" * width for width in widths)
lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
lines += ["  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in cells[1:]]
lines.append(rule)

text = arguments.template.read_text().format(revision=arguments.revision, constraints=arguments.constraints,
                                             arrivals="\n".join(lines))
arguments.output.write_text(text)
