#!/bin/bash
set -euo pipefail
sum_file=$1
shift
files=()
while [[ $# -gt 0 && $1 != -- ]]; do
  files+=("$1")
  shift
done
[[ $# -gt 0 ]] && shift
mkdir -p "$(dirname "$sum_file")"
{
  for file in "${files[@]}"; do
    [[ -f $file ]] || { echo "checksum.sh: missing input $file" >&2; exit 1; }
    printf '%s  %s\n' "$(sha1sum < "$file" | cut -d' ' -f1)" "$file"
  done
  printf '%s\n' "$@"
} > "$sum_file.new"
# The sum file keeps its time unless the content or the settings changed, so make reruns a stage
# on content and not on the file times of a fresh checkout.
if cmp -s "$sum_file.new" "$sum_file"; then
  rm "$sum_file.new"
else
  mv "$sum_file.new" "$sum_file"
fi
