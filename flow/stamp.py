#!/usr/bin/env python3
"""Write a stage's input key: a hash over files and settings, rewritten only when it changes."""

import hashlib
import sys
from pathlib import Path


def main() -> int:
    if len(sys.argv) < 2:
        print("usage: stamp.py STAMP [FILE ...] [-- NAME=VALUE ...]", file=sys.stderr)
        return 2
    stamp = Path(sys.argv[1])
    words = sys.argv[2:]
    files = words[: words.index("--")] if "--" in words else words
    settings = words[words.index("--") + 1 :] if "--" in words else []

    lines = []
    for name in files:
        path = Path(name)
        if not path.is_file():
            print(f"stamp.py: missing input {name}", file=sys.stderr)
            return 1
        lines.append(f"{hashlib.sha256(path.read_bytes()).hexdigest()}  {name}")
    lines.extend(settings)
    key = "\n".join(lines) + "\n"

    if stamp.is_file() and stamp.read_text() == key:
        return 0
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(key)
    return 0


if __name__ == "__main__":
    sys.exit(main())
