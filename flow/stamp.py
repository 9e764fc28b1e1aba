#!/usr/bin/env python3
"""Content stamp of a flow stage's inputs."""

import hashlib
import sys
from pathlib import Path


def digest_file(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def main(arguments):
    if len(arguments) < 1:
        sys.exit("usage: stamp.py STAMP [--text WORDS] [FILES...]")
    stamp = Path(arguments[0])
    lines = []
    words = iter(arguments[1:])
    for word in words:
        if word == "--text":
            lines.append("text " + hashlib.sha256(next(words).encode()).hexdigest())
        else:
            lines.append(f"{digest_file(word)} {word}")
    content = "\n".join(lines) + "\n"

    # Rewrite only on a change, so make sees the stamp's date move only then
    if stamp.exists() and stamp.read_text() == content:
        return
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(content)
    print(f"stamp: {stamp} changed")


if __name__ == "__main__":
    main(sys.argv[1:])
