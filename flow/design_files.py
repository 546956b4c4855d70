#!/usr/bin/env python3
"""Keep the RTL file list in design.json equal to the tree: the packages first, then every rtl/**/*.sv outside
rtl/macros, which holds simulation models of the kit's SRAMs and cells. With --check it only compares."""
import json
import pathlib
import sys

root = pathlib.Path(__file__).resolve().parent.parent
design_path = root / "design.json"
package = "rtl/lobelia_pkg.sv"

sources = sorted(
    path.relative_to(root).as_posix()
    for path in (root / "rtl").rglob("*.sv")
    if "macros" not in path.relative_to(root / "rtl").parts
)
packages = [name for name in sources if name.endswith("_pkg.sv") and name != package]
files = [package] + packages + [name for name in sources if name != package and name not in packages]

design = json.loads(design_path.read_text())
if "--check" in sys.argv[1:]:
    if design["files"] != files:
        print("design.json: RTL file list is out of date; run flow/design_files.py")
        sys.exit(1)
    sys.exit(0)
design["files"] = files
design_path.write_text(json.dumps(design, indent=2) + "\n")
