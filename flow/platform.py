#!/usr/bin/env python3
import argparse
import gzip
import os
import shutil
import sys
import tomllib


def read_content(path):
    with open(path, "rb") as handle:
        data = handle.read()
    if path.endswith(".gz"):
        try:
            data = gzip.decompress(data)
        except (OSError, EOFError) as error:
            sys.exit(f"platform: cannot unpack {path}: {error}")
    return data


def main():
    parser = argparse.ArgumentParser(
        description="Make the run-time copy of the kit that the memory release offers.")
    parser.add_argument("--kit", required=True, help="installed platform folder")
    parser.add_argument("--out", required=True, help="copy to make")
    parser.add_argument("--release", required=True, help="memory release data (TOML)")
    args = parser.parse_args()

    with open(args.release, "rb") as handle:
        withdrawn = tomllib.load(handle)["release"]["withdrawn"]
    kit = os.path.realpath(args.kit)
    if not os.path.isdir(kit):
        sys.exit(f"platform: no kit at {args.kit}")

    # SORT THE KIT'S FILES
    # A view of a withdrawn macro is a file named after it. A file that names it among other content cannot
    # be split here, so it stops the build rather than pass a view through.
    kept = []
    removed = []
    for root, dirs, files in os.walk(kit):
        dirs.sort()
        for name in sorted(files):
            path = os.path.join(root, name)
            relative = os.path.relpath(path, kit)
            if any(macro in name for macro in withdrawn):
                removed.append(relative)
                continue
            content = read_content(path)
            for macro in withdrawn:
                if macro.encode() in content:
                    sys.exit(f"platform: {relative} names {macro} beside other content")
            kept.append(relative)
    for macro in withdrawn:
        if not any(macro in name for name in removed):
            print(f"platform: note: the kit has no view of {macro} to leave out")

    # BUILD THE COPY
    # Unchanged files are links into the kit, which the flow follows like plain files.
    out = os.path.abspath(args.out)
    if os.path.lexists(out):
        shutil.rmtree(out)
    for relative in kept:
        target = os.path.realpath(os.path.join(kit, relative))
        link = os.path.join(out, relative)
        os.makedirs(os.path.dirname(link), exist_ok=True)
        os.symlink(target, link)

    # CHECK THE COPY
    for root, dirs, files in os.walk(out):
        for name in files:
            if any(macro in name for macro in withdrawn):
                sys.exit(f"platform: {os.path.join(root, name)} is still in the copy")

    manifest = out + ".manifest"
    with open(manifest, "w") as handle:
        handle.write(f"kit {kit}\n")
        handle.write(f"withdrawn {' '.join(withdrawn)}\n")
        for relative in removed:
            handle.write(f"removed {relative}\n")
        handle.write(f"linked {len(kept)} files\n")
    print(f"platform: {out} links {len(kept)} files of the kit and leaves out {len(removed)}:")
    for relative in removed:
        print(f"  {relative}")


if __name__ == "__main__":
    main()
