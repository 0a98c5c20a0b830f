import argparse
import re
import sys

# Setup endpoints of the core clock by class of path, from the listing of flow/slack_paths.tcl
# (slack, startpoint, endpoint), with the count below zero, the count within the near margin of failing (below
# 0.1 ns), the worst slack and its path. With --near-limit N the report fails when more than N endpoints are near
# failing: release 1.7's count on the sign-off's extraction is the limit of release 1.8 (SCAR specification,
# Slack floor).
CLASSES = [
    ("ram_read", "RAM read to its capture register", lambda s, e: re.search(r"u_ram/A_(CLK|DOUT\[\d+\])$", s)),
    ("ram_input", "RAM inputs", lambda s, e: re.search(r"u_ram/A_\w+(\[\d+\])?$", e)),
    ("stall", "stall", lambda s, e: s.startswith("u_subtract.stall")),
    ("ports", "ports", lambda s, e: "/" not in s or "/" not in e),
    ("read_side", "frame buffer read side, gather and broadcast",
     lambda s, e: re.match(r"u_(frame_buffer|gather)\.", e)),
    ("gram_lane", "Gram lane", lambda s, e: e.startswith("g_lane[")),
    ("solver", "solver FP32 units", lambda s, e: re.match(r"u_refit\.g_solver\[\d+\]\.u_solver\.", e)),
    ("refit", "refit control", lambda s, e: e.startswith("u_refit.")),
    ("coef_store", "coefficient store", lambda s, e: e.startswith("u_coef_store.")),
    ("subtract", "subtraction and assembly", lambda s, e: e.startswith("u_subtract.")),
    ("other", "other", lambda s, e: True),
]
NEAR = 0.1


def path_class(start, end):
    for key, _, test in CLASSES:
        if test(start, end):
            return key
    raise AssertionError("the last class takes every path")


def read_listing(listing):
    rows = []
    with open(listing) as lines:
        for number, line in enumerate(lines, 1):
            fields = line.split()
            if len(fields) != 3:
                sys.exit(f"slack_classes: {listing} line {number} is not 'slack startpoint endpoint'")
            try:
                slack = float(fields[0])
            except ValueError:
                sys.exit(f"slack_classes: {listing} line {number} has no slack")
            rows.append((slack, fields[1], fields[2]))
    if not rows:
        sys.exit(f"slack_classes: {listing} lists no endpoint")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("listing")
    parser.add_argument("--near-limit", type=int, help="most endpoints allowed within 0.1 ns of failing")
    args = parser.parse_args()
    rows = read_listing(args.listing)
    by_class = {key: [] for key, _, _ in CLASSES}
    for slack, start, end in rows:
        by_class[path_class(start, end)].append((slack, start, end))

    print(f"{'class':12} {'failing':>8} {'near':>6} {'listed':>7} {'worst_ns':>9}  worst path")
    for key, title, _ in CLASSES:
        entries = sorted(by_class[key])
        failing = sum(1 for slack, _, _ in entries if slack < 0)
        near = sum(1 for slack, _, _ in entries if slack < NEAR)
        if entries:
            slack, start, end = entries[0]
            print(f"{key:12} {failing:8d} {near:6d} {len(entries):7d} {slack:+9.3f}  {start} -> {end}")
        else:
            print(f"{key:12} {0:8d} {0:6d} {0:7d} {'-':>9}")
    failing = sum(1 for slack, _, _ in rows if slack < 0)
    near = sum(1 for slack, _, _ in rows if slack < NEAR)
    print(f"total endpoints {len(rows)}, failing {failing}, near failing (below {NEAR} ns) {near}")
    if args.near_limit is not None:
        if near > args.near_limit:
            print(f"FAIL near failing: {near} endpoints below {NEAR} ns, limit {args.near_limit}")
            sys.exit(1)
        print(f"PASS near failing: {near} endpoints below {NEAR} ns, limit {args.near_limit}")


if __name__ == "__main__":
    main()
