#!/usr/bin/env python3
# Render every committed reStructuredText file and fail on any docutils warning or error

import argparse
import io
import os
import subprocess
import sys
import tempfile

import docutils.core

# Level of the messages that fail a file: 2 is a warning, 3 an error, 4 a severe error
FAIL_LEVEL = 2


def committed_rst():
    """Return the .rst files that git tracks."""
    listing = subprocess.run(["git", "ls-files", "-z", "*.rst"], capture_output=True, text=True, check=True)
    return [name for name in listing.stdout.split("\0") if name]


def problems(path):
    """Render one file to HTML and return docutils' messages at the failing level or above."""
    stream = io.StringIO()
    with open(path, encoding="utf-8") as handle:
        text = handle.read()
    try:
        docutils.core.publish_string(text, source_path=path, writer_name="html", settings_overrides={
            "warning_stream": stream, "report_level": FAIL_LEVEL, "halt_level": 5,
            "file_insertion_enabled": False, "raw_enabled": False, "_disable_config": True})
    except Exception as error:  # a crash of the renderer is a failure of the file
        return [f"{path}: docutils stopped: {error}"]
    return [line for line in stream.getvalue().splitlines() if line.strip()]


def selftest():
    """Check that an undefined substitution fails and a clean file passes."""
    with tempfile.TemporaryDirectory() as folder:
        bad = os.path.join(folder, "bad.rst")
        good = os.path.join(folder, "good.rst")
        with open(bad, "w") as handle:
            handle.write("Title\n=====\n\nThe magnitude sum is S = sum of |v(s, i)|.\n")
        with open(good, "w") as handle:
            handle.write("Title\n=====\n\nThe magnitude sum is S = sum of ``|v(s, i)|``.\n")
        bad_found = problems(bad)
        rejected = any("Undefined substitution" in line for line in bad_found)
        accepted = not problems(good)
    for line in bad_found:
        print(f"docs selftest: bad input: {line}")
    print(f"docs selftest: undefined substitution {'rejected' if rejected else 'NOT rejected'}")
    print(f"docs selftest: clean file {'accepted' if accepted else 'NOT accepted'}")
    return rejected and accepted


def main():
    parser = argparse.ArgumentParser(description="Render the committed .rst files and fail on docutils warnings.")
    parser.add_argument("--selftest", action="store_true", help="check a bad and a good file")
    arguments = parser.parse_args()
    os.chdir(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
    if arguments.selftest:
        passed = selftest()
        print("docs selftest: PASS" if passed else "docs selftest: FAIL")
        return 0 if passed else 1

    paths = committed_rst()
    if not paths:
        print("docs: FAIL, no committed .rst file found")
        return 1
    found = []
    for path in paths:
        found.extend(problems(path))
    print(f"docs: rendered {len(paths)} committed .rst files with docutils {docutils.__version__}")
    for line in found:
        print(f"docs: {line}")
    if found:
        print(f"docs: FAIL, {len(found)} message lines at warning level or above")
        return 1
    print("docs: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
