#!/usr/bin/env python3
# ==============================================================================
# make_cases.py
# Revision view folders for the view comparison's cases
# ==============================================================================

import gzip
import os
import re
import shutil
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
BASE = os.path.join(HERE, "base")
DESIGN = "spree_oc_case"


def edit(folder, ending, old, new):
    """Replace text that occurs exactly once, so a stale edit cannot pass unnoticed."""
    path = os.path.join(folder, DESIGN + ending)
    text = open(path).read()
    if text.count(old) != 1:
        sys.exit(f"{path}: '{old}' occurs {text.count(old)} times")
    open(path, "w").write(text.replace(old, new))


def scaled(match):
    values = [float(word) / 1000.0 for word in match.group(2).split(",")]
    return match.group(1) + '"' + ",".join(f"{value:.9g}" for value in values) + '"'


def in_nanoseconds(folder, corner):
    """The corner's Liberty in ns and pF, gzip compressed, with equal values."""
    path = os.path.join(folder, f"{DESIGN}_{corner}.lib")
    text = open(path).read()
    text = text.replace('time_unit : "1ps";', 'time_unit : "1ns";')
    text = text.replace("capacitive_load_unit (1,fF);", "capacitive_load_unit (1,pf);")
    text = re.sub(r'((?:values|index_\d)\(|\\\n )"([-\d.,]+)"', scaled, text)
    text = re.sub(r"((?:capacitance|max_capacitance|max_transition) : )([-\d.]+);",
                  lambda match: f"{match.group(1)}{float(match.group(2)) / 1000.0:.9g};", text)
    with gzip.open(path + ".gz", "wt") as file:
        file.write(text)
    os.remove(path)


def main():
    out = sys.argv[1]
    cases = ("good", "moved_pin", "master", "arc", "missing", "unparsed", "resampled", "no_common")
    for case in cases:
        folder = os.path.join(out, case)
        shutil.rmtree(folder, ignore_errors=True)
        shutil.copytree(BASE, folder)

    # a spare rewired, timing a little slower, one corner in other units
    folder = os.path.join(out, "good")
    edit(folder, ".v", ".A(spare_tie_low)", ".A(a[0])")
    edit(folder, "_pg.v", ".A(spare_tie_low)", ".A(a[0])")
    edit(folder, "_TT.lib", '"12.5,14.25,20.5"', '"12.5,16.25,20.5"')
    edit(folder, "_SS.lib", '"9.25,11.5,17.75"', '"9.25,11.75,17.75"')
    in_nanoseconds(folder, "FF")

    # a table that drops a breakpoint, and one that shares none with the base
    edit(os.path.join(out, "resampled"), "_TT.lib",
         'rise_constraint(template_1) {\n values("12.5,14.25,20.5",\\\n "10.25,12.5,18.75",\\\n "6.5,8.25,14.5");',
         'rise_constraint(template_1) {\n index_1("0,240");\n values("12.5,14.25,20.5",\\\n "6.5,8.25,14.5");')
    edit(os.path.join(out, "no_common"), "_TT.lib",
         'rise_constraint(template_1) {\n values("12.5,14.25,20.5",\\\n "10.25,12.5,18.75",\\\n "6.5,8.25,14.5");',
         'rise_constraint(template_1) {\n index_1("20,160");\n values("12.5,14.25,20.5",\\\n "6.5,8.25,14.5");')

    edit(os.path.join(out, "moved_pin"), ".lef", "RECT  0 2.16 0.07 2.184 ;", "RECT  0 2.592 0.07 2.616 ;")
    edit(os.path.join(out, "master"), ".v", "NOR2xp33_ASAP7_75t_R spare_nor", "NAND2xp33_ASAP7_75t_R spare_nor")
    edit(os.path.join(out, "arc"), "_SS.lib", "timing_type : hold_rising;", "timing_type : hold_falling;")
    os.remove(os.path.join(out, "missing", f"{DESIGN}_TT.lib"))
    edit(os.path.join(out, "unparsed"), ".v", "endmodule", " always @(posedge clk) spare_q <= a[0];\nendmodule")


if __name__ == "__main__":
    main()
