#!/usr/bin/env python3
"""Compare a routed DEF with the checksum of the release it should reproduce."""
import hashlib
import sys


def main():
    if len(sys.argv) != 3:
        print("usage: start_check.py ROUTED_DEF SHA256", file=sys.stderr)
        return 2
    path, expected = sys.argv[1], sys.argv[2].lower()
    try:
        with open(path, "rb") as stream:
            digest = hashlib.sha256(stream.read()).hexdigest()
    except OSError as error:
        print(f"FAIL: release: {error}")
        return 1
    if digest != expected:
        print(f"FAIL: release: {path} has sha256 {digest}, the release has {expected}")
        return 1
    print(f"release: {path} has the release sha256 {digest}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
