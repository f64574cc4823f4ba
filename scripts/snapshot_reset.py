import argparse
import re
import sys

from clock_gates import trace_back
from scan_chains import Design, TraceError

INSTANCE = "u_settings_sync"
REGISTERS = ("snapshot", "snapshot_events")


def register_bits(rtl, name):
    """Bits of a register from its declaration, all packed ranges multiplied."""
    with open(rtl) as file:
        text = re.sub(r"//[^\n]*", "", file.read())
    declaration = re.search(r"\blogic\s*((?:\[\s*\d+\s*:\s*\d+\s*\]\s*)+)" + name + r"\s*;", text)
    if not declaration:
        raise TraceError(f"no declaration of {name} in {rtl}")
    bits = 1
    for high, low in re.findall(r"\[\s*(\d+)\s*:\s*(\d+)\s*\]", declaration.group(1)):
        bits *= abs(int(high) - int(low)) + 1
    return bits


def asynchronous_pins(libraries):
    """Asynchronous clear and preset pins of each flop, with their inactive level."""
    pins = {}
    for path in libraries:
        with open(path) as file:
            text = file.read()
        starts = list(re.finditer(r"^\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", text, re.M))
        for index, match in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            body = text[match.end():end].split("test_cell", 1)[0]
            flop = re.search(r"\bff\s*\([^)]*\)\s*\{(.*?)\}", body, re.S)
            if not flop:
                continue
            levels = {}
            for expression in re.findall(r"\b(?:clear|preset)\s*:\s*\"([^\"]*)\"", flop.group(1)):
                pin = re.fullmatch(r"\s*(!?)\s*(\w+)\s*", expression)
                if not pin:
                    raise TraceError(f"{match.group(1)}: asynchronous function {expression} not understood")
                levels[pin.group(2)] = "1" if pin.group(1) else "0"
            pins[match.group(1)] = levels
    return pins


def constant_level(what, inverters):
    """Level of a constant found by trace_back, or None if it is not 0 or 1."""
    value = what.split()[0]
    if re.fullmatch(r"(1'[bh])?1", value):
        level = 1
    elif re.fullmatch(r"(1'[bh])?0", value):
        level = 0
    else:
        return None
    return str(level ^ (inverters % 2))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--rtl", required=True, help="settings_sync of the configuration")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    try:
        expected = {name: register_bits(arguments.rtl, name) for name in REGISTERS}
        levels = asynchronous_pins(arguments.liberty)
        design = Design(arguments.netlist, arguments.liberty)

        # SNAPSHOT FLOPS
        # Flattened names keep the register and bit, and synthesis may add a
        # suffix after a $ sign.
        pattern = re.compile(re.escape(INSTANCE) + r"\.(" + "|".join(REGISTERS) + r")\[(\d+)\](\$.*)?$")
        found = {name: set() for name in REGISTERS}
        rows = []
        problems = []
        for instance in sorted(design.instances):
            match = pattern.match(instance)
            if not match:
                continue
            register, bit = match.group(1), int(match.group(2))
            cell_name, pins = design.instances[instance]
            if cell_name not in levels:
                problems.append(f"{instance}: {cell_name} is not a flop")
                continue
            if bit in found[register]:
                problems.append(f"{instance}: second flop for {register}[{bit}]")
            found[register].add(bit)
            if not levels[cell_name]:
                rows.append([instance, cell_name, "-", "-", "no asynchronous pin"])
                continue
            for pin, inactive in sorted(levels[cell_name].items()):
                net = pins.get(pin)
                if net is None:
                    result = f"{pin} not connected"
                else:
                    kind, what, _, inverters = trace_back(design, net)
                    if kind == "constant" and constant_level(what, inverters) == inactive:
                        result = "ok"
                    elif kind == "constant":
                        result = f"{pin} tied to {what}, the active level"
                    else:
                        result = f"{pin} driven from {kind} {what}"
                if result != "ok":
                    problems.append(f"{instance}: {result}")
                rows.append([instance, cell_name, pin, net or "-", result])
    except (OSError, TraceError, ValueError, KeyError) as error:
        print(f"FAIL: {error}")
        return 1

    # REPORT
    with open(arguments.report, "w") as report:
        report.write("flop\tcell\tpin\tnet\tresult\n")
        for row in rows:
            report.write("\t".join(str(value) for value in row) + "\n")

    total = sum(expected.values())
    flops = sum(len(bits) for bits in found.values())
    for register in REGISTERS:
        if len(found[register]) != expected[register]:
            problems.append(f"{register}: {len(found[register])} flops in the netlist, "
                            f"{expected[register]} bits in {arguments.rtl}")
    print(f"snapshot flops: {flops} of {total} bits in {arguments.netlist}")
    for problem in problems[:10]:
        print(f"FAIL: {problem}")
    if len(problems) > 10:
        print(f"FAIL: {len(problems) - 10} more problems in {arguments.report}")
    if problems or flops == 0:
        print(f"FAIL: snapshot reset check ({len(problems)} problems)")
        return 1
    pins = sum(1 for row in rows if row[4] == "ok")
    print(f"PASS: snapshot reset check, the asynchronous pins of all {flops} snapshot flops are tied "
          f"inactive ({pins} pins)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
