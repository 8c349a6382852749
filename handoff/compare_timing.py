import argparse
import math
import re
import sys
from pathlib import Path

READ_BACK_KEYS = ["setup_wns", "setup_tns", "hold_wns", "hold_tns"]
HELD_KEYS = ["held_clock", "held_data", "held_gates"]
SPARE_KEYS = ["spare", "spare_cells"]


def values(path, keys):
    """The number after each key at the start of a line; a key given twice must repeat its number."""
    found = {}
    for line in path.read_text().splitlines():
        words = line.split()
        if len(words) >= 2 and words[0] in keys:
            try:
                number = float(words[1])
            except ValueError:
                raise ValueError(f"{path}: unread value in '{line}'")
            if words[0] in found and found[words[0]] != number:
                raise ValueError(f"{path}: {words[0]} given twice, as {found[words[0]]} and {number}")
            found[words[0]] = number
    return found


def log_faults(path, expected):
    """Every reason in the session log to reject the read-back."""
    faults = []
    text = path.read_text()
    if "read-back: constraints read" not in text:
        faults.append("the SDC was not accepted")
    for line in text.splitlines():
        message = re.search(r"\[(WARNING|ERROR) ([A-Z]+-\d+)\]", line)
        if message and message.group(2) in expected:
            continue
        if message or re.match(r"\s*(Warning|Error|ERROR)\b", line):
            faults.append(f"log: {line.strip()}")
    status = re.findall(r"^exit status (\d+)$", text, re.MULTILINE)
    if status != ["0"]:
        faults.append(f"the session ended with exit status {status[-1] if status else 'unknown'}")
    return faults


def difference(flat, read_back):
    if math.isinf(flat) or math.isinf(read_back):
        return 0.0 if flat == read_back else math.inf
    return read_back - flat


