#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# stage.sh
# Runs a flow stage when the hash of its inputs changes
# ------------------------------------------------------------------------------

# stage.sh STAMP OUTPUT INPUT.. -- COMMAND..
# An input FILE:Title stands for the section of FILE under that ruled title.
# Inputs are named relative to the project folder in the hash, so that two
# checkouts of one commit agree on every stage.
set -euo pipefail

stamp=$1
output=$2
shift 2

inputs=()
while [[ $# -gt 0 && $1 != -- ]]; do
    inputs+=("$1")
    shift
done
shift

section() {
    awk -v title="# $2" '
        /^# -+$/ { state = (state == "title") ? "body" : "rule"; next }
        state == "rule" && /^# / { keep = ($0 == title); state = "title"; next }
        state == "body" && keep { print }
    ' "$1"
}

hash=$(
    for input in "${inputs[@]}"; do
        if [[ $input == *:* ]]; then
            file=${input%%:*}
            echo "== ${input#"$PWD"/}"
            section "$file" "${input#*:}"
        else
            [[ -f $input ]] || { echo "stage.sh: missing input $input" >&2; exit 1; }
            echo "== ${input#"$PWD"/}"
            cat "$input"
        fi
    done | sha256sum | cut -d' ' -f1
)

name=$(basename "$stamp")
if [[ -f $stamp && -f $output && $(cat "$stamp") == "$hash" ]]; then
    echo "$name: inputs unchanged, kept"
    exit 0
fi

rm -f "$stamp"
echo "$name: running"
"$@"
mkdir -p "$(dirname "$stamp")"
echo "$hash" > "$stamp"
