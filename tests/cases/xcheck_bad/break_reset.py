#!/usr/bin/env python3
"""Write a copy of a gate netlist in which the reset synchronizers have lost their asynchronous clear."""

import argparse
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "scripts"))
import netlist_sim  # noqa: E402

# The synchronizer's first stage and the second stages of every unit and gated port are all
# broken, with any copies that timing repair made of them.
CLEARED_FLOP = re.compile(r"(DFFASR\w+\s+\\?u_core_reset\.\S+\s*\((?:[^;]*?))\.RESETN\s*\(\s*[^()\s]+\s*\)", re.S)
SYNCHRONIZER_FLOPS = 12


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="a flat Verilog netlist or an OpenROAD database")
    parser.add_argument("output", help="the broken netlist")
    args = parser.parse_args()

    output = Path(args.output)
    output.parent.mkdir(parents=True, exist_ok=True)
    netlist = netlist_sim.write_netlist(args.netlist, output.parent)
    text, count = CLEARED_FLOP.subn(r"\1.RESETN(1'b1)", netlist.read_text())
    if count < SYNCHRONIZER_FLOPS:
        sys.exit(f"break_reset: {count} cleared reset synchronizer flops found, at least {SYNCHRONIZER_FLOPS} expected")
    output.write_text(text)
    print(f"break_reset: RESETN of {count} reset synchronizer flops tied high, written to {output}")


if __name__ == "__main__":
    main()
