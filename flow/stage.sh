#!/usr/bin/env bash
# ============================================================================
# stage.sh : run one flow stage when its inputs changed
# ============================================================================
#
# stage.sh BUILD STAGE PREVIOUS "INPUTS" "SETTINGS" COMMAND...
#
# The key of a stage hashes the contents of its inputs (files, or FILE:TITLE
# for one ruled section of a make file), its settings and the key of the stage
# before it. A stage whose key matches its stamp is skipped.

set -euo pipefail

build=$1
stage=$2
previous=$3
inputs=$4
settings=$5
shift 5

# Lines of one ruled section of a make file, FILE:TITLE
section() {
    awk -v title="# $2" '
        /^# -+$/ && closing { closing = 0; next }
        /^# -+$/ { opened = 1; next }
        opened { opened = 0; inside = ($0 == title); closing = 1; next }
        inside' "$1"
}

stamps=$build/stamps
mkdir -p "$stamps"

key=$(
    {
        if [ -n "$previous" ]; then
            cat "$stamps/$previous.key"
        fi
        echo "$settings"
        for input in $(printf '%s\n' $inputs | sort -u); do
            echo "$input"
            case $input in
                *:*) section "${input%%:*}" "${input#*:}" | sha256sum ;;
                *)   sha256sum < "$input" ;;
            esac
        done
    } | sha256sum | cut -d' ' -f1
)

if [ -f "$stamps/$stage.key" ] && [ "$(cat "$stamps/$stage.key")" = "$key" ]; then
    echo "$stage: up to date ($key)"
    exit 0
fi

rm -f "$stamps/$stage.key"
start=$(date +%s)
"$@"
echo "$key" > "$stamps/$stage.key"
echo "$stage: done in $(( $(date +%s) - start )) s"
