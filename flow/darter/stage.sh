#!/bin/bash
set -euo pipefail
stamp=$1
shift
inputs=()
while [ "$1" != "--" ]; do
  inputs+=("$1")
  shift
done
shift

hash=$({
  for input in "${inputs[@]}"; do
    printf '%s ' "$input"
    sha256sum < "$input"
  done
  printf '%s\n' "$*"
} | sha256sum | cut -d' ' -f1)

if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$hash" ]; then
  echo "$(basename "$stamp" .stamp): inputs unchanged"
  exit 0
fi

mkdir -p "$(dirname "$stamp")"
rm -f "$stamp"
start=$SECONDS
"$@"
echo "$hash" > "$stamp"
echo "$(basename "$stamp" .stamp): $((SECONDS - start)) s"
