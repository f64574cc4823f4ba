import argparse
import collections
import csv
import hashlib
import json
import os
import re
import sys

# Clock, reset and scan pins are left out of the cone search, as in the layout
# picture, so that the clock tree, the reset trees and the scan chains are
# not pulled into whichever unit reaches them first.
SKIPPED_PINS = {"CLK", "RESET_B", "SET_B", "SCD", "SCE", "A_CLK", "A_BIST_CLK"}
CLOCK_PINS = {"CLK", "A_CLK", "A_BIST_CLK"}
CLOCK_PORTS = ["clk", "pclk"]
GATE_MASTER = "sg13g2_slgcp"
OTHER_MASTERS = ("sg13g2_fill", "sg13g2_decap", "sg13g2_antenna", "sg13g2_tie")


def fail(message):
    print("power_by_unit: FAIL: " + message, file=sys.stderr)
    raise SystemExit(1)


def read_tsv(path):
    if not os.path.isfile(path):
        fail(f"no file {path}")
    with open(path) as table:
        rows = list(csv.DictReader(table, delimiter="\t"))
    if not rows:
        fail(f"no rows in {path}")
    return rows


def milliwatts(*values):
    return 1e3 * sum(values)


def gate_domain(name):
    """Domain name of a clock gate cell: its wrapper's instance path."""
    return re.sub(r"[./]u_cell$", "", name)


# ARGUMENTS
parser = argparse.ArgumentParser()
parser.add_argument("--power-dir", required=True)
parser.add_argument("--design", required=True)
parser.add_argument("--layout-def", required=True)
parser.add_argument("--activity", required=True)
parser.add_argument("--reference", required=True)
parser.add_argument("--tolerance-pct", type=float, default=0.1)
parser.add_argument("--reference-clocks")
parser.add_argument("--output", required=True)
arguments = parser.parse_args()

# UNITS OF THE TOP LEVEL
with open(arguments.design) as design:
    unit_names = re.findall(r"^\s*\w+\s*(?:#\s*\(.*?\)\s*)?(u_\w+)\s*\(", design.read(), re.M)
if not unit_names:
    fail(f"no unit instances in {arguments.design}")
TOP_LABEL = "top level"
unit_order = unit_names + [TOP_LABEL]

# ROOT CLOCK PERIODS
# Taken from the activity of the clock ports, so that the cycle counts are
# those of the workload run.
periods = {}
with open(arguments.activity) as activity:
    for line in activity:
        match = re.match(r'^set "::so::activity\((\w+)\)" \{(\S+) (\S+)\}$', line)
        if match and match.group(1) in CLOCK_PORTS:
            periods[match.group(1)] = 2.0 / float(match.group(2))
if sorted(periods) != sorted(CLOCK_PORTS):
    fail(f"no activity of the clock ports {CLOCK_PORTS} in {arguments.activity}")

# POWER AND CONNECTIVITY
instances = {}
for row in read_tsv(os.path.join(arguments.power_dir, "instances.tsv")):
    instances[row["instance"]] = row
    row["power"] = [float(row[key]) for key in ("internal_w", "switching_w", "leakage_w")]
clock_only = {row["instance"]: [float(row[key]) for key in ("internal_w", "switching_w", "leakage_w")]
              for row in read_tsv(os.path.join(arguments.power_dir, "register_clock.tsv"))}

net_driver = {}
net_loads = collections.defaultdict(list)
instance_inputs = collections.defaultdict(list)
instance_outputs = collections.defaultdict(list)
for row in read_tsv(os.path.join(arguments.power_dir, "pins.tsv")):
    name, pin, net = row["instance"], row["pin"], row["net"]
    if name == "PORT":
        if row["direction"] == "INPUT":
            net_driver[net] = ("PORT", pin)
        continue
    if row["direction"] == "OUTPUT":
        net_driver[net] = (name, pin)
        instance_outputs[name].append(net)
    else:
        net_loads[net].append((name, pin))
        instance_inputs[name].append((pin, net))
