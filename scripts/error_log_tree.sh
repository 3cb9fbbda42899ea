#!/bin/bash
# Lays out the release 1.2 copy: 1.1's RTL, bench, model and scripts with the
# patches of eco/ applied, and the design file that sign-off reads for it.
#
#   error_log_tree.sh FOLDER
#
# The copy is laid out beside the folder and replaces it only when its
# content differs, so that a sign-off or bench run reading the folder is never
# disturbed by a later call.
set -euo pipefail

tree=${1:-build/error_log}
fresh=$tree.fresh
rm -rf "$fresh" "$fresh.json"
mkdir -p "$fresh/tests/cases"
cp -r rtl tb model models scripts design.json "$fresh/"
cp -r tests/cases/faults "$fresh/tests/cases/faults"
for patch in eco/*.patch; do
  patch -s -p1 -d "$fresh" < "$patch" || { echo "error_log_tree: $patch does not apply"; exit 1; }
done
shopt -s nullglob
for fault in eco/faults/*.patch; do
  cp "$fault" "$fresh/tests/cases/faults/"
done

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
  echo "error_log_tree: $tree is up to date with $(ls eco/*.patch | wc -l) patches"
  exit 0
fi
rm -rf "$tree" "$tree.json"
mv "$fresh" "$tree"
mv "$fresh.json" "$tree.json"
echo "error_log_tree: $tree laid out from $(ls eco/*.patch | wc -l) patches"
