# ============================================================================
# break_chain.py  Netlist copy with one scan input tied low
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

FLOP = re.compile(r"^\s*sg13g2_sdf\w+\s+(\S+)\s*\(", re.MULTILINE)
SCAN_DATA = re.compile(r"\.SCD\(([^()]*)\)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flop", type=int, default=0, help="index of the scan flop in netlist order")
    parser.add_argument("netlist")
    parser.add_argument("out")
    args = parser.parse_args()

    text = Path(args.netlist).read_text()
    flops = list(FLOP.finditer(text))
    if args.flop >= len(flops):
        print(f"break_chain: {args.netlist} has {len(flops)} scan flops, none at index {args.flop}")
        return 1
    flop = flops[args.flop]

    end = text.index(");", flop.end())
    scan_data = SCAN_DATA.search(text, flop.end(), end)
    if not scan_data:
        print(f"break_chain: {flop.group(1)} has no SCD connection")
        return 1

    Path(args.out).write_text(text[:scan_data.start()] + ".SCD(1'b0)" + text[scan_data.end():])
    print(f"break_chain: SCD of {flop.group(1)} tied low, was {scan_data.group(1).strip()}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
