#!/bin/sh
# Stage input hash

# Write the hash of the named files' content, and of any other words, to the
# stamp file, and touch the stamp only when the hash changes, so that make
# reruns a stage on a change of content and never on a change of date.
stamp=$1
shift
mkdir -p "$(dirname "$stamp")"
hash=$(
  for item in "$@"; do
    echo "$item"
    if [ -f "$item" ]; then
      sha256sum < "$item"
    fi
  done | sha256sum | cut -d ' ' -f 1
)
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$hash" ]; then
  echo "$hash" > "$stamp"
  echo "Inputs of $stamp changed"
fi
