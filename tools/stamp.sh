#!/bin/bash
# usage: stamp.sh STAMP WORD.. -- FILE..
# Writes the md5 of the words and of the files' contents to STAMP, and
# rewrites STAMP only when that sum changes, so make sees content, not dates.
set -euo pipefail

stamp=$1
shift
words=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
    words+=("$1")
    shift
done
[ "${1:-}" = "--" ] || { echo "stamp.sh: no -- before the file list" >&2; exit 2; }
shift
[ $# -gt 0 ] || { echo "stamp.sh: no files for $stamp" >&2; exit 2; }

mkdir -p "$(dirname "$stamp")"
sum=$( { printf '%s\n' "${words[@]}"; md5sum -- "$@"; } | md5sum | cut -d' ' -f1)
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$sum" ]; then
    echo "$sum" > "$stamp"
fi
