import csv
import re
import sys

import numpy

USAGE = "usage: clock_estimate.py ARRIVALS.tsv NETS.tsv REPORT.txt"
LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5"]
SHOWN = 5


def plain(name):
    return re.sub(r"\\(.)", r"\1", name)


def main(arguments):
    if len(arguments) != 3:
        sys.exit(USAGE)
    arrivals_path, nets_path, report_path = arguments
    arrivals = list(csv.DictReader(open(arrivals_path), delimiter="\t"))
    tree = {plain(row["pin"]): (plain(row["net"]), plain(row["driver"]))
            for row in csv.DictReader(open(arrivals_path + ".tree"), delimiter="\t")}
    nets = {row["net"]: row for row in csv.DictReader(open(nets_path), delimiter="\t")}
    if not arrivals:
        sys.exit(f"clock_estimate: no register in {arrivals_path}")
    inputs = {}
    for pin in tree:
        instance, _, _ = pin.rpartition("/")
        inputs.setdefault(instance, pin)

    # LAYOUT OF EACH REGISTER'S PATH
    # From the register's clock pin up to the port, the nets by layer and the buffers passed
    rows = []
    for row in arrivals:
        pin = plain(row["pin"])
        wire = [0.0] * len(LAYERS)
        chain = []
        current = pin
        while current in tree:
            net, driver = tree[current]
            if net not in nets:
                sys.exit(f"clock_estimate: net {net} is not in {nets_path}")
            for index, layer in enumerate(LAYERS):
                wire[index] += float(nets[net][f"length_{layer}"])
            if driver not in inputs:
                break
            chain.append(driver)
            current = inputs[driver]
            if len(chain) > 64:
                sys.exit(f"clock_estimate: no port above {pin}")
        rows.append((pin, float(row["estimate_ns"]), float(row["extracted_ns"]), len(chain), wire, chain))

    estimate = numpy.array([row[1] for row in rows])
    extracted = numpy.array([row[2] for row in rows])
    error = estimate - extracted
    features = numpy.array([row[4] + [row[3], 1.0] for row in rows])
    fit, *_ = numpy.linalg.lstsq(features, error, rcond=None)
    residual = error - features @ fit
    explained = 1.0 - float((residual ** 2).sum() / ((error - error.mean()) ** 2).sum())

    lines = [f"Clock arrival of {len(rows)} clk registers at the slow corner (mean of early and late rising), on the "
             f"placement estimate and on the extraction", ""]
    lines.append(f"{'':10s} {'least':>8s} {'mean':>8s} {'most':>8s} {'spread':>8s} {'std':>8s}")
    for label, values in (("estimate", estimate), ("extracted", extracted), ("error", error)):
        lines.append(f"{label:10s} {values.min():8.3f} {values.mean():8.3f} {values.max():8.3f} "
                     f"{values.max() - values.min():8.3f} {values.std():8.3f}")
    lines.append("")
    lines.append(f"The error (estimate less extraction) against each path's routed wire by layer and its buffer count "
                 f"explains {100 * explained:.0f}% of the error's variance; residual spread "
                 f"{residual.max() - residual.min():.3f} ns")
    lines.append("Fit in ps per um: " + ", ".join(f"{layer} {1000 * value:+.4f}" for layer, value in zip(LAYERS, fit))
                 + f"; ps per buffer {1000 * fit[len(LAYERS)]:+.1f}")
    lines.append("")
    order = numpy.argsort(extracted)
    for label, picks in (("EARLIEST", order[:SHOWN]), ("LATEST", order[::-1][:SHOWN])):
        lines.append(f"{label} ON THE EXTRACTION")
        for index in picks:
            pin, estimated, routed, levels, wire, chain = rows[index]
            lines.append(f"{pin}: extracted {routed:.3f}, estimate {estimated:.3f} ns, {levels} buffers, wire "
                         + " ".join(f"{layer} {length:.0f}" for layer, length in zip(LAYERS, wire))
                         + f" um; leaf {chain[0] if chain else '-'}")
        lines.append("")
    open(report_path, "w").write("\n".join(lines) + "\n")
    print("\n".join(lines[:9]))


if __name__ == "__main__":
    main(sys.argv[1:])
