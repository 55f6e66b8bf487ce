#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# same_abstract.sh  The slice abstract that the top was planned on against
#                   the slice's own
# ---------------------------------------------------------------------------
# The top's database holds the slice abstract read at its floorplan. Its
# repair may start on the slice's own views only when that abstract is the
# same file, byte for byte, as the one the top was planned on. A missing
# file fails.
set -u
plan=$1
final=$2
for file in "$plan" "$final"; do
  if [ ! -s "$file" ]; then
    echo "same_abstract FAIL cannot run: $file is missing or empty"
    exit 1
  fi
done
if ! cmp -s "$plan" "$final"; then
  echo "same_abstract FAIL: the top was planned on $plan, which differs from $final:"
  diff "$plan" "$final" | head -n 10
  echo "plan the top again with SLICE_PLAN_VIEWS set to the slice's own views"
  exit 1
fi
echo "same_abstract PASS: $plan and $final are the same"
