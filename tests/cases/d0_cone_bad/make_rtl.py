#!/usr/bin/env python3
"""A copy of d0's RTL in which an unlisted register, the merge bank's forward_older, takes
another next state: it no longer yields to a match at distance 2.

  make_rtl.py D0_RTL OUT_DIR
"""
import shutil
import sys
from pathlib import Path

FILE = "rb_merge_bank.sv"
OLD = "forward_older <= match_older && !match_write;"
NEW = "forward_older <= match_older;"

source, out = Path(sys.argv[1]), Path(sys.argv[2])
text = (source / FILE).read_text()
if text.count(OLD) != 1:
    sys.exit(f"make_rtl: {source / FILE} holds '{OLD}' {text.count(OLD)} times, not once")
shutil.rmtree(out, ignore_errors=True)
shutil.copytree(source, out)
(out / FILE).write_text(text.replace(OLD, NEW))
print(f"make_rtl: {out / FILE}: {OLD} -> {NEW}")
