#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# stage.sh : rerun a flow stage only when its inputs change
# -----------------------------------------------------------------------------

set -euo pipefail

folder=$1
inputs=$2
settings=$3
shift 3

for file in $inputs; do
  if [[ ! -f $file ]]; then
    echo "stage $folder: input $file is missing" >&2
    exit 1
  fi
done

# Key of the input files' content and the settings text, kept by the last
# run that passed. Paths are left out, so that another checkout of the same
# files finds its stages current.
key=$( { sha256sum $inputs | cut -d' ' -f1; printf '%s\n' "$settings"; } | sha256sum | cut -d' ' -f1 )

mkdir -p "$folder"
if [[ -f $folder/inputs.sha256 && $(cat "$folder/inputs.sha256") == "$key" ]]; then
  echo "stage $folder: inputs unchanged, kept"
  exit 0
fi

rm -f "$folder/inputs.sha256"
"$@"
echo "$key" > "$folder/inputs.sha256"
