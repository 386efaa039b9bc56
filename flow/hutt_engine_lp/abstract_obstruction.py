#!/usr/bin/env python3
# Abstract obstruction of the revision

import re
import shutil
import sys


def obstruction(text, path):
    """Return the OBS block of a LEF and its rectangles by layer."""
    match = re.search(r"^  OBS\n(.*?)^  END\n", text, re.M | re.S)
    if not match:
        sys.exit(f"abstract_obstruction: {path} has no OBS block")
    rectangles = {}
    layer = None
    for line in match.group(1).splitlines():
        words = line.replace(";", " ").split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"] and layer:
            rectangles.setdefault(layer, []).append(tuple(float(value) for value in words[1:5]))
        else:
            sys.exit(f"abstract_obstruction: unread line in the OBS block of {path}: {line.strip()}")
    return match, rectangles


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: abstract_obstruction.py REFERENCE.lef REVISION.lef KEPT.lef")
    reference_path, revision_path, kept_path = sys.argv[1:]
    with open(reference_path) as handle:
        reference = handle.read()
    with open(revision_path) as handle:
        revision = handle.read()
    reference_block, reference_rectangles = obstruction(reference, reference_path)
    revision_block, revision_rectangles = obstruction(revision, revision_path)

    # Check that the released obstruction covers every shape of the revision, layer by layer
    outside = []
    for layer, rectangles in revision_rectangles.items():
        for left, bottom, right, top in rectangles:
            covered = any(left >= x1 - 1e-6 and bottom >= y1 - 1e-6 and right <= x2 + 1e-6 and top <= y2 + 1e-6
                          for x1, y1, x2, y2 in reference_rectangles.get(layer, []))
            print(f"abstract_obstruction: {layer} shapes within {left:g} {bottom:g} {right:g} {top:g}, "
                  f"{'inside' if covered else 'OUTSIDE'} the released obstruction")
            if not covered:
                outside.append(layer)
    if outside:
        sys.exit(f"abstract_obstruction: the revision's shapes leave the released obstruction on {', '.join(outside)}")

    # Keep the generated abstract, and write the released obstruction into the revision's
    shutil.copyfile(revision_path, kept_path)
    text = revision[:revision_block.start()] + reference_block.group(0) + revision[revision_block.end():]
    with open(revision_path, "w") as handle:
        handle.write(text)
    print(f"abstract_obstruction: {revision_path} takes the released obstruction, the generated one is kept in {kept_path}")


if __name__ == "__main__":
    main()
