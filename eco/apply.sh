#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
usage="usage: eco/apply.sh base|eco_a|eco_b OUTDIR"
revision=${1:?$usage}
out=${2:?$usage}

case $revision in
  base)  patches=() ;;
  eco_a) patches=(eco_a) ;;
  eco_b) patches=(eco_a eco_b) ;;
  *)     echo "$usage" >&2; exit 2 ;;
esac

# FROZEN SOURCES
mkdir -p "$out"
rm -rf "$out/rtl" "$out/tb"
cp -r "$root/rtl" "$root/tb" "$out/"

# PATCHES IN ORDER
# No fuzz and no reject files, so a patch that does not apply exactly stops here.
for name in "${patches[@]}"; do
  if ! patch -d "$out" -p1 -s --fuzz=0 --forward --no-backup-if-mismatch --reject-file=- < "$root/eco/$name.patch"; then
    echo "eco/$name.patch does not apply to $out" >&2
    exit 1
  fi
done

echo "$revision in $out"
