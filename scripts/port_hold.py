"""Summary of scripts/port_hold.tcl's table: the hold buffers on the input ports' paths and how far above zero each
buffered port's worst hold check ends, up to the buffers' own delay (the over-repair).

    python3 scripts/port_hold.py TABLE.tsv
"""
import csv
import math
import sys

COLUMNS = ["port", "hold_buffers", "buffer_delay_ps", "worst_hold_ps", "worst_scene", "worst_endpoint"]

rows = list(csv.DictReader(open(sys.argv[1]), delimiter="\t"))
if not rows or any(column not in rows[0] for column in COLUMNS):
    sys.exit(f"FAIL {sys.argv[1]}: no rows with {', '.join(COLUMNS)}")
buffered = []
for row in rows:
    try:
        count = int(row["hold_buffers"])
        delay = float(row["buffer_delay_ps"])
        slack = float(row["worst_hold_ps"])
    except ValueError:
        sys.exit(f"FAIL {sys.argv[1]}: unparsed line for {row['port']}")
    if count and math.isnan(slack):
        sys.exit(f"FAIL {row['port']}: hold buffers on a port with no timed hold check")
    if count:
        buffered.append((min(slack, delay), slack, delay, count, row))
buffered.sort(key=lambda item: -item[0])
print(f"ports {len(rows)}, with hold buffers {len(buffered)}, hold buffers {sum(b[3] for b in buffered)}")
for over, slack, delay, count, row in buffered[:10]:
    print(f"  {row['port']:20} {count} buffers, {delay:5.1f} ps, worst hold {slack:+6.1f} ps ({row['worst_scene']}), "
          f"over-repair {over:5.1f} ps at {row['worst_endpoint']}")
if buffered:
    print(f"worst over-repair {buffered[0][0]:.1f} ps on {buffered[0][4]['port']}")
