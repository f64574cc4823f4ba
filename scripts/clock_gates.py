import argparse
import re
import sys

from scan_chains import Design, TraceError, follow_rule

GATE_CELL = "sg13g2_slgcp_1"
TEST_PORT = "scan_en"
CONSTANT = re.compile(r"^\d*'[bBhHdDoO][0-9a-fA-FxXzZ_]+$|^[01]$")


def trace_back(design, net):
    """Origin of a net behind aliases, buffers and inverters.

    Returns (kind, what, stages, inverters). kind is port, constant, open or
    cell, and what is the port name, the constant, the open net or the driving
    instance and pin.
    """
    stages = 0
    inverters = 0
    seen = set()
    while True:
        if net in seen:
            raise TraceError(f"buffer loop at {net}")
        seen.add(net)
        if net in design.aliases:
            net = design.aliases[net]
            continue
        if CONSTANT.match(net):
            return "constant", net, stages, inverters
        if net in design.ports["input"]:
            return "port", net, stages, inverters
        if net not in design.drivers:
            return "open", f"net {net}", stages, inverters
        name, pin = design.drivers[net]
        cell_name, pins = design.instances[name]
        cell = design.cells[cell_name]
        function = cell["outputs"].get(pin, "")
        if function in ("0", "1"):
            return "constant", f"{function} ({cell_name} {name})", stages, inverters
        rule = follow_rule(cell)
        if rule is None:
            return "cell", f"{name}/{pin} ({cell_name})", stages, inverters
        stages += 1
        inverters += rule[1]
        if rule[0] not in pins:
            return "open", f"the input of {name} ({cell_name})", stages, inverters
        net = pins[rule[0]]


def check_test_enable(design, pins):
    if "SCE" not in pins:
        return "SCE not connected", None
    kind, what, stages, inverters = trace_back(design, pins["SCE"])
    if kind == "port" and what == TEST_PORT and inverters % 2 == 0:
        return None, (stages, inverters)
    if kind == "port" and what == TEST_PORT:
        return f"SCE from {TEST_PORT} through {inverters} inverters, inverted", None
    if kind == "constant":
        return f"SCE tied to {what}", None
    if kind == "open":
        return f"SCE open ({what} has no driver)", None
    if kind == "port":
        return f"SCE from port {what}, not {TEST_PORT}", None
    return f"SCE from {what}, not the {TEST_PORT} tree", None


def check_enable(design, pins):
    if "GATE" not in pins:
        return "GATE not connected"
    kind, what, _, _ = trace_back(design, pins["GATE"])
    if kind == "constant":
        return f"GATE tied to {what}"
    if kind == "open":
        return f"GATE open ({what} has no driver)"
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    try:
        design = Design(arguments.netlist, arguments.liberty)
        if TEST_PORT not in design.ports["input"]:
            print(f"FAIL: no input port {TEST_PORT} in {arguments.netlist}")
            return 1

        # CLOCK GATES
        # Every integrated clock gate of the library is taken, so that one
        # without a test enable pin fails here instead of passing unseen.
        gates = sorted(name for name, (cell_name, _) in design.instances.items()
                       if design.cells.get(cell_name, {}).get("gate"))
        rows = []
        problems = []
        tree_paths = []
        enables = 0
        for name in gates:
            cell_name, pins = design.instances[name]
            if "SCE" in design.cells[cell_name]["inputs"]:
                problem, path = check_test_enable(design, pins)
            else:
                problem, path = f"{cell_name} has no test enable pin", None
            enable_problem = check_enable(design, pins)
            found = [text for text in (problem, enable_problem) if text]
            problems += [f"{name}: {text}" for text in found]
            if path is not None:
                tree_paths.append(path)
            enables += enable_problem is None
            stages, inverters = path if path is not None else ("-", "-")
            rows.append([name, cell_name, pins.get("SCE", "-"), stages, inverters, pins.get("GATE", "-"),
                         "; ".join(found) or "ok"])
    except (OSError, TraceError, ValueError, KeyError) as error:
        print(f"FAIL: {error}")
        return 1

    # REPORT
    with open(arguments.report, "w") as report:
        report.write("gate\tcell\tsce_net\tsce_stages\tsce_inverters\tgate_net\tresult\n")
        for row in rows:
            report.write("\t".join(str(value) for value in row) + "\n")

    count = len(gates)
    kit_gates = sum(design.instances[name][0] == GATE_CELL for name in gates)
    print(f"clock gates: {count} in {arguments.netlist} ({kit_gates} {GATE_CELL}, {count - kit_gates} other)")
    if not gates:
        print(f"FAIL: no {GATE_CELL} in the netlist")
        return 1
    direct = sum(stages == 0 for stages, _ in tree_paths)
    deepest = max((stages for stages, _ in tree_paths), default=0)
    verdict = "PASS" if len(tree_paths) == count else "FAIL"
    print(f"{verdict}: {len(tree_paths)} of {count} gates take SCE from {TEST_PORT} ({direct} directly, "
          f"{len(tree_paths) - direct} through the scan-enable tree, up to {deepest} buffers and inverters)")
    verdict = "PASS" if enables == count else "FAIL"
    print(f"{verdict}: {enables} of {count} gates have a GATE net that is not constant")
    for problem in problems[:50]:
        print(f"FAIL: {problem}")
    if len(problems) > 50:
        print(f"FAIL: {len(problems) - 50} more problems in {arguments.report}")
    if problems:
        return 1
    print("clock gate check: PASS")
    return 0

if __name__ == "__main__":
    sys.exit(main())
