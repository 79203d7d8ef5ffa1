#!/usr/bin/env python3
import argparse
import io
import os
import subprocess
import sys

try:
    import docutils.core
    import docutils.utils
except ImportError:
    print("FAIL docutils is not installed (python3 -m pip install docutils)")
    sys.exit(2)


def tracked_documents(root):
    result = subprocess.run(["git", "ls-files", "*.rst"], cwd=root,
                            capture_output=True, text=True)
    if result.returncode != 0:
        print("FAIL git ls-files: " + result.stderr.strip())
        sys.exit(2)
    return [os.path.join(root, name) for name in result.stdout.split()]


# report_level 2 lets warnings through to the stream and halt_level 5 keeps
# docutils from stopping at the first error, so every message is collected
def render(path):
    try:
        with open(path, encoding="utf-8") as handle:
            source = handle.read()
    except (OSError, UnicodeDecodeError) as error:
        return [str(error)]
    messages = []

    class Collector(io.StringIO):
        def write(self, text):
            if text.strip():
                messages.append(text.strip())
            return len(text)

    settings = {
        "report_level": docutils.utils.Reporter.WARNING_LEVEL,
        "halt_level": docutils.utils.Reporter.SEVERE_LEVEL + 1,
        "warning_stream": Collector(),
        "file_insertion_enabled": True,
        "raw_enabled": False,
    }
    try:
        docutils.core.publish_string(source, source_path=path,
                                     writer_name="html",
                                     settings_overrides=settings)
    except Exception as error:
        messages.append("%s: %s" % (type(error).__name__, error))
    return messages


def main():
    parser = argparse.ArgumentParser(
        description="Render reStructuredText documents with docutils and "
                    "fail on any warning or error.")
    parser.add_argument("files", nargs="*",
                        help="documents to render (default: every .rst "
                             "file tracked by git)")
    parser.add_argument("--root", default=os.path.dirname(
        os.path.dirname(os.path.abspath(__file__))),
        help="repository to list when no file is given")
    args = parser.parse_args()

    files = args.files or tracked_documents(args.root)
    if not files:
        print("FAIL no .rst file found")
        return 2

    failed = 0
    for path in files:
        name = os.path.relpath(path, args.root) if not args.files else path
        messages = render(path)
        if messages:
            failed += 1
            first = messages[0].splitlines()[0]
            if first.startswith(path + ":"):
                first = "line " + first[len(path) + 1:]
            more = " (%d more)" % (len(messages) - 1) if len(messages) > 1 else ""
            print("FAIL %s: %s%s" % (name, first, more))
        else:
            print("PASS %s" % name)

    print("%d of %d documents render cleanly" % (len(files) - failed, len(files)))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
