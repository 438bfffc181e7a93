#!/usr/bin/env bash
# ============================================================================
# stamp.sh
# Content stamp of a stage's inputs
# ============================================================================
#
# Usage: scripts/stamp.sh STAMP FILE... [-- SETTING...]
#
# The stamp holds the SHA-256 of every file and the settings. It is rewritten
# only when that content changes, so make redoes a stage on a change of
# content and never on a date alone.

set -euo pipefail

stamp=$1
shift

files=()
while (($#)) && [[ $1 != -- ]]; do
    files+=("$1")
    shift
done
if (($#)); then
    shift
fi

# Two makes can stamp the same stage at once, so each writes a file of its
# own and the rename is atomic.
mkdir -p "$(dirname "$stamp")"
next=$(mktemp "$stamp.XXXXXX")
trap 'rm -f "$next"' EXIT
{
    if ((${#files[@]})); then
        sha256sum -- "${files[@]}"
    fi
    if (($#)); then
        printf 'setting %s\n' "$@"
    fi
} >"$next"

if ! cmp -s "$next" "$stamp"; then
    mv "$next" "$stamp"
fi
