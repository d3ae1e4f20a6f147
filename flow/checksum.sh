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
# A file of its own for each call, because the sign-off streams check the same sums side by side.
new_file=$(mktemp "$sum_file.XXXXXX")
{
  for file in "${files[@]}"; do
    [[ -f $file ]] || { echo "checksum.sh: missing input $file" >&2; exit 1; }
    printf '%s  %s\n' "$(sha1sum < "$file" | cut -d' ' -f1)" "$file"
  done
  printf '%s\n' "$@"
} > "$new_file"
# The sum file keeps its time unless the content or the settings changed, so make reruns a stage
# on content and not on the file times of a fresh checkout.
if cmp -s "$new_file" "$sum_file"; then
  rm "$new_file"
else
  mv "$new_file" "$sum_file"
fi
