#!/usr/bin/env python3
# ============================================================================
# make_mutants.py  Latency mutants, one added register stage each
# ============================================================================
"""Writes patched copies of the sources, one per mutant, each adding one
register stage to a fixed-latency path. The copies are build inputs only and
are never committed."""

import argparse
import pathlib
import shutil

FOLDERS = ["rtl", "tb", "model", "views", "designs", "tests/latency"]

# Frame path: one more register between the frame_pulse port and the spine
FRAME = ("rtl/frame_timing.sv", [
    ("  logic pulse_spine;\n",
     "  logic pulse_spine;\n  logic pulse_late;\n"),
    ("      pulse_spine <= 1'b0;\n",
     "      pulse_spine <= 1'b0;\n      pulse_late  <= 1'b0;\n"),
    ("      pulse_spine <= pulse_port;\n",
     "      pulse_late  <= pulse_port;\n      pulse_spine <= pulse_late;\n"),
])

# Crossbar path in the top: one more register between the output register and
# the ingress pipeline register
CROSSBAR = ("rtl/message_crossbar.sv", [
    ("      ingress_valid <= out_valid[3:0] & active;\n",
     "      late_valid    <= out_valid[3:0] & active;\n      ingress_valid <= late_valid;\n"),
    ("      ingress_valid <= '0;\n",
     "      ingress_valid <= '0;\n      late_valid    <= '0;\n"),
    ("  logic [3:0][4:0] ingress_stamp;\n",
     "  logic [3:0][4:0] ingress_stamp;\n  logic [3:0][159:0] late_data;\n  logic [3:0][4:0] late_stamp;\n"),
    ("      if (out_valid[n]) begin\n        ingress_data[n]  <= out_data[n];\n        ingress_stamp[n] <= out_stamp[n];\n",
     "      late_data[n]  <= out_data[n];\n      late_stamp[n] <= out_stamp[n];\n"
     "      if (late_valid[n]) begin\n        ingress_data[n]  <= late_data[n];\n        ingress_stamp[n] <= late_stamp[n];\n"),
    ("  // Ingress pipeline register\n  // ==========================================================================\n",
     "  // Ingress pipeline register\n  // ==========================================================================\n\n  logic [3:0] late_valid;\n"),
])

# Partition: one more register between the ingress port and the queues
PARTITION = ("rtl/rp3a_link.sv", [
    ("  link_queues u_queues (\n",
     "  logic [159:0] ingress_data_late;\n  logic         ingress_valid_late;\n\n"
     "  always_ff @(posedge link_clk or negedge core_rst_n) begin\n"
     "    if (!core_rst_n) ingress_valid_late <= 1'b0;\n"
     "    else ingress_valid_late <= ingress_valid;\n  end\n\n"
     "  always_ff @(posedge link_clk) ingress_data_late <= ingress_data;\n\n"
     "  link_queues u_queues (\n"),
    ("    .ingress_data  (ingress_data),\n    .ingress_valid (ingress_valid),\n",
     "    .ingress_data  (ingress_data_late),\n    .ingress_valid (ingress_valid_late),\n"),
])

# Partition: one more register between the deframer and the egress port
EGRESS = ("rtl/rp3a_link.sv", [
    ("  link_deframer u_deframer (\n",
     "  logic [159:0] egress_data_early;\n  logic         egress_valid_early;\n\n"
     "  always_ff @(posedge link_clk or negedge core_rst_n) begin\n"
     "    if (!core_rst_n) egress_valid <= 1'b0;\n"
     "    else egress_valid <= egress_valid_early;\n  end\n\n"
     "  always_ff @(posedge link_clk) egress_data <= egress_data_early;\n\n"
     "  link_deframer u_deframer (\n"),
    ("    .egress_data        (egress_data),\n    .egress_valid       (egress_valid),\n",
     "    .egress_data        (egress_data_early),\n    .egress_valid       (egress_valid_early),\n"),
])

MUTANTS = {"frame": FRAME, "crossbar": CROSSBAR, "partition": PARTITION, "egress": EGRESS}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source", type=pathlib.Path)
    parser.add_argument("out", type=pathlib.Path)
    args = parser.parse_args()

    for name, (path, edits) in MUTANTS.items():
        target = args.out / name
        if target.exists():
            shutil.rmtree(target)
        for folder in FOLDERS:
            if (args.source / folder).exists():
                shutil.copytree(args.source / folder, target / folder)
        text = (target / path).read_text()
        for old, new in edits:
            if text.count(old) != 1:
                raise SystemExit(f"{name}: {path} holds {text.count(old)} copies of {old!r}")
            text = text.replace(old, new)
        (target / path).write_text(text)
        print(f"{name}: {target}")


if __name__ == "__main__":
    main()
