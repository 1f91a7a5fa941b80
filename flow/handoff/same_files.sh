#!/bin/sh
# Hand-off files against the build's own, byte for byte
# Usage: same_files.sh HANDOFF_FOLDER BUILD_FOLDER VIEW=ORIGINAL...
folder=$1
build=$2
shift 2
failures=0
if [ $# -eq 0 ]; then
  echo "FAIL copies: nothing to compare"
  failures=1
fi
for pair in "$@"; do
  view=$folder/${pair%%=*}
  original=$build/${pair#*=}
  if cmp -s "$view" "$original"; then
    echo "PASS copies: ${pair%%=*} is $original"
  else
    echo "FAIL copies: ${pair%%=*} differs from $original, or one is missing"
    failures=$((failures + 1))
  fi
done
if [ $failures -gt 0 ]; then
  echo "FAIL $failures checks"
  exit 1
fi
echo "PASS every check"
