#!/usr/bin/env python3
# ==============================================================================
# handoff_compare.py  Read-back of the top's views against flat timing
# ==============================================================================

import argparse
import hashlib
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from handoff_budgets import port_group, read_delays, read_reference, statements, table  # noqa: E402

# Serial lines run from the PHY to the pads with no logic, and the PHY's view
# gives their pins no timing.
SERIAL = re.compile(r"^phy_(rx|tx)[pn]\[\d+\]$")


def number(text):
    return None if text == "-" else float(text)


def read_readback(path):
    ports = {}
    mismatches = []
    for line in Path(path).read_text().splitlines():
        row = line.split("\t")
        if row[0] == "port":
            ports[row[1]] = {"direction": row[2], "setup": number(row[3]), "hold": number(row[4])}
        elif row[0] == "mismatch":
            mismatches.append(f"{row[1]} {row[2]}")
    return ports, mismatches


def read_flat(path):
    ports = {}
    reference = {}
    for line in Path(path).read_text().splitlines():
        row = line.split("\t")
        if row[0] == "port":
            ports[row[1]] = {"direction": row[2], "setup": number(row[3]), "hold": number(row[4]),
                             "loads": int(row[5]), "setup_pin": number(row[6]), "hold_pin": number(row[7])}
        elif row[0] == "reference" and len(row) >= 6:
            reference[row[1]] = {"pin": row[2], "early": float(row[4]), "late": float(row[5])}
    return ports, reference


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# Flat timing must have read the final files that the views came from
def stale_inputs(stamp):
    stale = []
    for line in Path(stamp).read_text().splitlines():
        match = re.match(r"^([0-9a-f]{64})  (\S+/finish/\S+)$", line)
        if match and (not Path(match.group(2)).exists() or sha256(match.group(2)) != match.group(1)):
            stale.append(match.group(2))
    return stale


# Flat timing counts the budgets from the register nearest the mean of all
# registers, the partitions' included, and the views from the top's own. The
# flat slack is moved to the views' reference: input setup and output hold by
# the late arrivals, input hold and output setup by the early ones.
def shifted(flat, direction, check, view_reference, flat_reference):
    if flat is None:
        return None
    late = flat_reference["late"] - view_reference["late"]
    early = view_reference["early"] - flat_reference["early"]
    if (direction, check) in (("input", "setup"), ("output", "hold")):
        return flat + late
    return flat + early


