#!/bin/sh
# Runs a command while holding a sign-off slot (a lock file in DIR), waiting
# until one comes free:
#
#   scripts/signoff_slot.sh SLOTS DIR command...
#
# make signoff runs every configuration's sign-off as its own make job, so
# that a later release's ECO stage never waits for a job slot. This bounds
# how many of those sign-offs run at once: one until DIR/wide exists (the
# spares stage has ended), SLOTS after. A sign-off with its children peaks
# at about 14.5 GB and the spares stage's detailed route at 22 GB, and that
# route was killed for lack of memory beside four sign-offs.

set -u
slots=${1:?slots}
dir=${2:?lock folder}
shift 2
[ $# -gt 0 ] || { echo "signoff_slot: no command"; exit 2; }
mkdir -p "$dir"
busy=200
while :; do
  n=1
  [ -e "$dir/wide" ] && n=$slots
  i=1
  while [ $i -le $n ]; do
    flock -n -E $busy "$dir/slot$i" "$@"
    status=$?
    [ $status -eq $busy ] || exit $status
    i=$((i + 1))
  done
  sleep 20
done
