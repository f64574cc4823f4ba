import argparse
import json
import pathlib
import re
import sys

SIGNOFF_SDC_WORDS = re.compile(r"^\s*source\b|at_mean_arrival|mean_clock_arrival|/opt/signoff")
WARNING_WORDS = re.compile(r"\[WARNING|\[ERROR|^Warning|^Error", re.IGNORECASE)
WORST_FIGURES = {"max": "setup_slack_{mode}_{corner}_ns", "min": "hold_slack_{mode}_{corner}_ns"}


def read_session(path):
    groups = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 5:
            raise ValueError(f"{path}:{number}: unparsed line: {line!r}")
        side, role, start, end, slack = fields
        groups[(side, role, start, end)] = float(slack)
    return groups


def read_signoff_paths(path):
    groups = {}
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] != "slack":
            continue
        if len(fields) != 7:
            raise ValueError(f"{path}: unparsed slack line: {line!r}")
        _, side, role, end_is_port, slack, _, startpoint = fields
        key = (side, role, "register" if "/" in startpoint else "port", "port" if end_is_port == "1" else "register")
        groups[key] = min(float(slack), groups.get(key, float("inf")))
    if not groups:
        raise ValueError(f"{path}: no slack lines")
    return groups


def same_parasitics(ours, theirs):
    with ours.open() as mine, theirs.open() as signed:
        for number, (line, other) in enumerate(zip(mine, signed), 1):
            if line != other and not (line.startswith("*DATE") and other.startswith("*DATE")):
                return f"line {number} differs"
        if mine.readline() or signed.readline():
            return "lengths differ"
    return ""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", type=pathlib.Path, required=True, help="sign-off output folder of the layout")
    parser.add_argument("--tolerance", type=float, required=True, help="largest slack difference in ns")
    parser.add_argument("slacks", type=pathlib.Path, nargs="+", help="MODE_CORNER.slacks files of the sessions")
    arguments = parser.parse_args()

    failures = []
    report = json.loads((arguments.signoff / "report.json").read_text())
    figures = report["figures"]
    print(f"{'mode':6} {'corner':16} {'check':14} {'start':8} {'end':8} {'hand-off':>9} {'sign-off':>9} {'diff':>7}")
    for slacks in arguments.slacks:
        mode, corner = slacks.stem.split("_", 1)
        log = slacks.with_suffix(".log")
        warnings = [line for line in log.read_text().splitlines() if WARNING_WORDS.search(line)]
        failures += [f"{mode} {corner}: {line}" for line in warnings]
        for sdc in slacks.parent.parent.glob(f"*_{mode}_{corner}.sdc"):
            sourced = [line for line in sdc.read_text().splitlines() if SIGNOFF_SDC_WORDS.search(line)]
            failures += [f"{sdc.name} sources sign-off's sdc.tcl: {line}" for line in sourced]

        ours = read_session(slacks)
        theirs = read_signoff_paths(arguments.signoff / "timing" / mode / corner / "sta.tsv")
        rows = []
        for side, figure in WORST_FIGURES.items():
            name = figure.format(mode=mode, corner=corner)
            mine = [slack for key, slack in ours.items() if key[0] == side]
            if name not in figures or not mine:
                failures.append(f"{mode} {corner}: no worst {side} slack ({name})")
                continue
            rows.append((f"worst {side}", "", "", min(mine), figures[name]))
        for key in sorted(set(ours) | set(theirs)):
            if key not in ours or key not in theirs:
                failures.append(f"{mode} {corner}: {' '.join(key)} timed in {'sign-off' if key in theirs else 'hand-off'} only")
                continue
            rows.append((key[1], key[2], key[3], ours[key], theirs[key]))
        for check, start, end, mine, signed in rows:
            difference = mine - signed
            mark = "" if abs(difference) <= arguments.tolerance else "  FAIL"
            print(f"{mode:6} {corner:16} {check:14} {start:8} {end:8} {mine:9.4f} {signed:9.4f} {difference:+7.4f}{mark}")
            if mark:
                failures.append(f"{mode} {corner} {check} {start} {end}: {difference:+.4f} ns off sign-off")

    # PARASITICS
    corners = sorted({slacks.stem.split("_", 1)[1] for slacks in arguments.slacks})
    folder = arguments.slacks[0].parent.parent
    for corner in corners:
        spef = list(folder.glob(f"*_{corner}.spef"))
        if len(spef) != 1:
            failures.append(f"{corner}: {len(spef)} SPEF files in {folder}")
            continue
        difference = same_parasitics(spef[0], arguments.signoff / "parasitics" / f"{corner}.spef")
        print(f"{spef[0].name}: {difference or 'equal to sign-off parasitics apart from the date'}")
        if difference:
            failures.append(f"{spef[0].name}: {difference} from sign-off parasitics")

    for failure in failures:
        print(f"FAIL: {failure}")
    if failures:
        return 1
    print(f"PASS: {len(arguments.slacks)} sessions, no warning, every slack within {arguments.tolerance} ns of sign-off,"
          f" parasitics equal to sign-off's")
    return 0


if __name__ == "__main__":
    sys.exit(main())
