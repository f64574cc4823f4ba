import pathlib
import sys

SLEW_CLASSES = ["port", "sram_pin", "scan_enable_tree", "reset_tree", "high_fanout", "long_net", "other"]
HOLD_CLASSES = ["sram_input", "port_register", "scan_path", "reset_removal", "crossing", "register"]


def read_report(path):
    figures = {"slew_class": {}, "hold_class": {}}
    for line in path.read_text().splitlines():
        fields = line.split()
        if not fields:
            continue
        key = fields[0]
        if key in ("slew_net", "hold_end", "hold_near", "corner"):
            continue
        if key == "slew_class":
            figures["slew_class"][fields[1]] = int(fields[2])
        elif key == "hold_class":
            figures["hold_class"][fields[1]] = (int(fields[2]), int(fields[3]))
        elif key == "hold_ends_within_window":
            figures[key] = int(fields[1])
            figures["hold_window"] = float(fields[2])
        elif len(fields) == 2:
            figures[key] = float(fields[1])
        else:
            raise ValueError(f"{path}: unread line: {line}")
    needed = ["setup_wns", "setup_tns", "hold_wns", "hold_tns", "multiplier_setup", "slew_nets_over", "hold_ends_short"]
    missing = [key for key in needed if key not in figures]
    if missing or set(figures["slew_class"]) != set(SLEW_CLASSES) or set(figures["hold_class"]) != set(HOLD_CLASSES):
        raise ValueError(f"{path}: missing {missing or 'classes'}")
    return figures


def main(folder):
    folder = pathlib.Path(folder)
    rows = []
    for mode in ("func", "shift"):
        for corner in ("slow", "typ", "fast"):
            path = folder / f"{mode}_{corner}.rpt"
            if not path.exists():
                raise FileNotFoundError(path)
            rows.append((mode, corner, read_report(path)))
    print(f"{'mode':6} {'corner':6} {'setup_wns':>9} {'setup_tns':>9} {'hold_wns':>9} {'hold_tns':>9} "
          f"{'mul_setup':>9} {'slew_nets':>9} {'hold_short':>10} {'hold_near':>9}")
    for mode, corner, figures in rows:
        print(f"{mode:6} {corner:6} {figures['setup_wns']:9.3f} {figures['setup_tns']:9.3f} {figures['hold_wns']:9.3f} "
              f"{figures['hold_tns']:9.3f} {figures['multiplier_setup']:9.3f} {int(figures['slew_nets_over']):9d} {int(figures['hold_ends_short']):10d} "
              f"{figures['hold_ends_within_window']:9d}")
    print()
    print("slew nets over the limit by class (func, slow): "
          + ", ".join(f"{name} {rows[0][2]['slew_class'][name]}" for name in SLEW_CLASSES))
    fast = rows[2][2]
    print(f"hold endpoints by class (func, fast), short / within {fast['hold_window']:.3f} ns: "
          + ", ".join(f"{name} {fast['hold_class'][name][0]}/{fast['hold_class'][name][1]}" for name in HOLD_CLASSES))


if __name__ == "__main__":
    try:
        main(sys.argv[1])
    except (OSError, ValueError) as error:
        print(f"FAIL: {error}")
        sys.exit(1)
