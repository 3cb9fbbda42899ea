#!/usr/bin/env bash
# Run a flow stage unless the content of its inputs matches the key stored beside its results.
#
#   flow_stage.sh STAGE INPUT... -- COMMAND...
#
# An input is a file, config:SECTION for that "## SECTION" of flow/config.mk,
# stage:NAME for an earlier stage's key, or text:WORDS.
set -euo pipefail

results=build/flow/results/asap7/rme/base
stage=$1
shift
inputs=()
while [ "$1" != "--" ]; do
  inputs+=("$1")
  shift
done
shift

key=$(
  for input in "${inputs[@]}"; do
    case $input in
      config:*) sed -n "/^## ${input#config:}\$/,/^## /p" flow/config.mk ;;
      stage:*) cat "$results/${input#stage:}.key" ;;
      text:*) echo "${input#text:}" ;;
      *) echo "$input"; cat "$input" ;;
    esac
  done | sha256sum | cut -c1-16
)

if [ -f "$results/$stage.key" ] && [ "$(cat "$results/$stage.key")" = "$key" ]; then
  echo "$stage: inputs unchanged since the last run ($key), results kept"
  exit 0
fi

mkdir -p "$results"
rm -f "$results/$stage.key"
"$@"
echo "$key" > "$results/$stage.key"
