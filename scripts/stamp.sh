#!/usr/bin/env bash
# ---------------------------------------------------------------
# stamp.sh  Content hash of a stage's inputs
# ---------------------------------------------------------------

set -euo pipefail

stamp=$1
shift
mkdir -p "$(dirname "$stamp")"

files=()
words=()
while [[ $# -gt 0 ]]; do
    if [[ $1 == -- ]]; then
        shift
        words=("$@")
        break
    fi
    files+=("$1")
    shift
done

next=$(mktemp "$stamp.XXXXXX")
trap 'rm -f "$next"' EXIT

{
    for file in "${files[@]}"; do
        if [[ -d $file ]]; then
            find "$file" -type f | LC_ALL=C sort | xargs -r sha256sum
        elif [[ -e $file ]]; then
            sha256sum "$file"
        else
            echo "absent  $file"
        fi
    done
    for word in "${words[@]}"; do
        printf 'word  %s\n' "$word"
    done
} > "$next"

# The stamp keeps its date unless the contents changed, so the stages that
# depend on it rerun on a change of content and not of date.
if [[ -e $stamp ]] && cmp -s "$next" "$stamp"; then
    exit 0
fi
chmod 644 "$next"
mv "$next" "$stamp"
trap - EXIT
