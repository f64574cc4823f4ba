import argparse
import json
import re
import sys

CHAIN_CLOCKS = {0: "clk", 1: "clk", 2: "clk", 3: "clk", 4: "clk", 5: "clk", 6: "clk", 7: "pclk"}

# First stages of sync_2ff (register meta) and reset_sync (register stages[0])
FIRST_STAGE_PATTERNS = [re.compile(r"\.meta\[\d+\]"), re.compile(r"\.stages\[0\]")]


class TraceError(Exception):
    pass


# LIBERTY
def read_liberty(paths):
    cells = {}
    for path in paths:
        with open(path) as file:
            text = file.read()
        starts = [match for match in re.finditer(r"^\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", text, re.M)]
        if not starts:
            raise TraceError(f"no cells in {path}")
        for index, match in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            body = text[match.end():end]
            # The scan twin of a flop repeats its pins in a test_cell group.
            body = body.split("test_cell", 1)[0]
            cell = {"inputs": set(), "outputs": {}, "gate": "clock_gating_integrated_cell" in body}
            for pin in re.finditer(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)(?=\n\s*pin\s*\(|\Z)", body, re.S):
                name, pin_body = pin.group(1), pin.group(2)
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                if not direction:
                    continue
                if direction.group(1) == "input":
                    cell["inputs"].add(name)
                elif direction.group(1) == "output":
                    function = re.search(r"function\s*:\s*\"([^\"]*)\"", pin_body)
                    cell["outputs"][name] = function.group(1).replace(" ", "") if function else ""
            cells[match.group(1)] = cell
    return cells


def follow_rule(cell):
    """Input pin and inversion of a one-input buffer or inverter, else None."""
    if len(cell["inputs"]) != 1 or len(cell["outputs"]) != 1:
        return None
    source = next(iter(cell["inputs"]))
    function = next(iter(cell["outputs"].values())).replace("(", "").replace(")", "")
    if function == source:
        return source, 0
    if function in (f"!{source}", f"{source}'"):
        return source, 1
    return None


# NETLIST
TOKEN = r"(\\\S+\s|[\w$\[\]:.']+|\{[^}]*\})"


def clean(name):
    name = name.strip()
    return name[1:].strip() if name.startswith("\\") else name


def read_netlist(path, cells):
    with open(path) as file:
        text = file.read()
    header = re.search(r"\bmodule\s+(\S+)\s*\((.*?)\)\s*;", text, re.S)
    if not header:
        raise TraceError(f"no module in {path}")
    body = text[header.end():text.rfind("endmodule")]

    ports = {"input": set(), "output": set()}
    instances = {}
    aliases = {}
    for statement in re.split(r";\s*\n", body):
        statement = statement.strip()
        if not statement or statement.startswith("wire") or statement.startswith("//"):
            continue
        port = re.match(r"(input|output|inout)\s+(\[(\d+):(\d+)\]\s*)?(\S+)", statement)
        if port:
            kind, name = port.group(1), clean(port.group(5))
            if port.group(2):
                high, low = int(port.group(3)), int(port.group(4))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports.setdefault(kind, set()).add(f"{name}[{bit}]")
            else:
                ports.setdefault(kind, set()).add(name)
            continue
        assign = re.match(r"assign\s+" + TOKEN + r"\s*=\s*" + TOKEN, statement + " ")
        if assign:
            aliases[clean(assign.group(1))] = clean(assign.group(2))
            continue
        instance = re.match(r"([\w$]+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not instance:
            raise TraceError(f"unparsed netlist statement: {statement[:120]}")
        cell_name, instance_name, connections = instance.groups()
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*" + TOKEN + r"?\s*\)", connections + " "):
            if pin.group(2) and not pin.group(2).startswith("{"):
                pins[pin.group(1)] = clean(pin.group(2))
        instances[clean(instance_name)] = (cell_name, pins)

    drivers = {}
    for name, (cell_name, pins) in instances.items():
        cell = cells.get(cell_name)
        if cell is None:
            continue
        for pin, net in pins.items():
            if pin in cell["outputs"]:
                drivers[net] = (name, pin)
    return ports, instances, aliases, drivers


# TRACE
class Design:
    def __init__(self, netlist, libraries):
        self.cells = read_liberty(libraries)
        self.ports, self.instances, self.aliases, self.drivers = read_netlist(netlist, self.cells)
        if not self.instances:
            raise TraceError(f"no instances in {netlist}")

    def is_scan_flop(self, cell_name):
        cell = self.cells.get(cell_name)
        return cell is not None and {"SCD", "SCE", "CLK"} <= cell["inputs"] and "Q" in cell["outputs"]

    def source(self, net):
        """Net's driver behind aliases and buffers: (kind, name, inversion)."""
        inversion = 0
        for _ in range(10000):
            if net in self.aliases:
                net = self.aliases[net]
                continue
            if net in self.ports["input"]:
                return "port", net, inversion
            if net not in self.drivers:
                return "undriven", net, inversion
            name, pin = self.drivers[net]
            cell_name, pins = self.instances[name]
            rule = follow_rule(self.cells[cell_name])
            if rule is None:
                return "cell", (name, pin), inversion
            net = pins.get(rule[0])
            inversion ^= rule[1]
            if net is None:
                return "undriven", name, inversion
        raise TraceError(f"buffer loop at {net}")

    def clock_port(self, name):
        net = self.instances[name][1].get("CLK")
        for _ in range(64):
            if net is None:
                return None
            kind, found, _ = self.source(net)
            if kind == "port":
                return found
            if kind != "cell":
                return None
            gate, pin = found
            cell_name, pins = self.instances[gate]
            if not self.cells[cell_name]["gate"]:
                return f"{gate} ({cell_name})"
            net = pins.get("CLK")
        return None

    def trace(self, chain):
        """Scan flops from scan_in to scan_out, the total inversion, and what
        broke the chain (empty when it reaches its own scan_in)."""
        net = f"scan_out[{chain}]"
        if net not in self.ports["output"]:
            return [], 0, f"no port {net}"
        flops = []
        seen = set()
        inversion = 0
        problem = ""
        while True:
            kind, found, flip = self.source(net)
            inversion ^= flip
            if kind == "port":
                if found != f"scan_in[{chain}]":
                    problem = f"reaches port {found} after {len(flops)} flops from scan_out"
                break
            if kind == "undriven":
                problem = f"cut: {found} is undriven after {len(flops)} flops from scan_out"
                break
            name, pin = found
            cell_name, pins = self.instances[name]
            if not self.is_scan_flop(cell_name) or pin != "Q":
                problem = f"cut: driven by {name}/{pin} ({cell_name}) after {len(flops)} flops from scan_out"
                break
            if name in seen:
                problem = f"loop at {name}"
                break
            seen.add(name)
            flops.append(name)
            net = pins.get("SCD")
            if net is None:
                problem = f"{name} has no SCD connection"
                break
        flops.reverse()
        return flops, inversion, problem


def is_first_stage(name):
    return any(pattern.search(name) for pattern in FIRST_STAGE_PATTERNS)


def command_trace(args):
    design = Design(args.netlist, args.liberty)
    scan_flops = {name for name, (cell_name, _) in design.instances.items() if design.is_scan_flop(cell_name)}
    chain_ports = sorted(int(re.search(r"\[(\d+)\]", port).group(1))
                         for port in design.ports["output"] if port.startswith("scan_out["))

    results = {}
    owner = {}
    for chain in CHAIN_CLOCKS:
        entry = {"length": 0, "inversion": 0, "clocks": [], "last": "", "problems": [], "flops": []}
        results[chain] = entry
        # A broken chain gets no length, so its shift fails too, but the
        # flops that were reached are still judged.
        flops, inversion, problem = design.trace(chain)
        if problem:
            entry["problems"].append(problem)
        elif not flops:
            entry["problems"].append("no flops")
        else:
            entry["length"] = len(flops)
        entry["flops"] = flops
        entry["inversion"] = inversion
        entry["last"] = flops[-1] if flops else ""
        clocks = sorted({str(design.clock_port(name)) for name in flops})
        entry["clocks"] = clocks
        if clocks != [CHAIN_CLOCKS[chain]]:
            entry["problems"].append(f"clocks {','.join(clocks)}, expected {CHAIN_CLOCKS[chain]}")
        if flops and is_first_stage(flops[-1]):
            entry["problems"].append(f"ends on synchronizer first stage {flops[-1]}")
        for name in flops:
            if name in owner:
                entry["problems"].append(f"{name} also on chain {owner[name]}")
            owner[name] = chain

    missing = sorted(scan_flops - set(owner))
    design_problems = []
    if chain_ports != list(CHAIN_CLOCKS):
        design_problems.append(f"scan_out ports {chain_ports}, expected 0..7")
    if missing:
        design_problems.append(f"{len(missing)} of {len(scan_flops)} scan flops on no chain (first {missing[0]})")

    with open(args.lengths, "w") as file:
        for chain in CHAIN_CLOCKS:
            file.write(f"{results[chain]['length']:08x}\n")
    with open(args.inversions, "w") as file:
        for chain in CHAIN_CLOCKS:
            file.write(f"{results[chain]['inversion']:08x}\n")
    with open(args.summary, "w") as file:
        json.dump({"netlist": args.netlist, "scan_flops": len(scan_flops), "chains": results,
                   "problems": design_problems}, file, indent=1)

    for chain, entry in results.items():
        state = "ok" if not entry["problems"] else "; ".join(entry["problems"])
        print(f"chain {chain}: {len(entry['flops'])} flops, clocks {','.join(entry['clocks']) or '-'}, "
              f"last {entry['last'] or '-'}: {state}")
    for problem in design_problems:
        print(f"design: {problem}")
    print(f"{len(scan_flops)} scan flops, {len(owner)} on chains")
    return 0


# REPORT
def command_report(args):
    with open(args.summary) as file:
        summary = json.load(file)
    simulated = {}
    with open(args.simulation_log) as file:
        for line in file:
            match = re.match(r"SHIFT chain (\d+) (PASS|FAIL) (.*)", line.strip())
            if match:
                simulated[int(match.group(1))] = (match.group(2), match.group(3))
    failed = 0
    for chain in CHAIN_CLOCKS:
        entry = summary["chains"][str(chain)]
        problems = list(entry["problems"])
        result, detail = simulated.get(chain, ("FAIL", "no simulation result"))
        if result != "PASS":
            problems.append(f"shift: {detail}")
        verdict = "PASS" if not problems else "FAIL"
        failed += verdict == "FAIL"
        text = f"{verdict}: scan chain {chain} on {CHAIN_CLOCKS[chain]}, {len(entry['flops'])} flops"
        text += f", {detail}" if not problems else ": " + "; ".join(problems)
        print(text)
    for problem in summary["problems"]:
        print(f"FAIL: {problem}")
        failed += 1
    if not simulated:
        print("FAIL: the simulation printed no chain results")
        failed += 1
    if args.simulation_status != 0:
        print(f"FAIL: the simulation ended with status {args.simulation_status}")
        failed += 1
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    trace = commands.add_parser("trace")
    trace.add_argument("--netlist", required=True)
    trace.add_argument("--liberty", nargs="+", required=True)
    trace.add_argument("--lengths", required=True)
    trace.add_argument("--inversions", required=True)
    trace.add_argument("--summary", required=True)
    report = commands.add_parser("report")
    report.add_argument("--summary", required=True)
    report.add_argument("--simulation-log", required=True)
    report.add_argument("--simulation-status", type=int, required=True)
    args = parser.parse_args()
    try:
        return command_trace(args) if args.command == "trace" else command_report(args)
    except (OSError, TraceError, ValueError, KeyError) as error:
        print(f"FAIL: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
