#!/bin/sh
# Writes the content hash of the given files to SUM_FILE, and touches SUM_FILE only when the hash
# changes. A stage that depends on SUM_FILE therefore reruns on new content, never on dates alone.
# Steps that run side by side may compute one sum at once, so each writes its own temporary file.
# A missing file counts by its name, so that its later appearance is a change too.
set -eu
sum_file=$1
shift
for item in "$@"; do
  if [ -f "$item" ]; then
    sha256sum "$item"
  else
    echo "missing $item"
  fi
done | sha256sum | cut -d ' ' -f 1 >"$sum_file.new.$$"
if cmp -s "$sum_file.new.$$" "$sum_file"; then
  rm -f "$sum_file.new.$$"
else
  mv "$sum_file.new.$$" "$sum_file"
fi
