#!/usr/bin/env python3
"""Hold each layer's ratio of global-route to detailed-route length to the calibration build's.

usage: check_layer_ratios.py LAYER_LENGTHS.tsv CALIBRATION.tsv [LIMIT_PERCENT]

Both files are tables that make layer-lengths writes (layer, global_um, detailed_um, ratio); the calibration table
may begin with comment lines. Fails when a layer of the calibration table is missing or unreadable, or when its
ratio differs from the calibration build's by more than LIMIT_PERCENT (3) of that ratio.
"""

import sys


def read(path):
    ratios = {}
    try:
        lines = [line for line in open(path).read().splitlines() if line and not line.startswith("#")]
    except OSError as error:
        sys.exit("FAIL %s: %s" % (path, error.strerror.lower()))
    if not lines or lines[0].split("\t")[:4] != ["layer", "global_um", "detailed_um", "ratio"]:
        sys.exit("FAIL %s: no layer table" % path)
    for line in lines[1:]:
        fields = line.split("\t")
        try:
            ratios[fields[0]] = float(fields[3])
        except (IndexError, ValueError):
            sys.exit("FAIL %s: unparsed line: '%s'" % (path, line))
    if not ratios:
        sys.exit("FAIL %s: no layers" % path)
    return ratios


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit(__doc__.strip().splitlines()[2])
    build, calibration = read(sys.argv[1]), read(sys.argv[2])
    limit = float(sys.argv[3]) if len(sys.argv) == 4 else 3.0
    failures = 0
    spread = []
    print("layer  ratio  calibration  change")
    for layer, reference in calibration.items():
        if layer not in build:
            print("FAIL %s: not in %s" % (layer, sys.argv[1]))
            failures += 1
            continue
        change = 100.0 * (build[layer] / reference - 1.0)
        spread.append(change)
        print("%-5s  %.3f  %.3f        %+.1f%%" % (layer, build[layer], reference, change))
        if abs(change) > limit:
            print("FAIL %s ratio %+.1f%% from the calibration build's, beyond %g%%" % (layer, change, limit))
            failures += 1
    if spread:
        worst = max(spread, key=abs)
        print("worst change %+.1f%%, spread of the ratios %.3f to %.3f" % (worst, min(build.values()),
                                                                           max(build.values())))
    if failures:
        sys.exit("FAIL %d layers" % failures)
    print("pass every layer within %g%% of the calibration build" % limit)


if __name__ == "__main__":
    main()
