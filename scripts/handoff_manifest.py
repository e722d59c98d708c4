#!/usr/bin/env python3
"""List the files of the hand-off folder with their level, kind, corner and mode, and the commit."""

import argparse
import hashlib
import os
import re
import subprocess
import sys

KINDS = {
    ".gds": "layout (GDS)",
    ".v": "final netlist",
    ".spef": "parasitics",
    ".sdc": "constraints",
    ".lef": "abstract",
    ".lib": "timing model",
    ".txt": "budget references",
}
CORNERS = {"ss": "SS", "tt": "TT", "ff": "FF"}


def describe(name):
    stem, extension = os.path.splitext(name)
    if extension not in KINDS:
        sys.exit(f"handoff_manifest: no kind for {name}")
    found = re.match(r"(jannu_chan|jannu_mbist)(?:_(\w+))?$", stem)
    if not found:
        sys.exit(f"handoff_manifest: no level in {name}")
    level, suffix = found.groups()
    words = (suffix or "").split("_")
    corner = CORNERS.get(words[-1], "-")
    mode = words[0] if words[0] in ("func", "shift") else "-"
    if extension == ".lib":
        mode = "func"
    if extension == ".txt":
        corner, mode = "all", "func"
    if suffix == "spares":
        return level, "spare cells", "-", "-"
    # The SDCs' references cover both levels and modes.
    if suffix == "sdc_references":
        level, mode = "both", "both"
    return level, KINDS[extension], corner, mode


def git(*words):
    return subprocess.run(["git", *words], capture_output=True, text=True, check=True).stdout.strip()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder")
    parser.add_argument("names", nargs="+")
    parser.add_argument("--top-source", help="the level, layout folder and constraints that the top's files come from")
    parser.add_argument("--source", action="append", default=[], metavar="NAME=ORIGIN",
                        help="the file that a listed file was copied from, and what made it")
    options = parser.parse_args()
    folder, names = options.folder, options.names
    sources = []
    for entry in options.source:
        name, _, origin = entry.partition("=")
        if name not in names or not origin:
            sys.exit(f"handoff_manifest: source {entry!r} names no listed file or no origin")
        sources.append((name, origin))
    commit = git("rev-parse", "HEAD")
    changed = [line for line in git("status", "--porcelain").splitlines() if line]
    print("Jannu-MBIST hand-off")
    print(f"commit {commit}")
    if options.top_source:
        print(f"top from {options.top_source}")
    for name, origin in sources:
        print(f"{name} from {origin}")
    if changed:
        print(f"note: the working tree had {len(changed)} changed or new files when this was built, "
              "so the files may differ from what the commit alone gives")
    print()
    print(f"{'file':30} {'level':12} {'kind':14} {'corner':6} {'mode':5} {'bytes':>11}  md5")
    for name in names:
        path = os.path.join(folder, name)
        if not os.path.isfile(path):
            sys.exit(f"handoff_manifest: {path} missing")
        level, kind, corner, mode = describe(name)
        digest = hashlib.md5()
        with open(path, "rb") as handle:
            for chunk in iter(lambda: handle.read(1 << 20), b""):
                digest.update(chunk)
        print(f"{name:30} {level:12} {kind:14} {corner:6} {mode:5} {os.path.getsize(path):11d}  {digest.hexdigest()}")


if __name__ == "__main__":
    main()
