#!/usr/bin/env python3
"""A copy of d0's RTL whose issue-register gate misses the case of a close alone.

  make_rtl.py D0_RTL OUT_DIR
"""
import shutil
import sys
from pathlib import Path

FILE = "rb_merge_bank.sv"
OLD = ".enable      (part_head || close_head),"
NEW = ".enable      (part_head),"

source, out = Path(sys.argv[1]), Path(sys.argv[2])
text = (source / FILE).read_text()
if text.count(OLD) != 1:
    sys.exit(f"make_rtl: {source / FILE} holds '{OLD}' {text.count(OLD)} times, not once")
shutil.rmtree(out, ignore_errors=True)
shutil.copytree(source, out)
(out / FILE).write_text(text.replace(OLD, NEW))
print(f"make_rtl: {out / FILE}: {OLD} -> {NEW}")
