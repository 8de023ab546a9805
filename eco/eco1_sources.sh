#!/bin/sh
# Copy of release 1.0's sources with the ECO patches applied (eco1_sources.sh FOLDER DESIGN PATCH...)
set -eu
folder=$1
design=$2
shift 2

rm -rf "$folder"
mkdir -p "$folder"
cp -r rtl tb model tests design.json "$folder"
rm -rf "$folder/model/__pycache__"

# Fuzz 0, so that a patch that no longer fits release 1.0 fails here
for patch in "$@"; do
    patch -p1 --fuzz=0 --no-backup-if-mismatch -d "$folder" < "$patch"
done

# Cases written again by the patched model
python3 "$folder/model/lpd_model.py" --selftest
python3 "$folder/model/gen_cases.py"

# Sources and bench data named from the project's root. The specification and the flow stay release 1.0's.
python3 - "$folder" "$design" <<'PYTHON'
import json
import sys

folder, design = sys.argv[1:]
description = json.load(open(f"{folder}/design.json"))
bench = description["bench"]
for entry, key in ((description, "files"), (description, "inc"), (bench, "files"), (bench, "inc"), (bench, "data")):
    entry[key] = [f"{folder}/{path}" for path in entry[key]]
description["model"] = f"{folder}/{description['model']}"
with open(design, "w") as handle:
    json.dump(description, handle, indent=2)
    handle.write("\n")
PYTHON
