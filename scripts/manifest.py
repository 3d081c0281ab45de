#!/usr/bin/env python3
# ==============================================================
# manifest.py
# File list and source commit of the hand-off package
# ==============================================================
"""Write the manifest, MANIFEST.txt unless --name gives another name, into
a hand-off folder.

Usage: manifest.py FOLDER [--name FILE] [--release NAME] [--outline TEXT] [--base TEXT] [--note TEXT]...
"""

import datetime
import hashlib
import os
import subprocess
import sys


def git(*arguments):
    # No optional locks, so that reading the status never rewrites the index
    result = subprocess.run(["git", "--no-optional-locks", *arguments],
                            capture_output=True, text=True, check=True)
    return result.stdout


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def main(arguments):
    if not arguments or arguments[0].startswith("-"):
        print("manifest: usage manifest.py FOLDER [--name FILE] [--release NAME] [--outline TEXT] [--base TEXT] "
              "[--note TEXT]...")
        return 2
    folder, rest = arguments[0], arguments[1:]
    notes = []
    header = {}
    name = "MANIFEST.txt"
    while rest:
        if rest[0] not in ("--note", "--name", "--release", "--outline", "--base") or len(rest) < 2:
            print(f"manifest: {rest[0]} is not understood")
            return 2

        # An empty text comes from a report that lacks its line.
        if not rest[1].strip():
            print(f"manifest: {rest[0]} has no text")
            return 1
        if rest[0] == "--note":
            notes.append(rest[1])
        elif rest[0] == "--name":
            name = rest[1]
        else:
            header[rest[0][2:]] = rest[1]
        rest = rest[2:]

    commit = git("rev-parse", "HEAD").strip()
    changes = [line for line in git("status", "--porcelain").splitlines() if line.strip()]
    modified = [line[3:] for line in changes if not line.startswith("??")]
    untracked = [line[3:] for line in changes if line.startswith("??")]

    names = sorted(entry for entry in os.listdir(folder)
                   if entry != name and os.path.isfile(os.path.join(folder, entry)))
    if not names:
        print(f"manifest: {folder} holds no files")
        return 1
    rows = [(entry, os.path.getsize(os.path.join(folder, entry)), digest(os.path.join(folder, entry)))
            for entry in names]

    width = max(len(entry) for entry in names)
    lines = ["# wigton_tq hand-off package"]
    lines += [f"{key:<11s} {text}" for key, text in header.items()]
    lines += [
        f"commit      {commit}",
        f"uncommitted {len(modified)} changed, {len(untracked)} untracked" if changes else "uncommitted none",
        f"written     {datetime.datetime.now(datetime.timezone.utc):%Y-%m-%d %H:%M:%S} UTC",
        "",
        f"# {'file':<{width - 2}}  {'bytes':>12}  sha256",
    ]
    lines += [f"{entry:<{width}}  {size:>12}  {sha}" for entry, size, sha in rows]
    if modified or untracked:
        lines += ["", "# Uncommitted changes"]
        lines += [f"changed     {path}" for path in modified]
        lines += [f"untracked   {path}" for path in untracked]
    if notes:
        lines += ["", "# Notes"] + [f"{note}" for note in notes]

    with open(os.path.join(folder, name), "w") as manifest:
        manifest.write("\n".join(lines) + "\n")
    state = f"{len(modified)} changed and {len(untracked)} untracked files" if changes else "no uncommitted changes"
    print(f"handoff: {len(rows)} files from commit {commit[:7]}, {state}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
