#!/usr/bin/env python3

import argparse
import csv
import json
import shutil
import subprocess
import sys
import time
from pathlib import Path

root = Path(__file__).resolve().parents[1]

# sby's exit codes
SBY_VERDICT = {0: "equal", 2: "differs"}


def read_table(path):
    rows = []
    with open(path) as table:
        for row in csv.DictReader((line for line in table if not line.startswith("#")), delimiter="\t"):
            rows.append(row)
    return rows


def tech_list(name):
    script = f"source build/tech/tech.tcl; puts [concat ${name}]"
    return subprocess.run(["tclsh"], input=script, capture_output=True, text=True, cwd=root, check=True).stdout.split()


def source_copy(work, patch):
    source = work / "source"
    shutil.copytree(root / "rtl", source / "rtl")
    if patch != "-":
        subprocess.run(["git", "apply", "--unsafe-paths", f"--directory={source}", patch], cwd=root, check=True)
    return source


def miter_script(golden, mutant, scope, constants, macro_libs):
    files = json.load(open(root / "design.json"))["files"]
    lines = []
    for name, source in (("golden", golden), ("mutant", mutant)):
        lines += ["design -reset",
                  f"read_verilog -sv {root}/tb/cell_models.sv",
                  f"read_liberty -lib {' '.join(macro_libs)}",
                  f"read_slang --keep-hierarchy --top pqd {' '.join(str(source / file) for file in files)}",
                  "hierarchy -top pqd",
                  "proc"]
        for port in constants:
            lines += [f"delete -port pqd/{port}", "cd pqd", f"connect -set {port} 1'b0", "cd .."]

        # the instances in scope keep their logic; every net that enters them becomes an input, every net that
        # leaves them an output
        if scope != ["*"]:
            lines += ["select -set scope " + " ".join(f"pqd/{instance}" for instance in scope),
                      "select -set nets @scope %x w:* %i",
                      "delete pqd/c:* @scope %d",
                      "setundef -undriven -expose pqd",
                      "expose @nets"]
        lines += ["flatten", "memory"]

        # macros are cut out: the same read data enters both designs, and their pins are compared
        lines += ["select -set boxes pqd/t:fakeram_256x64 pqd/t:fakeregfile_128x64",
                  "select -set boxnets @boxes %x w:* %i",
                  "delete @boxes",
                  "setundef -undriven -expose pqd",
                  "expose @boxnets",
                  "opt_clean",
                  f"rename pqd {name}",
                  f"design -stash {name}"]
    lines += ["design -reset",
              "design -copy-from golden -as golden golden",
              "design -copy-from mutant -as mutant mutant",
              "miter -equiv -flatten -make_assert -ignore_gold_x golden mutant miter",
              "hierarchy -top miter",
              # both designs start from zeros, as sign-off's own proofs do
              "setundef -zero -init miter",
              "stat",
              "write_rtlil miter.il"]
    return "\n".join(lines) + "\n"


def formal(row, work):
    mutant = source_copy(work, row["patch"])
    scope = row["scope"].split(",")
    constants = [] if row["constants"] == "-" else row["constants"].split(",")
    (work / "miter.ys").write_text(miter_script(root, mutant, scope, constants, tech_list("tech_macro_libs")))
    with open(work / "miter.log", "w") as log:
        if subprocess.run(["yosys", "-q", "-l", "miter.log", "miter.ys"], cwd=work, stdout=log,
                          stderr=subprocess.STDOUT).returncode != 0:
            return "open"

    # the gated clocks need the latch of the clock gate model, so every clock edge is a step of its own
    (work / "proof.sby").write_text("\n".join([
        "[options]", "mode prove", "multiclock on", f"timeout {row['limit_s']}", "",
        "[engines]", "abc pdr", "",
        "[script]", "read_rtlil miter.il", "prep -top miter", "",
        "[files]", "miter.il", ""]))
    with open(work / "proof.log", "w") as log:
        status = subprocess.run(["sby", "-f", "proof.sby"], cwd=work, stdout=log, stderr=subprocess.STDOUT).returncode
    return SBY_VERDICT.get(status, "open")


def equivalence(row, work):
    top, _, extra = row["scope"].partition(":")
    command = ["make", "-s", "-f", "tools/mutant_equivalence.mk", f"MUTANT_NAME={row['name']}",
               f"MUTANT_PATCH={'' if row['patch'] == '-' else row['patch']}", f"MUTANT_TOP={top}",
               f"MUTANT_EXTRA={extra}", f"MUTANT_BUDGET={row['limit_s']}",
               f"MUTANT_CONSTANTS={'' if row['constants'] == '-' else row['constants']}"]
    with open(root / "build" / "mutants" / f"{row['name']}.log", "w") as log:
        subprocess.run(command, cwd=root, stdout=log, stderr=subprocess.STDOUT)
    verdict = work / "verdict"
    return verdict.read_text().split()[0] if verdict.exists() else "open"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table")
    parser.add_argument("names", nargs="*")
    args = parser.parse_args()

    rows = read_table(root / args.table)
    # proofs that are known not to end within their limit run only when named
    if args.names:
        rows = [row for row in rows if row["name"] in args.names]
        if not rows:
            sys.exit(f"no row named {' '.join(args.names)}")
    else:
        rows = [row for row in rows if row["expect"] != "open"]
    base = (root / "build").resolve() / "mutants"
    base.mkdir(parents=True, exist_ok=True)

    misses = 0
    for row in rows:
        work = base / row["name"]
        if row["prover"] == "formal":
            shutil.rmtree(work, ignore_errors=True)
            work.mkdir(parents=True)
        start = time.monotonic()
        verdict = formal(row, work) if row["prover"] == "formal" else equivalence(row, work)
        seconds = time.monotonic() - start
        mark = "ok" if verdict == row["expect"] else "MISS"
        misses += mark == "MISS"
        print(f"{mark:4} {row['name']:16} {row['prover']:11} {verdict:7} (expected {row['expect']}) {seconds:6.0f} s",
              flush=True)
    if misses:
        sys.exit(f"{misses} of {len(rows)} mutant proofs ended otherwise than expected")
    print(f"all {len(rows)} mutant proofs ended as expected")


if __name__ == "__main__":
    main()
