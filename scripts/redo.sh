#!/bin/sh
# ============================================================================
# redo.sh : run a build step when the content of its inputs changed
# ============================================================================

# A step runs when one of its outputs is missing or when the hash of its
# inputs' contents differs from the one kept in its stamp. Inputs that are
# no file or folder (settings) are hashed as words.

set -e
stamp=$1
output=$2
inputs=$3
shift 3
[ "$1" = "--" ] && shift

digest() {
    for item in $inputs; do
        if [ -d "$item" ]; then
            find "$item" -type f | LC_ALL=C sort | while read -r file; do
                printf '%s ' "$file"
                sha256sum < "$file"
            done
        elif [ -f "$item" ]; then
            printf '%s ' "$item"
            sha256sum < "$item"
        else
            printf 'word %s\n' "$item"
        fi
    done | sha256sum | cut -d' ' -f1
}

wanted=$(digest)
if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$wanted" ]; then
    missing=0
    for file in $output; do
        [ -e "$file" ] || missing=1
    done
    if [ $missing -eq 0 ]; then
        echo "redo: $(basename "$stamp") is up to date"
        exit 0
    fi
fi

mkdir -p "$(dirname "$stamp")"
rm -f "$stamp"
"$@"
echo "$wanted" > "$stamp"
