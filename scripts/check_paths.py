#!/usr/bin/env python3
# Machine paths in committed files

import argparse
import os
import re
import subprocess
import sys
import tempfile

# Folders that belong to one machine, not to the checkout or the installed tools
MACHINE_PATH = re.compile(r"(?<![\w.~-])/(?:var|tmp|work|home|root|mnt|scratch)/[\w.~+-]")


def committed_files():
    """Return the text files that git tracks."""
    listing = subprocess.run(["git", "ls-files", "-z"], capture_output=True, text=True, check=True)
    return [name for name in listing.stdout.split("\0") if name]


def findings(paths):
    """Return each line that names a machine path, as (file, line number, text)."""
    found = []
    for path in paths:
        try:
            with open(path, encoding="utf-8") as handle:
                lines = handle.readlines()
        except UnicodeDecodeError:
            continue
        for number, line in enumerate(lines, 1):
            if MACHINE_PATH.search(line):
                found.append((path, number, line.strip()))
    return found


def selftest():
    """Check that a record naming a build folder by an absolute path fails, and a relative one passes."""
    with tempfile.TemporaryDirectory() as folder:
        bad = os.path.join(folder, "bad.rst")
        good = os.path.join(folder, "good.rst")
        with open(bad, "w") as handle:
            handle.write("The run kept its build in ``" + "/var" + "/cache/hutt-build``.\n")
        with open(good, "w") as handle:
            handle.write("The run kept its build in ``build/`` and read ``/opt/signoff/sdc.tcl``.\n")
        rejected = len(findings([bad])) == 1
        accepted = not findings([good])
    print(f"paths selftest: absolute build folder {'rejected' if rejected else 'NOT rejected'}")
    print(f"paths selftest: relative build folder {'accepted' if accepted else 'NOT accepted'}")
    return rejected and accepted


def main():
    parser = argparse.ArgumentParser(description="Fail on committed files that name a machine's own folders.")
    parser.add_argument("--selftest", action="store_true", help="check a bad and a good record")
    arguments = parser.parse_args()
    os.chdir(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
    if arguments.selftest:
        passed = selftest()
        print("paths selftest: PASS" if passed else "paths selftest: FAIL")
        return 0 if passed else 1

    paths = committed_files()
    print(f"paths: reading {len(paths)} committed files")
    found = findings(paths)
    for path, number, text in found:
        print(f"paths: {path}:{number}: {text[:160]}")
    if found:
        print(f"paths: FAIL, {len(found)} lines name a machine path")
        return 1
    print("paths: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
