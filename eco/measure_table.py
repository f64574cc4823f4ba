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


def unmet(rows):
    """Rows with a negative setup or hold slack, or a net over the slew limit."""
    misses = []
    for mode, corner, figures in rows:
        for key in ("setup_wns", "hold_wns"):
            if figures[key] < 0.0:
                misses.append(f"{mode} {corner} {key} {figures[key]:.4f}")
        if figures["slew_nets_over"] > 0:
            misses.append(f"{mode} {corner} slew_nets_over {int(figures['slew_nets_over'])}")
    return misses


def main(folder, require_met):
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
    for mode, figures in (("func", rows[2][2]), ("shift", rows[5][2])):
        print(f"hold endpoints by class ({mode}, fast), short / within {figures['hold_window']:.3f} ns: "
              + ", ".join(f"{name} {figures['hold_class'][name][0]}/{figures['hold_class'][name][1]}"
                          for name in HOLD_CLASSES))
    if require_met:
        misses = unmet(rows)
        if misses:
            print()
            for miss in misses:
                print(f"FAIL: {miss}")
            return 1
        print()
        print("PASS: no negative setup or hold slack and no net over the slew limit in either mode at any corner")
    return 0


if __name__ == "__main__":
    arguments = [argument for argument in sys.argv[1:] if argument != "--require-met"]
    try:
        sys.exit(main(arguments[0], "--require-met" in sys.argv[1:]))
    except (OSError, ValueError, IndexError) as error:
        print(f"FAIL: {error}")
        sys.exit(1)
