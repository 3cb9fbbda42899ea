#!/bin/bash
# Lays out the release 1.2 copy: 1.1's RTL, bench, model and scripts with the
# patches of eco/ applied, and the design file that sign-off reads for it.
# A later release's copy names its own patch set, which is applied on top of
# release 1.2's and whose faults join release 1.2's.
#
#   error_log_tree.sh FOLDER [PATCH_SET]
#
# The copy is laid out beside the folder and replaces it only when its
# content differs, so that a sign-off or bench run reading the folder is never
# disturbed by a later call.
set -euo pipefail

tree=${1:-build/error_log}
patch_set=${2:-}
patches=(eco/*.patch)
shopt -s nullglob
if [ -n "$patch_set" ]; then
  set_patches=("$patch_set"/*.patch)
  [ ${#set_patches[@]} -gt 0 ] || { echo "error_log_tree: no patches in $patch_set"; exit 1; }
  patches+=("${set_patches[@]}")
fi

fresh=$tree.fresh
rm -rf "$fresh" "$fresh.json"
mkdir -p "$fresh/tests/cases"
cp -r rtl tb model models scripts design.json "$fresh/"
cp -r tests/cases/faults "$fresh/tests/cases/faults"
for patch in "${patches[@]}"; do
  patch -s -p1 -d "$fresh" < "$patch" || { echo "error_log_tree: $patch does not apply"; exit 1; }
done
for fault in eco/faults/*.patch; do
  cp "$fault" "$fresh/tests/cases/faults/"
done

# The patch set's faults must not replace one of release 1.2, or the later
# copy would lose a fault that its bench still has to catch.
if [ -n "$patch_set" ]; then
  for fault in "$patch_set"/faults/*.patch; do
    name=$(basename "$fault")
    [ ! -e "$fresh/tests/cases/faults/$name" ] || { echo "error_log_tree: $fault replaces a fault of the same name"; exit 1; }
    cp "$fault" "$fresh/tests/cases/faults/"
  done
fi

# The copy's design.json names its files from the copy, as its own scripts
# read it; sign-off reads paths from the project's root.
python3 - "$tree" "$fresh.json" "$fresh/design.json" <<'PY'
import json, sys
tree, out, source = sys.argv[1:4]
design = json.load(open(source))
design["files"] = [tree + "/" + name for name in design["files"]]
bench = design["bench"]
bench["files"] = [tree + "/" + name for name in bench["files"]]
bench["inc"] = [tree + "/" + name for name in bench["inc"]]
design["model"] = tree + "/" + design["model"]
json.dump(design, open(out, "w"), indent=1)
PY

if [ -d "$tree" ] && [ -f "$tree.json" ] && diff -rq "$tree" "$fresh" > /dev/null && cmp -s "$tree.json" "$fresh.json"; then
  rm -rf "$fresh" "$fresh.json"
  echo "error_log_tree: $tree is up to date with ${#patches[@]} patches"
  exit 0
fi
rm -rf "$tree" "$tree.json"
mv "$fresh" "$tree"
mv "$fresh.json" "$tree.json"
echo "error_log_tree: $tree laid out from ${#patches[@]} patches"
