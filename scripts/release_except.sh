#!/usr/bin/env bash
# release_except.sh TREE OUT [drop-one]
# Writes the except list of release 1.1 again, with the release's own script, from the files of
# its start tree (its commit's sources and its own build), and fails if the list in the
# release's sign-off configuration differs from it. With drop-one, the patch stage's list of
# removed gates loses its first gate first, so the check must fail.
set -euo pipefail
tree=$1
out=$2
drop=${3:-}

config=$tree/signoff/tmu.toml
script=$tree/scripts/frozen_except.py
swept=$tree/build/tmu/patch/swept.txt
flops=$tree/eco/release_1_1/added_flops.txt
for file in "$config" "$script" "$swept" "$flops"; do
  test -s "$file" || { echo "FAIL: release_except: $file is missing (run make start)"; exit 1; }
done

rm -rf "$out"
mkdir -p "$out"
cp "$config" "$out/tmu.toml"
if [ "$drop" = drop-one ]; then
  awk '!dropped && !/^#/ && NF { dropped = 1; next } { print }' "$swept" > "$out/swept.txt"
else
  cp "$swept" "$out/swept.txt"
fi
python3 "$script" "$out/tmu.toml" "$out/swept.txt" "$flops" \
  || { echo "FAIL: release_except: the release script did not write the list"; exit 1; }
if cmp -s "$out/tmu.toml" "$config"; then
  echo "release_except: PASS: the except list of release 1.1 equals the one that its own script writes from its patch stage"
else
  diff "$config" "$out/tmu.toml" | head -10 || true
  echo "FAIL: release_except: the except list of release 1.1 is stale against its patch stage"
  exit 1
fi
