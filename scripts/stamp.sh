#!/bin/sh
# ============================================================================
# stamp.sh : content stamp of a stage's inputs
# ============================================================================
# stamp.sh STAMP FILE...
# Rewrites STAMP only when the inputs' content differs from the last run,
# so that make redoes a stage by content, not by date.

stamp=$1
shift
mkdir -p "$(dirname "$stamp")"
new=$(for file in "$@"; do
  if [ -f "$file" ]; then
    printf '%s %s\n' "$(sha256sum < "$file" | cut -c1-64)" "$file"
  else
    printf 'missing %s\n' "$file"
  fi
done)
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$new" ]; then
  printf '%s\n' "$new" > "$stamp"
fi
