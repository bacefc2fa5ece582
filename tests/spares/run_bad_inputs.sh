#!/bin/bash
# Spare-pool checks on good and bad inputs

set -u
cd "$(dirname "$0")/../.."

# Synthetic pools go on copies of the released layouts, which SPARES_TEST_RELEASE holds
release=${SPARES_TEST_RELEASE:-build}
work=build/spares-selftest
checksums="python3 $PWD/checks/release_checksums.py"
lef_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lef
lefs=$(for vt in R L SL; do echo "$lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef"; done)
general=inv,inv_strong,buf,buf_strong,nand2,nor2,ao21,ao22,oa21,oa22,xor2,sdff
limits="--general-p95 25 --general-max 60 --arithmetic-p95 15 --arithmetic-max 30"
top_pool="--module polc_top --top --general-grid 20 12 --arithmetic-grid 30 20"
top_pool+=" --general-clusters 36 --arithmetic-clusters 16"
partition_pool="--module polc_partition --general-grid 6 6 --arithmetic-grid 12 12"
partition_pool+=" --general-clusters 32 --arithmetic-clusters 16"
rm -rf $work
mkdir -p $work
as_expected=0
unexpected=0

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
    { grep -E -m 3 -- "$pattern" $work/$name.log
      grep -E '^(spare_reach|spare_compare|release_checksums): (PASS|FAIL)' $work/$name.log | tail -n 1; } |
        uniq | cut -c 1-160 | sed 's/^ */        /'
}

# Add a pool to a copy of one released layout
# $1 output name, $2 layout folder, $3 def to write the DEF copy or - for the netlist alone, then the pool's options
pool() {
    local name=$1 layout=$2 def=$work/$1.def
    [ "$3" = def ] || def=-
    shift 3
    python3 tests/spares/add_spares.py $release/$layout/6_final.def $release/$layout/6_final.v \
        $def $work/$name.v "$@" || { echo "spare-checks-selftest: cannot build $name"; exit 1; }
}

echo "== synthetic pools in $work, from $release"
pool top eco/pnr/polc_top def $top_pool
pool top_strip eco/pnr/strip/polc_top - $top_pool
pool partition pnr/polc_partition def $partition_pool
pool partition_strip pnr/strip/polc_partition - $partition_pool
pool top_no_xor2 eco/pnr/polc_top def $top_pool --leave-out xor2
pool top_fa_moved eco/pnr/polc_top def $top_pool --move spare_a00_fa 590 420
pool top_strip_cell eco/pnr/strip/polc_top - $top_pool --cell spare_g05_nand2 NAND2xp33_ASAP7_75t_R
pool top_strip_tie eco/pnr/strip/polc_top - $top_pool --tie spare_g07_ao22 B1 spare_g07_lo0
pool top_strip_output eco/pnr/strip/polc_top - $top_pool --tie spare_g08_inv Y spare_g08_lo0

echo "== reach"
run_case pass reach-top 'spare_reach: PASS' \
    python3 checks/spare_reach.py $work/top.def $lefs --kinds $general,dff,fa,maj $limits
run_case pass reach-partition 'spare_reach: PASS' \
    python3 checks/spare_reach.py $work/partition.def $lefs --kinds $general,fa,maj $limits
run_case fail reach-kind-missing 'xor2 missing' \
    python3 checks/spare_reach.py $work/top_no_xor2.def $lefs --kinds $general,dff,fa,maj $limits
run_case fail reach-spare-moved 'fa .*FAIL' \
    python3 checks/spare_reach.py $work/top_fa_moved.def $lefs --kinds $general,dff,fa,maj $limits

echo "== comparison of the revisions"
run_case pass compare-top 'spare_compare: PASS' python3 checks/spare_compare.py $work/top.v $work/top_strip.v
run_case pass compare-partition 'spare_compare: PASS' \
    python3 checks/spare_compare.py $work/partition.v $work/partition_strip.v
run_case fail compare-cell 'spare_g05_nand2 is a NAND2xp5_ASAP7_75t_R in base and a NAND2xp33_ASAP7_75t_R in strip' \
    python3 checks/spare_compare.py $work/top.v $work/top_strip_cell.v
run_case fail compare-tie 'spare_g07_ao22.B1 is on spare_g07_lo1 in base and on spare_g07_lo0 in strip' \
    python3 checks/spare_compare.py $work/top.v $work/top_strip_tie.v
run_case fail compare-output 'output spare_g08_inv.Y is on spare_g08_lo0' \
    python3 checks/spare_compare.py $work/top.v $work/top_strip_output.v

echo "== checksums"
# Copy a released GDS and view, list them, then change their dates and one point
root=$work/checksums
mkdir -p $root/build
cp $release/pnr/polc_partition/6_final.gds $release/pnr/polc_partition/views/polc_partition_TT.lib $root/build/
(cd $root && $checksums write list.sha256 build/6_final.gds build/polc_partition_TT.lib) \
    > $work/checksums-write.log 2>&1 || echo "spare-checks-selftest: cannot write $root/list.sha256"
python3 tests/spares/edit_gds.py redate $release/pnr/polc_partition/6_final.gds $root/build/6_final.gds
run_case pass checksums-redated 'release_checksums: PASS \(2 files\)' \
    bash -c "cd $root && $checksums check list.sha256"
python3 tests/spares/edit_gds.py move $release/pnr/polc_partition/6_final.gds $root/build/6_final.gds
run_case fail checksums-gds-changed 'DIFFERS  build/6_final.gds' \
    bash -c "cd $root && $checksums check list.sha256"

# Check the committed list against links to the released files, one of which is an altered copy
changed=build/pnr/polc_partition/views/polc_partition_SS.lib
linked=$work/released
for file in $(grep -v '^#' spares/released.sha256 | awk '{print $2}'); do
    mkdir -p $linked/$(dirname $file)
    ln -s $(realpath $release/${file#build/}) $linked/$file
done
rm $linked/$changed
cp $release/${changed#build/} $linked/$changed
echo "/* altered copy */" >> $linked/$changed
run_case fail checksums-released-changed "DIFFERS  $changed" \
    bash -c "cd $linked && $checksums check $PWD/spares/released.sha256"

echo "spare-checks-selftest: $as_expected cases as expected, $unexpected not"
[ $unexpected -eq 0 ]
