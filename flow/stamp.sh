#!/bin/sh
# Content stamp of a stage's inputs: the file is rewritten only when the hash of the inputs' names and contents
# changes, so make redoes a stage on a change of content and never on a date alone.
stamp=$1
shift
digest=$(for input in "$@"; do printf '%s ' "$input"; sha256sum < "$input"; done | sha256sum | cut -d' ' -f1)
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$digest" ]; then
  echo "$digest" > "$stamp"
fi