missing = [name for name in instance_inputs if name not in instances]
if missing:
    fail(f"{len(missing)} connected instances without power, {missing[0]} first")

register_pins = collections.defaultdict(dict)
for row in read_tsv(os.path.join(arguments.power_dir, "register_pins.tsv")):
    register_pins[row["instance"]][row["pin"]] = (float(row["density_per_s"]), row["origin"])
unannotated = sum(origin != "user" for pins in register_pins.values() for _, origin in pins.values())
if unannotated:
    fail(f"{unannotated} register pins without activity from the file")


def kind_of(name):
    master = instances[name]["master"]
    if master.startswith("RM_"):
        return "sram"
    if master.startswith(GATE_MASTER):
        return "gate"
    if instances[name]["register"] == "1":
        return "register"
    if master.startswith(OTHER_MASTERS):
        return "other"
    return "logic"


kinds = {name: kind_of(name) for name in instances}

# CLOCK TREE
# Every cell that a clock port reaches through buffers, inverters and other
# logic, up to register and SRAM clock pins. Each clock gate starts a domain
# named after its wrapper, fed by the domain on its CLK pin.
clock_domain_of_cell = {}
sink_domain = {}
clock_parent = {}
domain_source = {}
pending = []
for port in CLOCK_PORTS:
    nets = [net for net, driver in net_driver.items() if driver == ("PORT", port)]
    if len(nets) != 1:
        fail(f"no net on the clock port {port}")
    pending.append((nets[0], port, port, None))
while pending:
    net, root, domain, parent = pending.pop()
    for name, pin in net_loads[net]:
        kind = kinds[name]
        if kind in ("register", "sram"):
            if pin in CLOCK_PINS:
                sink_domain[name] = (root, domain, parent)
            continue
        if name in clock_domain_of_cell:
            continue
        if kind == "gate" and pin != "CLK":
            continue
        next_domain = domain
        if kind == "gate":
            next_domain = gate_domain(name)
            domain_source[next_domain] = domain
        clock_domain_of_cell[name] = (root, next_domain)
        clock_parent[name] = parent
        for output in instance_outputs[name]:
            pending.append((output, root, next_domain, name))

# UNIT OF EVERY CELL
# Named cells (registers, SRAMs) carry their unit's instance prefix. Other
# logic takes the unit of the nearest register or SRAM whose data it feeds,
# by a breadth-first search from all of them in the database's order.
unit = {}
for name in instances:
    prefix = re.split(r"[./]", name, maxsplit=1)[0]
    if prefix in unit_names:
        unit[name] = prefix
    elif kinds[name] == "register":
        unit[name] = TOP_LABEL
drivers_of = collections.defaultdict(list)
for name, pins in instance_inputs.items():
    for pin, net in pins:
        driver = net_driver.get(net)
        if pin not in SKIPPED_PINS and driver and driver[0] != "PORT":
            drivers_of[name].append(driver[0])
queue = collections.deque(name for name in instances if name in unit and kinds[name] != "gate")
while queue:
    name = queue.popleft()
    for driver in drivers_of[name]:
        if driver not in unit and driver not in clock_domain_of_cell:
            unit[driver] = unit[name]
            queue.append(driver)

# REGISTER LOADING
# A register loads in a cycle when its Q changes at the edge, which for an
# edge-triggered flop is exactly a cycle with D unequal to Q. Its clock runs in
# the fraction of root cycles given by its clock pin's density.
loading = {}
for name, pins in register_pins.items():
    if kinds.get(name) != "register":
        continue
    root = sink_domain.get(name, (None,))[0]
    if root is None:
        fail(f"register {name} is not reached by a clock port")
    period = periods[root]
    outputs = [density for pin, (density, _) in pins.items() if pin.startswith("Q")]
    clock = pins.get("CLK", (0.0, None))[0]
    loading[name] = (max(outputs, default=0.0) * period, clock * period / 2.0)

