#!/usr/bin/env python3
# Abstract comparison against a reference

import argparse
import os
import re
import sys
import tempfile

GRID = 4


class LefError(Exception):
    pass


def tokens(text):
    """Split LEF text into tokens, with each semicolon a token of its own and comments dropped."""
    found = []
    for line in text.splitlines():
        line = re.sub(r"#.*", "", line)
        for token in re.findall(r'"[^"]*"|;|[^\s;]+', line):
            found.append(token)
    return found


def statement(stream):
    """Take tokens up to and including the next semicolon, and return them without it."""
    words = []
    while stream:
        token = stream.pop(0)
        if token == ";":
            return words
        words.append(token)
    raise LefError("the file ends inside a statement")


def shapes(stream, block):
    """Read the layers and geometry of a port or an obstruction up to its END."""
    found = set()
    layer = None
    while stream:
        if stream[0] == "END":
            stream.pop(0)
            return found
        words = statement(stream)
        keyword = words[0]
        if keyword == "LAYER":
            layer = words[1]
        elif keyword in ("RECT", "POLYGON"):
            values = [word for word in words[1:] if word not in ("MASK", "ITERATE")]
            if words[1:2] == ["MASK"]:
                values = values[1:]
            numbers = tuple(round(float(value), GRID) for value in values)
            if layer is None:
                raise LefError(f"{block}: {keyword} before any LAYER")
            found.add((layer, keyword, numbers))
        elif keyword == "VIA":
            found.add(("via " + words[-1], "VIA", tuple(round(float(value), GRID) for value in words[1:3])))
        elif keyword == "CLASS":
            found.add(("class", words[1], ()))
        else:
            raise LefError(f"{block}: unread statement {' '.join(words)}")
    raise LefError(f"{block}: the file ends inside the geometry")


def read_lef(path):
    """Return the macros of a LEF file, each as a dict of its outline, pins, obstructions and attributes."""
    with open(path) as handle:
        stream = tokens(handle.read())
    macros = {}
    header = {}
    while stream:
        token = stream[0]
        if token == "MACRO":
            stream.pop(0)
            name = stream.pop(0)
            macros[name] = read_macro(stream, name)
        elif token == "UNITS":
            stream.pop(0)
            while stream[0] != "END":
                words = statement(stream)
                header["UNITS " + words[0]] = " ".join(words[1:])
            stream[:2] = []
        elif token == "END":
            stream[:2] = []
        elif token in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"):
            words = statement(stream)
            header[words[0]] = " ".join(words[1:])
        else:
            raise LefError(f"{path}: unread statement starting at {token}")
    if not macros:
        raise LefError(f"{path}: no MACRO")
    return header, macros


def read_macro(stream, name):
    macro = {"size": None, "origin": "0 0", "pins": {}, "obstructions": set(), "attributes": {}}
    while stream:
        token = stream[0]
        if token == "END":
            stream.pop(0)
            if stream and stream[0] == name:
                stream.pop(0)
            return macro
        if token == "PIN":
            stream.pop(0)
            pin = stream.pop(0)
            macro["pins"][pin] = read_pin(stream, f"{name}/{pin}")
        elif token == "OBS":
            stream.pop(0)
            macro["obstructions"] |= shapes(stream, f"{name} OBS")
        else:
            words = statement(stream)
            if words[0] == "SIZE":
                if len(words) != 4 or words[2] != "BY":
                    raise LefError(f"{name}: unread SIZE {' '.join(words)}")
                macro["size"] = (round(float(words[1]), GRID), round(float(words[3]), GRID))
            elif words[0] == "ORIGIN":
                macro["origin"] = " ".join(words[1:])
            else:
                macro["attributes"][words[0]] = " ".join(words[1:])
    raise LefError(f"{name}: the file ends inside the macro")


def read_pin(stream, label):
    pin = {"shapes": set(), "attributes": {}}
    while stream:
        token = stream[0]
        if token == "END":
            stream[:2] = []
            return pin
        if token == "PORT":
            stream.pop(0)
            pin["shapes"] |= shapes(stream, label)
        else:
            words = statement(stream)
            key = words[0]
            pin["attributes"].setdefault(key, []).append(" ".join(words[1:]))
    raise LefError(f"{label}: the file ends inside the pin")


def describe(shape_set):
    return ", ".join(f"{layer} {kind} {' '.join(str(value) for value in numbers)}".strip()
                     for layer, kind, numbers in sorted(shape_set))


