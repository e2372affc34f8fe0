#!/usr/bin/env python3
"""Copy a macro's LEF with its supply bars held clear of the pin edges.

The kit's fakeregfile_128x64 starts its M4 supply bars 48 nm from the edge that carries
its signal pins, closer than the 72 nm that the technology asks beside wide metal, so
every route into a pin in line with a bar breaks the spacing rules. The copy ends each
bar CLEAR microns from both edges, as fakeregfile_64x64 does already.

usage: macro_lef.py IN.lef OUT.lef [--clear 0.096]
"""

import argparse
import re


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--clear", type=float, default=0.096)
    args = parser.parse_args()

    text = open(args.source).read()
    width = float(re.search(r"SIZE\s+([\d.]+)\s+BY", text).group(1))
    low = args.clear
    high = round(width - args.clear, 3)

    def trim(match):
        body = match.group(0)
        if not re.search(r"USE\s+(POWER|GROUND)", body):
            return body

        def clamp(rect):
            x0, y0, x1, y1 = (float(value) for value in rect.groups())
            return "RECT %.3f %.3f %.3f %.3f" % (max(x0, low), y0, min(x1, high), y1)

        return re.sub(r"RECT\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)", clamp, body)

    text = re.sub(r"PIN (\S+)\n.*?END \1\n", trim, text, flags=re.S)
    with open(args.target, "w") as out:
        out.write(text)


if __name__ == "__main__":
    main()
