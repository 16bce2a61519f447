#!/bin/bash
# ============================================================================
# snapshot.sh : copies of the flow's files for one check
# ============================================================================
# Usage: snapshot.sh LABEL FOLDER FILE=NAME...
# Every file is checked before any is copied, and the copies keep their
# times, since the flow may rewrite a level while a check runs.

label=$1
folder=$2
shift 2

missing=0
for pair in "$@"; do
  if [ ! -f "${pair%%=*}" ]; then
    echo "$label: FAIL, missing ${pair%%=*}"
    missing=1
  fi
done
[ "$missing" -eq 0 ] || exit 1

mkdir -p "$folder"
for pair in "$@"; do
  cp -p "${pair%%=*}" "$folder/${pair#*=}" || { echo "$label: FAIL, cannot copy ${pair%%=*}"; exit 1; }
  echo "$label: ${pair#*=} from ${pair%%=*}"
done
