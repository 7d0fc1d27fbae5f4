#!/bin/sh
# Content stamp for make
#
# Usage: stamp.sh STAMP TEXT FILE...
# Rewrites STAMP only when TEXT or the content of a FILE has changed, so a
# rule that depends on STAMP reruns on changed content and never on dates.

stamp=$1
text=$2
shift 2

mkdir -p "$(dirname "$stamp")"
fresh="$stamp.new"

# Hash the command text and every input, and fail on an input that can't be read
if ! { printf '%s\n' "$text"; sha256sum "$@"; } > "$fresh"; then
  rm -f "$fresh"
  echo "stamp: cannot read every input of $stamp" >&2
  exit 1
fi

# Replace the stamp only when something differs
if cmp -s "$fresh" "$stamp"; then
  rm -f "$fresh"
  echo "stamp: $stamp unchanged ($# files)"
else
  mv "$fresh" "$stamp"
  echo "stamp: $stamp changed ($# files)"
fi
