#!/bin/sh
# ============================================================================
# scheduler_equiv.sh : proves the scheduler of shared_searches.patch equal to
# the scheduler of the commit that it applies to
# ============================================================================
# Run from the project's root on a tree with runs/trials/shared_searches.patch
# applied. BAD=1 first breaks one output of the shared searches, so that the
# proof is seen to fail. Exit 0 only when Yosys proves every matched signal.
set -eu
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
git show HEAD:rtl/gather_bank/gb_scheduler.sv > "$work/gold_scheduler.sv"
git show HEAD:rtl/gather_bank/gb_oldest.sv > "$work/gold_oldest.sv"
classes=rtl/gather_bank/gb_oldest_classes.sv
if [ "${BAD:-0}" = 1 ]; then
  sed 's/!(older_held_even || older_held_odd)/!older_held_even/' "$classes" > "$work/classes.sv"
  classes="$work/classes.sv"
fi
cat > "$work/equiv.ys" <<YS
read_slang rtl/common/svd_pkg.sv $work/gold_scheduler.sv $work/gold_oldest.sv --top gb_scheduler
hierarchy -top gb_scheduler
proc; flatten; chformal -remove; delete t:\$check; opt_clean
rename gb_scheduler gold
design -stash gold
read_slang rtl/common/svd_pkg.sv rtl/gather_bank/gb_scheduler.sv $classes --top gb_scheduler
hierarchy -top gb_scheduler
proc; flatten; chformal -remove; delete t:\$check; opt_clean
rename gb_scheduler gate
design -stash gate
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
equiv_make gold gate equiv
hierarchy -top equiv
equiv_simple -undef
equiv_induct -undef
equiv_status -assert
YS
yosys -q -l "$work/equiv.log" "$work/equiv.ys"
grep "Of those cells" "$work/equiv.log"
