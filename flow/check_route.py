import re
import sys

# The routed database must have no router DRC marker, antenna violation or unrouted net, unless
# signoff/pending lists the routing check.
report_path = sys.argv[1]
pending_path = sys.argv[2] if len(sys.argv) > 2 else "signoff/pending"

keys = []
try:
    with open(pending_path) as pending:
        keys = [line.split()[0] for line in pending if line.strip() and not line.startswith("#")]
except FileNotFoundError:
    pass


def listed(check):
    return any(key in (f"scar:{check}", "scar:*") or key.startswith(f"scar:{check}:") for key in keys)


with open(report_path) as report:
    text = report.read()

failed = 0
for name, check in (("router violations", "routing"), ("antenna nets", "antenna"), ("unrouted nets", "routing")):
    match = re.search(rf"^{name} (\d+)$", text, re.MULTILINE)
    if match is None:
        print(f"check_route: no '{name}' figure in {report_path}")
        failed += 1
    elif int(match.group(1)) > 0 and not listed(check):
        print(f"check_route: {match.group(1)} {name} and signoff/pending has no row for them")
        failed += 1
    else:
        print(f"check_route: {name} {match.group(1)}")
sys.exit(1 if failed else 0)
