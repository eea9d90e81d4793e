#!/usr/bin/env python3
# ==============================================================================
# flat_timing.py  Summary and verdict of the flat timing sessions
# ==============================================================================

import argparse
import re
import sys
from pathlib import Path

CROSSINGS = {
    "in": "into the partition",
    "out": "out of the partition",
    "root_gate": "root clock gate enable",
    "root_test": "root clock gate test enable",
    "regs_gate": "register clock gate enable",
    "regs_test": "register clock gate test enable",
}


def read_session(folder):
    rows = [line.split("\t") for line in (folder / "results.tsv").read_text().splitlines() if line]
    session = {"design": {}, "phy": {}, "boundary": {}, "unannotated": [], "reference": {}, "seconds": None}
    for row in rows:
        kind = row[0]
        if kind == "design":
            session["design"][row[1]] = (number(row[3]), number(row[4]))
        elif kind == "phy":
            session["phy"][row[1]] = {"direction": row[2], "setup": number(row[3]), "hold": number(row[4]),
                                      "setup_at": row[5], "hold_at": row[6]}
        elif kind == "boundary":
            session["boundary"][(row[1], row[2])] = {"setup": number(row[3]), "hold": number(row[4]),
                                                     "setup_at": row[5], "hold_at": row[6]}
        elif kind == "unannotated":
            session["unannotated"].append((row[1], row[2] != "unloaded"))
        elif kind == "reference":
            session["reference"][row[1]] = (row[2], row[3])
        elif kind == "run":
            session["seconds"] = int(row[2])
    return session


def number(text):
    return None if text == "-" else float(text)


def slack(value):
    return "none" if value is None else f"{value:.3f}"


def worst(values):
    found = [(value, corner) for value, corner in values if value is not None]
    if not found:
        return "none"
    value, corner = min(found)
    return f"{value:.3f} {corner}"


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("-" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)) for row in rows]
    lines.append(rule)
    return lines


def capacitance_unit(path):
    if not path.is_file():
        return "missing"
    with path.open(errors="replace") as spef:
        for line in spef:
            if line.startswith("*C_UNIT"):
                return line.split(None, 1)[1].strip()
            if line.startswith("*NAME_MAP"):
                break
    return "not given"


def unconstrained_counts(path):
    if not path.is_file():
        return []
    return re.findall(r"^Warning: There (?:are|is) (\d+ .*?)\.$", path.read_text(errors="replace"), re.MULTILINE)


def violations(path):
    counts = {}
    if not path.is_file():
        return counts
    lines = path.read_text(errors="replace").splitlines()
    title = None
    for index, line in enumerate(lines):
        before = lines[index - 1] if index else ""
        after = lines[index + 1] if index + 1 < len(lines) else ""
        if line.strip() and not before.strip() and not after.strip():
            title = line.strip()
        elif title and "(VIOLATED)" in line:
            counts[title] = counts.get(title, 0) + 1
    return counts


