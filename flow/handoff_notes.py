import argparse
import pathlib
import re

parser = argparse.ArgumentParser()
parser.add_argument("--template", type=pathlib.Path, required=True)
parser.add_argument("--revision", required=True)
parser.add_argument("--constraints", required=True, help="constraints folder, relative to the project")
parser.add_argument("--sdc", type=pathlib.Path, required=True, help="functional constraints, for the derates and uncertainty")
parser.add_argument("--remarks", type=pathlib.Path, required=True, help="closing paragraph on the views of this layout")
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

# DERATES AND UNCERTAINTY
# The views are nominal, so the notes give the figures that the block was
# signed off with, as the constraints set them for the whole design.
sdc = arguments.sdc.read_text()
derates = {}
for side, value, kind in re.findall(r"^set_timing_derate\s+-(early|late)\s+([\d.]+)\s+-(cell_delay|net_delay)\s*$",
                                    sdc, re.M):
    derates[(side, kind)] = float(value)
uncertainty = dict((side, float(value)) for side, value in
                   re.findall(r"^set_clock_uncertainty\s+-(setup|hold)\s+([\d.]+)\s+\[all_clocks\]\s*$", sdc, re.M))
wanted = [(side, kind) for side in ("early", "late") for kind in ("cell_delay", "net_delay")]
if sorted(derates) != sorted(wanted) or sorted(uncertainty) != ["hold", "setup"]:
    raise SystemExit(f"{arguments.sdc}: expected early and late derates on cells and nets and a setup and hold "
                     f"uncertainty for all clocks, found {sorted(derates)} and {sorted(uncertainty)}")
if derates[("early", "cell_delay")] != derates[("early", "net_delay")] or \
        derates[("late", "cell_delay")] != derates[("late", "net_delay")]:
    raise SystemExit(f"{arguments.sdc}: cells and nets have different derates, which the notes cannot state as one")

text = arguments.template.read_text().format(revision=arguments.revision, constraints=arguments.constraints,
                                             arrivals="\n".join(lines),
                                             early=f"{derates[('early', 'cell_delay')]:.2f}",
                                             late=f"{derates[('late', 'cell_delay')]:.2f}",
                                             setup_uncertainty=f"{uncertainty['setup'] * 1000:.0f}",
                                             hold_uncertainty=f"{uncertainty['hold'] * 1000:.0f}",
                                             remarks=arguments.remarks.read_text().rstrip("\n"))
arguments.output.write_text(text)
