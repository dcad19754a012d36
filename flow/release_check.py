#!/usr/bin/env python3
"""Compare a routed DEF with the checksum of the release it should reproduce, and optionally
files built from it with the files of the release commit."""
import argparse
import hashlib
import os
import sys


def digest_of(path):
    with open(path, "rb") as stream:
        return hashlib.sha256(stream.read()).hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("routed_def")
    parser.add_argument("sha256")
    parser.add_argument("--files", nargs="+", metavar=("BUILT_DIR", "RELEASE_DIR"),
                        help="then the names of the files compared byte for byte")
    args = parser.parse_args()

    status = 0
    expected = args.sha256.lower()
    try:
        digest = digest_of(args.routed_def)
    except OSError as error:
        print(f"FAIL: release: {error}")
        return 1
    if digest != expected:
        print(f"FAIL: release: {args.routed_def} has sha256 {digest}, the release has {expected}")
        status = 1
    else:
        print(f"release: {args.routed_def} has the release sha256 {digest}")

    if args.files is not None:
        if len(args.files) < 3:
            print("FAIL: release: --files needs two folders and at least one file name")
            return 1
        built_dir, release_dir, names = args.files[0], args.files[1], args.files[2:]
        for name in names:
            try:
                built = digest_of(os.path.join(built_dir, name))
                released = digest_of(os.path.join(release_dir, name))
            except OSError as error:
                print(f"FAIL: release: {error}")
                status = 1
                continue
            if built != released:
                print(f"FAIL: release: differs: {name}")
                status = 1
            else:
                print(f"release: {name} equals the release's ({built})")
    return status


if __name__ == "__main__":
    sys.exit(main())
