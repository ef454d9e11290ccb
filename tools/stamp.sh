#!/bin/bash
set -eo pipefail
key_file=$1
shift
log_file=
if [ "$1" = "--log" ]; then
  log_file=$2
  shift 2
fi
inputs=()
while [ "$1" != "--" ]; do
  inputs+=("$1")
  shift
done
shift

# KEY FROM CONTENT
key=$( {
  printf '%s\n' "$*"
  for input in "${inputs[@]}"; do
    if [ ! -f "$input" ]; then
      echo "stamp: missing input $input" >&2
      exit 1
    fi
    printf '%s ' "$input"
    sha256sum < "$input"
  done
} | sha256sum | cut -d' ' -f1 )

# RUN OR SKIP
if [ -f "$key_file" ] && [ "$(cat "$key_file")" = "$key" ]; then
  echo "up to date: $(basename "$key_file" .key)"
  exit 0
fi
rm -f "$key_file"
if [ -n "$log_file" ]; then
  if ! "$@" > "$log_file" 2>&1; then
    tail -30 "$log_file"
    echo "stamp: failed, log in $log_file" >&2
    exit 1
  fi
else
  "$@"
fi
echo "$key" > "$key_file"
