import argparse
import csv
import os
import sys

UNIT_COLUMNS = [("registers", "Registers", "count"), ("gated_registers", "Behind a gate", "count"),
                ("power_mw", "mW", "mw"), ("register_clock_pins_mw", "Clock pins (mW)", "mw"),
                ("clock_tree_share_mw", "Tree share (mW)", "mw"), ("clocked_pct", "Clocked (%)", "pct")]
GROUP_COLUMNS = [("cells", "Cells", "count"), ("internal_mw", "Internal (mW)", "mw"),
                 ("switching_mw", "Switching (mW)", "mw"), ("total_mw", "Total (mW)", "mw")]


def fail(message):
    print("power_compare: FAIL: " + message, file=sys.stderr)
    raise SystemExit(1)


def table_paths(source):
    """Unit and group tables of a power-by-unit build folder or unit csv."""
    units = source if source.endswith(".csv") else os.path.join(source, "power_by_unit.csv")
    groups = units[:-len(".csv")] + "_groups.csv"
    for path in (units, groups):
        if not os.path.isfile(path):
            fail(f"no table {path}")
    return units, groups


def read_table(path, key):
    with open(path) as table:
        lines = table.read().splitlines()
    title = lines[0].lstrip("# ").strip() if lines and lines[0].startswith("#") else ""
    rows = list(csv.DictReader(line for line in lines if not line.startswith("#")))
    if not rows or key not in rows[0]:
        fail(f"no {key} column in {path}")
    return title, {row[key]: row for row in rows}, [row[key] for row in rows]


def merged_order(before, after):
    """Rows of both tables, new rows placed after their predecessor in after."""
    order = list(before)
    for index, name in enumerate(after):
        if name not in order:
            position = order.index(after[index - 1]) + 1 if index else 0
            order.insert(position, name)
    return order


def number(text):
    try:
        return float(text)
    except (TypeError, ValueError):
        return None


def cell_text(value, kind):
    if value is None:
        return "-"
    if kind == "count":
        return f"{value:,.0f}"
    # Adding zero turns a rounded -0.000 into 0.000.
    return f"{round(value, 3) + 0.0:.3f}" if kind == "mw" else f"{value:.1f}"


def compare(before_rows, after_rows, order, columns, power_key):
    """Rows of text: name, then before and after of every column, then the
    change of power_key in mW and in percent."""
    lines = []
    for name in order:
        before = before_rows.get(name, {})
        after = after_rows.get(name, {})
        line = [name]
        for key, _, kind in columns:
            line += [cell_text(number(before.get(key)), kind), cell_text(number(after.get(key)), kind)]
        old, new = number(before.get(power_key)), number(after.get(power_key))
        if old is not None and new is not None:
            line.append(f"{new - old:+.3f}")
            line.append(f"{100 * (new - old) / old:+.1f}" if old else "-")
        else:
            line += ["-", "-"]
        lines.append(line)
    return lines


def headings(first, columns, labels):
    names = [first]
    for _, label, _ in columns:
        names += [f"{label} {labels[0]}", f"{label} {labels[1]}"]
    return names + ["Change (mW)", "Change (%)"]


def text_table(names, lines):
    widths = [max(len(row[index]) for row in [names] + lines) for index in range(len(names))]
    output = []
    for row in [names] + lines:
        cells = [row[0].ljust(widths[0])] + [value.rjust(width) for value, width in zip(row[1:], widths[1:])]
        output.append("  ".join(cells))
    return "\n".join(output)


def rst_table(names, lines, literal_first):
    output = [".. list-table::", "   :header-rows: 1", ""]
    for index, row in enumerate([names] + lines):
        for position, value in enumerate(row):
            if position == 0 and index and literal_first and value.startswith("u_"):
                value = f"``{value}``"
            output.append(f"   {'*' if position == 0 else ' '} - {value}")
    return "\n".join(output)


# ARGUMENTS
parser = argparse.ArgumentParser()
parser.add_argument("--before", required=True)
parser.add_argument("--after", required=True)
parser.add_argument("--labels", nargs=2, default=["base", "lp"])
parser.add_argument("--rst")
arguments = parser.parse_args()

# TABLES
before_units, before_groups = table_paths(arguments.before)
after_units, after_groups = table_paths(arguments.after)
before_title, before_by_unit, before_unit_order = read_table(before_units, "unit")
after_title, after_by_unit, after_unit_order = read_table(after_units, "unit")
_, before_by_group, before_group_order = read_table(before_groups, "group")
_, after_by_group, after_group_order = read_table(after_groups, "group")

unit_names = headings("Unit", UNIT_COLUMNS, arguments.labels)
unit_lines = compare(before_by_unit, after_by_unit, merged_order(before_unit_order, after_unit_order),
                     UNIT_COLUMNS, "power_mw")
group_names = headings("Group", GROUP_COLUMNS, arguments.labels)
group_lines = compare(before_by_group, after_by_group, merged_order(before_group_order, after_group_order),
                      GROUP_COLUMNS, "total_mw")

# OUTPUT
for label, path, title in zip(arguments.labels, (before_units, after_units), (before_title, after_title)):
    print(f"{label}: {path}" + (f" ({title})" if title else ""))
print()
print(text_table(unit_names, unit_lines))
print()
print(text_table(group_names, group_lines))
if arguments.rst:
    with open(arguments.rst, "w") as output:
        output.write(rst_table(unit_names, unit_lines, True) + "\n\n" + rst_table(group_names, group_lines, False)
                     + "\n")
    print(f"\nRST tables written to {arguments.rst}")