# TABLE BY UNIT
rows = collections.defaultdict(collections.Counter)
gates_of_unit = collections.defaultdict(collections.Counter)
roots_of_unit = collections.defaultdict(collections.Counter)
for name, row in instances.items():
    kind = kinds[name]
    total = sum(row["power"])
    if name in clock_domain_of_cell or kind == "gate":
        continue
    label = unit.get(name)
    if label is None:
        continue
    counts = rows[label]
    counts["cells"] += kind != "other"
    counts["power"] += total
    if kind == "register":
        root, domain, _ = sink_domain[name]
        counts["registers"] += 1
        counts["register_power"] += total
        counts["register_clock_pin"] += clock_only[name][0]
        if domain != root:
            counts["gated"] += 1
            gates_of_unit[label][domain] += 1
        roots_of_unit[label][root] += 1
        loads, clocked = loading[name]
        counts["loads"] += loads
        counts["clocked"] += clocked
        if loads < 0.01:
            counts["idle_registers"] += 1
            counts["idle_clock_pins"] += clock_only[name][0]
    elif kind == "sram":
        counts["srams"] += 1
        counts["sram_power"] += total
    else:
        counts["logic_power"] += total

# The clock tree's power is shared among the units by the register and SRAM
# clock pins that each tree cell reaches. This share is not in a unit's power.
sinks_below = collections.defaultdict(collections.Counter)
for name, (root, domain, parent) in sink_domain.items():
    label = unit.get(name, TOP_LABEL)
    while parent is not None:
        sinks_below[parent][label] += 1
        parent = clock_parent[parent]
for cell, counts in sinks_below.items():
    share = sum(instances[cell]["power"]) / sum(counts.values())
    for label, number in counts.items():
        rows[label]["clock_share"] += share * number

unit_fields = ["unit", "cells", "registers", "gated_registers", "clock_gate", "clock", "srams", "power_mw",
               "registers_mw", "register_clock_pins_mw", "logic_mw", "srams_mw", "clock_tree_share_mw",
               "clocked_pct", "loads_pct", "registers_under_1pct_loads", "under_1pct_clock_pins_mw"]
unit_table = []
for label in unit_order:
    counts = rows[label]
    if not counts["cells"]:
        continue
    registers = counts["registers"]
    unit_table.append({
        "unit": label,
        "cells": counts["cells"],
        "registers": registers,
        "gated_registers": counts["gated"],
        "clock_gate": " ".join(sorted(gates_of_unit[label])) or "none",
        "clock": " ".join(f"{root}:{count}" for root, count in sorted(roots_of_unit[label].items())),
        "srams": counts["srams"],
        "power_mw": f"{milliwatts(counts['power']):.3f}",
        "registers_mw": f"{milliwatts(counts['register_power']):.3f}",
        "register_clock_pins_mw": f"{milliwatts(counts['register_clock_pin']):.3f}",
        "logic_mw": f"{milliwatts(counts['logic_power']):.3f}",
        "srams_mw": f"{milliwatts(counts['sram_power']):.3f}",
        "clock_tree_share_mw": f"{milliwatts(counts['clock_share']):.3f}",
        "clocked_pct": f"{100 * counts['clocked'] / registers:.1f}" if registers else "",
        "loads_pct": f"{100 * counts['loads'] / registers:.2f}" if registers else "",
        "registers_under_1pct_loads": counts["idle_registers"],
        "under_1pct_clock_pins_mw": f"{milliwatts(counts['idle_clock_pins']):.3f}",
    })

clock_tree = [name for name in clock_domain_of_cell if kinds[name] != "gate"]
gates = [name for name in instances if kinds[name] == "gate"]
unassigned = [name for name in instances if name not in unit and name not in clock_domain_of_cell
              and kinds[name] in ("logic", "other")]
