#!/bin/sh
# Rewrite a stage's input stamp only when the content of its inputs changes,
# so that make reruns a stage on new content and never on new dates alone.
# Usage: stamp.sh STAMP [FILE | key=value]...
stamp=$1
shift
digest=$(
  for input in "$@"; do
    if [ -f "$input" ]; then
      printf '%s\n' "$input"
      cat "$input"
    else
      printf '%s\n' "$input"
    fi
  done | sha256sum | cut -d' ' -f1
)
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$digest" ]; then
  mkdir -p "$(dirname "$stamp")"
  printf '%s\n' "$digest" > "$stamp"
fi
