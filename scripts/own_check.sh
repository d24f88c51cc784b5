#!/bin/bash
# Run one of the project's own checks under its key. A failing check whose key stands in
# signoff/pending is reported as open and does not stop the caller; a passing one whose
# key is still listed fails, so that the row gets removed.
set -u

key="$1"
shift
listed=$(awk -v key="$key" '$1 == key { $1 = ""; sub(/^ +/, ""); print; exit }' signoff/pending 2>/dev/null)

"$@"
status=$?

if [ "$status" -eq 0 ]; then
    if [ -n "$listed" ]; then
        echo "CHECK $key passed but is listed in signoff/pending: remove its row"
        exit 1
    fi
    echo "CHECK $key passed"
    exit 0
fi

if [ -n "$listed" ]; then
    echo "CHECK $key OPEN (exit $status): $listed"
    exit 0
fi
echo "CHECK $key FAILED (exit $status)"
exit "$status"
