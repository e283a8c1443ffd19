#!/bin/sh
# Content stamp of a stage's inputs
# Rewrites the stamp only when the hash of the inputs changes, so make redoes a stage on content, not dates.
set -e
stamp=$1
shift
mkdir -p "$(dirname "$stamp")"
for input in "$@"; do
    if [ ! -e "$input" ]; then
        echo "stamp: missing input $input" >&2
        exit 1
    fi
done
sha256sum "$@" > "$stamp.new"
if cmp -s "$stamp.new" "$stamp"; then
    rm -f "$stamp.new"
else
    mv "$stamp.new" "$stamp"
    echo "stamp: inputs of $(basename "$(dirname "$stamp")") changed"
fi
