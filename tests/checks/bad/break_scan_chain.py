#!/usr/bin/env python3
"""Copy of a flat netlist with one scan chain broken: the scan input of the chain's middle flop tied to 0."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))
from scan_chains import Netlist, trace_chain  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--kit-models", nargs="+", required=True)
    parser.add_argument("--chain", type=int, default=5)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    chain = trace_chain(Netlist(arguments.netlist, arguments.kit_models), arguments.chain)
    if not chain.complete or len(chain.flops) < 3:
        print(f"chain {arguments.chain} is not a whole chain in {arguments.netlist}: from {chain.start}")
        return 1
    victim = chain.flops[len(chain.flops) // 2]

    text = Path(arguments.netlist).read_text()
    header = re.search(re.escape(victim) + r"\s*\(", text)
    if header is None:
        print(f"instance {victim} not found in the text")
        return 1
    end = text.index(";", header.end())
    statement, count = re.subn(r"\.SI\(\s*[^()]*?\s*\)", ".SI(1'b0)", text[header.start():end])
    if count != 1:
        print(f"instance {victim} has {count} SI pins")
        return 1
    Path(arguments.out).write_text(text[:header.start()] + statement + text[end:])
    print(f"chain {arguments.chain}: scan input of {victim}, flop {len(chain.flops) // 2 + 1} of {len(chain.flops)}, "
          f"tied to 0")
    return 0


if __name__ == "__main__":
    sys.exit(main())
