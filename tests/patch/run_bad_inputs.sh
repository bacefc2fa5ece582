#!/bin/bash
# Patch checks on good and bad inputs

set -u
cd "$(dirname "$0")/../.."

# Bad copies go beside the built netlists of releases 1.2 and 1.3
released=build/spares/pnr
patched=build/eco2/pnr
work=build/patch-selftest
patch=eco/saturation/patch.txt
lef_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lef
lefs=$(for vt in R L SL; do echo "$lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef"; done)
kinds=inv,inv_strong,buf,buf_strong,nand2,nor2,ao21,ao22,oa21,oa22,xor2,sdff,dff
limits="--general-p95 25 --general-max 80 --arithmetic-p95 15 --arithmetic-max 30 --skip *_port_buffer"
taken=$(awk '$1 == "spare" {printf " --taken spare_%s_%s", $2, $3}' $patch)
rm -rf $work
mkdir -p $work
as_expected=0
unexpected=0

for file in $released/polc_top/6_final.v $released/strip/polc_top/6_final.v $patched/polc_top/6_final.v \
            $patched/strip/polc_top/6_final.v $patched/polc_top/6_final.def; do
    [ -f $file ] || { echo "patch-checks-selftest: missing $file"; exit 1; }
done

# Run one case and judge its exit status and the line that names the cause
# $1 pass or fail, $2 case, $3 pattern that the log must hold, then the command
run_case() {
    local want=$1 name=$2 pattern=$3
    shift 3
    "$@" > $work/$name.log 2>&1
    local status=$?
    local verdict=FAIL
    if [ "$want" = pass ] && [ $status -eq 0 ] && grep -qE -- "$pattern" $work/$name.log; then
        verdict=PASS
    elif [ "$want" = fail ] && [ $status -eq 1 ] && grep -qE -- "$pattern" $work/$name.log; then
        verdict=PASS
    fi
    if [ $verdict = PASS ]; then as_expected=$((as_expected + 1)); else unexpected=$((unexpected + 1)); fi
    echo "$verdict  $name: expected to $want, exit status $status"
    grep -E -m 2 -- "$pattern" $work/$name.log | cut -c 1-160 | sed 's/^ */        /'
}

# Bad copies of the patched netlists
# A taken spare's input on another net in the strip
sed '/spare_g11_oa21 (/,/;/ s/\.B(eco2_beat_live)/.B(eco1_n09047)/' \
    $patched/strip/polc_top/6_final.v > $work/strip_spare_input.v
# A released pin that the patch does not name, moved in the base
sed '/u_integrator.commands_saturated\[1\]/,/;/ s/\.D(\([^)]*\))/.D(eco2_sum1)/' \
    $patched/polc_top/6_final.v > $work/base_extra_move.v
for copy in strip_spare_input base_extra_move; do
    cmp -s $work/$copy.v $patched/polc_top/6_final.v && { echo "patch-checks-selftest: $copy is unchanged"; exit 1; }
    cmp -s $work/$copy.v $patched/strip/polc_top/6_final.v && { echo "patch-checks-selftest: $copy is unchanged"; exit 1; }
done

echo "== checks/patch_compare.py"
both="base=$released/polc_top/6_final.v,$patched/polc_top/6_final.v strip=$released/strip/polc_top/6_final.v,$patched/strip/polc_top/6_final.v"
run_case pass patch_both 'PASS \(21 spares and 4 moved pins' python3 checks/patch_compare.py $patch $both
run_case fail patch_spare_input 'spare_g11_oa21.B went from' python3 checks/patch_compare.py $patch \
    base=$released/polc_top/6_final.v,$patched/polc_top/6_final.v strip=$released/strip/polc_top/6_final.v,$work/strip_spare_input.v
run_case fail patch_extra_move 'which the patch does not name' python3 checks/patch_compare.py $patch \
    base=$released/polc_top/6_final.v,$work/base_extra_move.v strip=$released/strip/polc_top/6_final.v,$patched/strip/polc_top/6_final.v
run_case fail patch_one_revision 'fewer than two revisions' python3 checks/patch_compare.py $patch \
    base=$released/polc_top/6_final.v,$patched/polc_top/6_final.v
run_case fail patch_unreleased 'patch puts it on|is not on' python3 checks/patch_compare.py $patch \
    base=$patched/polc_top/6_final.v,$patched/polc_top/6_final.v strip=$released/strip/polc_top/6_final.v,$patched/strip/polc_top/6_final.v

echo "== checks/spare_compare.py with the patch's spares taken"
lef_options=$(for lef in $lefs; do echo "--lef $lef"; done)
run_case pass compare_taken 'spare_compare: PASS' python3 checks/spare_compare.py $patched/polc_top/6_final.v \
    $patched/strip/polc_top/6_final.v $lef_options --patch $patch
run_case fail compare_not_taken 'is on eco2_|not open' python3 checks/spare_compare.py $patched/polc_top/6_final.v \
    $patched/strip/polc_top/6_final.v $lef_options
run_case fail compare_taken_differs 'spare_g11_oa21.B is on' python3 checks/spare_compare.py $patched/polc_top/6_final.v \
    $work/strip_spare_input.v $lef_options --patch $patch

echo "== checks/spare_reach.py on the remaining pool"
run_case pass reach_remaining 'spare_reach: PASS' python3 checks/spare_reach.py $patched/polc_top/6_final.def $lefs \
    --kinds $kinds $limits $taken
run_case fail reach_unknown_taken 'are not in the DEF' python3 checks/spare_reach.py $patched/polc_top/6_final.def $lefs \
    --kinds $kinds $limits $taken --taken spare_g99_nor2
all_nor2=$(grep -o 'spare_g[0-9]*_nor2 ' $patched/polc_top/6_final.def | sort -u | sed 's/^/--taken /')
run_case fail reach_kind_taken 'nor2 missing' python3 checks/spare_reach.py $patched/polc_top/6_final.def $lefs \
    --kinds $kinds $limits $all_nor2

echo "patch-checks-selftest: $as_expected as expected, $unexpected not"
[ $unexpected -eq 0 ]
