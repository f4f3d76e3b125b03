#!/usr/bin/env bash
# Content stamp of a stage's inputs: stamp.sh STAMP [--text WORDS].. PATH..
#
# The stamp lists a sha256 for every input file (a folder counts as all the
# files below it) and each --text as written. It is rewritten only when that list
# changes, so make rebuilds a stage on new content and never on a new date.
set -euo pipefail

stamp=$1
shift

mkdir -p "$(dirname "$stamp")"
list=$(mktemp "$stamp.XXXXXX")
trap 'rm -f "$list"' EXIT

while (($#)); do
    case $1 in
    --text)
        printf 'text %s\n' "$2" >>"$list"
        shift 2
        ;;
    *)
        if [[ -d $1 ]]; then
            find -L "$1" -type f -print0 | LC_ALL=C sort -z | xargs -0 -r sha256sum >>"$list"
        elif [[ -f $1 ]]; then
            sha256sum "$1" >>"$list"
        else
            echo "stamp: input $1 is missing" >&2
            exit 1
        fi
        shift
        ;;
    esac
done

if ! cmp -s "$list" "$stamp"; then
    chmod 644 "$list"
    mv "$list" "$stamp"
    echo "stamp: $(basename "$stamp" .sum) inputs changed"
fi
