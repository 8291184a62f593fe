#!/usr/bin/env python3
"""Hold a rebuilt 1.0 database to the checksums recorded for release 1.0.

A GDS file carries the time at which it was written in each library and structure header, so
two builds of the same layout differ there. Its digest is taken with those dates set to zero.
"""
import argparse
import hashlib
import struct
import sys
from pathlib import Path

GDS_DATED = {0x01, 0x05}        # BGNLIB, BGNSTR


def gds_digest(path):
    data = Path(path).read_bytes()
    digest = hashlib.sha256()
    offset = 0
    while offset < len(data):
        if offset + 4 > len(data):
            raise ValueError(f"{path}: GDS record cut short at byte {offset}")
        length, record = struct.unpack(">HB", data[offset:offset + 3])
        if length < 4 or offset + length > len(data):
            raise ValueError(f"{path}: bad GDS record length {length} at byte {offset}")
        chunk = data[offset:offset + length]
        if record in GDS_DATED:
            chunk = chunk[:4] + bytes(length - 4)
        digest.update(chunk)
        offset += length
        if record == 0x04:          # ENDLIB
            break
    return digest.hexdigest()


def file_digest(path):
    return hashlib.sha256(Path(path).read_bytes()).hexdigest()


def digest(kind, path):
    return gds_digest(path) if kind == "gds-undated" else file_digest(path)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("record", help="lines of: KIND SHA256 PATH, KIND sha256 or gds-undated")
    parser.add_argument("--write", nargs="*", metavar="KIND:PATH",
                        help="write the record from these files instead of checking")
    parser.add_argument("--level", help="check only the paths under this folder")
    arguments = parser.parse_args()

    if arguments.write is not None:
        lines = []
        for item in arguments.write:
            kind, path = item.split(":", 1)
            lines.append(f"{kind} {digest(kind, path)} {path}")
        Path(arguments.record).write_text("\n".join(lines) + "\n")
        return

    failures = 0
    checked = 0
    for number, line in enumerate(Path(arguments.record).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 3 or fields[0] not in ("sha256", "gds-undated") or len(fields[1]) != 64:
            sys.exit(f"check_start.py: {arguments.record}:{number}: unread line: {line}")
        kind, expected, path = fields
        if arguments.level and not path.startswith(arguments.level.rstrip("/") + "/"):
            continue
        if not Path(path).is_file():
            print(f"MISMATCH {path}: missing")
            failures += 1
            continue
        found = digest(kind, path)
        checked += 1
        if found != expected:
            print(f"MISMATCH {path}: {kind} {found}, recorded {expected}")
            failures += 1
        else:
            print(f"match {path}")
    if checked == 0 and failures == 0:
        sys.exit("check_start.py: no recorded file was checked")
    if failures:
        sys.exit(f"check_start.py: {failures} file(s) differ from release 1.0")


if __name__ == "__main__":
    main()
