#!/usr/bin/env python3
"""Compares a level's final files with those of an earlier run of the same level, byte by byte,
or with the checksums that a release record holds, and writes such checksums.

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


def digest_of(path: Path) -> str:
    return gds_digest(path) if path.suffix == ".gds" else file_digest(path)


def read_checksums(path: Path, level: str) -> dict:
    """Lines of 'level file sha256'; '#' starts a comment."""
    found = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split("#")[0].split()
        if not words:
            continue
        if len(words) != 3 or len(words[2]) != 64:
            raise ValueError(f"{path}:{number}: unparsed line: {line}")
        if words[0] == level:
            found[words[1]] = words[2]
    return found


def main() -> int:
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", required=True, help="the level's build folder")
    parser.add_argument("--level", help="the level's name in a checksum file (default: the folder's name)")
    parser.add_argument("--reference", help="the earlier run's build folder of the level")
    parser.add_argument("--checksums", type=Path, help="a release record's checksum file to compare with")
    parser.add_argument("--write", action="store_true", help="print the level's checksum lines")
    parser.add_argument("--files", nargs="+", default=["6_final.def", "6_final.v", "6_final.gds"])
    args = parser.parse_args()
    level = args.level or Path(args.build).name

    if args.write:
        for name in args.files:
            path = Path(args.build) / name
            if not path.is_file():
                print(f"FAIL {name}: missing {path}", file=sys.stderr)
                return 1
            print(f"{level} {name} {digest_of(path)}")
        return 0
    if (args.reference is None) == (args.checksums is None):
        print("FAIL same_build: give exactly one of --reference and --checksums")
        return 1

    recorded = {}
    if args.checksums:
        try:
            recorded = read_checksums(args.checksums, level)
        except (OSError, ValueError) as error:
            print(f"FAIL same_build: {error}")
            return 1

    failed = 0
    for name in args.files:
        ours = Path(args.build) / name
        if args.checksums:
            if name not in recorded:
                print(f"FAIL {name}: no checksum of {level} in {args.checksums}")
                failed += 1
                continue
            theirs = f"{args.checksums} ({level})"
        else:
            theirs = Path(args.reference) / name
        if not ours.is_file() or (not args.checksums and not theirs.is_file()):
            print(f"FAIL {name}: missing {ours if not ours.is_file() else theirs}")
            failed += 1
            continue
        try:
            ours_digest = digest_of(ours)
            same = ours_digest == (recorded[name] if args.checksums else digest_of(theirs))
        except ValueError as error:
            print(f"FAIL {name}: {error}")
            failed += 1
            continue
        how = ("equal but for the dates" if name.endswith(".gds") else "equal") if same else "different"
        print(f"{'PASS' if same else 'FAIL'} {name}: {how} ({ours} against {theirs})")
        failed += not same
    print(f"same_build: {'PASS' if not failed else 'FAIL'} {len(args.files) - failed} of {len(args.files)} files")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
