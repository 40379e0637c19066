#!/bin/sh
set -e

if [ $# -ne 1 ]; then
  echo "usage: $0 FOLDER" >&2
  exit 1
fi

root=$(cd "$(dirname "$0")/../.." && pwd)
target=$1

mkdir -p "$target"
rm -rf "$target/rtl" "$target/doc"
cp -R "$root/rtl" "$root/doc" "$target/"
patch -d "$target" -p1 --forward --quiet < "$root/eco/final/rle_decoder.patch"
