#!/usr/bin/env python3
"""A level's block settings, the block_* variables of blocks/LEVEL/block.tcl, as the project's checks read them.

Usage: block_settings.py [--level NAME] SETTING...
"""

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

root = Path(__file__).resolve().parent.parent

# every variable goes out on one line, so newlines and backslashes inside a value are escaped
DUMP = r"""
source $folder/block.tcl
foreach name [lsort [info vars block_*]] {
  if {![array exists $name]} {
    puts "$name [string map {\\ \\\\ \n \\n} [set $name]]"
  }
}
"""


class SettingsError(Exception):
    pass


def level_name(argument=None):
    return argument or os.environ.get("LEVEL") or "pqd"


def split_list(text):
    """The elements of a Tcl list: braces keep their contents as written, other words take backslash escapes."""
    words = []
    position, length = 0, len(text)
    while True:
        while position < length and text[position].isspace():
            position += 1
        if position == length:
            return words
        if text[position] == "{":
            depth, start = 1, position + 1
            position += 1
            while position < length and depth:
                if text[position] == "\\":
                    position += 1
                elif text[position] == "{":
                    depth += 1
                elif text[position] == "}":
                    depth -= 1
                position += 1
            if depth:
                raise SettingsError(f"unmatched brace in list: {text.strip()}")
            words.append(text[start:position - 1])
        elif text[position] == '"':
            end = position + 1
            while end < length and text[end] != '"':
                end += 2 if text[end] == "\\" else 1
            if end >= length:
                raise SettingsError(f"unmatched quote in list: {text.strip()}")
            words.append(re.sub(r"\\(.)", r"\1", text[position + 1:end]))
            position = end + 1
        else:
            end = position
            while end < length and not text[end].isspace():
                end += 2 if text[end] == "\\" else 1
            words.append(re.sub(r"\\(.)", r"\1", text[position:end]))
            position = end
        if position < length and not text[position].isspace():
            raise SettingsError(f"list element followed by '{text[position]}': {text.strip()}")


class Settings:
    def __init__(self, level=None):
        self.level = level_name(level)
        self.folder = root / "blocks" / self.level
        self.file = self.folder / "block.tcl"
        if not self.file.is_file():
            raise SettingsError(f"level {self.level} has no {self.file.relative_to(root)}")
        result = subprocess.run(["tclsh"], input=f"set folder blocks/{self.level}\n{DUMP}", cwd=root,
                                env={**os.environ, "LEVEL": self.level}, capture_output=True, text=True)
        if result.returncode:
            raise SettingsError(f"tclsh cannot read {self.file.relative_to(root)}: {result.stderr.strip()}")
        self.values = {}
        for line in result.stdout.splitlines():
            name, _, value = line.partition(" ")
            self.values[name] = re.sub(r"\\(.)", lambda match: "\n" if match.group(1) == "n" else match.group(1),
                                       value)

    def text(self, name):
        if name not in self.values:
            raise SettingsError(f"{self.file.relative_to(root)} sets no {name}")
        return self.values[name]

    def list(self, name):
        return split_list(self.text(name))

    def number(self, name):
        try:
            return float(self.text(name))
        except ValueError:
            raise SettingsError(f"{name} is '{self.text(name)}', not a number")

    def numbers(self, name, count=None):
        words = self.list(name)
        try:
            values = [float(word) for word in words]
        except ValueError:
            raise SettingsError(f"{name} is '{self.text(name)}', not a list of numbers")
        if count is not None and len(values) != count:
            raise SettingsError(f"{name} holds {len(values)} numbers, not {count}")
        return values

    def pairs(self, name):
        """A list of keys and values, as a Tcl dict is written, in its order."""
        words = self.list(name)
        if len(words) % 2:
            raise SettingsError(f"{name} holds an odd number of words: {self.text(name)}")
        return list(zip(words[0::2], words[1::2]))

    def groups(self, name, size):
        words = self.list(name)
        if len(words) % size:
            raise SettingsError(f"{name} is not in groups of {size}: {self.text(name)}")
        return [words[start:start + size] for start in range(0, len(words), size)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level")
    parser.add_argument("names", nargs="+")
    arguments = parser.parse_args()
    try:
        settings = Settings(arguments.level)
        for name in arguments.names:
            print(settings.text(name))
    except SettingsError as error:
        sys.exit(f"FAIL {error}")


if __name__ == "__main__":
    main()
