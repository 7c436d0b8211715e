#!/bin/sh
# Stage input checksum

# The sum file is rewritten only when the content of a stage's inputs changes, so make reruns a stage on
# a changed input and never on a new date alone.
sum=$1
settings=$2
sections=$3
shift 3
mkdir -p "$(dirname "$sum")"

# hash the files and the settings sections that the stage reads
{
  sha256sum "$@" || exit 1
  echo "$sections" | tr ',' '\n' | while read -r section; do
    awk -v want="$section" '/^# [a-z][a-z ]*$/{name = substr($0, 3)} name == want' "$settings"
  done
} > "$sum.new" || exit 1

# keep the old file, and its date, when nothing changed
if cmp -s "$sum.new" "$sum"; then
  rm "$sum.new"
else
  mv "$sum.new" "$sum"
  echo "inputs changed: $sum"
fi
