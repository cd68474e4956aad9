#!/usr/bin/env python3

import argparse
import csv
import json
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

root = Path(__file__).resolve().parents[1]

# sby's exit codes
SBY_VERDICT = {0: "equal", 2: "differs"}
INDUCTION_DEPTH = 8


def read_table(path):
    rows = []
    with open(path) as table:
        for row in csv.DictReader((line for line in table if not line.startswith("#")), delimiter="\t"):
            rows.append(row)
    return rows


def tech_list(tech, name):
    script = f"source {tech}; puts [concat ${name}]"
    return subprocess.run(["tclsh"], input=script, capture_output=True, text=True, cwd=root, check=True).stdout.split()


def source_copy(work, patch):
    source = work / "source"
    shutil.copytree(root / "rtl", source / "rtl")
    if patch != "-":
        subprocess.run(["git", "apply", "--unsafe-paths", f"--directory={source}", patch], cwd=root, check=True)
    return source


def miter_script(golden, mutant, scope, constants, steps, macro_libs):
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
              # a step a cycle holds only for one clock without clock gates
              *(["select -assert-none t:$dlatch t:$adlatch t:$dlatchsr t:$adff"] if steps == "cycle" else []),
              # both designs start from zeros, as sign-off's own proofs do
              "setundef -zero -init miter",
              "stat",
              "write_rtlil miter.il"]
    return "\n".join(lines) + "\n"


def relation_cells(miter, scope, relation):
    # every register pair of the two designs is asserted equal, but those that the relation names for both
    text = relation.read_text()
    module = re.search(r"^module (\w+)", text, re.M).group(1)
    ports = re.findall(r"^\s*input\s+logic\s*(?:\[[^\]]*\])?\s*(\w+)", text, re.M)
    paired = {port[len("golden_"):] for port in ports if port.startswith("golden_")}

    def wire(design, name):
        return f"\\{design}.{scope}." + re.sub(r"__(\d+)$", r"[\1]", name)

    registers = {}
    for cell in re.finditer(r"  cell \$dff \S+\n(.*?)\n  end", miter, re.S):
        width = re.search(r"parameter \\WIDTH (\d+)", cell.group(1)).group(1)
        registers[re.search(r"connect \\Q (.+)", cell.group(1)).group(1)] = width
    cells = []
    for number, (golden, width) in enumerate(sorted(registers.items())):
        mutant = golden.replace("gold.", "gate.", 1)
        if "gold." not in golden or mutant not in registers or any(golden == wire("gold", name) for name in paired):
            continue
        cells += [f"  wire $relation$equal{number}",
                  f"  cell $eq $relation$compare{number}",
                  f"    parameter \\A_SIGNED 0", f"    parameter \\A_WIDTH {width}",
                  f"    parameter \\B_SIGNED 0", f"    parameter \\B_WIDTH {width}",
                  f"    parameter \\Y_WIDTH 1",
                  f"    connect \\A {golden}", f"    connect \\B {mutant}", f"    connect \\Y $relation$equal{number}",
                  "  end",
                  f"  cell $assert $relation$assert{number}",
                  f"    connect \\A $relation$equal{number}", "    connect \\EN 1'1",
                  "  end"]
    cells.append(f"  cell \\{module} $relation$cell")
    for port in ports:
        if port.startswith("golden_"):
            cells.append(f"    connect \\{port} {wire('gold', port[len('golden_'):])}")
        else:
            name = port[len("mutant_"):] if port.startswith("mutant_") else port
            cells.append(f"    connect \\{port} {wire('gate', name)}")
    cells.append("  end")
    start = miter.index("module \\miter")
    end = miter.index("\nend\n", start)
    return miter[:end] + "\n" + "\n".join(cells) + miter[end:]


