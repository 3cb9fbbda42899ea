#!/bin/sh
# Runs a command while holding one of the sign-off slots (lock files in
# DIR), waiting until one comes free:
#
#   scripts/signoff_slot.sh SLOTS DIR command...
#
# make signoff runs every configuration's sign-off as its own make job, so
# that a later release's ECO stage never waits for a job slot. This bounds
# how many of those sign-offs run at once: each holds 6 to 13 GB, and the
# spares stage's detailed route (up to 22 GB) ran out of memory beside four.
# Once DIR/open exists (the last ECO stage has ended) one slot more is used.

set -u
slots=${1:?slots}
dir=${2:?lock folder}
shift 2
[ $# -gt 0 ] || { echo "signoff_slot: no command"; exit 2; }
mkdir -p "$dir"
busy=200
while :; do
  n=$slots
  [ -e "$dir/open" ] && n=$((slots + 1))
  i=1
  while [ $i -le $n ]; do
    flock -n -E $busy "$dir/slot$i" "$@"
    status=$?
    [ $status -eq $busy ] || exit $status
    i=$((i + 1))
  done
  sleep 20
done
