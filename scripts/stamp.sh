#!/bin/sh
# Content stamp: STAMP is rewritten only when the hash of SETTINGS and FILES changes
# usage: stamp.sh STAMP SETTINGS FILE...
stamp=$1
settings=$2
shift 2
for file in "$@"; do
  if [ ! -f "$file" ]; then
    echo "stamp.sh: missing input $file" >&2
    exit 1
  fi
done
hash=$({ printf '%s\n' "$settings"; sha256sum "$@"; } | sha256sum | cut -d ' ' -f 1)
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$hash" ]; then
  mkdir -p "$(dirname "$stamp")"
  echo "$hash" > "$stamp"
fi
