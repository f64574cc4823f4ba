import argparse
import json
import sys


def read_ports(path, module):
    with open(path) as file:
        modules = json.load(file)["modules"]
    if module not in modules:
        sys.exit(f"FAIL: no module {module} in {path}")
    return modules[module]["ports"]


def main():
    parser = argparse.ArgumentParser(
        description="Write a wrapper that gives a unit the ports of another version of it.")
    parser.add_argument("--module", required=True)
    parser.add_argument("--ports", required=True, help="port list (Yosys JSON) that the wrapper takes")
    parser.add_argument("--unit-ports", required=True, help="port list (Yosys JSON) of the wrapped unit")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    ports = read_ports(args.ports, args.module)
    unit_ports = read_ports(args.unit_ports, args.module)

    # PORT CHECK
    # The wrapped unit may lack inputs of the wrapper, which stay open, but no
    # port of the unit may go unconnected or change its width or direction.
    for name, port in unit_ports.items():
        if name not in ports:
            sys.exit(f"FAIL: port {name} of the unit is missing from {args.ports}")
        if port["direction"] != ports[name]["direction"] or len(port["bits"]) != len(ports[name]["bits"]):
            sys.exit(f"FAIL: port {name} differs in width or direction")
    for name in ports:
        if name not in unit_ports and ports[name]["direction"] != "input":
            sys.exit(f"FAIL: output {name} is missing from the unit")

    # WRAPPER
    declarations = []
    for name, port in ports.items():
        width = len(port["bits"])
        vector = f"[{width - 1}:0] " if width > 1 else ""
        declarations.append(f"  {port['direction']} logic {vector}{name}")
    connections = [f"    .{name}({name})" for name in ports if name in unit_ports]
    open_inputs = [name for name in ports if name not in unit_ports]

    with open(args.output, "w") as file:
        file.write(f"module {args.module}_proof (\n")
        file.write(",\n".join(declarations) + "\n);\n\n")
        if open_inputs:
            file.write(f"  // not read by this version: {', '.join(open_inputs)}\n")
        file.write(f"  {args.module} u_unit (\n")
        file.write(",\n".join(connections) + "\n  );\n\nendmodule\n")
    print(f"{args.module}_proof: {len(connections)} ports connected, open: {', '.join(open_inputs) or 'none'}")


if __name__ == "__main__":
    main()
