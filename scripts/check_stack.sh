#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# check_stack.sh -- stack script on a clean kit copy against the stack in use
# ------------------------------------------------------------------------------

set -euo pipefail

# check_stack.sh STACK_DIR DERIVE_SCRIPT KIT_FILE...
stack_dir=$1
derive_script=$2
shift 2

kit_dir=$FLOW_HOME/platforms/asap7
work_dir=$(mktemp -d)
trap 'rm -rf "$work_dir"' EXIT

# Kit files
for kit_file in "$@"; do
    relative=${kit_file#"$kit_dir"/}
    mkdir -p "$work_dir/platforms/asap7/$(dirname "$relative")"
    cp "$kit_file" "$work_dir/platforms/asap7/$relative"
done
echo "check_stack: $# kit files copied to $work_dir"

# Derivation
FLOW_HOME=$work_dir tclsh "$derive_script" "$work_dir/stack" > "$work_dir/derive.log" 2>&1 \
    || { cat "$work_dir/derive.log"; echo "check_stack: FAIL, the stack script failed"; exit 1; }

# Comparison
status=0
for derived in "$work_dir"/stack/*; do
    name=$(basename "$derived")
    if [ ! -f "$stack_dir/$name" ]; then
        echo "MISS $name is not in $stack_dir"
        status=1
    elif cmp -s "$derived" "$stack_dir/$name"; then
        printf '%-24s identical\n' "$name"
    else
        printf '%-24s differs\n' "$name"
        diff "$derived" "$stack_dir/$name" | head -20
        status=1
    fi
done
for used in "$stack_dir"/*; do
    name=$(basename "$used")
    if [ "$name" != stack.key ] && [ ! -f "$work_dir/stack/$name" ]; then
        echo "MISS $name is in $stack_dir but not derived"
        status=1
    fi
done

if [ $status -ne 0 ]; then
    echo "check_stack: FAIL"
    exit 1
fi
echo "check_stack: pass, the derived stack equals $stack_dir"