def main():
    parser = argparse.ArgumentParser(description="Compares the read-back of the stand-alone SDC with flat timing.")
    parser.add_argument("--flat", type=Path, required=True, help="folder of timing_flat_MODE_CORNER.rpt")
    parser.add_argument("--read-back", type=Path, required=True, help="folder of read_back_MODE_CORNER.rpt and .log")
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--tolerance-ps", type=float, default=10.0)
    parser.add_argument("--expected-warnings", nargs="*", default=[], help="message codes that the log may hold")
    parser.add_argument("--output", type=Path, required=True)
    arguments = parser.parse_args()
    tolerance = arguments.tolerance_ps * 1e-3

    rows = []
    held_rows = []
    spare_rows = []
    faults = []
    for mode in arguments.modes:
        for corner in arguments.corners:
            case = f"{mode} {corner}"
            flat_report = arguments.flat / f"timing_flat_{mode}_{corner}.rpt"
            report = arguments.read_back / f"read_back_{mode}_{corner}.rpt"
            log = arguments.read_back / f"read_back_{mode}_{corner}.log"
            missing = [str(path) for path in (flat_report, report, log) if not path.is_file()]
            if missing:
                faults.extend(f"{case}: missing {path}" for path in missing)
                continue
            faults.extend(f"{case}: {fault}" for fault in log_faults(log, set(arguments.expected_warnings)))
            try:
                flat = values(flat_report, READ_BACK_KEYS)
                read_back = values(report, READ_BACK_KEYS + ["unconstrained"])
            except ValueError as error:
                faults.append(f"{case}: {error}")
                continue

            for key in ["setup_wns", "hold_wns"]:
                if key not in flat:
                    faults.append(f"{case}: no {key} in {flat_report}")
            for key in READ_BACK_KEYS + ["unconstrained"]:
                if key not in read_back:
                    faults.append(f"{case}: no {key} in {report}")
            if read_back.get("unconstrained", 0) != 0:
                faults.append(f"{case}: {int(read_back['unconstrained'])} unconstrained endpoints")
            # Endpoints on clocks that the mode holds by a clock gate: as many as flat timing finds.
            try:
                flat_held = values(flat_report, HELD_KEYS)
                read_back_held = values(report, HELD_KEYS)
            except ValueError as error:
                faults.append(f"{case}: {error}")
                flat_held, read_back_held = {}, {}
            for key in HELD_KEYS:
                if key not in flat_held or key not in read_back_held:
                    faults.append(f"{case}: no {key} in {flat_report if key not in flat_held else report}")
                elif flat_held[key] != read_back_held[key]:
                    faults.append(f"{case}: {key} {int(read_back_held[key])} against {int(flat_held[key])} flat")
                else:
                    held_rows.append((case, key, int(flat_held[key]), int(read_back_held[key])))
            # Endpoints on spare cells: as many as flat timing finds, on as many spare cells.
            try:
                flat_spare = values(flat_report, SPARE_KEYS)
                read_back_spare = values(report, SPARE_KEYS)
            except ValueError as error:
                faults.append(f"{case}: {error}")
                flat_spare, read_back_spare = {}, {}
            for key in SPARE_KEYS:
                if key not in flat_spare or key not in read_back_spare:
                    faults.append(f"{case}: no {key} in {flat_report if key not in flat_spare else report}")
                elif flat_spare[key] != read_back_spare[key]:
                    faults.append(f"{case}: {key} {int(read_back_spare[key])} against {int(flat_spare[key])} flat")
                else:
                    spare_rows.append((case, key, int(flat_spare[key]), int(read_back_spare[key])))

            for key in READ_BACK_KEYS:
                if key not in read_back:
                    continue
                if key not in flat:
                    rows.append((case, key, None, read_back[key], None, "not in the flat report"))
                    continue
                delta = difference(flat[key], read_back[key])
                verdict = "ok" if abs(delta) <= tolerance else "DIFFERS"
                if verdict != "ok":
                    faults.append(f"{case}: {key} {read_back[key]:.4f} ns against {flat[key]:.4f} ns flat")
                rows.append((case, key, flat[key], read_back[key], delta, verdict))

    lines = [f"Read-back of the stand-alone SDC against flat timing, tolerance {arguments.tolerance_ps:g} ps", ""]
    lines.append(f"{'mode corner':<14}{'value':<11}{'flat ns':>10}{'read-back ns':>14}{'diff ps':>9}  verdict")
    for case, key, flat_value, read_back_value, delta, verdict in rows:
        flat_text = f"{flat_value:10.4f}" if flat_value is not None else f"{'-':>10}"
        delta_text = f"{delta * 1e3:+9.1f}" if delta is not None else f"{'-':>9}"
        lines.append(f"{case:<14}{key:<11}{flat_text}{read_back_value:14.4f}{delta_text}  {verdict}")
    lines.append("")
    lines.append("Endpoints on clocks that the mode holds by a clock gate (counts)")
    lines.append(f"{'mode corner':<14}{'value':<11}{'flat':>10}{'read-back':>14}")
    for case, key, flat_value, read_back_value in held_rows:
        lines.append(f"{case:<14}{key:<11}{flat_value:10d}{read_back_value:14d}")
    lines.append("")
    # The 1,000 MT/s grade has no spare cell, and its report keeps to the tables above.
    if any(flat_value or read_back_value for _, key, flat_value, read_back_value in spare_rows if key == "spare_cells"):
        lines.append("Endpoints on spare cells (counts)")
        lines.append(f"{'mode corner':<14}{'value':<12}{'flat':>9}{'read-back':>14}")
        for case, key, flat_value, read_back_value in spare_rows:
            lines.append(f"{case:<14}{key:<12}{flat_value:9d}{read_back_value:14d}")
        lines.append("")
    lines.extend(f"FAIL {fault}" for fault in faults)
    lines.append("READ-BACK FAIL" if faults else "READ-BACK PASS")
    arguments.output.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