for label, names in (("clock tree and gates", clock_tree + gates),
                     ("no unit (reset, scan enable, outputs)", unassigned)):
    rows[label]["power"] = sum(sum(instances[name]["power"]) for name in names)
    unit_table.append({"unit": label, "cells": sum(kinds[name] != "other" for name in names),
                       "power_mw": f"{milliwatts(rows[label]['power']):.3f}"})
total = milliwatts(*(sum(row["power"]) for row in instances.values()))
unit_total = milliwatts(*(counts["power"] for counts in rows.values()))
unit_table.append({"unit": "total", "cells": sum(int(row["cells"]) for row in unit_table),
                   "registers": sum(int(row.get("registers") or 0) for row in unit_table),
                   "power_mw": f"{unit_total:.3f}"})

# TABLE BY GROUP
group_names = ["clock tree", "clock gates", "register clock pins", "register data", "SRAMs",
               "combinational logic", "ties, antenna diodes, fillers"]
groups = {group: [0, 0.0, 0.0, 0.0] for group in group_names}
for name, row in instances.items():
    kind = kinds[name]
    internal, switching, leakage = row["power"]
    if kind == "register":
        clock_pin = clock_only[name][0]
        for group, values in (("register clock pins", (clock_pin, 0.0, 0.0)),
                              ("register data", (internal - clock_pin, switching, leakage))):
            groups[group][1:] = [sum(pair) for pair in zip(groups[group][1:], values)]
        groups["register clock pins"][0] += 1
        groups["register data"][0] += 1
        continue
    group = {"sram": "SRAMs", "gate": "clock gates", "other": "ties, antenna diodes, fillers"}.get(kind)
    if group is None:
        group = "clock tree" if name in clock_domain_of_cell else "combinational logic"
    groups[group][0] += 1
    groups[group][1:] = [sum(pair) for pair in zip(groups[group][1:], (internal, switching, leakage))]
group_table = []
for group in group_names:
    count, internal, switching, leakage = groups[group]
    group_table.append({"group": group, "cells": count, "internal_mw": f"{1e3 * internal:.3f}",
                        "switching_mw": f"{1e3 * switching:.3f}", "leakage_mw": f"{1e3 * leakage:.4f}",
                        "total_mw": f"{1e3 * (internal + switching + leakage):.3f}"})
internal, switching, leakage = (sum(values[index] for values in groups.values()) for index in (1, 2, 3))
group_total = 1e3 * (internal + switching + leakage)
group_table.append({"group": "total", "cells": len(instances), "internal_mw": f"{1e3 * internal:.3f}",
                    "switching_mw": f"{1e3 * switching:.3f}", "leakage_mw": f"{1e3 * leakage:.4f}",
                    "total_mw": f"{group_total:.3f}"})

# TABLE BY CLOCK DOMAIN
# Each clock port comes first, then the domains of the gates that it feeds,
# directly or behind other gates.
domain_names = []
for port in CLOCK_PORTS:
    domain_names.append(port)
    domain_names += sorted({domain for root, domain in clock_domain_of_cell.values()
                            if root == port and domain != port})
domain_table = []
for domain in domain_names:
    cells = [name for name in clock_tree if clock_domain_of_cell[name][1] == domain]
    gate = [name for name in gates if gate_domain(name) == domain]
    sinks = [name for name, (_, sink, _) in sink_domain.items() if sink == domain]
    clocked = [loading[name][1] for name in sinks if name in loading]
    masters = collections.Counter(instances[name]["master"] for name in cells)
    domain_table.append({
        "domain": domain,
        "fed_by": domain_source.get(domain, "port"),
        "tree_cells": len(cells),
        "tree_mw": f"{milliwatts(*(sum(instances[name]['power']) for name in cells)):.3f}",
        "gate_mw": f"{milliwatts(*(sum(instances[name]['power']) for name in gate)):.3f}",
        "registers": sum(kinds[name] == "register" for name in sinks),
        "srams": sum(kinds[name] == "sram" for name in sinks),
        "clocked_pct": f"{100 * sum(clocked) / len(clocked):.1f}" if clocked else "",
        "masters": " ".join(f"{master}:{count}" for master, count in sorted(masters.items())),
    })

