#!/usr/bin/env bash
# Usage: tb/proofs/run.sh [PROOF...]   (default: every tb/proofs/*.sby; PROOF_DIR sets the work folder)
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${PROOF_DIR:-$root/build/proofs}
# The solver's helpers hang where TMPDIR is long
export TMPDIR=/tmp

proofs=("$@")
if [ ${#proofs[@]} -eq 0 ]; then
  for file in "$root"/tb/proofs/*.sby; do
    proofs+=("$(basename "$file" .sby)")
  done
fi

# SOURCES
# The frontend takes no concurrent assertion, so the RTL copies drop theirs. A proof that
# needs one as its environment restates it as an assumption.
mkdir -p "$work/src"
for file in "$root"/rtl/*.sv; do
  grep -v 'assert property' "$file" > "$work/src/$(basename "$file")"
done
cp "$root"/sim/models/*.sv "$root"/tb/proofs/*.sv "$root"/tb/proofs/*.sby "$work/src/"

# PROOFS
status=0
for proof in "${proofs[@]}"; do
  start=$(date +%s)
  (cd "$work/src" && sby -f -d "$work/$proof" "$proof.sby") > "$work/$proof.log" 2>&1
  seconds=$(( $(date +%s) - start ))
  verdict=$(grep -o 'DONE ([A-Z]*' "$work/$proof.log" | tail -1 | cut -d'(' -f2)
  [ "$verdict" = PASS ] || status=1
  printf '%-16s %-8s %5d s\n' "$proof" "${verdict:-ERROR}" "$seconds"
done
exit $status