def compare_corner(corner, arguments, failures):
    view_ports, mismatches = read_readback(Path(arguments.readback) / corner / "results.tsv")
    flat_folder = Path(arguments.flat) / f"func_{corner}"
    flat_ports, flat_reference = read_flat(flat_folder / "results.tsv")
    views = Path(arguments.views) / corner
    view_reference = read_reference(views / f"reference_{corner}.tsv")
    delays = read_delays(views / f"constraints_{corner}.sdc")
    written = list(statements(views / f"constraints_{corner}.sdc"))
    constants = {match for line in written if line.startswith("set_case_analysis")
                 for match in re.findall(r"get_ports \{(\S+)\}", line)}
    clocks = {match for line in written if line.startswith("create_clock")
              for match in re.findall(r"get_ports \{(\S+)\}", line)}
    exceptions = {match for line in written if line.startswith("set_max_delay")
                  for match in re.findall(r"get_ports \{(\S+)\}", line)}

    text = [f"Corner {corner}", ""]
    if mismatches:
        failures += [f"{corner}: pin {item}" for item in mismatches]
    if not flat_ports:
        failures.append(f"{corner}: flat timing in {flat_folder} has no port rows, run make flat-timing")
        return text + ["flat timing has no port rows", ""]
    stale = stale_inputs(flat_folder / "inputs.sha")
    if stale:
        failures.append(f"{corner}: flat timing read other final files than these: {' '.join(stale)}")

    rows = []
    for clock, reference in view_reference.items():
        if clock in flat_reference:
            rows.append([clock, f"{reference['early']:.3f} / {reference['late']:.3f}",
                         f"{flat_reference[clock]['early']:.3f} / {flat_reference[clock]['late']:.3f}",
                         reference["pin"], flat_reference[clock]["pin"]])
        else:
            failures.append(f"{corner}: flat timing gives no reference register for {clock}")
    text += ["Reference registers, early / late arrival (ns)"]
    text += table(["clock", "views", "flat", "views' register", "flat register"], rows)

    groups = {}
    worst = []
    for name in sorted(set(view_ports) | set(flat_ports)):
        if name in clocks:
            continue
        view = view_ports.get(name)
        flat = flat_ports.get(name)
        if view is None or flat is None:
            failures.append(f"{corner}: {name} is missing from the {'views' if view is None else 'flat timing'}")
            continue
        direction = view["direction"]
        group = port_group(name, direction)
        entry = groups.setdefault(group, {"ports": 0, "kind": set(), "view": {}, "flat": {}, "signed": {},
                                          "credit": {}, "difference": {}})
        entry["ports"] += 1
        timed = [value for value in (view["setup"], view["hold"], flat["setup"], flat["hold"]) if value is not None]
        if not timed:
            if name in constants:
                entry["kind"].add("constant in this mode")
            elif direction == "output" and name.startswith("scan_out") and "scan_mode" in constants:
                # Each scan_out port passes an AND gate with scan_mode, which the
                # functional mode holds at 0
                entry["kind"].add("held low by scan_mode in this mode")
            elif SERIAL.match(name):
                entry["kind"].add("serial line, untimed")
            elif direction == "input" and flat["loads"] == 0:
                entry["kind"].add("unread input")
            else:
                entry["kind"].add("UNCONSTRAINED")
                failures.append(f"{corner}: {name} is unconstrained in both")
            continue
        if name in exceptions:
            entry["kind"].add("max delay from the port")
        elif name in delays:
            entry["kind"].add("budget")
        for check in ("setup", "hold"):
            view_slack = view[check]
            flat_slack = flat[f"{check}_pin"]
            signed = flat[check]
            if name in delays:
                clock = delays[name]["clock"]
                flat_slack = shifted(flat_slack, direction, check, view_reference[clock], flat_reference[clock])
                signed = shifted(signed, direction, check, view_reference[clock], flat_reference[clock])
            if (view_slack is None) != (flat_slack is None):
                failures.append(f"{corner}: {name} {check} is timed in the "
                                f"{'flat timing' if view_slack is None else 'views'} only")
                entry["kind"].add("UNCONSTRAINED")
                continue
            if view_slack is None:
                continue
            difference = view_slack - flat_slack
            for key, value in (("view", view_slack), ("flat", flat_slack), ("signed", signed)):
                entry[key][check] = min(entry[key].get(check, value), value)
            entry["credit"][check] = max(entry["credit"].get(check, 0.0), signed - flat_slack)
            if abs(difference) > abs(entry["difference"].get(check, 0.0)):
                entry["difference"][check] = difference
            if name not in exceptions:
                worst.append((abs(difference), name, check, view_slack, flat_slack, difference))
            if abs(difference) > arguments.tolerance and name not in exceptions:
                failures.append(f"{corner}: {name} {check} differs by {difference:+.3f} ns")

    def cell(entry, key, check):
        value = entry[key].get(check)
        return "-" if value is None else f"{value:+.3f}"

    rows = []
    for group, entry in sorted(groups.items()):
        row = [group, entry["ports"], ", ".join(sorted(entry["kind"]))]
        for check in ("setup", "hold"):
            row += [cell(entry, key, check) for key in ("view", "signed", "credit", "flat", "difference")]
        rows.append(row)
    text += ["", "Worst slack by port group (ns), flat at the views' reference. Flat is given as signed off, with",
             "the largest reconvergence credit of the group, and without it; difference = views - flat without."]
    text += table(["group", "ports", "timed as",
                   "setup views", "flat", "credit", "without", "difference",
                   "hold views", "flat", "credit", "without", "difference"], rows)

    text += ["", "Largest differences (ns)"]
    rows = [[name, check, f"{view:+.3f}", f"{flat:+.3f}", f"{difference:+.3f}"]
            for _, name, check, view, flat, difference in sorted(worst, reverse=True)[:10]]
    text += table(["port", "check", "views", "flat", "difference"], rows)
    exempt = sorted(name for name in exceptions if name in view_ports)
    if exempt:
        text += ["", f"Not judged: {' '.join(exempt)}. Their max delay ignores clock latency, which the",
                 "view's arcs hold, so view and flat differ by the latency at the synchronizers."]
    return text + [""]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--readback", required=True, help="folder of the read-back sessions")
    parser.add_argument("--flat", required=True, help="folder of flat timing")
    parser.add_argument("--views", required=True, help="folder of the top's view sessions")
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--tolerance", type=float, required=True, help="ns")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    failures = []
    text = [f"Read-back of the top's views against flat timing, tolerance {arguments.tolerance:.3f} ns", ""]
    for corner in arguments.corners:
        try:
            text += compare_corner(corner, arguments, failures)
        except (OSError, ValueError, KeyError, IndexError) as error:
            failures.append(f"{corner}: {error}")

    text += [f"FAIL {line}" for line in failures]
    text.append(f"read-back {'FAILED' if failures else 'passed'}: {len(failures)} failures")
    Path(arguments.output).write_text("\n".join(text) + "\n")
    print("\n".join(text))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
