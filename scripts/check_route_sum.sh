#!/bin/sh
# A routed DEF's checksum, header aside, against a recorded one.
#   scripts/check_route_sum.sh DEF RECORD
set -eu
def=$1 record=$2
[ -s "$def" ] || { echo "FAIL route checksum: no DEF $def"; exit 1; }
[ -s "$record" ] || { echo "FAIL route checksum: no record $record"; exit 1; }
grep -q '^DIEAREA' "$def" || { echo "FAIL route checksum: no DIEAREA line in $def"; exit 1; }
sum=$(sed '1,/^DIEAREA/{/^DIEAREA/!d}' "$def" | sha256sum | cut -d' ' -f1)
want=$(tr -d ' \n' < "$record")
if [ "$sum" = "$want" ]; then
  echo "PASS route checksum $sum"
else
  echo "FAIL route checksum $sum, recorded $want"
  exit 1
fi
