#!/bin/sh
# Activity file cut short

# Keep the first entries of the table and the lines that apply it
set -eu
input=$1
count=$2
output=$3
entries=$(grep -c '^set "::so::activity(' "$input")
if [ "$entries" -le "$count" ]; then
  echo "truncate_activity: $input has $entries entries, not more than $count"
  exit 1
fi
{
  grep -m "$count" '^set "::so::activity(' "$input"
  grep -v '^set "::so::activity(' "$input"
} >"$output"
echo "truncate_activity: kept $count of $entries entries in $output"
