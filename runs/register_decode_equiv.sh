#!/bin/bash
# Proof that rtl/tdi_regs.sv gives the same values as the register file
# before its write enables were split from write_ok (runs/register_decode.rst).
#   runs/register_decode_equiv.sh [GOLD_REV]        proof; exit 0 only when every output and register is proven equal
#   BAD=1 runs/register_decode_equiv.sh [GOLD_REV]  the same proof with the pending-commit term dropped from
#                                                    the new sched_write; it must fail
# GOLD_REV is the last commit with the old decode (default d9bd7e2^).
set -euo pipefail
rev=${1:-d9bd7e2^}
root=$(git rev-parse --show-toplevel)
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
git -C "$root" show "$rev:rtl/tdi_regs.sv" | sed 's/^module tdi_regs\b/module tdi_regs_gold/' > "$work/gold.sv"
sed 's/^module tdi_regs\b/module tdi_regs_gate/' "$root/rtl/tdi_regs.sv" > "$work/gate.sv"
if [ "${BAD:-0}" = 1 ]; then
    sed -i 's/assign sched_write = write_cmd \&\& !commit_pending/assign sched_write = write_cmd/' "$work/gate.sv"
    grep -q 'assign sched_write = write_cmd$' "$work/gate.sv" || { echo "equiv: the bad input was not planted"; exit 2; }
fi
cat > "$work/equiv.ys" <<YS
read_slang $work/gold.sv $root/rtl/tdi_sync.sv --top tdi_regs_gold
proc; flatten; opt_clean
design -stash gold
read_slang $work/gate.sv $root/rtl/tdi_sync.sv --top tdi_regs_gate
proc; flatten; opt_clean
design -copy-from gold -as tdi_regs_gold tdi_regs_gold
opt -fast
async2sync
equiv_make tdi_regs_gold tdi_regs_gate equiv
hierarchy -top equiv
equiv_simple -seq 3
equiv_induct -seq 3
equiv_status -assert
YS
if yosys -q -l "$work/equiv.log" "$work/equiv.ys" > /dev/null 2>&1; then
    grep -E 'Found [0-9]+ \$equiv cells|proven and' "$work/equiv.log"
    echo "equiv: tdi_regs equal to $rev"
else
    grep -E 'Unproven|ERROR' "$work/equiv.log" | head -5
    echo "equiv: tdi_regs NOT proven equal to $rev"
    exit 1
fi
