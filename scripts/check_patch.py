#!/usr/bin/env python3
"""Fails unless every file that a unified diff names lies under FOLDER once patch -p1 strips it.

    check_patch.py PATCH FOLDER

Every ---/+++ pair, /dev/null included, and every diff, rename and copy line is read. Any
other line outside a hunk fails, so that no header can pass as hunk text.
"""

import argparse
import posixpath
import re
import sys

HUNK = re.compile(r"@@ -\d+(?:,(\d+))? \+\d+(?:,(\d+))? @@")
GIT_LINES = ("index ", "old mode ", "new mode ", "deleted file mode ", "new file mode ",
             "similarity index ", "dissimilarity index ")
GIT_NAMES = ("rename from ", "rename to ", "copy from ", "copy to ")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("patch")
    parser.add_argument("folder")
    args = parser.parse_args()
    folder = args.folder.strip("/")
    lines = open(args.patch, encoding="utf-8").read().split("\n")
    if lines and lines[-1] == "":
        lines.pop()

    failures = []
    named = set()

    def check(number, line, name, strip):
        if name == "/dev/null":
            return
        if not name or any(char.isspace() for char in name) or '"' in name:
            failures.append(f"line {number}: {line!r} has a name that is not read here")
            return
        parts = name.split("/")
        if len(parts) <= strip:
            failures.append(f"line {number}: {line} has no folder for patch -p{strip} to strip")
            return
        path = posixpath.normpath("/".join(parts[strip:]))
        top = path.split("/")
        if path.startswith("/") or len(top) < 2 or top[0] != folder:
            failures.append(f"line {number}: {line} names {path}, outside {folder}/")
            return
        named.add(path)

    index = 0
    after_hunk = False
    while index < len(lines):
        line = lines[index]
        number = index + 1
        index += 1
        if line.startswith("--- "):
            if index >= len(lines) or not lines[index].startswith("+++ "):
                failures.append(f"line {number}: {line} is not followed by a +++ line")
                continue
            old = line[4:].split("\t")[0]
            new = lines[index][4:].split("\t")[0]
            if old == new == "/dev/null":
                failures.append(f"line {number}: both sides are /dev/null")
            check(number, line, old, 1)
            check(number + 1, lines[index], new, 1)
            index += 1
            after_hunk = False
            continue
        if line.startswith("@@"):
            match = HUNK.match(line)
            if not match:
                failures.append(f"line {number}: {line} is not a hunk header")
                continue
            old_count = int(match.group(1) or 1)
            new_count = int(match.group(2) or 1)
            while old_count > 0 or new_count > 0:
                if index >= len(lines):
                    failures.append(f"line {number}: the hunk is cut short by the end of the patch")
                    break
                body = lines[index]
                if body.startswith("--- ") and index + 1 < len(lines) and lines[index + 1].startswith("+++ "):
                    failures.append(f"line {index + 1}: {body} looks like a file header inside the hunk of line {number}")
                if body == "" or body.startswith(" "):
                    old_count -= 1
                    new_count -= 1
                elif body.startswith("-"):
                    old_count -= 1
                elif body.startswith("+"):
                    new_count -= 1
                elif not body.startswith("\\"):
                    failures.append(f"line {index + 1}: {body} ends the hunk of line {number} early")
                    break
                index += 1
            if old_count < 0 or new_count < 0:
                failures.append(f"line {number}: the hunk holds more lines than its header counts")
            after_hunk = True
            continue
        if line.startswith("\\") and after_hunk:
            continue
        after_hunk = False
        if line.startswith("diff "):
            words = line.split()
            if len(words) < 3:
                failures.append(f"line {number}: {line} names no files")
                continue
            check(number, line, words[-2], 1)
            check(number, line, words[-1], 1)
        elif line.startswith(GIT_NAMES):
            prefix = next(prefix for prefix in GIT_NAMES if line.startswith(prefix))
            check(number, line, line[len(prefix):], 0)
        elif line.startswith(GIT_LINES) or line == "":
            continue
        else:
            failures.append(f"line {number}: {line!r} is not part of a unified diff")

    if not named and not failures:
        failures.append(f"{args.patch} names no file")
    failures = list(dict.fromkeys(failures))
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        sys.exit(f"check_patch: {args.patch} fails: {len(failures)} failure{'' if len(failures) == 1 else 's'}")
    print(f"check_patch: {args.patch} changes {len(named)} file{'' if len(named) == 1 else 's'}, all under {folder}/")


if __name__ == "__main__":
    main()
