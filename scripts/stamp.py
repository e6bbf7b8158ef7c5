#!/usr/bin/env python3
# ============================================================================
# stamp.py : content stamp of a flow stage's inputs
# ============================================================================

import argparse
import hashlib
import sys
from pathlib import Path


# Paths are hashed relative to the checkout, so that a stage done in one
# checkout stands in another of the same content.
def local(text):
    return text.replace(str(Path.cwd()) + "/", "")


def digest(files, settings):
    total = hashlib.sha256()
    for name in files:
        path = Path(name)
        if not path.is_file():
            sys.exit(f"stamp: input {name} is missing")
        total.update(local(name).encode() + b"\0")
        with path.open("rb") as stream:
            for block in iter(lambda: stream.read(1 << 20), b""):
                total.update(block)
    for line in settings:
        total.update(local(line).encode() + b"\0")
    return total.hexdigest()


def main():
    parser = argparse.ArgumentParser(description="rewrite STAMP only when the inputs' content changed")
    parser.add_argument("stamp")
    parser.add_argument("files", nargs="*")
    parser.add_argument("--setting", action="append", default=[])
    options = parser.parse_args()

    stamp = Path(options.stamp)
    value = digest(options.files, options.setting) + "\n"
    if stamp.is_file() and stamp.read_text() == value:
        return
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(value)


if __name__ == "__main__":
    main()
