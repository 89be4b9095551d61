#!/bin/sh
# ==============================================================
# twiddle_hold.sh  prove the row hold against release 1.0.1
# ==============================================================

# Usage: twiddle_hold.sh OUT [UNIT]
# UNIT is the twiddle unit under proof, rtl/smp_twiddle.v by default.
# Exit 0 is a proof, 2 a difference with a trace, 1 no answer.

set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
out=$1
unit=${2:-$root/rtl/smp_twiddle.v}
reference=283188b

rm -rf "$out" && mkdir -p "$out/in" || exit 1
cp "$root/rtl/smp_clock_gate.v" "$root/tb/models/ICGx2_ASAP7_75t_L.v" \
   "$root/tests/proofs/sram_cut.v" "$root/tests/proofs/proof_reset.v" \
   "$root/tests/proofs/twiddle_hold_miter.v" "$root/tests/proofs/twiddle_hold.ys" \
   "$out/in/" || exit 1
cp "$unit" "$out/in/smp_twiddle.v" || exit 1
git -C "$root" show "$reference:rtl/smp_twiddle.v" > "$out/in/smp_twiddle_ref.v" || exit 1
cp "$root/tests/proofs/twiddle_hold.sby" "$out/" || exit 1

cd "$out" || exit 1
timeout --kill-after=30 1800 sby -f twiddle_hold.sby > sby.log 2>&1
status=$?
line=$(grep -h "DONE (" sby.log | tail -n 1 | sed 's/.*\] //')
echo "twiddle_hold: exit $status, $line"
case "$status:$line" in
  0:"DONE (PASS"*) exit 0 ;;
  2:"DONE (FAIL"*) exit 2 ;;
  *)               exit 1 ;;
esac