def spef_mismatches(path):
    if not path.is_file():
        return 0
    return len(re.findall(r"^\[(?:WARNING|ERROR) STA-\d+\] \S+\.spef: ", path.read_text(errors="replace"), re.MULTILINE))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", default="build/flat")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
    parser.add_argument("--output")
    options = parser.parse_args()

    folder = Path(options.folder)
    failures = []
    sessions = {}
    for mode in options.modes:
        for corner in options.corners:
            results = folder / f"{mode}_{corner}" / "results.tsv"
            if not results.is_file():
                failures.append(f"{mode} {corner}: {results} is missing")
                continue
            sessions[mode, corner] = read_session(results.parent)

    lines = []

    # Inputs of the sessions
    inputs = {}
    for mode, corner in sessions:
        for line in (folder / f"{mode}_{corner}" / "inputs.sha").read_text().splitlines():
            words = line.split()
            if len(words) == 2 and words[1].endswith((".v", ".spef", ".sdc")):
                inputs.setdefault(words[1], words[0][:12])
    lines.append("Inputs (sha256)")
    lines += table(["file", "sha256"], [[path, digest] for path, digest in inputs.items()])
    lines.append("")

    # Design slack
    rows = []
    for (mode, corner), session in sessions.items():
        worst_slack = session["design"].get("worst", (None, None))
        total = session["design"].get("tns", (None, None))
        rows.append([mode, corner, slack(worst_slack[0]), slack(total[0]), slack(worst_slack[1]), slack(total[1]),
                     session["seconds"]])
        for side, value in zip(("setup", "hold"), worst_slack):
            if value is None:
                failures.append(f"{mode} {corner}: no {side} slack was reported")
            elif value < 0:
                failures.append(f"{mode} {corner}: worst {side} slack {value:.3f} ns")
    lines.append("Design slack (ns)")
    lines += table(["mode", "corner", "setup", "setup TNS", "hold", "hold TNS", "run (s)"], rows)

    # PHY pins
    names = []
    for session in sessions.values():
        names += [name for name in session["phy"] if name not in names]
    rows = []
    for name in names:
        row = [name]
        direction = ""
        for mode in options.modes:
            for side in ("setup", "hold"):
                values = []
                for corner in options.corners:
                    pin = sessions.get((mode, corner), {}).get("phy", {}).get(name)
                    if pin:
                        direction = "to PHY" if pin["direction"] == "input" else "from PHY"
                        values.append((pin[side], corner))
                        if pin[side] is not None and pin[side] < 0:
                            failures.append(f"{mode} {corner}: {side} slack {pin[side]:.3f} ns at {pin[side + '_at']}")
                row.append(worst(values))
        rows.append([row[0], direction] + row[1:])
    header = ["pin", "direction"] + [f"{mode} {side}" for mode in options.modes for side in ("setup", "hold")]
    lines += ["", "PHY pins, worst slack over the corners (ns)"]
    lines += table(header, rows)

    # Partition boundaries
    keys = []
    for session in sessions.values():
        keys += [key for key in session["boundary"] if key not in keys]
    rows = []
    for partition, crossing in keys:
        row = [partition, CROSSINGS.get(crossing, crossing)]
        for mode in options.modes:
            for side in ("setup", "hold"):
                values = []
                for corner in options.corners:
                    check = sessions.get((mode, corner), {}).get("boundary", {}).get((partition, crossing))
                    if check:
                        values.append((check[side], corner))
                        if check[side] is not None and check[side] < 0:
                            failures.append(f"{mode} {corner}: {side} slack {check[side]:.3f} ns on "
                                            f"{check[side + '_at']}")
                row.append(worst(values))
        rows.append(row)
    header = ["partition", "paths"] + [f"{mode} {side}" for mode in options.modes for side in ("setup", "hold")]
    lines += ["", "Partition boundaries, worst slack over the corners (ns)"]
    lines += table(header, rows)
    if sessions and not keys:
        failures.append("no partition boundary was timed")

    # Annotation and coverage
    lines += ["", "Parasitics and constraints"]
    for (mode, corner), session in sessions.items():
        units = [f"{design} {capacitance_unit(folder / f'{mode}_{corner}' / (design + '.spef'))}"
                 for design in ("rp3a_top", "rp3a_link")]
        lines.append(f"  {mode} {corner}: capacitance unit of the SPEFs {', '.join(units)}")
        loaded = [name for name, has_load in session["unannotated"] if has_load]
        unloaded = [name for name, has_load in session["unannotated"] if not has_load]
        lines.append(f"    {len(loaded)} loaded and {len(unloaded)} unloaded drivers without parasitics")
        if loaded:
            more = f" and {len(loaded) - 20} more" if len(loaded) > 20 else ""
            lines.append("    loaded: " + " ".join(loaded[:20]) + more)
            failures.append(f"{mode} {corner}: {len(loaded)} loaded nets have no parasitics ({' '.join(loaded[:8])}"
                            f"{' ...' if len(loaded) > 8 else ''})")
        mismatches = spef_mismatches(folder / f"{mode}_{corner}" / "flat_timing.log")
        if mismatches:
            lines.append(f"    {mismatches} SPEF entries name nets or pins that the netlists lack")
            failures.append(f"{mode} {corner}: {mismatches} SPEF entries do not match the netlists")
        for count in unconstrained_counts(folder / f"{mode}_{corner}" / "constraints.rpt"):
            lines.append(f"    {count}")
        found = violations(folder / f"{mode}_{corner}" / "violators.rpt")
        if found:
            lines.append("    limit and path violations: " + ", ".join(f"{title} {count}" for title, count in found.items()))
        for clock, (pin, mean) in session["reference"].items():
            lines.append(f"    {clock} port budgets count from {pin} (mean arrival {mean} ns)")

    lines.append("")
    if failures:
        lines += ["FAIL " + failure for failure in failures]
        lines.append(f"flat timing: FAIL, {len(failures)} findings")
    else:
        lines.append("flat timing: PASS")

    text = "\n".join(lines) + "\n"
    if options.output:
        Path(options.output).write_text(text)
    print(text, end="")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
