#!/bin/bash
# Runs a command while sampling the machine's memory in use every five
# seconds, and reports the peak when the command ends.
# Usage: memory_peak.sh LOG COMMAND...
set -u
log=$1
shift
mkdir -p "$(dirname "$log")"
: > "$log"
sample() {
  awk -v now="$(date +%s)" '/^MemTotal:/ {total = $2} /^MemAvailable:/ {free = $2}
    END {printf "%d %.1f\n", now, (total - free) / 1048576}' /proc/meminfo >> "$log"
}

sample
( while true; do sleep 5; sample; done ) &
sampler=$!
start=$(date +%s)
"$@"
status=$?
kill $sampler 2>/dev/null
wait $sampler 2>/dev/null
test -s "$log" || { echo "memory_peak: no sample in $log"; exit 1; }
peak=$(sort -k2 -g "$log" | tail -1)
echo "memory in use: peak $(echo "$peak" | cut -d' ' -f2) GiB at $(( $(echo "$peak" | cut -d' ' -f1) - start )) s of $(( $(date +%s) - start )) s"
exit $status
