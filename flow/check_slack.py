import fnmatch
import re
import sys

# A negative setup or hold slack of a stage must stand in signoff/pending, which lists every open item.
report_path = sys.argv[1]
pending_path = sys.argv[2] if len(sys.argv) > 2 else "signoff/pending"

figures = {}
with open(report_path) as report:
    for line in report:
        match = re.match(r"worst slack (max|min) (\S+)", line)
        if match:
            figures[match.group(1)] = float(match.group(2))

keys = []
try:
    with open(pending_path) as pending:
        for line in pending:
            line = line.strip()
            if line and not line.startswith("#"):
                keys.append(line.split()[0])
except FileNotFoundError:
    pass

failed = 0
for check, item in (("max", "setup/*"), ("min", "hold/*")):
    if check not in figures:
        print(f"check_slack: no worst {check} slack in {report_path}")
        failed += 1
        continue
    slack = figures[check]
    listed = any(fnmatch.fnmatch(f"scar:slack:{item}", key) or fnmatch.fnmatch(key, f"scar:slack:{item}")
                 or key in ("scar:slack", "scar:*") for key in keys)
    if slack < 0 and not listed:
        print(f"check_slack: worst {check} slack {slack} ns is negative and signoff/pending has no row for it")
        failed += 1
    else:
        print(f"check_slack: worst {check} slack {slack} ns" + (" (listed as open)" if slack < 0 else ""))

sys.exit(1 if failed else 0)
