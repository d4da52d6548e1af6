#!/usr/bin/env python3
# ==============================================================================
# gen_sdc.py
# Writes the functional SDC of each speed grade from one template and one table
# ==============================================================================

import argparse
import hashlib
import sys
from pathlib import Path

TEMPLATE = Path("constraints/func.sdc.in")
TABLE = Path("constraints/grades.tsv")
FIELDS = ["grade", "sdc", "title", "clk_core", "issue", "alu_wb", "load", "dispatch", "macro"]
NUMBERS = ["clk_core", "issue", "alu_wb", "load", "dispatch"]

# sha256 of the commands of constraints/spree_oc_func.sdc, taken at tag v1.0 so
# that the check needs no tag in the checkout
RELEASED_GRADE = "800"
RELEASED_DIGEST = "744ee4714b19943136c0051615b05b798016e997609f5810832f717c66fa9f18"


def read_table(path):
    rows = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        cells = line.split("\t")
        if len(cells) != len(FIELDS):
            sys.exit(f"{path}:{number}: {len(cells)} fields, wanted {len(FIELDS)}")
        row = dict(zip(FIELDS, cells))
        for name in NUMBERS:
            if not row[name].isdigit():
                sys.exit(f"{path}:{number}: {name} is not a whole number of ps: {row[name]!r}")
        rows.append(row)
    if not rows:
        sys.exit(f"{path}: no grade")
    return rows


def render(template, row):
    text = template
    for name in ["file", "title", "macro"] + NUMBERS:
        value = Path(row["sdc"]).name if name == "file" else row[name]
        key = f"@{name}@"
        if key not in text:
            sys.exit(f"{TEMPLATE}: no {key}")
        text = text.replace(key, value)
    if "@" in text:
        line = next(l for l in text.splitlines() if "@" in l)
        sys.exit(f"{TEMPLATE}: placeholder left: {line}")
    return text


def commands(text):
    """The lines left once comments and blank lines are dropped."""
    return "".join(line + "\n" for line in text.splitlines()
                   if line.strip() and not line.lstrip().startswith("#"))


def digest(text):
    return hashlib.sha256(commands(text).encode()).hexdigest()


def main():
    parser = argparse.ArgumentParser(
        description="Write the functional SDC of every speed grade from one template and one table.",
        epilog="A file's commands are its lines left once comments and blank lines are dropped.")
    parser.add_argument("--check", action="store_true",
                        help="write nothing; fail unless every committed SDC equals the one that the template "
                             "and table give, and the 800 MHz SDC's commands equal release 1.0's")
    parser.add_argument("--released", type=Path, metavar="FILE",
                        help="with --check, also compare the 800 MHz SDC's commands with FILE's")
    parser.add_argument("--template", type=Path, default=TEMPLATE,
                        help="the constraints, with @clk_core@, @issue@, @alu_wb@, @load@ and @dispatch@ in "
                             "place of the core clock's period and the core-clock port budgets, and @file@ "
                             "and @title@ in its header, and @macro@ in place of the register file macro's "
                             "name (default: %(default)s)")
    parser.add_argument("--table", type=Path, default=TABLE,
                        help="one row a grade: its figures, macro and the SDC it gets (default: %(default)s)")
    args = parser.parse_args()

    template = args.template.read_text()
    rows = read_table(args.table)
    failures = 0
    for row in rows:
        text = render(template, row)
        target = Path(row["sdc"])
        if not args.check:
            target.write_text(text)
            print(f"wrote {target} (grade {row['grade']}, clk_core {row['clk_core']} ps)")
            continue
        if not target.exists() or target.read_text() != text:
            print(f"STALE {target}: differs from what {args.template} and {args.table} give; run make sdc")
            failures += 1
        else:
            print(f"same {target} (grade {row['grade']})")
        if row["grade"] == RELEASED_GRADE:
            if digest(text) != RELEASED_DIGEST:
                print(f"CHANGED {target}: its commands differ from release 1.0's")
                failures += 1
            else:
                print(f"same commands as release 1.0: {target}")
            if args.released:
                if commands(text) != commands(args.released.read_text()):
                    print(f"CHANGED {target}: its commands differ from {args.released}")
                    failures += 1
                else:
                    print(f"same commands as {args.released}: {target}")
    if RELEASED_GRADE not in [row["grade"] for row in rows]:
        print(f"MISSING grade {RELEASED_GRADE} in {args.table}")
        failures += 1
    if failures:
        print(f"gen_sdc: {failures} failure(s)")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
