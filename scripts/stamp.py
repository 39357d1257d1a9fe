#!/usr/bin/env python3
"""Write a content stamp that changes only when its inputs' content changes.

Usage: stamp.py STAMP [--var NAME=VALUE ...] FILE ...

Make targets depend on the stamp, so a stage reruns when the bytes of its
inputs or its settings change, and not when a file is merely touched.
"""
import hashlib
import sys
from pathlib import Path


def main(argv):
    if len(argv) < 2:
        sys.exit("usage: stamp.py STAMP [--var NAME=VALUE ...] FILE ...")
    stamp = Path(argv[1])
    digest = hashlib.sha256()
    args = argv[2:]
    index = 0
    while index < len(args):
        item = args[index]
        if item == "--var":
            digest.update(b"var\0" + args[index + 1].encode() + b"\0")
            index += 2
            continue
        path = Path(item)
        if not path.is_file():
            sys.exit(f"stamp.py: input {item} does not exist")
        digest.update(b"file\0" + item.encode() + b"\0")
        digest.update(path.read_bytes())
        index += 1
    text = digest.hexdigest() + "\n"
    if stamp.is_file() and stamp.read_text() == text:
        return
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(text)


if __name__ == "__main__":
    main(sys.argv)
