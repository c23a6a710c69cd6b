#!/usr/bin/env python3
import hashlib
import os
import struct
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gds_digest  # noqa: E402

problems = []


def fail(text):
    problems.append(text)
    print(f"handoff-check: FAIL: {text}")


def same_bytes(first, second):
    if os.path.getsize(first) != os.path.getsize(second):
        return False
    with open(first, "rb") as one, open(second, "rb") as other:
        while True:
            block = one.read(1 << 20)
            if block != other.read(1 << 20):
                return False
            if not block:
                return True


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    if len(sys.argv) != 3:
        print("usage: handoff_check.py FOLDER VIEWS", file=sys.stderr)
        return 2
    folder, views_path = sys.argv[1:]

    # EXPECTED VIEWS
    # One line per file of the hand-off: its path in the folder and the build file that it
    # must equal, or "-" for a log that the hand-off writes itself.
    views = {}
    try:
        with open(views_path) as handle:
            for number, line in enumerate(handle, 1):
                words = line.split()
                if len(words) != 2:
                    fail(f"{views_path} line {number} is not a view and its source: {line.strip()}")
                    continue
                if words[0] in views:
                    fail(f"{views_path} line {number} names {words[0]} twice")
                views[words[0]] = words[1]
    except OSError as error:
        fail(f"{views_path} cannot be read ({error.strerror})")
    if not views:
        fail(f"{views_path} lists no view")

    # VIEWS AGAINST THE BUILD
    copied = dated = written = 0
    for name, source in sorted(views.items()):
        path = os.path.join(folder, name)
        if not os.path.isfile(path):
            fail(f"{name} is missing")
            continue
        if os.path.getsize(path) == 0:
            fail(f"{name} is empty")
            continue
        if source == "-":
            written += 1
            continue
        if not os.path.isfile(source):
            fail(f"{name}: its build file {source} is missing")
            continue
        if same_bytes(path, source):
            copied += 1
            continue
        # A GDS written again differs in the dates of its records alone.
        if name.endswith(".gds"):
            try:
                if gds_digest.digest(path) == gds_digest.digest(source):
                    dated += 1
                    continue
            except (OSError, ValueError, struct.error) as error:
                fail(f"{name} cannot be compared by content ({error})")
                continue
        fail(f"{name} differs from its build file {source}")

    # MANIFEST
    files = sorted(os.path.relpath(os.path.join(root, entry), folder)
                   for root, _, entries in os.walk(folder) for entry in entries)
    files = [name for name in files if name != "MANIFEST"]
    listed = {}
    manifest = os.path.join(folder, "MANIFEST")
    try:
        with open(manifest) as handle:
            for number, line in enumerate(handle, 1):
                if line.startswith("#"):
                    continue
                words = line.split(None, 3)
                if len(words) < 4 or not words[0].isdigit() or len(words[1]) != 64:
                    fail(f"MANIFEST line {number} is not a size, digest, file and origin: {line.strip()}")
                    continue
                listed[words[2]] = (int(words[0]), words[1])
    except OSError as error:
        fail(f"MANIFEST cannot be read ({error.strerror})")
    for name in files:
        if name not in listed:
            fail(f"{name} has no MANIFEST entry")
        elif name not in views:
            fail(f"{name} is not an expected view")
    for name, (size, digest) in sorted(listed.items()):
        path = os.path.join(folder, name)
        if not os.path.isfile(path):
            fail(f"MANIFEST entry {name} has no file")
        elif os.path.getsize(path) != size or sha256(path) != digest:
            fail(f"MANIFEST entry {name} does not match the file's size and digest")

    if problems:
        print(f"handoff-check: FAIL: {len(problems)} problems in {folder}")
        return 1
    print(f"handoff-check: PASS: {len(views)} views in {folder}: {copied} equal to their build files byte for byte, "
          f"{dated} GDS equal but for dates, {written} written by the hand-off itself; "
          f"MANIFEST lists exactly these {len(listed)} files with their sizes and digests")
    return 0


if __name__ == "__main__":
    sys.exit(main())
