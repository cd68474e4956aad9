#!/usr/bin/env python3
"""Spread of each layer's ratio of global-route to routed length over several builds, against its mean.

Usage: layer_spread.py LIMIT_PERCENT LAYER_LENGTHS_TSV...
"""

import sys
from pathlib import Path


def read(path):
    path = Path(path)
    if not path.is_file():
        raise ValueError(f"{path}: no such file")
    lines = [line for line in path.read_text().splitlines() if not line.startswith("#")]
    if not lines or lines[0].split("\t")[:4] != ["layer", "global_um", "detailed_um", "ratio"]:
        raise ValueError(f"{path}: header is not layer, global_um, detailed_um, ratio")
    ratios = {}
    for line in lines[1:]:
        fields = line.split("\t")
        try:
            global_um, detailed_um = float(fields[1]), float(fields[2])
            if detailed_um <= 0:
                raise ValueError
        except (IndexError, ValueError):
            raise ValueError(f"{path}: unparsed line: {line!r}")
        ratios[fields[0]] = global_um / detailed_um
    if not ratios:
        raise ValueError(f"{path}: no layers")
    return ratios


def main():
    if len(sys.argv) < 4:
        print(__doc__.strip().split("\n\n")[1], file=sys.stderr)
        return 2
    try:
        limit = float(sys.argv[1])
        builds = {path: read(path) for path in sys.argv[2:]}
    except ValueError as error:
        print(f"FAIL {error}")
        return 1
    layers = list(next(iter(builds.values())))
    for path, ratios in builds.items():
        if list(ratios) != layers:
            print(f"FAIL {path}: layers {' '.join(ratios)} differ from {' '.join(layers)}")
            return 1
    print(f"{len(builds)} builds: " + " ".join(Path(path).parent.name for path in builds))
    failed = []
    for layer in layers:
        values = [ratios[layer] for ratios in builds.values()]
        mean = sum(values) / len(values)
        spread = max(abs(value / mean - 1) for value in values) * 100
        print(f"{layer:4} mean {mean:.3f}  " + " ".join(f"{value:.3f}" for value in values) + f"  spread {spread:.1f}%")
        if spread > limit:
            failed.append(f"{layer} {spread:.1f}%")
    if failed:
        print(f"FAIL spread beyond {limit:g}%: {', '.join(failed)}")
        return 1
    print(f"pass: every layer within {limit:g}% of its mean")
    return 0


if __name__ == "__main__":
    sys.exit(main())
