"""Sorts failing setup paths into the block's path classes and reports WNS, TNS and endpoint count per class.

    python3 scripts/path_classes.py FILE.tsv [FILE.tsv ...] [--out TABLE.tsv] --reset-ports PORT...

Each input is written by scripts/path_classes.tcl for one stage of one build. A path goes to the first class in
CLASSES whose rule takes it; a failing path that no rule takes goes to 'other (UNIT)' by its endpoint's unit, and is
listed, so that no failing endpoint is left out of the table.
"""
import argparse
import csv
import re
import sys
from collections import OrderedDict

# the block's raw resets, from --reset-ports
RESET_PORTS = set()


def unit(pin):
    """The top-level unit of a pin, or 'port' for a port."""
    if "/" not in pin:
        return "port"
    return re.split(r"[./]", pin)[0]


def is_port(pin):
    return "/" not in pin


def crossing(row):
    start, end = row["startpoint"], row["endpoint"]
    return (row["start_clock"] != row["end_clock"] or start in RESET_PORTS or ".stage_first" in end
            or start.startswith(("u_apb.request_address", "u_apb.request_write", "u_core_regs.response_")))


CLASSES = [
    ("crossings", crossing),
    ("port paths", lambda r: is_port(r["startpoint"]) or is_port(r["endpoint"])),
    ("clock gates' enables", lambda r: r["endpoint"].endswith("/ENA")),
    ("stall fan-out", lambda r: r["startpoint"].startswith("u_compact.stall")),
    ("macro read (index bit 8 select)", lambda r: any(p.startswith("u_lane[") for p in r["macro_pins"].split(",") if p)),
    ("lane transport G2 to G3", lambda r: unit(r["startpoint"]).startswith("u_lane")
     and unit(r["endpoint"]) == "u_compact"),
    ("null-alignment window advance", lambda r: unit(r["startpoint"]) == "u_null_align"
     and unit(r["endpoint"]) == "u_null_align"),
    ("prepass parse and queues", lambda r: unit(r["endpoint"]) in ("u_level_prepass", "u_index_prepass")
     or (unit(r["startpoint"]) in ("u_level_prepass", "u_index_prepass")
         and re.match(r"u_in_stream\.(level|index)_(pop_pointer|record)", r["endpoint"]))
     or re.match(r"u_in_stream\.(level|index)_pop_pointer", r["endpoint"])),
    ("decoders", lambda r: unit(r["endpoint"]) in ("u_level_decoder", "u_index_decoder")),
]


def classify(row):
    for name, rule in CLASSES:
        if rule(row):
            return name
    return "other (%s)" % unit(row["endpoint"])


def read(path):
    with open(path) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows and open(path).readline().split("\t")[0] != "stage":
        raise SystemExit("path_classes: %s has no header" % path)
    for row in rows:
        for key in ("stage", "startpoint", "endpoint", "slack_ps", "macro_pins", "start_clock", "end_clock"):
            if key not in row or row[key] is None:
                raise SystemExit("path_classes: %s: a line lacks %s" % (path, key))
        row["slack"] = float(row["slack_ps"])
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("inputs", nargs="+")
    parser.add_argument("--out")
    parser.add_argument("--worst", type=int, help="list the worst paths of the inputs, each with its class")
    parser.add_argument("--reset-ports", nargs="+", required=True, help="the block's raw reset ports")
    args = parser.parse_args()
    RESET_PORTS.update(args.reset_ports)
    if args.worst:
        rows = sorted((row for path in args.inputs for row in read(path)), key=lambda row: row["slack"])
        if len(rows) < args.worst:
            raise SystemExit("path_classes: %d paths, fewer than the %d asked for" % (len(rows), args.worst))
        print("slack_ps\tstartpoint\tendpoint\tclass")
        for row in rows[:args.worst]:
            print("%.1f\t%s\t%s\t%s" % (row["slack"], row["startpoint"], row["endpoint"], classify(row)))
        return
    table = []
    for path in args.inputs:
        rows = read(path)
        stage = rows[0]["stage"] if rows else path
        found = OrderedDict((name, []) for name, _ in CLASSES)
        for row in rows:
            found.setdefault(classify(row), []).append(row)
        for name, members in found.items():
            slacks = [m["slack"] for m in members]
            worst = min(members, key=lambda m: m["slack"]) if members else None
            table.append({
                "stage": stage, "class": name, "endpoints": len(members),
                "wns_ps": "%.1f" % min(slacks) if slacks else "-",
                "tns_ps": "%.1f" % sum(slacks) if slacks else "-",
                "worst_start": worst["startpoint"] if worst else "-",
                "worst_end": worst["endpoint"] if worst else "-",
            })
    columns = ["stage", "class", "endpoints", "wns_ps", "tns_ps", "worst_start", "worst_end"]
    out = open(args.out, "w") if args.out else sys.stdout
    writer = csv.DictWriter(out, columns, delimiter="\t", lineterminator="\n")
    writer.writeheader()
    writer.writerows(table)
    if args.out:
        out.close()
        for line in table:
            print("%-14s %-34s %6d %8s %10s  %s" % (line["stage"], line["class"], line["endpoints"], line["wns_ps"],
                                                    line["tns_ps"], line["worst_end"]))


if __name__ == "__main__":
    main()
