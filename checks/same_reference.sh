#!/bin/sh
# ============================================================================
# same_reference.sh : hand-off SDC against the final timing's reference
# ============================================================================
# same_reference.sh SIGNOFF_FILE HANDOFF_FILE
# Each file holds the register clock pin that a session's port budgets
# count from. Exit 1 unless both exist and name the same pin.

for file in "$1" "$2"; do
  if [ ! -s "$file" ]; then
    echo "same-reference: FAIL, $file missing or empty"
    exit 1
  fi
done

signoff_pin=$(cat "$1")
handoff_pin=$(cat "$2")
if [ "$signoff_pin" = none ] || [ "$signoff_pin" != "$handoff_pin" ]; then
  echo "same-reference: FAIL, final timing counts from $signoff_pin, hand-off SDC from $handoff_pin"
  exit 1
fi
echo "same-reference: PASS, both count from $signoff_pin"
