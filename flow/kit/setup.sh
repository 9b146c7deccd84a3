#!/bin/sh
set -eu

source_dir=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7
target=${1:?usage: setup.sh TARGET_DIR}
withdrawn=fakeram_256x128

test -d "$source_dir" || { echo "kit: $source_dir not found" >&2; exit 1; }

rm -rf "$target.tmp"
mkdir -p "$(dirname "$target")"
cp -R "$source_dir" "$target.tmp"

# withdrawn views
find "$target.tmp" -name "*$withdrawn*" -print | sort > "$target.tmp/withdrawn.txt"
test -s "$target.tmp/withdrawn.txt" || { echo "kit: no $withdrawn views found in $source_dir" >&2; exit 1; }
xargs rm -f < "$target.tmp/withdrawn.txt"

# references in configuration files
grep -rlI "$withdrawn" "$target.tmp" | grep -v '/withdrawn.txt$' | while read -r file; do
    sed -i "/$withdrawn/d" "$file"
    echo "$file" >> "$target.tmp/withdrawn.txt"
done

left=$(grep -rlI "$withdrawn" "$target.tmp" | grep -v '/withdrawn.txt$' || true)
if [ -n "$left" ]; then
    echo "kit: $withdrawn still named in $left" >&2
    exit 1
fi
if find "$target.tmp" -name "*$withdrawn*" | grep -q .; then
    echo "kit: $withdrawn views remain" >&2
    exit 1
fi

sed -i "s|^$target.tmp/||" "$target.tmp/withdrawn.txt"
rm -rf "$target"
mv "$target.tmp" "$target"
echo "kit: $target built without $withdrawn ($(wc -l < "$target/withdrawn.txt") files removed or edited)"
