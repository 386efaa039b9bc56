#!/bin/bash
# Release 1.2 sources of the top layouts that the register block mend patches
set -euo pipefail
cd "$(dirname "$0")/.."

out=build/base
work=$out/src.new
rm -rf "$work"
mkdir -p "$work/eco"

# Take the register block back to release 1.2
cp -r rtl "$work/"
echo "base: reversing mend/bd_regs.patch"
patch -s -p1 -R -d "$work" < mend/bd_regs.patch

# Apply the late change on top
cp -r "$work/rtl" "$work/eco/"
echo "base: applying eco/late_change_rtl.patch"
patch -s -p1 -N -d "$work/eco" < eco/late_change_rtl.patch

rm -rf "$out/src"
mv "$work" "$out/src"
echo "base: sources in $out/src/rtl and $out/src/eco/rtl"
