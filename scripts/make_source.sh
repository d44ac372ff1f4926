#!/usr/bin/env bash
# Patched source copy

set -eu
usage="usage: scripts/make_source.sh FOLDER [PATCH ...]"
[ $# -ge 1 ] || { echo "$usage"; exit 2; }
cd "$(dirname "$0")/.."
out=$1
shift
mkdir -p "$(dirname "$out")"

# Take the lock, since several makes may start at once
exec 9> "$out.lock"
flock 9

# Copy the RTL and bench, then apply the patches in order
work=$out.new
rm -rf "$work"
mkdir -p "$work"
cp -r rtl tb "$work"/
for patch in "$@"; do
  if ! patch -s -d "$work" -p1 --no-backup-if-mismatch < "$patch" > "$work.log" 2>&1; then
    echo "make_source: $patch does not apply to $out: $(tr '\n' ' ' < "$work.log")"
    exit 1
  fi
done
rm -f "$work.log"

# Replace the copy only when its content changed
if [ -d "$out" ] && diff -r -q "$work" "$out" > /dev/null 2>&1; then
  rm -rf "$work"
else
  rm -rf "$out"
  mv "$work" "$out"
  echo "make_source: wrote $out" >&2
fi
echo ok
