#!/usr/bin/env python3
# ==============================================================================
# handoff_manifest.py  Manifest of the hand-off folder
# ==============================================================================

import argparse
import hashlib
import re
import subprocess
import sys
from pathlib import Path

CORNERS = ("slow", "typ", "fast")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*arguments):
    result = subprocess.run(["git", *arguments], capture_output=True, text=True)
    return result.stdout.strip() if result.returncode == 0 else "unknown"


def corner_of(name):
    found = [corner for corner in CORNERS if re.search(rf"(^|[_.]){corner}([_.]|$)", name)]
    return found[0] if len(found) == 1 else None


# A view session must read the Liberty of its own corner alone. The corner of a
# library is taken from its file name (slow, typ, fast).
def session_libraries(log):
    libraries = []
    for line in Path(log).read_text(errors="replace").splitlines():
        match = re.match(r"^read (\S+\.lib) ", line)
        if match:
            libraries.append(match.group(1))
    return libraries


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", required=True)
    parser.add_argument("--stamp", nargs="+", default=[], help="stamps of the final files")
    parser.add_argument("--sessions", nargs="+", default=[], help="logs of the view sessions")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    folder = Path(arguments.folder)
    output = Path(arguments.output)
    changed = [line for line in git("status", "--porcelain").splitlines() if line]

    lines = [
        "Hand-off manifest of KNIFEFISH-RP3A",
        "",
        "generator   scripts/handoff_manifest.py, run by make handoff",
        f"describe    {git('describe', '--always', '--tags', '--dirty')}",
        f"commit      {git('rev-parse', 'HEAD')}",
        f"worktree    {'clean' if not changed else f'{len(changed)} paths differ from the commit'}",
    ]
    lines += [f"            {line}" for line in changed]

    lines += ["", "Stamps of the final layouts (sha256 of the stamp, and the inputs it names)"]
    for stamp in arguments.stamp:
        lines.append(f"  {sha256(stamp)}  {stamp}")
        for entry in Path(stamp).read_text().splitlines():
            if re.match(r"^[0-9a-f]{64}  ", entry):
                lines.append(f"      {entry}")

    failures = []
    lines += ["", "Libraries read by each view session"]
    for log in arguments.sessions:
        corner = corner_of(Path(log).stem.split("_")[-1]) or corner_of(Path(log).parent.name)
        libraries = session_libraries(log)
        others = [library for library in libraries if corner_of(Path(library).name) not in (corner, None)]
        verdict = "one corner" if libraries and not others else "MIXED CORNERS"
        if verdict != "one corner":
            failures.append(log)
        lines.append(f"  {log}  ({corner}, {verdict})")
        lines += [f"      {library}" for library in libraries]

    lines += ["", "Files (bytes, sha256, path below the hand-off folder)"]
    for path in sorted(folder.rglob("*")):
        if path.is_file() and path != output:
            relative = path.relative_to(folder)
            lines.append(f"  {path.stat().st_size:>12}  {sha256(path)}  {relative}")

    text = "\n".join(lines) + "\n"
    if not output.exists() or output.read_text() != text:
        output.write_text(text)
    print(f"wrote {output}")

    if failures:
        print("view sessions with more than one corner: " + " ".join(failures), file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
