#!/usr/bin/env python3
"""Cells, area and registers of each unit of a hierarchical gate netlist, as a reStructuredText table."""

import argparse
import fnmatch
import glob
import gzip
import re
import sys

# Units in the order of the specification, with the plan's estimate of each
UNITS = [
    ("pixel input", ["u_vision.u_pixel_input"], "1,500"),
    ("patch scheduler", ["u_vision.u_scheduler"], "5,000"),
    ("matcher lane 0", ["u_vision.g_lane[0].u_lane"], "2,500"),
    ("matcher lane 1", ["u_vision.g_lane[1].u_lane"], "2,500"),
    ("matcher lane 2", ["u_vision.g_lane[2].u_lane"], "2,500"),
    ("matcher lane 3", ["u_vision.g_lane[3].u_lane"], "2,500"),
    ("template store", ["u_vision.u_template_store"], "1,500"),
    ("template capture 0", ["u_vision.g_capture[0].u_capture"], "1,000"),
    ("template capture 1", ["u_vision.g_capture[1].u_capture"], "1,000"),
    ("sums unit", ["u_vision.u_sums"], "4,000"),
    ("command decode", ["u_vision.u_command_decode"], ""),
    ("vision registers", ["u_vision.u_regs"], ""),
    ("vision core, between units", ["u_vision"], ""),
    ("filter sequencer, tables, engine", ["u_filter.u_sequencer", "u_filter.u_tables", "u_filter.u_engine",
                                         "u_filter.u_memory"], "4,000"),
    ("filter datapath and register file", ["u_filter.u_datapath"], ""),
    ("FMA lane 0", ["u_filter.u_datapath.u_fma0"], "4,000"),
    ("FMA lane 1", ["u_filter.u_datapath.u_fma1"], "4,000"),
    ("reciprocal", ["u_filter.u_datapath.u_recip"], "2,000"),
    ("covariance store", ["u_filter.u_cov_store"], "1,500"),
    ("state store and pose history", ["u_filter.u_state_store", "u_filter.u_pose_history"], "800"),
    ("IMU receiver, pose transmitter", ["u_filter.u_imu_receiver", "u_filter.u_pose_transmitter"], "1,500"),
    ("filter registers", ["u_filter.u_regs"], ""),
    ("filter core, between units", ["u_filter"], ""),
    ("crossings", ["u_measurement_fifo", "u_command_fifo", "u_vision_bridge", "u_filter_bridge", "u_*_reset",
                   "u_sync_*"], "3,500"),
    ("ring node", ["u_ring_node"], "2,000"),
    ("OCCs and rclk test mux", ["u_pclk_occ", "u_fclk_occ", "u_rclk_mux"], "300"),
    ("top level, between units", [""], ""),
]

# A pattern holds an instance path and everything below it; * stands for part of one name
PATTERNS = {pattern: re.compile("" if pattern == "" else
                                re.escape(pattern).replace(r"\*", r"[^.]*") + r"(\.|$)")
            for _, patterns, _ in UNITS for pattern in patterns}

MODULE = re.compile(r"^module\s+(\S+?)\s*\(")
INSTANCE = re.compile(r"^\s+([A-Za-z_\\][^\s(]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")


def read_areas(patterns):
    areas = {}
    cell = None
    for pattern in patterns:
        for path in glob.glob(pattern):
            opener = gzip.open if path.endswith(".gz") else open
            with opener(path, "rt") as liberty:
                for line in liberty:
                    found = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
                    if found:
                        cell = found.group(1)
                        continue
                    found = re.match(r"\s*area\s*:\s*([0-9.eE+-]+)", line)
                    if found and cell and cell not in areas:
                        areas[cell] = float(found.group(1))
    return areas


def read_netlist(path):
    modules = {}
    body = None
    with open(path) as netlist:
        for line in netlist:
            found = MODULE.match(line)
            if found:
                body = modules.setdefault(found.group(1), [])
                continue
            if line.startswith("endmodule"):
                body = None
                continue
            if body is None:
                continue
            found = INSTANCE.match(line)
            if found and found.group(1) not in ("input", "output", "inout", "wire", "assign"):
                body.append((found.group(1), found.group(2).lstrip("\\")))
    return modules


def flatten(modules, top):
    """Every leaf cell with the path of the instance that holds it."""
    leaves = []
    stack = [(top, "")]
    while stack:
        module, prefix = stack.pop()
        for kind, name in modules[module]:
            if kind in modules:
                stack.append((kind, prefix + name + "."))
            else:
                leaves.append((prefix.rstrip("."), kind))
    return leaves


def unit_of(path):
    """The unit whose longest pattern holds the path."""
    best, best_length = None, -1
    for index, (_, patterns, _) in enumerate(UNITS):
        for pattern in patterns:
            if len(pattern) > best_length and PATTERNS[pattern].match(path):
                best, best_length = index, len(pattern)
    return best


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top", default="lobelia_vio")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files or patterns, for cell areas")
    parser.add_argument("--macro", default="fakeram*", help="pattern of the SRAM macro names")
    parser.add_argument("--register", default="DFF*", help="pattern of the register cell names")
    arguments = parser.parse_args()

    areas = read_areas(arguments.liberty)
    modules = read_netlist(arguments.netlist)
    if arguments.top not in modules:
        sys.exit(f"no module {arguments.top} in {arguments.netlist}")

    leaves = flatten(modules, arguments.top)
    paths = {path for path, _ in leaves}
    unmatched = [pattern for pattern, regex in PATTERNS.items() if not any(regex.match(path) for path in paths)]
    if unmatched:
        sys.exit("no instance under " + ", ".join(unmatched))

    totals = [[0, 0, 0, 0.0] for _ in UNITS]
    missing = set()
    for path, kind in leaves:
        unit = totals[unit_of(path)]
        if fnmatch.fnmatchcase(kind, arguments.macro):
            unit[1] += 1
            continue
        unit[0] += 1
        if fnmatch.fnmatchcase(kind, arguments.register):
            unit[2] += 1
        if kind not in areas:
            missing.add(kind)
        unit[3] += areas.get(kind, 0.0)
    if missing:
        sys.exit("no Liberty area for " + ", ".join(sorted(missing)))

    header = ("Unit", "Plan", "Cells", "Registers", "Area (um2)", "SRAMs")
    rows = [(name, plan, f"{cells:,}", f"{registers:,}", f"{area:,.0f}", str(macros) if macros else "")
            for (name, _, plan), (cells, macros, registers, area) in zip(UNITS, totals)]
    cells, macros, registers, area = (sum(column) for column in zip(*totals))
    plan = sum(int(estimate.replace(",", "")) for _, _, estimate in UNITS if estimate)
    rows.append(("Total", f"{plan:,}", f"{cells:,}", f"{registers:,}", f"{area:,.0f}", str(macros)))
    widths = [max(len(row[i]) for row in rows + [header]) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip())
    print(rule)
    for row in rows:
        print("  ".join(text.ljust(width) if i == 0 else text.rjust(width)
                        for i, (text, width) in enumerate(zip(row, widths))).rstrip())
    print(rule)


if __name__ == "__main__":
    main()
