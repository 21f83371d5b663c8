#!/usr/bin/env python3
"""Content stamp of a stage's inputs: rewrites STAMP only when the MD5 of the inputs changes, so make reruns on content."""

import argparse
import hashlib
import json
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("stamp")
    parser.add_argument("inputs", nargs="*", help="files whose content counts")
    parser.add_argument("--design", action="append", default=[], help="design JSON: its RTL files count too")
    parser.add_argument("--text", action="append", default=[], help="a setting that counts, such as a path")
    args = parser.parse_intermixed_args()

    files = list(args.inputs)
    for design in args.design:
        try:
            data = json.loads(Path(design).read_text())
        except (OSError, ValueError) as error:
            sys.exit(f"stamp: cannot read {design}: {error}")
        files += [design] + list(data.get("files") or [])
        for folder in data.get("inc") or []:
            files += sorted(str(path) for path in Path(folder).rglob("*") if path.is_file())

    digest = hashlib.md5()
    for text in args.text:
        digest.update(f"text {text}\n".encode())
    for name in files:
        path = Path(name)
        if not path.is_file():
            sys.exit(f"stamp: missing input {name}")
        digest.update(f"file {name}\n".encode())
        digest.update(hashlib.md5(path.read_bytes()).digest())
    line = digest.hexdigest() + "\n"

    stamp = Path(args.stamp)
    if stamp.is_file() and stamp.read_text() == line:
        return
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(line)


if __name__ == "__main__":
    main()
