#!/usr/bin/env python3
"""Mirrors the checkout into the speed grade's run folder, by content: a file is written only
where it differs, and one that the checkout no longer holds goes, so that calls side by side see
the same files. The overlay's files then stand in for the checkout's (flow/grade/overlay.txt):
pairs of the path that the scripts read and the grade's own file, a third word new marking a
file that the checkout does not hold. Build trees and the version control folder stay out."""
import argparse
import filecmp
import os
import shutil
import sys

SKIPPED = {"build", ".git"}


def put(source, target):
    if os.path.isfile(target) and not os.path.islink(target) and filecmp.cmp(source, target, shallow=False):
        return 0
    os.makedirs(os.path.dirname(target), exist_ok=True)
    if os.path.lexists(target):
        os.remove(target)
    shutil.copy2(source, target)
    return 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--root", required=True)
    parser.add_argument("--overlay", required=True)
    args = parser.parse_args()
    overlay = {}
    for number, line in enumerate(open(args.overlay), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if len(words) not in (2, 3) or (len(words) == 3 and words[2] != "new"):
            sys.exit(f"grade-root: {args.overlay}:{number}: not a pair of paths with an optional 'new'")
        path, own = words[0], words[1]
        if not os.path.isfile(own):
            sys.exit(f"grade-root: {own} is missing")
        if len(words) == 3 and os.path.exists(path):
            sys.exit(f"grade-root: {path} is in the checkout, and is marked new")
        if len(words) == 2 and not os.path.isfile(path):
            sys.exit(f"grade-root: {path} is not in the checkout")
        overlay[os.path.normpath(path)] = own
    wanted = set()
    written = 0
    for top in sorted(os.listdir(".")):
        if top in SKIPPED:
            continue
        paths = [top] if os.path.isfile(top) else [os.path.join(d, f) for d, _, files in os.walk(top) for f in files]
        for path in paths:
            path = os.path.normpath(path)
            wanted.add(path)
            written += put(overlay.get(path, path), os.path.join(args.root, path))
    for path, own in overlay.items():
        wanted.add(path)
        written += put(own, os.path.join(args.root, path))
    removed = 0
    for directory, _, files in os.walk(args.root):
        for name in files:
            path = os.path.relpath(os.path.join(directory, name), args.root)
            if path.split(os.sep)[0] == "build":
                continue
            if path not in wanted:
                os.remove(os.path.join(directory, name))
                removed += 1
    print(f"grade-root: {args.root} with {len(overlay)} files of the grade, {written} written, {removed} removed")


if __name__ == "__main__":
    main()
