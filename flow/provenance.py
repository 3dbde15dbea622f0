#!/usr/bin/env python3
"""Source line of a run record"""

# A record names the commit and a digest of the design's inputs: every tracked
# file outside the folders that make signoff and make handoff write while they
# run (runs/ and views/). Those outputs change during the run itself, so they
# never mark a record. Any other file that differs from the commit, or an
# untracked file beside the inputs, is named in the record.

import hashlib
import subprocess
import sys

OUTPUT_FOLDERS = ("runs/", "views/")


def git(*arguments):
    result = subprocess.run(["git", *arguments], capture_output=True, text=True)
    if result.returncode != 0:
        raise RuntimeError(f"git {' '.join(arguments)}: {result.stderr.strip()}")
    return result.stdout


def is_output(path):
    return path.startswith(OUTPUT_FOLDERS)


def input_files():
    files = [path for path in git("ls-files", "-z").split("\0") if path and not is_output(path)]
    return sorted(files)


def changed_inputs():
    changed = []
    for line in git("status", "--porcelain", "-z", "--untracked-files=all").split("\0"):
        if len(line) < 4:
            continue
        path = line[3:]
        if is_output(path) or path == "build" or path.startswith("build/"):
            continue
        changed.append(path)
    return sorted(set(changed))


def input_digest(files):
    digest = hashlib.sha256()
    for path in files:
        try:
            with open(path, "rb") as handle:
                content = handle.read()
        except FileNotFoundError:
            content = b"<removed>"
        digest.update(f"{path} {hashlib.sha256(content).hexdigest()}\n".encode())
    return digest.hexdigest()[:16]


def describe():
    """Commit, input digest and any changed input, as one line."""
    commit = git("rev-parse", "--short=12", "HEAD").strip()
    files = input_files()
    changed = changed_inputs()
    text = f"{commit}, inputs {input_digest(files + [path for path in changed if path not in files])}"
    if changed:
        return text + ", changed inputs: " + " ".join(changed)
    return text + ", no input changed"


def token():
    """Full commit, marked -changed where an input differs from it."""
    commit = git("rev-parse", "HEAD").strip()
    return commit + ("-changed" if changed_inputs() else "")


def main():
    try:
        print(token() if sys.argv[1:] == ["--token"] else describe())
    except (OSError, RuntimeError) as error:
        sys.exit(f"provenance: {error}")


if __name__ == "__main__":
    main()
