#!/usr/bin/env python3
"""Copy of a Liberty timing model with every timing group of one pin taken out, written to standard output."""

import argparse
import re
import sys
from pathlib import Path


def group_end(text, start):
    """Index just past the group whose opening brace is the first one at or after start."""
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    raise ValueError("unbalanced braces")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--port", required=True)
    parser.add_argument("liberty")
    arguments = parser.parse_args()

    text = Path(arguments.liberty).read_text()
    pin = re.search(r'pin\("' + re.escape(arguments.port) + r'"\)\s*\{', text)
    if pin is None:
        print(f"no pin {arguments.port} in {arguments.liberty}", file=sys.stderr)
        return 1
    pin_end = group_end(text, pin.start())
    body = text[pin.start():pin_end]

    kept = []
    position = 0
    removed = 0
    for timing in re.finditer(r"\n\s*timing\(\)\s*\{", body):
        if timing.start() < position:
            continue
        kept.append(body[position:timing.start()])
        position = group_end(body, timing.start())
        removed += 1
    kept.append(body[position:])
    if removed == 0:
        print(f"pin {arguments.port} has no timing group", file=sys.stderr)
        return 1

    sys.stdout.write(text[:pin.start()] + "".join(kept) + text[pin_end:])
    print(f"{removed} timing groups of {arguments.port} taken out", file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