# CHECKS
# The sum must match sign-off's figure for the same layout and activity, and
# the DEF must be the one that sign-off read.
with open(arguments.reference) as report:
    signoff_report = json.load(report)
reference = signoff_report["figures"]["power_mw"]
difference_pct = 100 * (total - reference) / reference
problems = []
signoff_defs = {path: digest for path, digest in signoff_report.get("inputs", {}).items() if path.endswith(".def")}
layout_hash = hashlib.sha256()
with open(arguments.layout_def, "rb") as layout:
    for block in iter(lambda: layout.read(1 << 20), b""):
        layout_hash.update(block)
layout_digest = layout_hash.hexdigest()
# A configuration with a [frozen] table names its start DEF too, so the
# layout's own DEF is found by its path.
layout_path = os.path.realpath(arguments.layout_def)
signoff_layout = [digest for path, digest in signoff_defs.items() if os.path.realpath(path) == layout_path]
if len(signoff_layout) != 1:
    problems.append(f"{arguments.reference} does not name {arguments.layout_def} among its DEF inputs "
                    f"({', '.join(sorted(signoff_defs)) or 'none'})")
elif signoff_layout[0] != layout_digest:
    problems.append(f"{arguments.layout_def} is not the DEF that sign-off read")
if abs(difference_pct) > arguments.tolerance_pct:
    problems.append(f"total {total:.3f} mW against sign-off's {reference:.3f} mW "
                    f"({difference_pct:+.4f} %, tolerance {arguments.tolerance_pct} %)")
if abs(unit_total - total) > 0.01 or abs(group_total - total) > 0.01:
    problems.append(f"unit sum {unit_total:.3f} mW, group sum {group_total:.3f} mW, total {total:.3f} mW")
unreached = [name for name in instances if kinds[name] == "register" and name not in sink_domain]
if unreached:
    problems.append(f"{len(unreached)} registers without a clock, {unreached[0]} first")
unreached = [name for name in gates if name not in clock_domain_of_cell]
if unreached:
    problems.append(f"{len(unreached)} clock gates without a clock, {unreached[0]} first")
if arguments.reference_clocks:
    listed = set()
    with open(arguments.reference_clocks) as clocks:
        for line in clocks:
            words = line.split()
            if len(words) == 3 and words[0] == "GROUP" and words[1] == "clock":
                listed.add(words[2])
    ours = set(clock_tree) | set(gates)
    if listed != ours:
        problems.append(f"clock cells differ from sign-off's list: {len(ours - listed)} more, "
                        f"{len(listed - ours)} fewer")

# OUTPUT
os.makedirs(os.path.dirname(os.path.abspath(arguments.output)), exist_ok=True)
stem = re.sub(r"\.csv$", "", arguments.output)
outputs = [(arguments.output, unit_fields, unit_table),
           (stem + "_groups.csv", list(group_table[0]), group_table),
           (stem + "_clocks.csv", list(domain_table[0]), domain_table)]
for path, fields, table in outputs:
    with open(path, "w", newline="") as output:
        writer = csv.DictWriter(output, fieldnames=fields, lineterminator="\n")
        writer.writeheader()
        writer.writerows(table)
    print(f"== {path}")
    for row in table:
        print("  ".join(str(row.get(field, "")) for field in fields))

print(f"periods (ns): " + " ".join(f"{port} {1e9 * period:.3f}" for port, period in periods.items()))
print(f"total {total:.6f} mW, sign-off {reference:.6f} mW, difference {1e3 * (total - reference):+.4f} uW "
      f"({difference_pct:+.6f} %)")
for problem in problems:
    print("FAIL: " + problem)
if problems:
    raise SystemExit(1)
print("power by unit: PASS")
