#!/usr/bin/env python3
# Input stamp of a flow stage

import argparse
import hashlib
import os
import sys


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as stream:
        for chunk in iter(lambda: stream.read(1 << 20), b""):
            sha.update(chunk)
    return sha.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stamp")
    parser.add_argument("inputs", nargs="*")
    parser.add_argument("--text", default="", help="settings that the stage depends on")
    args = parser.parse_args()

    # Hash the content of every input, in a fixed order
    lines = [f"settings {hashlib.sha256(args.text.encode()).hexdigest()}"]
    missing = []
    for path in sorted(set(args.inputs)):
        if not os.path.isfile(path):
            missing.append(path)
            continue
        lines.append(f"{digest(path)} {os.path.relpath(path)}")
    if missing:
        for path in missing:
            print(f"stamp: missing input {path}", file=sys.stderr)
        sys.exit(1)
    content = "\n".join(lines) + "\n"

    # Rewrite the stamp only when the content changed, so that its date
    # moves only then
    old = open(args.stamp).read() if os.path.isfile(args.stamp) else None
    if old != content:
        os.makedirs(os.path.dirname(os.path.abspath(args.stamp)), exist_ok=True)
        with open(args.stamp + ".tmp", "w") as stream:
            stream.write(content)
        os.replace(args.stamp + ".tmp", args.stamp)
        print(f"stamp: {os.path.relpath(args.stamp)} changed")


if __name__ == "__main__":
    main()
