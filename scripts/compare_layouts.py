#!/usr/bin/env python3
# Compare the files of a rebuilt level with a copy kept from an earlier build
#
# Databases, DEF and netlists must be equal byte for byte. A SPEF may differ only in its *DATE line, and a GDS only
# in the dates of its library and structure headers, which the writers take from the clock.

import argparse
import hashlib
import os
import struct
import sys

# GDS record types whose data are modification and access dates
GDS_DATED = {0x0102, 0x0502}  # BGNLIB, BGNSTR


def gds_digest(path):
    """Return the digest of a GDS stream with the dates of its headers left out."""
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        data = handle.read()
    offset = 0
    while offset < len(data):
        if offset + 4 > len(data):
            raise ValueError(f"{path}: record header cut off at byte {offset}")
        length, kind = struct.unpack(">HH", data[offset:offset + 4])
        if length < 4 or offset + length > len(data):
            raise ValueError(f"{path}: record of {length} bytes at byte {offset} does not fit")
        digest.update(data[offset:offset + 4])
        if kind not in GDS_DATED:
            digest.update(data[offset + 4:offset + length])
        offset += length
        if kind == 0x0400:  # ENDLIB; what follows is padding
            break
    return digest.hexdigest()


def spef_digest(path):
    """Return the digest of a SPEF file without its *DATE line."""
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for line in handle:
            if not line.startswith(b"*DATE "):
                digest.update(line)
    return digest.hexdigest()


def file_digest(path):
    """Return the digest of a file's bytes."""
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def digest(path):
    if path.endswith(".gds"):
        return gds_digest(path)
    if path.endswith(".spef"):
        return spef_digest(path)
    return file_digest(path)


def main():
    parser = argparse.ArgumentParser(description="Compare a rebuilt level's files with an earlier build's copy.")
    parser.add_argument("new", help="folder of the rebuilt level")
    parser.add_argument("old", help="folder that holds the earlier build's copies")
    parser.add_argument("files", nargs="+", help="file names inside both folders")
    arguments = parser.parse_args()

    differ = 0
    for name in arguments.files:
        paths = [os.path.join(folder, name) for folder in (arguments.new, arguments.old)]
        missing = [path for path in paths if not os.path.isfile(path)]
        if missing:
            print(f"compare_layouts: {name}: MISSING {', '.join(missing)}")
            differ += 1
            continue
        try:
            same = digest(paths[0]) == digest(paths[1])
        except ValueError as error:
            print(f"compare_layouts: {name}: UNREADABLE {error}")
            differ += 1
            continue
        print(f"compare_layouts: {name}: {'equal' if same else 'DIFFERS'}")
        differ += not same
    if differ:
        print(f"compare_layouts: FAIL, {differ} of {len(arguments.files)} files differ or could not be compared")
        return 1
    print(f"compare_layouts: PASS, {len(arguments.files)} files equal")
    return 0


if __name__ == "__main__":
    sys.exit(main())
