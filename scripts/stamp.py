#!/usr/bin/env python3
import hashlib
import sys
from pathlib import Path


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: stamp.py STAMP [FILE | =TEXT]...")
    stamp = Path(sys.argv[1])
    digest = hashlib.sha256()
    for item in sys.argv[2:]:
        if item.startswith("="):
            digest.update(b"text\0" + item[1:].encode() + b"\0")
            continue
        path = Path(item)
        if not path.is_file():
            sys.exit(f"stamp.py: input {item} is missing")
        digest.update(b"file\0" + item.encode() + b"\0")
        digest.update(hashlib.sha256(path.read_bytes()).digest())
    text = digest.hexdigest() + "\n"
    if not stamp.is_file() or stamp.read_text() != text:
        stamp.parent.mkdir(parents=True, exist_ok=True)
        stamp.write_text(text)


if __name__ == "__main__":
    main()