def formal(row, work, tech):
    mutant = source_copy(work, row["patch"])
    scope = row["scope"].split(",")
    constants = [] if row["constants"] == "-" else row["constants"].split(",")
    (work / "miter.ys").write_text(miter_script(root, mutant, scope, constants, row["steps"],
                                                tech_list(tech, "tech_macro_libs")))
    with open(work / "miter.log", "w") as log:
        if subprocess.run(["yosys", "-q", "-l", "miter.log", "miter.ys"], cwd=work, stdout=log,
                          stderr=subprocess.STDOUT).returncode != 0:
            return "open"

    # clock gates and a second clock need every clock edge as a step of its own
    multiclock = "on" if row["steps"] == "edge" else "off"
    options = ["[options]", "mode prove", f"multiclock {multiclock}", f"timeout {row['limit_s']}"]
    if row["relation"] == "-":
        engine = "abc pdr"
        files = ["miter.il"]
        script = ["read_rtlil miter.il"]
    else:
        # k-induction over the relation of the two designs' registers, which every step must keep
        relation = root / row["relation"]
        (work / "relation.il").write_text(relation_cells((work / "miter.il").read_text(), scope[0], relation))
        shutil.copy(relation, work / relation.name)
        options.append(f"depth {INDUCTION_DEPTH}")
        engine = "smtbmc yices"
        files = ["relation.il", relation.name]
        script = [f"read_slang {relation.name}", "read_rtlil relation.il", "hierarchy -top miter", "proc", "flatten"]
    (work / "proof.sby").write_text("\n".join(options + ["", "[engines]", engine, "", "[script]"] + script
                                              + ["prep -top miter", "", "[files]"] + files + [""]))
    with open(work / "proof.log", "w") as log:
        status = subprocess.run(["sby", "-f", "proof.sby"], cwd=work, stdout=log, stderr=subprocess.STDOUT).returncode
    verdict = SBY_VERDICT.get(status, "open")

    # under a relation only a trace from the start that parts the ports shows a difference
    if row["relation"] != "-" and status != 0:
        failed = (work / "proof.log").read_text()
        base_failed = re.search(r"basecase: ##.*Assert failed in miter: .*create_miter", failed)
        verdict = "differs" if base_failed else "open"
    return verdict


def equivalence(row, work, tech):
    top, _, extra = row["scope"].partition(":")
    command = ["make", "-s", "-f", "tools/mutant_equivalence.mk", f"MUTANT_NAME={row['name']}", f"MUTANT_DIR={work}",
               f"MUTANT_TECH={tech}",
               f"MUTANT_PATCH={'' if row['patch'] == '-' else row['patch']}", f"MUTANT_TOP={top}",
               f"MUTANT_EXTRA={extra}", f"MUTANT_BUDGET={row['limit_s']}",
               f"MUTANT_CONSTANTS={'' if row['constants'] == '-' else row['constants']}"]
    with open(work.parent / f"{row['name']}.log", "w") as log:
        subprocess.run(command, cwd=root, stdout=log, stderr=subprocess.STDOUT)
    verdict = work / "verdict"
    return verdict.read_text().split()[0] if verdict.exists() else "open"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table")
    parser.add_argument("names", nargs="*")
    parser.add_argument("--tech", required=True, help="the technology set-up that names the Liberty files")
    parser.add_argument("--work", required=True, help="the folder of the proofs' runs")
    args = parser.parse_args()

    rows = read_table(root / args.table)
    # proofs that are known not to end within their limit run only when named
    if args.names:
        rows = [row for row in rows if row["name"] in args.names]
        if not rows:
            sys.exit(f"no row named {' '.join(args.names)}")
    else:
        rows = [row for row in rows if row["expect"] != "open"]
    base = Path(args.work).resolve()
    base.mkdir(parents=True, exist_ok=True)

    misses = 0
    for row in rows:
        work = base / row["name"]
        if row["prover"] == "formal":
            shutil.rmtree(work, ignore_errors=True)
            work.mkdir(parents=True)
        start = time.monotonic()
        verdict = formal(row, work, args.tech) if row["prover"] == "formal" else equivalence(row, work, args.tech)
        seconds = time.monotonic() - start
        mark = "ok" if verdict == row["expect"] else "MISS"
        misses += mark == "MISS"
        print(f"{mark:4} {row['name']:22} {row['prover']:11} {verdict:7} (expected {row['expect']}) {seconds:6.0f} s",
              flush=True)
    if misses:
        sys.exit(f"{misses} of {len(rows)} mutant proofs ended otherwise than expected")
    print(f"all {len(rows)} mutant proofs ended as expected")


if __name__ == "__main__":
    main()
