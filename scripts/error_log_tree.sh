#!/bin/bash
# Lays out the release 1.2 copy: 1.1's RTL, bench, model and scripts with the
# patches of eco/ applied, and the design file that sign-off reads for it.
#
#   error_log_tree.sh FOLDER
set -euo pipefail

tree=${1:-build/error_log}
rm -rf "$tree" "$tree.json"
mkdir -p "$tree/tests/cases"
cp -r rtl tb model models scripts design.json "$tree/"
cp -r tests/cases/faults "$tree/tests/cases/faults"
for patch in eco/*.patch; do
  patch -s -p1 -d "$tree" < "$patch" || { echo "error_log_tree: $patch does not apply"; exit 1; }
done
shopt -s nullglob
for fault in eco/faults/*.patch; do
  cp "$fault" "$tree/tests/cases/faults/"
done

# The copy's design.json names its files from the copy, as its own scripts
# read it; sign-off reads paths from the project's root.
python3 - "$tree" <<'PY'
import json, sys
tree = sys.argv[1]
design = json.load(open(tree + "/design.json"))
design["files"] = [tree + "/" + name for name in design["files"]]
bench = design["bench"]
bench["files"] = [tree + "/" + name for name in bench["files"]]
bench["inc"] = [tree + "/" + name for name in bench["inc"]]
design["model"] = tree + "/" + design["model"]
json.dump(design, open(tree + ".json", "w"), indent=1)
PY
echo "error_log_tree: $tree laid out from $(ls eco/*.patch | wc -l) patches"