def compare(reference_path, revision_path, out=sys.stdout):
    """Print the comparison and return the number of held properties that differ."""
    reference_header, reference_macros = read_lef(reference_path)
    revision_header, revision_macros = read_lef(revision_path)
    misses = 0
    others = []
    print(f"lef_compare: reference {reference_path}, revision {revision_path}", file=out)
    if set(reference_macros) != set(revision_macros):
        print(f"MISS macros: {sorted(reference_macros)} against {sorted(revision_macros)}", file=out)
        return 1
    for key in sorted(set(reference_header) | set(revision_header)):
        if reference_header.get(key) != revision_header.get(key):
            others.append(f"header {key}: {reference_header.get(key)} against {revision_header.get(key)}")
    for name in sorted(reference_macros):
        reference = reference_macros[name]
        revision = revision_macros[name]

        # Outline
        for key in ("size", "origin"):
            if reference[key] != revision[key]:
                print(f"MISS {name} {key}: {reference[key]} against {revision[key]}", file=out)
                misses += 1
        width, height = reference["size"] or (0, 0)
        print(f"{name} outline: {width:g} by {height:g} um, origin {reference['origin']}, "
              f"{'equal' if reference['size'] == revision['size'] else 'different'}", file=out)

        # Pin names, shapes and layers
        reference_pins = set(reference["pins"])
        revision_pins = set(revision["pins"])
        for pin in sorted(reference_pins - revision_pins):
            print(f"MISS {name} pin {pin}: missing from the revision", file=out)
            misses += 1
        for pin in sorted(revision_pins - reference_pins):
            print(f"MISS {name} pin {pin}: not in the reference", file=out)
            misses += 1
        moved = 0
        for pin in sorted(reference_pins & revision_pins):
            before = reference["pins"][pin]
            after = revision["pins"][pin]
            if before["shapes"] != after["shapes"]:
                print(f"MISS {name} pin {pin}: {describe(before['shapes'])} against {describe(after['shapes'])}",
                      file=out)
                misses += 1
                moved += 1
            for key in sorted(set(before["attributes"]) | set(after["attributes"])):
                if before["attributes"].get(key) != after["attributes"].get(key):
                    others.append(f"{name} pin {pin} {key}: {before['attributes'].get(key)} against "
                                  f"{after['attributes'].get(key)}")
        print(f"{name} pins: {len(reference_pins)} in the reference, {len(revision_pins)} in the revision, "
              f"{moved} with other shapes or layers", file=out)

        # Obstructions
        if reference["obstructions"] != revision["obstructions"]:
            for shape in sorted(reference["obstructions"] - revision["obstructions"]):
                print(f"MISS {name} obstruction {describe([shape])}: missing from the revision", file=out)
            for shape in sorted(revision["obstructions"] - reference["obstructions"]):
                print(f"MISS {name} obstruction {describe([shape])}: not in the reference", file=out)
            misses += 1
        print(f"{name} obstructions: {len(reference['obstructions'])} shapes in the reference, "
              f"{len(revision['obstructions'])} in the revision", file=out)

        # Other statements
        for key in sorted(set(reference["attributes"]) | set(revision["attributes"])):
            if reference["attributes"].get(key) != revision["attributes"].get(key):
                others.append(f"{name} {key}: {reference['attributes'].get(key)} against "
                              f"{revision['attributes'].get(key)}")
    for line in others:
        print(f"other: {line}", file=out)
    print(f"lef_compare: {len(others)} other differences", file=out)
    print(f"lef_compare: {'FAIL' if misses else 'PASS'}, {misses} differences in outline, pins or obstructions",
          file=out)
    return misses


def self_test(reference_path):
    """Compare the reference with itself and with a copy in which its first pin moved by one pitch."""
    with open(reference_path) as handle:
        text = handle.read()
    match = re.search(r"(  PIN (\S+)\n(?:.*\n)*?\s+RECT\s+)([-0-9.]+)(\s+[-0-9.]+\s+)([-0-9.]+)", text)
    if not match:
        print("self-test: the reference has no pin with a RECT")
        return 1
    pin = match.group(2)
    moved = (text[:match.start(3)] + f"{float(match.group(3)) + 1.92:.3f}" + match.group(4)
             + f"{float(match.group(5)) + 1.92:.3f}" + text[match.end(5):])
    with tempfile.TemporaryDirectory() as folder:
        moved_path = os.path.join(folder, "moved.lef")
        with open(moved_path, "w") as handle:
            handle.write(moved)
        with open(os.devnull, "w") as quiet:
            same = compare(reference_path, reference_path, quiet)
        print(f"self-test: the reference against itself gives {same} differences")
        report = os.path.join(folder, "report.txt")
        with open(report, "w") as handle:
            misses = compare(reference_path, moved_path, handle)
        with open(report) as handle:
            lines = [line.rstrip() for line in handle if line.startswith("MISS")]
        for line in lines:
            print(f"self-test: {line}")
    if same == 0 and misses == 1 and len(lines) == 1 and f"pin {pin}:" in lines[0]:
        print(f"self-test: PASS, the copy with {pin} moved by 1.92 um fails and the reference passes")
        return 0
    print("self-test: FAIL, the comparison did not reject exactly the moved pin")
    return 1


def main():
    parser = argparse.ArgumentParser(
        description="Compare a block's abstract LEF with a reference. Outline, pin names, pin shapes and layers "
        "and obstructions must be equal; other differences are listed. An unknown statement in a port or an "
        "obstruction fails, since its shapes would go uncompared.",
        epilog="--self-test compares the reference with itself, which must pass, and with a copy whose first "
        "pin has moved by one pin pitch, which must fail on that pin.")
    parser.add_argument("--self-test", action="store_true", help="check the comparison on the reference alone")
    parser.add_argument("files", nargs="+", help="REFERENCE.lef [REVISION.lef]")
    arguments = parser.parse_args()
    try:
        if arguments.self_test:
            if len(arguments.files) != 1:
                parser.error("--self-test takes the reference LEF alone")
            return self_test(arguments.files[0])
        if len(arguments.files) != 2:
            parser.error("give the reference and the revision LEF")
        return 1 if compare(*arguments.files) else 0
    except (LefError, OSError, ValueError, IndexError) as error:
        print(f"lef_compare: FAIL, {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
