import re
import sys

# one line per endpoint of the synthesis report, as the flow's stages write theirs
pattern = re.compile(r"^Endpoint (\S+), slack (-?[0-9.]+)")
rows = []
for line in open(sys.argv[1]):
    match = pattern.match(line)
    if match:
        rows.append((match.group(1), float(match.group(2))))
    elif line.strip():
        sys.exit(f"unparsed line in {sys.argv[1]}: {line.strip()}")
if not rows:
    sys.exit(f"no endpoint in {sys.argv[1]}")
with open(sys.argv[2], "w") as out:
    out.write("endpoint\tslack_ps\n")
    for endpoint, slack in rows:
        out.write(f"{endpoint}\t{slack:.1f}\n")
