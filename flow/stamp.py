#!/usr/bin/env python3
import argparse
import hashlib
import os
import sys


def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def walk(path):
    if os.path.isdir(path):
        for root, dirs, files in os.walk(path, followlinks=True):
            dirs.sort()
            for name in sorted(files):
                yield os.path.join(root, name)
    elif os.path.isfile(path):
        yield path
    else:
        raise FileNotFoundError(path)


def main():
    parser = argparse.ArgumentParser(description="Rewrite STAMP only when the content of its inputs changes.")
    parser.add_argument("stamp")
    parser.add_argument("paths", nargs="+")
    args = parser.parse_args()

    lines = []
    try:
        for path in args.paths:
            for name in walk(path):
                lines.append(f"{file_digest(name)}  {name}\n")
    except (FileNotFoundError, PermissionError) as error:
        sys.exit(f"stamp: cannot read {error.filename or error}")
    text = "".join(lines)

    # A stamp that is rewritten with the same text would still look new to make.
    if os.path.exists(args.stamp):
        with open(args.stamp) as handle:
            if handle.read() == text:
                return
    os.makedirs(os.path.dirname(args.stamp) or ".", exist_ok=True)
    temporary = args.stamp + ".tmp"
    with open(temporary, "w") as handle:
        handle.write(text)
    os.replace(temporary, args.stamp)
    print(f"stamp: {args.stamp} changed ({len(lines)} files)")


if __name__ == "__main__":
    main()
