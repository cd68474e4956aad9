#!/usr/bin/env python3
"""Find the names of a list in the files of the given folders and files.

Usage: check_tool_names.py NAMES.txt PATH...
"""

import re
import sys
from pathlib import Path


def patterns(listing):
    found = []
    for number, line in enumerate(listing.read_text().splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if len(words) > 2 or len(words) == 2 and not words[1].startswith("-"):
            sys.exit(f"FAIL {listing}:{number}: unparsed line: {line!r}")
        if len(words) == 2:
            command, option = map(re.escape, words)
            found.append((line, re.compile(rf"(?<![\w-]){command}(?![\w-])[^;\]]*\s{option}(?![\w-])")))
        elif words[0].endswith("-"):
            found.append((line, re.compile(rf"(?<![\w-]){re.escape(words[0])}\d")))
        else:
            found.append((line, re.compile(rf"(?<![\w-]){re.escape(words[0])}(?![\w-])")))
    return found


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    listing = Path(sys.argv[1])
    if not listing.is_file():
        sys.exit(f"FAIL {listing}: no such file")
    names = patterns(listing)
    if not names:
        sys.exit(f"FAIL {listing}: no names")
    files = []
    for argument in sys.argv[2:]:
        path = Path(argument)
        if not path.exists():
            sys.exit(f"FAIL {path}: no such file or folder")
        files += sorted(item for item in path.rglob("*") if item.is_file()) if path.is_dir() else [path]

    # continued lines are joined, so that an option finds its command
    found = 0
    for path in files:
        lines = path.read_text(errors="replace").splitlines()
        start = 0
        while start < len(lines):
            end = start
            while lines[end].endswith("\\") and end + 1 < len(lines):
                end += 1
            line = " ".join(part.rstrip("\\") for part in lines[start:end + 1])
            for name, pattern in names:
                if pattern.search(line):
                    print(f"FAIL {path}:{start + 1}: {name}: {' '.join(line.split())[:100]}")
                    found += 1
            start = end + 1
    if found:
        print(f"{found} names of the tools outside their folder")
        sys.exit(1)
    print(f"{len(files)} files hold none of the {len(names)} names")


if __name__ == "__main__":
    main()
