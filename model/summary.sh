#!/bin/sh
# One run's summary for results.txt; fails unless the run ended as expected
name=$1
expect=$2
log=$3

status=$(sed -n 's/^exit status //p' "$log")
states=$(grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired in' "$log" | tail -n 1 | sed 's/^[[:space:]]*//')
error=$(sed -n '/error trace for the error:/{n;n;p;}' "$log" | head -n 1 | sed 's/^[[:space:]]*//')
if [ -z "$states" ] || [ -z "$status" ]; then
  echo "$name: no state count or exit status in $log" >&2
  exit 1
fi

echo "$name"
if [ "$expect" = pass ]; then
  if [ "$status" != 0 ] || ! grep -q '^[[:space:]]*No error found\.' "$log"; then
    echo "$name: failed with exit status $status: $error" >&2
    exit 1
  fi
  echo "  no error found"
  grep 'cover ".*" hit' "$log" | sed 's/^[[:space:]]*/  /'
else
  # the faulty variant must still be caught
  if [ "$status" = 0 ] || ! echo "$error" | grep -Eq "$expect"; then
    echo "$name: expected an error matching '$expect', got exit status $status: $error" >&2
    exit 1
  fi
  echo "  expected error: $error"
fi
echo "  $states"
echo
