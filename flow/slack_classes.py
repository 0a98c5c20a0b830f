import re
import sys

# Setup endpoints of the core clock by class of path, from the listing of flow/slack_paths.tcl
# (slack, startpoint, endpoint), with the count below zero, the worst slack and its path.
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

listing = sys.argv[1]
rows = []
with open(listing) as lines:
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if len(fields) != 3:
            sys.exit(f"slack_classes: {listing} line {number} is not 'slack startpoint endpoint'")
        rows.append((float(fields[0]), fields[1], fields[2]))

by_class = {key: [] for key, _, _ in CLASSES}
for slack, start, end in rows:
    for key, _, test in CLASSES:
        if test(start, end):
            by_class[key].append((slack, start, end))
            break

print(f"{'class':12} {'failing':>8} {'listed':>7} {'worst_ns':>9}  worst path")
for key, title, _ in CLASSES:
    entries = sorted(by_class[key])
    failing = sum(1 for slack, _, _ in entries if slack < 0)
    if entries:
        slack, start, end = entries[0]
        print(f"{key:12} {failing:8d} {len(entries):7d} {slack:+9.3f}  {start} -> {end}")
    else:
        print(f"{key:12} {0:8d} {0:7d} {'-':>9}")
print(f"total endpoints {len(rows)}, failing {sum(1 for slack, _, _ in rows if slack < 0)}")
