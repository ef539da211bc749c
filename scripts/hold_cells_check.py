#!/usr/bin/env python3
"""Hold cells of a routed level by the class of the pin they protect, against a bar."""
import argparse
import csv
import os
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent


def kit_value(kit_mk, name):
    for line in Path(kit_mk).read_text().splitlines():
        if line.startswith(("export " + name + " ", name + " ")):
            return line.split("=", 1)[1].split()
    sys.exit(f"FAIL hold cells: {name} not in {kit_mk}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--db", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--max", type=int, required=True, help="most hold cells allowed")
    parser.add_argument("--kit", default=str(ROOT / "build/kit/kit.mk"))
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    if not Path(args.db).is_file():
        sys.exit(f"FAIL hold cells {args.level}: no database {args.db}")
    prefix = work / args.level
    table = Path(str(prefix) + ".classes.tsv")
    table.unlink(missing_ok=True)
    environment = dict(os.environ, HOLD_DB=args.db, HOLD_LIBERTY="", HOLD_OUT=str(prefix),
                       HOLD_CELLS=" ".join(kit_value(args.kit, "KIT_HOLD_CELLS")))
    log = work / f"{args.level}.log"
    with open(log, "w") as out:
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit",
                                 str(ROOT / "scripts/hold_classes.tcl")],
                                env=environment, stdout=out, stderr=subprocess.STDOUT, timeout=1800)
    if result.returncode != 0 or not table.is_file():
        sys.exit(f"FAIL hold cells {args.level}: openroad ended with {result.returncode}, see {log}")

    counts = {row["class"]: int(row["cells"]) for row in csv.DictReader(open(table), delimiter="\t")}
    if "total" not in counts or "si" not in counts:
        sys.exit(f"FAIL hold cells {args.level}: {table} has no total or si row")
    total = counts["total"]
    share = 100.0 * counts["si"] / total if total else 0.0
    detail = ", ".join(f"{name} {value}" for name, value in counts.items() if name != "total")
    verdict = "PASS" if total <= args.max else "FAIL"
    print(f"{verdict} hold cells {args.level}: {total} (at most {args.max}), SI {share:.1f}%; {detail}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
