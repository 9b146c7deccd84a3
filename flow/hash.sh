#!/bin/sh
# Rewrites the stamp only when the inputs' contents change, so that make
# restarts a stage on changed content and never on a touched date.
# FILE@a,b hashes only the sections of FILE that start with the label
# comments "# a" and "# b", a section running to the next label that
# follows a blank line.
set -eu
stamp=$1
shift
for input in "$@"; do
    if [ ! -f "${input%@*}" ]; then
        echo "hash: ${input%@*} not found" >&2
        exit 1
    fi
done
sum=$(for input in "$@"; do
    echo "$input"
    case $input in
        *@*)
            file=${input%@*}
            awk -v wanted=",${input##*@}," 'BEGIN { blank = 1 }
                /^# / && blank { keep = index(wanted, "," substr($0, 3) ",") > 0 }
                { blank = ($0 == "") }
                keep' "$file" | sha256sum
            ;;
        *)
            sha256sum < "$input"
            ;;
    esac
done | sha256sum | cut -d' ' -f1)
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$sum" ]; then
    mkdir -p "$(dirname "$stamp")"
    echo "$sum" > "$stamp"
fi
