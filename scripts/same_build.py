#!/usr/bin/env python3
"""Compares a level's final files with those of an earlier run of the same level, byte by byte.

GDS files are compared record by record without the library's and the cells' dates (BGNLIB and
BGNSTR), which the stream writer sets to the time of the run.
"""

import argparse
import hashlib
import sys
from pathlib import Path

GDS_DATE_RECORDS = (0x01, 0x05)


def file_digest(path: Path) -> str:
    digest = hashlib.sha256()
    with path.open("rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def gds_digest(path: Path) -> str:
    digest = hashlib.sha256()
    data = path.read_bytes()
    position = 0
    while position < len(data):
        length = int.from_bytes(data[position:position + 2], "big")
        if length < 4 or position + length > len(data):
            raise ValueError(f"{path}: unreadable record at byte {position}")
        if data[position + 2] not in GDS_DATE_RECORDS:
            digest.update(data[position:position + length])
        position += length
        if data[position - length + 2] == 0x04:
            break
    else:
        raise ValueError(f"{path}: no ENDLIB record")
    return digest.hexdigest()


def main() -> int:
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", required=True, help="the level's build folder")
    parser.add_argument("--reference", required=True, help="the earlier run's build folder of the level")
    parser.add_argument("--files", nargs="+", default=["6_final.def", "6_final.v", "6_final.gds"])
    args = parser.parse_args()

    failed = 0
    for name in args.files:
        ours = Path(args.build) / name
        theirs = Path(args.reference) / name
        if not ours.is_file() or not theirs.is_file():
            print(f"FAIL {name}: missing {ours if not ours.is_file() else theirs}")
            failed += 1
            continue
        try:
            if name.endswith(".gds"):
                same = gds_digest(ours) == gds_digest(theirs)
                how = "equal but for the dates" if same else "different"
            else:
                same = file_digest(ours) == file_digest(theirs)
                how = "equal" if same else "different"
        except ValueError as error:
            print(f"FAIL {name}: {error}")
            failed += 1
            continue
        print(f"{'PASS' if same else 'FAIL'} {name}: {how} ({ours} against {theirs})")
        failed += not same
    print(f"same_build: {'PASS' if not failed else 'FAIL'} {len(args.files) - failed} of {len(args.files)} files")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
