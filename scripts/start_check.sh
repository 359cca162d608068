#!/usr/bin/env bash
# ============================================================================
# start_check.sh   Start DEF against its committed sha256
# ============================================================================
set -u

manifest=$1
file=$2
name=$(basename "$file")

wanted=$(awk -v name="$name" '!/^#/ && $2 == name {print $1}' "$manifest")
if [ -z "$wanted" ]; then
    echo "START FAIL: $name is not in $manifest"
    exit 1
fi
if [ ! -s "$file" ]; then
    echo "START FAIL: $name is missing or empty"
    exit 1
fi

actual=$(sha256sum "$file" | awk '{print $1}')
if [ "$actual" != "$wanted" ]; then
    echo "START FAIL: $name has sha256 $actual, $(basename "$manifest") gives $wanted"
    exit 1
fi
echo "START PASS: $name has the sha256 of $(basename "$manifest") ($actual)"
