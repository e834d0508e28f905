#!/bin/sh
# Respin sources from the base and the ECO patches
# Usage: eco/respin_sources.sh OUT PATCH...
# Writes OUT/rtl, OUT/tb, OUT/vqm_bench.f, OUT/bench_files and OUT/design.json. Stops on the first
# patch that does not apply exactly, so that a patch written against an older base is never half applied.
set -eu

out=$1
shift
stage=$out/stage

# Copy the base sources
echo "respin: copying rtl/ and tb/ to $stage"
rm -rf "$stage"
mkdir -p "$stage"
cp -r rtl tb "$stage/"

# Apply each patch without fuzz
for patch_file in "$@"; do
  echo "respin: applying $patch_file"
  if ! patch -p1 -F0 --batch --forward --no-backup-if-mismatch -d "$stage" < "$patch_file"; then
    echo "respin: $patch_file does not apply to the base sources; regenerate it against main" >&2
    exit 1
  fi
done
if find "$stage" -name '*.rej' -o -name '*.orig' | grep -q .; then
  echo "respin: patch left rejects or originals in $stage" >&2
  exit 1
fi

# Replace only the files whose content changed
mkdir -p "$out/rtl" "$out/tb"
rsync -rc --delete "$stage/rtl/" "$out/rtl/"
rsync -rc --delete "$stage/tb/" "$out/tb/"
rm -rf "$stage"

# Point the bench list at the copy
sed -e "s#^rtl/#$out/rtl/#" -e "s#^tb/#$out/tb/#" tests/cases/vqm_bench.f > "$out/vqm_bench.f.new"
if cmp -s "$out/vqm_bench.f.new" "$out/vqm_bench.f"; then
  rm "$out/vqm_bench.f.new"
else
  mv "$out/vqm_bench.f.new" "$out/vqm_bench.f"
fi

# List the files that the bench list names, for the content stamp of the bench
sed -e '/^\/\//d' -e '/^+/d' -e "s#^\$PDK_ROOT#$PDK_ROOT#" "$out/vqm_bench.f" > "$out/bench_files"

# Point the design description at the copy
python3 - "$out" <<'PYTHON'
import json
import sys

out = sys.argv[1]
design = json.load(open("design.json"))


def moved(path):
    if path.startswith("rtl/") or path.startswith("tb/"):
        return out + "/" + path
    return path


design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["model"] = moved(design["model"])
for path in design["files"] + design["bench"]["files"]:
    open(path).close()
with open(out + "/design.json", "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
PYTHON
echo "respin: sources in $out/rtl and $out/tb, design description in $out/design.json"
