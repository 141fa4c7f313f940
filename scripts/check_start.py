#!/usr/bin/env python3
"""Start check of a metal-only ECO"""

import argparse
import hashlib
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True, help="rebuilt start layout")
    parser.add_argument("--record", required=True, help="release page with the recorded digest")
    parser.add_argument("--release", required=True, help="release whose DEF the ECO starts from")
    args = parser.parse_args()

    # Find the recorded digest
    pattern = re.compile(r"^\s*release (\S+) final DEF sha256 ([0-9a-f]{64})\s*$")
    recorded = [match.group(2) for match in map(pattern.match, open(args.record))
                if match and match.group(1) == args.release]
    if len(recorded) != 1:
        print(f"check-start: FAIL, {len(recorded)} digests of release {args.release} in {args.record}")
        return 1

    # Hash the rebuilt start
    digest = hashlib.sha256()
    with open(args.layout, "rb") as layout:
        for block in iter(lambda: layout.read(1 << 20), b""):
            digest.update(block)
    print(f"check-start: {args.layout} sha256 {digest.hexdigest()}")
    print(f"check-start: release {args.release} sha256 {recorded[0]}")
    if digest.hexdigest() != recorded[0]:
        print("check-start: FAIL, the rebuilt start differs from the release")
        return 1
    print("check-start: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
