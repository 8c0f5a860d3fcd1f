#!/usr/bin/env python3
"""Hold files to the sha256 digests of a release, such as the final DEF and
GDS of a base that a metal-only ECO changes."""

import hashlib
import sys


def main():
    if len(sys.argv) < 3:
        raise SystemExit("usage: check_digests.py DIGESTS FILE...")
    recorded = {}
    with open(sys.argv[1]) as file:
        for number, line in enumerate(file, 1):
            if not line.strip() or line.startswith("#"):
                continue
            parts = line.split()
            if len(parts) != 2 or len(parts[0]) != 64:
                raise SystemExit(f"check_digests: {sys.argv[1]} line {number} not understood: {line.strip()}")
            recorded[parts[1].lstrip("*")] = parts[0]
    failed = 0
    for path in sys.argv[2:]:
        if path not in recorded:
            print(f"DIGEST MISS {path}: no released digest")
            failed += 1
            continue
        digest = hashlib.sha256()
        try:
            with open(path, "rb") as file:
                for block in iter(lambda: file.read(1 << 20), b""):
                    digest.update(block)
        except OSError as error:
            print(f"DIGEST MISS {path}: {error.strerror}")
            failed += 1
            continue
        same = digest.hexdigest() == recorded[path]
        print(f"DIGEST {'pass' if same else 'MISS'} {path}: {digest.hexdigest()[:16]}, released "
              f"{recorded[path][:16]}")
        failed += not same
    if failed:
        print(f"check_digests: {failed} files are not the released base; the ECO stage stops")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
