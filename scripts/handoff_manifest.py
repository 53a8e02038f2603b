#!/usr/bin/env python3
"""Lists the hand-off's files with their sizes and hashes, the layouts read and the commit."""

import argparse
import hashlib
import os
import subprocess
import sys


class InputError(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*words):
    try:
        return subprocess.run(["git", *words], capture_output=True, text=True, check=True).stdout
    except (OSError, subprocess.CalledProcessError) as error:
        raise InputError(f"git {' '.join(words)} failed: {error}")


def check_contents(folder, levels, files):
    """Every file named is there, and nothing else is beside them, since the folder goes out whole."""
    listed = set(files)
    for name in files:
        if not os.path.isfile(os.path.join(folder, name)):
            raise InputError(f"{name} is missing")
    allowed_top = {"MANIFEST.txt", "MANIFEST.txt.tmp", "work", *levels, *(name for name in files if "/" not in name)}
    strays = sorted(set(os.listdir(folder)) - allowed_top)
    for level in levels:
        strays += sorted(path for name in os.listdir(os.path.join(folder, level))
                         if (path := os.path.join(level, name)) not in listed)
    if strays:
        raise InputError(f"the folder holds what no rule of these levels wrote: {' '.join(strays)}")


def rows(paths, base=None):
    lines = []
    for path in paths:
        full = os.path.join(base, path) if base else path
        lines.append(f"{sha256(full)}  {os.path.getsize(full):>11}  {path}")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--folder", required=True, help="the hand-off folder")
    parser.add_argument("--levels", nargs="+", required=True)
    parser.add_argument("--layouts", nargs="+", required=True, help="the routed layout files read")
    parser.add_argument("--files", nargs="+", required=True, help="the hand-off's files, below the folder")
    arguments = parser.parse_args()

    try:
        check_contents(arguments.folder, arguments.levels, arguments.files)
        commit = git("rev-parse", "HEAD").strip()
        changes = git("status", "--porcelain").splitlines()
        lines = [
            "Sevillanas-MFC hand-off views, written by make handoff",
            "",
            f"commit {commit}",
            "work tree clean" if not changes else "work tree modified, as git status lists it:",
            *(f"  {change}" for change in changes),
            f"levels {' '.join(arguments.levels)}",
            "",
            "Routed layouts read (sha256, bytes, path in the repository)",
            *rows(arguments.layouts),
            "",
            "Files (sha256, bytes, path in this folder)",
            *rows(sorted(arguments.files), arguments.folder),
        ]
    except (InputError, OSError) as error:
        print(f"hand-off manifest: {error}", file=sys.stderr)
        return 1
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
