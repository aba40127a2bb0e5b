#!/usr/bin/env python3
import argparse
import json
import os
import subprocess

RELEASE = "6b6b019"
DESIGN = "designs/harebell_trk.json"


def release_text(path):
    return subprocess.run(["git", "show", f"{RELEASE}:{path}"], check=True, capture_output=True, text=True).stdout


def current_text(path):
    with open(path) as source:
        return source.read()


def write_copy(folder, files, read):
    for path in files:
        target = os.path.join(folder, path)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        with open(target, "w") as out:
            out.write(read(path))
    with open(os.path.join(folder, "files.f"), "w") as listing:
        listing.write("".join(os.path.abspath(os.path.join(folder, path)) + "\n" for path in files))
    print(f"{folder}: {len(files)} files")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    release_files = json.loads(release_text(DESIGN))["files"]
    write_copy(os.path.join(args.out, "release"), release_files, release_text)

    with open(DESIGN) as design:
        current_files = json.load(design)["files"]
    write_copy(os.path.join(args.out, "current"), current_files, current_text)


if __name__ == "__main__":
    main()
