import argparse
import json
import os
import re
import sys

STEPS = (
    ("lp", "derivative RTL to its netlist"),
    ("base", "base RTL to its netlist"),
    ("gated", "base netlist to derivative netlist"),
)


def read_step(folder):
    status_file = os.path.join(folder, "status")
    report_file = os.path.join(folder, "eqcheck.json")
    if not os.path.isfile(status_file):
        return None, f"no status in {folder}"
    status = open(status_file).read().strip()
    if not status.isdigit():
        return None, f"unreadable status '{status}' in {folder}"
    if not os.path.isfile(report_file):
        return None, f"exit {status} and no report in {folder}"
    try:
        with open(report_file) as file:
            report = json.load(file)
    except (OSError, json.JSONDecodeError) as error:
        return None, f"unreadable report in {folder}: {error}"
    return (int(status), report), None


# Flip-flops of a synthesized netlist are named after their register bit,
# followed by the cell kind ($_DFFE_PN0P_ and the like).
FLOP_NAME = re.compile(r"^\s*\w+\s+\\(\S+?)\$_[A-Z0-9_]+_\s+\(", re.M)


def flop_names(path):
    with open(path) as file:
        return set(FLOP_NAME.findall(file.read()))


def main():
    parser = argparse.ArgumentParser(description="Judge and tabulate the unit proofs of the derivative.")
    parser.add_argument("--units", nargs="+", required=True)
    parser.add_argument("--free-units", nargs="*", default=[], help="units whose RTL proofs leave registers free")
    parser.add_argument("--folder", required=True)
    parser.add_argument("--table", required=True)
    args = parser.parse_args()

    rows = []
    notes = []
    failures = []
    for unit in args.units:
        for step, title in STEPS:
            result, error = read_step(os.path.join(args.folder, unit, step))
            if error:
                failures.append(f"{unit}, {title}: {error}")
                rows.append((unit, title, "NOT RUN", "-", "-", "-", "-", "-", "-"))
                continue
            status, report = result
            verdict = report.get("verdict", "")
            registers = report.get("registers") or {}
            unpaired = registers.get("unpaired", ["-", "-"])
            opened = report.get("opened") or [[], []]
            wall = (report.get("resources") or {}).get("wall_s")
            claim = report.get("claim", "")

            # A pass must be exit 0 with the verdict and the claim that the step asks for.
            paired = step == "gated" or unit not in args.free_units
            if status != 0 or verdict != "EQUIVALENT":
                failures.append(f"{unit}, {title}: {verdict or 'no verdict'} (exit {status}) {report.get('why', '')}")
            elif (step == "gated") != ("clock_gates: as_enables" in claim):
                failures.append(f"{unit}, {title}: clock gates not read as the step asks")
            elif paired and ("register by register" not in claim or not registers.get("paired")):
                failures.append(f"{unit}, {title}: registers not paired")

            # Registers of the two netlists whose names agree, the cell kind aside.
            by_name = "-"
            if step == "gated":
                folder = os.path.join(args.folder, unit, step, "in")
                golden = flop_names(os.path.join(folder, "golden.v"))
                candidate = flop_names(os.path.join(folder, "netlist.v"))
                by_name = f"{len(golden & candidate)}/{len(golden)}"
                renamed = {}
                for name in golden - candidate:
                    register = re.sub(r"(\[\d+\])+$", "", name)
                    renamed[register] = renamed.get(register, 0) + 1
                if renamed:
                    listed = ", ".join(f"{name} ({count})" for name, count in sorted(renamed.items()))
                    notes.append(f"{unit}: {len(golden - candidate)} registers of the base have no namesake "
                                 f"in the derivative: {listed}")

            rows.append((unit, title, verdict or "none", str(status),
                         f"{wall:.1f}" if isinstance(wall, (int, float)) else "-",
                         str(registers.get("paired", "-")) if paired else "free",
                         f"{unpaired[0]}/{unpaired[1]}" if paired else "-",
                         by_name,
                         str(len(opened[1])) if len(opened) > 1 else "-"))

    header = ("unit", "proof", "verdict", "exit", "wall s", "paired", "unpaired g/c", "same name", "gates opened")
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    lines = ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in [header] + rows]
    with open(args.table, "w") as file:
        file.write("\n".join(lines + notes) + "\n")
    print("\n".join(lines + notes))

    for failure in failures:
        print(f"FAIL: {failure}")
    if failures:
        sys.exit(1)
    print(f"PASS: {len(args.units)} units of the derivative proved equal to the base's")


if __name__ == "__main__":
    main()
