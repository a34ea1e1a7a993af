#!/usr/bin/env python3
"""Writes a run-time copy of the kit's cell models that Verilator can simulate."""

import os
import re
import sys

source = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v")
text = open(source).read()

# Verilator ignores specify blocks, and with them the timing checks that drive the delayed_* copies of
# each cell's inputs, so the copies are assigned from the inputs instead.
text = re.sub(r"\n\s*specify.*?endspecify", "", text, flags=re.S)


def assign_delayed(match):
    names = [name.strip() for name in match.group(1).split(",")]
    return match.group(0) + "".join(f"\n\tassign {name} = {name[len('delayed_'):]};" for name in names)


text, count = re.subn(r"wire (delayed_[^;]*);", assign_delayed, text)

# flop and latch outputs change 100 ps after the clock, so a zero-delay clock tree cannot race the data
text, flops = re.subn(r"^(\s*)buf \((Q|Q_N), ", r"\1buf #0.1 (\2, ", text, flags=re.M)
if count < 10 or flops < 10:
    sys.exit(f"cells.py: {source} does not have the expected form ({count} delayed groups, {flops} outputs)")
open(sys.argv[1], "w").write(text)
