#!/usr/bin/env bash
# start.sh COMMIT DEF_SHA256 SOURCE ARCHIVE TREE OUT
# Rebuilds the routed database of a release from the release commit's own files, in a tree of
# its own under the build folder, and keeps it only if its routed DEF has the release checksum.
set -euo pipefail
commit=$1
def_sha256=$2
source=$3
archive=$4
tree=$5
out=$6
prefix=$(basename "$archive" .tar.gz)

# release sources
rm -rf "$tree"
mkdir -p "$tree/src"
case "$source" in
  history)
    if [ "$(git rev-parse --is-shallow-repository 2>/dev/null)" = true ] \
        || ! git cat-file -e "$commit^{commit}" 2>/dev/null; then
      echo "start: the release commit $commit is not in this checkout (a shallow clone or no history);" >&2
      echo "start: clone the whole history, or build from the committed archive with START_SOURCE=archive" >&2
      exit 1
    fi
    git archive "$commit" | tar -x -C "$tree/src"
    if [ -f "$archive" ] && ! cmp -s "$archive" <(git archive --format=tar.gz --prefix="$prefix/" "$commit"); then
      echo "start: $archive differs from the release commit; run make release-archive" >&2
      exit 1
    fi
    ;;
  archive)
    test -s "$archive" || { echo "start: $archive is missing" >&2; exit 1; }
    archived=$(git get-tar-commit-id < <(gzip -dc "$archive"))
    if [ "$archived" != "$commit" ]; then
      echo "start: $archive holds commit ${archived:-none}, not $commit" >&2
      exit 1
    fi
    tar -x -z -f "$archive" -C "$tree/src" --strip-components=1
    ;;
  *)
    echo "start: START_SOURCE must be history or archive, not $source" >&2
    exit 1
    ;;
esac
echo "start: release sources of $commit from the $source in $tree/src"

# release flow
# The release's own make runs in a clean environment, so that none of this checkout's settings
# reach it. Its thread count is the one that its tool settings pin. Release 1.1 rebuilds its own
# start, release 1.0, from the archive that it holds, since its tree has no history.
started=$(date +%s)
env -i PATH="$PATH" HOME="${HOME:-/tmp}" TMPDIR="${TMPDIR:-/tmp}" FLOW_HOME="$FLOW_HOME" \
  PDK_ROOT="${PDK_ROOT:-}" PDK="${PDK:-}" PYTHON_EXE="${PYTHON_EXE:-}" LANG=C.UTF-8 \
  make -C "$tree/src" final START_SOURCE=archive > "$tree/make.log" 2>&1 || { tail -30 "$tree/make.log"; exit 1; }
echo "start: release flow took $(( $(date +%s) - started )) s"

# checksum, before anything else uses it
release_final=$tree/src/build/tmu/final
python3 flow/start_check.py "$release_final/tmu.def" "$def_sha256"

mkdir -p "$out"
for file in tmu.odb tmu.def tmu.v tmu.sdc tmu.spef tmu.gds spares.txt; do
  cp "$release_final/$file" "$out/"
done
cp "$tree/src/build/tmu/synth/tmu.synth.v" "$out/tmu.release.synth.v"
rm -rf "$out/synth_stages"
cp -r "$tree/src/build/tmu/synth/stages" "$out/synth_stages"
cp "$tree/src/build/tmu/start/outline.txt" "$out/"
echo "$commit" > "$out/commit.txt"
