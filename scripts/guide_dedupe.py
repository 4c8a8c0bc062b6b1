#!/usr/bin/env python3
# Route guides with each box once per net

import os
import sys


# Keep the first copy of every box of each net, in its order, and rewrite
# the file in place
def dedupe(path):
    temporary = path + ".unique"
    kept = 0
    dropped = 0
    nets = 0
    net = None
    seen = None
    with open(path) as source, open(temporary, "w") as target:
        for number, line in enumerate(source, 1):
            text = line.strip()
            if seen is not None:
                if text == ")":
                    target.write(")\n")
                    seen = None
                    nets += 1
                elif len(text.split()) == 5:
                    if text in seen:
                        dropped += 1
                    else:
                        seen.add(text)
                        target.write(text + "\n")
                        kept += 1
                else:
                    raise SystemExit(f"guide_dedupe: {path}:{number}: not a guide box: {text!r}")
            elif text == "(":
                if net is None:
                    raise SystemExit(f"guide_dedupe: {path}:{number}: guides without a net name")
                target.write("(\n")
                seen = set()
                net = None
            elif text and len(text.split()) == 1:
                net = text
                target.write(text + "\n")
            elif text:
                raise SystemExit(f"guide_dedupe: {path}:{number}: not a net name: {text!r}")
    if seen is not None or net is not None:
        raise SystemExit(f"guide_dedupe: {path}: ends inside a net")
    os.replace(temporary, path)
    print(f"guide_dedupe: {path}: {nets} nets, {kept} guides kept, {dropped} repeated ones dropped")


if __name__ == "__main__":
    if len(sys.argv) != 2:
        raise SystemExit("usage: guide_dedupe.py GUIDES")
    dedupe(sys.argv[1])
