#!/usr/bin/env python3
"""Docs check: parses each reStructuredText file named on the command line (folders: every .rst in them)
with docutils, and fails on any warning or error that the parser reports, on a file that can't be read,
and on an empty list of files. Prints one line per file and a last line DOCS PASS or DOCS FAIL."""
import io
import pathlib
import sys

try:
    import docutils
    import docutils.core
    import docutils.utils
except ImportError:
    print("cannot run: docutils is not installed for", sys.executable)
    print("DOCS FAIL")
    sys.exit(1)


def files_of(arguments):
    names = []
    for argument in arguments:
        path = pathlib.Path(argument)
        if path.is_dir():
            names += sorted(path.glob("*.rst"))
        else:
            names.append(path)
    return names


def check(path):
    """Returns the parser's messages of level warning and above, each as one line."""
    try:
        text = path.read_text(encoding="utf-8")
    except (OSError, UnicodeDecodeError) as error:
        return [f"cannot read: {error}"]
    stream = io.StringIO()
    settings = {
        "report_level": docutils.utils.Reporter.WARNING_LEVEL,
        "halt_level": docutils.utils.Reporter.SEVERE_LEVEL + 1,
        "warning_stream": stream,
        "file_insertion_enabled": False,
        "raw_enabled": False,
    }
    try:
        tree = docutils.core.publish_doctree(text, source_path=str(path), settings_overrides=settings)
    except Exception as error:  # a crash of the parser is a failure, never a pass
        return [f"parser stopped: {type(error).__name__}: {error}"]
    messages = []
    for node in tree.traverse(docutils.nodes.system_message):
        if node["level"] >= docutils.utils.Reporter.WARNING_LEVEL:
            line = node.get("line", "?")
            body = " ".join(node.astext().split())
            body = body if len(body) <= 240 else body[:240] + " ..."
            messages.append(f"line {line}: {body}")
    # A message that the reporter printed but left out of the tree counts as well
    if not messages:
        messages = [line.strip() for line in stream.getvalue().splitlines()
                    if any(f"({level}/" in line for level in ("WARNING", "ERROR", "SEVERE"))]
    return messages


def main(arguments):
    if not arguments:
        print("usage: check_docs.py FILE_OR_FOLDER ...")
        return 1
    names = files_of(arguments)
    if not names:
        print("no .rst file found in", " ".join(arguments))
        print("DOCS FAIL")
        return 1
    failed = 0
    for path in names:
        messages = check(path)
        if messages:
            failed += 1
            print(f"{path}: {len(messages)} warnings or errors")
            for message in messages:
                print(f"  {message}")
        else:
            print(f"{path}: clean")
    print(f"docutils {docutils.__version__}, {len(names)} files, {failed} with warnings or errors")
    print("DOCS FAIL" if failed else "DOCS PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
