#!/bin/sh
# Accept a failed own check only while signoff/pending lists it
# Usage: scripts/open_item.sh KEY
key=$1
if grep -qE "^$key[[:space:]]" signoff/pending 2>/dev/null; then
    echo "open item: $key failed and is listed in signoff/pending:"
    grep -E "^$key[[:space:]]" signoff/pending
    exit 0
fi
echo "open item: $key failed and is not listed in signoff/pending"
exit 1
