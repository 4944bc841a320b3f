#!/bin/bash
# Maps the ECO patch module onto the spare modules' cells: eco_map.sh OUTPUT INPUT LIBRARY_LIST DONT_USE_LIST
set -euo pipefail
output=$1 input=$2
libraries=()
while read -r library; do libraries+=(--lib "$library"); done < "$3"
excluded=()
while read -r cell; do excluded+=(--dont-use "$cell"); done < "$4"
exec gatesyn --top eco_patch --threads 1 "${libraries[@]}" "${excluded[@]}" -o "$output" "$input"
