#!/usr/bin/env python3
import argparse
import json
import os
import subprocess
import sys

# Release 1.2 is release 1.1's RTL with the P-code patch of the same commit
# applied, as its ECO built it.
RELEASE = "f33d6f6"
RELEASE_PATCH = "eco/rtl.patch"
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


def apply_patch(folder, text, name):
    result = subprocess.run(["patch", "-p1", "-F0", "--batch", "--no-backup-if-mismatch", "-d", folder],
                            input=text, capture_output=True, text=True)
    if result.returncode:
        sys.exit(f"{folder}: {name} does not apply\n{result.stdout}{result.stderr}")
    print(f"{folder}: {name} applied to {result.stdout.count('patching file')} files")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    release = os.path.join(args.out, "release")
    write_copy(release, json.loads(release_text(DESIGN))["files"], release_text)
    apply_patch(release, release_text(RELEASE_PATCH), f"{RELEASE}:{RELEASE_PATCH}")

    with open(DESIGN) as design:
        current_files = json.load(design)["files"]
    write_copy(os.path.join(args.out, "current"), current_files, current_text)


if __name__ == "__main__":
    main()
