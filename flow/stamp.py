"""Rewrite a stage's input stamp only when the content of its inputs changed.

Make then restarts the flow from the first stage whose stamp moved, and a stage
that was rerun with the same result does not force the stages after it.
"""
import hashlib
import pathlib
import sys


def digest(paths, words):
    total = hashlib.sha256()
    for path in paths:
        total.update(path.encode() + b"\0")
        file = pathlib.Path(path)
        if not file.is_file():
            sys.exit(f"stamp: input {path} is missing")
        with file.open("rb") as stream:
            for block in iter(lambda: stream.read(1 << 20), b""):
                total.update(block)
    for word in words:
        total.update(b"\1" + word.encode())
    return total.hexdigest()


def main():
    stamp, *rest = sys.argv[1:]
    split = rest.index("--") if "--" in rest else len(rest)
    paths, words = sorted(set(rest[:split])), rest[split + 1:]
    line = digest(paths, words) + "\n"
    target = pathlib.Path(stamp)
    if not target.exists() or target.read_text() != line:
        target.parent.mkdir(parents=True, exist_ok=True)
        target.write_text(line)


if __name__ == "__main__":
    main()
