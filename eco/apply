#!/usr/bin/env bash
# B-step sources
set -euo pipefail

cd "$(dirname "$0")/.."
destination=${1:-build/b/src}
case $destination in
  /*|..*) echo "apply: give the copy's folder relative to the project root" >&2; exit 2 ;;
esac

# Copy the A-step sources
echo "apply: copying rtl, model, tb and design.json into $destination"
rm -rf "$destination"
mkdir -p "$destination"
cp -r rtl model tb design.json "$destination/"

# Apply the RTL, model and bench patches, refusing any hunk that does not fit
for patch_file in eco/rtl/*.patch eco/tb/*.patch; do
  echo "apply: $patch_file"
  patch -p1 --batch --forward --no-backup-if-mismatch --reject-file=- -d "$destination" < "$patch_file"
done

# Add the B-only bench files
for bench_file in eco/tb/*.sv eco/tb/*.svh; do
  [ -e "$bench_file" ] || continue
  echo "apply: adding $bench_file"
  cp "$bench_file" "$destination/tb/"
done

# Point the copy's design file at the copy, with the B-step run added
jq --arg at "$destination/" '
  .files |= map($at + .)
  | .bench.files |= map($at + .)
  | .bench.inc |= map($at + .)
  | .model = $at + .model
  | .bench.plusargs += ["+test=b_step"]
' design.json > "$destination/design.json"
echo "apply: wrote $destination/design.json with $(jq '.bench.plusargs | length' "$destination/design.json") bench runs"
