# ============================================================================
# scan_report.py  Chain report of a scan flush, checked against stitching
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

CELL = re.compile(r"^\s*(sg13g2_\w+|rp3a_link)\s+(\S+)\s*\(", re.MULTILINE)
REGISTER = re.compile(r"sg13g2_(s?df|dl[hl])")
STITCHED = re.compile(r"^scan chain (\d+): (\d+) flops", re.MULTILINE)
SCAN_IN = re.compile(r"^\s*input\s+\[(\d+):0\]\s+scan_in;", re.MULTILINE)


def netlist_facts(path):
    text = Path(path).read_text()
    width = SCAN_IN.search(text)
    registers = 0
    partitions = []
    for match in CELL.finditer(text):
        if match.group(1) == "rp3a_link":
            partitions.append(match.group(2))
        elif REGISTER.match(match.group(1)):
            registers += 1
    return (int(width.group(1)) + 1 if width else 0), registers, sorted(partitions)


def stitched_lengths(path):
    return {int(chain): int(flops) for chain, flops in STITCHED.findall(Path(path).read_text())}


def flushed_lengths(path):
    chains = {}
    for line in Path(path).read_text().splitlines()[1:]:
        bit, length, result = line.split("\t")
        chains[int(bit)] = (int(length), result)
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stitch", required=True)
    parser.add_argument("--partition-netlist")
    parser.add_argument("--partition-stitch")
    parser.add_argument("--milliseconds", type=int, default=0)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    problems = []

    # Inputs
    inputs = [args.log, args.chains, args.netlist, args.stitch]
    if args.partition_netlist:
        inputs += [args.partition_netlist, args.partition_stitch]
    missing = [path for path in inputs if not path or not Path(path).is_file()]
    if missing:
        print(f"scan: FAIL  {args.level}: missing {' '.join(map(str, missing))}")
        return 1

    log = Path(args.log).read_text()
    chains = flushed_lengths(args.chains)
    width, registers, partitions = netlist_facts(args.netlist)
    stitched = stitched_lengths(args.stitch)

    # Owner and stitched length of every port bit
    owners = {}
    expected = {}
    partition_registers = 0
    if args.partition_netlist:
        partition_width, partition_registers, _ = netlist_facts(args.partition_netlist)
        partition_stitched = stitched_lengths(args.partition_stitch)
        for bit in range(len(partitions) * partition_width):
            instance, chain = divmod(bit, partition_width)
            owners[bit] = f"u_link{instance} {chain}"
            expected[bit] = partition_stitched.get(chain)
    for bit in range(len(owners), width):
        owners[bit] = f"{args.level} {bit}"
        expected[bit] = stitched.get(bit)

    # Rows
    rows = []
    for bit in range(width):
        length, result = chains.get(bit, (-1, "FAIL not simulated"))
        causes = [result.removeprefix("FAIL ")] if result != "pass" else []
        if expected[bit] is None:
            causes.append("not in stitch log")
        elif length >= 0 and length != expected[bit]:
            causes.append(f"stitch log has {expected[bit]}")
        if causes:
            result = "FAIL " + ", ".join(causes)
            problems.append(f"bit {bit} ({owners[bit]}): {', '.join(causes)}")
        rows.append((str(bit), owners[bit], str(length) if length >= 0 else "-",
                     str(expected[bit]) if expected[bit] is not None else "-", result))

    if "scan: PASS" not in log:
        problems.append("the simulation did not pass")

    # Registers on chains against the netlist
    own_bits = [bit for bit in range(width) if not owners[bit].startswith("u_link")]
    partition_bits = [bit for bit in range(width) if owners[bit].startswith("u_link")]
    own_flushed = sum(max(chains.get(bit, (0, ""))[0], 0) for bit in own_bits)
    totals = [(args.level, own_flushed, str(registers), own_flushed == registers)]
    if args.partition_netlist:
        partition_flushed = sum(max(chains.get(bit, (0, ""))[0], 0) for bit in partition_bits)
        partition_total = len(partitions) * partition_registers
        totals.append(("partitions", partition_flushed,
                       f"{len(partitions)} x {partition_registers}",
                       partition_flushed == partition_total))
    for name, flushed, listed, equal in totals:
        if not equal:
            problems.append(f"{name}: {flushed} registers on chains, {listed} in the netlist")

    # Report
    header = ("bit", "chain", "length", "stitched", "result")
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    table = [header, tuple("-" * size for size in widths)] + rows
    lines = [f"Scan flush of {args.level}", "",
             f"netlist     {args.netlist}"]
    if args.partition_netlist:
        lines.append(f"partition   {args.partition_netlist} ({len(partitions)} instances)")
    lines += [f"run time    {args.milliseconds / 1000:.1f} s to compile and simulate", ""]
    lines += ["  ".join(cell.ljust(size) for cell, size in zip(row, widths)).rstrip() for row in table]
    lines += ["", "registers   on chains  in netlist"]
    lines += [f"{name:<10}  {flushed:<9}  {listed}" for name, flushed, listed, _ in totals]
    lines.append("")
    if problems:
        lines += [f"FAIL  {problem}" for problem in problems]
    else:
        lines.append(f"PASS  {width} chains")
    Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))

    if problems:
        print(f"scan: FAIL  {args.level}, {len(problems)} problems, see {args.out}")
        return 1
    print(f"scan: PASS  {args.level}, report in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
