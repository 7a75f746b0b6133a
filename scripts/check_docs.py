#!/usr/bin/env python3
# ============================================================================
# check_docs.py : the reStructuredText documents parse without a warning
# ============================================================================
# Parses each file given with docutils and prints every message of level
# warning or above. Exits 1 when any file has one or cannot be read, and
# when no file is given.
#
#   python3 scripts/check_docs.py README.rst doc/*.rst runs/*.rst

import io
import sys

import docutils.core
import docutils.utils


def messages(path):
    stream = io.StringIO()
    with open(path, encoding="utf-8") as handle:
        text = handle.read()
    docutils.core.publish_doctree(text, source_path=path, settings_overrides={
        "warning_stream": stream,
        "report_level": docutils.utils.Reporter.WARNING_LEVEL,
        "halt_level": docutils.utils.Reporter.SEVERE_LEVEL + 1,
        "file_insertion_enabled": False,
        "raw_enabled": False,
    })
    return [line for line in stream.getvalue().splitlines() if line.strip()]


def main():
    paths = sys.argv[1:]
    if not paths:
        print("docs: FAIL, no file given")
        return 1
    failed = 0
    for path in paths:
        try:
            found = messages(path)
        except (OSError, UnicodeDecodeError) as error:
            found = [f"cannot be read: {error}"]
        if found:
            failed += 1
            print(f"docs {path}: FAIL")
            for line in found[:5]:
                print(f"  {line}")
    print(f"docs: {len(paths)} files, {failed} with warnings")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
