#!/bin/sh
# stamp.sh STAMP FILE..     succeeds if STAMP holds the hash of the files' names and content
# stamp.sh -w STAMP FILE..  writes that hash into STAMP
set -eu
write=0
if [ "$1" = "-w" ]; then
  write=1
  shift
fi
stamp=$1
shift
for file in "$@"; do
  if [ ! -f "$file" ]; then
    echo "stamp.sh: missing input $file" >&2
    exit 2
  fi
done
hash=$(sha256sum "$@" | sha256sum | cut -d' ' -f1)
if [ "$write" = 1 ]; then
  mkdir -p "$(dirname "$stamp")"
  echo "$hash" > "$stamp"
  exit 0
fi
[ -f "$stamp" ] && [ "$(cat "$stamp")" = "$hash" ]
