#!/bin/sh
# usage: scripts/start_gds.sh GDS HASH_FILE
set -eu
gds=$1
expected=$(cut -d' ' -f1 "$2")
[ -s "$gds" ] || { echo "start: $gds is missing or empty"; exit 1; }
actual=$(sha256sum < "$gds" | cut -d' ' -f1)
if [ "$actual" != "$expected" ]; then
  echo "start: $gds has SHA-256 $actual, not the signed-off $expected"
  exit 1
fi
echo "start: $gds has the signed-off SHA-256 $actual"
