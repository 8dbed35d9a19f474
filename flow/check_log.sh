#!/usr/bin/env bash
log=$1
pattern='\[ERROR|\[WARNING STA-[0-9]+\] .*not found|no valid objects|unconstrained endpoint|unclocked|combinational loop'
if grep -E "$pattern" "$log"; then
  echo "$log: an SDC name matches nothing, an endpoint is unconstrained or a step failed" >&2
  exit 1
fi
