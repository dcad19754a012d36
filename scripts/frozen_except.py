#!/usr/bin/env python3
"""Writes or checks the except list of the [frozen] table in the sign-off configuration.

The list holds the real exceptions of the metal-only change: the spare flops that the patch
stage used, which join the clock tree as new sinks. Each entry carries its reason as a comment.
--check compares the block in the configuration with the list that the patch records give and
fails on any difference, so a stale list stops the build.
"""
import argparse
import re
import sys

BEGIN = "# except list, written by make frozen-except (scripts/frozen_except.py)"
END = "# end of the except list"


def fail(message):
    print(f"FAIL: frozen_except: {message}")
    sys.exit(1)


def block(match_file):
    entries = []
    for number, line in enumerate(open(match_file), 1):
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        if len(words) != 3:
            fail(f"{match_file} line {number}: unread entry '{line.strip()}'")
        instance, register, _ = words
        entries.append((instance, f"spare flop that holds {register} is a new sink of the hclk tree"))
    if not entries:
        fail(f"{match_file} names no used spare flop")
    lines = [BEGIN, "except = ["]
    for index, (instance, reason) in enumerate(entries):
        lines.append(f"  # {reason}")
        lines.append(f'  "{instance}"' + ("," if index < len(entries) - 1 else ""))
    lines += ["]", END]
    return "\n".join(lines), len(entries)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("config")
    parser.add_argument("match_file")
    parser.add_argument("--check", action="store_true")
    arguments = parser.parse_args()

    wanted, count = block(arguments.match_file)
    text = open(arguments.config).read()
    pattern = re.compile(re.escape(BEGIN) + r".*?" + re.escape(END), re.S)
    found = pattern.findall(text)
    if len(found) != 1:
        fail(f"{arguments.config} has {len(found)} except blocks")
    if arguments.check:
        if found[0] != wanted:
            fail(f"the except list of {arguments.config} is stale; run make frozen-except and commit it")
        print(f"frozen_except: the except list of {arguments.config} matches the patch ({count} entries)")
        return 0
    open(arguments.config, "w").write(pattern.sub(lambda match: wanted, text))
    print(f"frozen_except: {count} entries written to {arguments.config}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
