#!/usr/bin/env bash
log=$1
pattern='\[ERROR|\[WARNING STA-[0-9]+\] .*not found|no valid objects|unconstrained endpoint|unclocked|combinational loop'
# STA-1111 names a timing arc of a fast-corner cell that its slow twin lacks. It is a library
# note, not an SDC name that matches nothing.
if grep -v 'WARNING STA-1111' "$log" | grep -E "$pattern"; then
  echo "$log: an SDC name matches nothing, an endpoint is unconstrained or a step failed" >&2
  exit 1
fi
