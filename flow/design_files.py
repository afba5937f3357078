#!/usr/bin/env python3
"""Print the RTL file list of a design description (design.json), one file a line."""

import json
import sys
from pathlib import Path


def main() -> int:
    if len(sys.argv) != 2:
        print("usage: design_files.py DESIGN_JSON", file=sys.stderr)
        return 2
    design_path = Path(sys.argv[1])
    if not design_path.is_file():
        print(f"design_files.py: {design_path} not found", file=sys.stderr)
        return 1
    design = json.loads(design_path.read_text())
    files = design.get("files") or []
    if not files:
        print(f"design_files.py: {design_path} lists no files", file=sys.stderr)
        return 1
    for name in files:
        print(name)
    return 0


if __name__ == "__main__":
    sys.exit(main())
