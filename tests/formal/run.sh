#!/usr/bin/env bash
# Proof behind the shift-mode exception on the reset synchronizer, run on the RTL and on a copy whose bypass
# selects the synchronizer in scan mode, which must fail. Exit 0 only if the RTL proves and the copy fails.
set -euo pipefail

cd "$(dirname "$0")/../.."
work=${1:-build/formal/reset_bypass}
rm -rf "$work"
mkdir -p "$work"

# The faulty copy swaps the bypass's two inputs.
sed 's/scan_mode ? rst_n : stage2/scan_mode ? stage2 : rst_n/' rtl/lib/reset_sync.v > "$work/reset_sync_faulty.v"
if cmp -s rtl/lib/reset_sync.v "$work/reset_sync_faulty.v"; then
    echo "reset_bypass: the faulty copy is the same as the RTL; the bypass line was not found"
    exit 1
fi

prove() {
    local name=$1 rtl=$2
    cat > "$work/$name.sby" <<SBY
[options]
mode prove
depth 4

[engines]
smtbmc yices

[script]
read -formal reset_sync.v reset_bypass.sv
prep -top reset_bypass_check

[files]
reset_sync.v $rtl
reset_bypass.sv $PWD/tests/formal/reset_bypass.sv
SBY
    sby -f -d "$work/$name" "$work/$name.sby" > "$work/$name.log" 2>&1 || true
    if [ -f "$work/$name/status" ]; then
        cut -d' ' -f1 "$work/$name/status"
    else
        echo ERROR
    fi
}

rtl_status=$(prove rtl "$PWD/rtl/lib/reset_sync.v")
faulty_status=$(prove faulty "$PWD/$work/reset_sync_faulty.v")
echo "reset_bypass: RTL $rtl_status (expected PASS), faulty copy $faulty_status (expected FAIL)"
[ "$rtl_status" = PASS ] && [ "$faulty_status" = FAIL ]
