#!/usr/bin/env python3
"""Date each tracked file by the last commit that changed it.

A new checkout dates every file at the time it was laid, so make would redo
every stage of a build folder that outlived it. This script sets each
tracked file whose content matches the last commit to that commit's time,
so a stage is redone when its inputs' content changed since it ran, not
when they were checked out again. Files with uncommitted changes keep their
own time. Known limit: a stage that read a file's old content and ended
after the commit that changed it is taken as up to date; redo such a stage
by hand (remove its result).

Prints how many files it dated, and fails outside a git work tree or when
a tracked file has no commit in the history that it can read.
"""
import os
import subprocess
import sys


def git(*args):
    return subprocess.run(("git",) + args, check=True, capture_output=True, text=True).stdout


def main():
    root = git("rev-parse", "--show-toplevel").strip()
    os.chdir(root)
    tracked = set(filter(None, git("ls-files", "-z").split("\0")))
    changed = set(filter(None, git("diff", "--name-only", "-z", "HEAD").split("\0")))
    when = {}
    stamp = None
    for line in git("log", "--format=commit %ct", "--name-only", "--no-renames").splitlines():
        if line.startswith("commit "):
            stamp = int(line.split()[1])
        elif line and line not in when:
            when[line] = stamp
    missing = sorted(f for f in tracked - changed if f not in when)
    dated = 0
    for name in sorted(tracked - changed):
        if name in when and os.path.lexists(name) and not os.path.islink(name):
            os.utime(name, (when[name], when[name]))
            dated += 1
    print(f"restamp: {dated} files dated by their last commit, {len(changed)} with uncommitted changes left alone")
    if missing:
        print(f"restamp: no commit found for {len(missing)} tracked files, first {missing[0]}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
