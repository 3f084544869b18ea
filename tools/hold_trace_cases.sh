#!/bin/bash
# Hold views of the scan_in[0] path on release 2.0 (run 031), two at a time.
# WORK_DIR is a scratch folder, SIGNOFF_DIR the sign-off output of the
# release run, RESULTS the grade's flow results of the same build.
set -u
cd "${WORK_DIR:?}"
S="${SIGNOFF_DIR:?}"
R4="${RESULTS:?}"
K=/opt/orfs/flow/platforms/asap7/lib/NLDM
PD=/opt/orfs/flow/platforms/asap7
SCRIPT="$(dirname "$0")/../scripts/hold_trace/path_report.tcl"
SO_LIBS="$(sed -n 's/^set ::so::libs \[list \(.*\)\]$/\1/p' $S/timing/shift/FF/sta.tcl | tr -d '"')"
SO_LEFS="$(sed -n 's/^set ::so::lefs \[list \(.*\)\]$/\1/p' $S/layout/export.tcl | tr -d '"')"
corner_libs() {
    for vt in R L SL; do
        echo $K/asap7sc7p5t_SEQ_${vt}VT_$1_nldm_220123.lib $K/asap7sc7p5t_INVBUF_${vt}VT_$1_nldm_220122.lib.gz \
            $K/asap7sc7p5t_SIMPLE_${vt}VT_$1_nldm_211120.lib.gz $K/asap7sc7p5t_AO_${vt}VT_$1_nldm_211120.lib.gz \
            $K/asap7sc7p5t_OA_${vt}VT_$1_nldm_211120.lib.gz
    done
    echo $K/fakeram_256x64.lib $K/fakeram7_64x256.lib
}
SHIFT=constraints/cancan_sde_shift.sdc
FUNC=constraints/cancan_sde_1200_func.sdc
SIGNOFF="LIBS='$SO_LIBS' LEFS='$SO_LEFS' DEF=$S/layout/final.def SIGNOFF_CORNER=FF SIGNOFF_ROLE=fast OCV=1"
TWO="CORNERS='slow fast' SLOW_LIBS='$(corner_libs SS)' FAST_LIBS='$(corner_libs FF)' ODB=$R4/5_route.odb"

# The routed stage SDC names the slow library in its driver lines, which
# a fast-corner session can't find.
sed 's/-library [^ ]* //' "$R4/6_final.sdc" > final_flow.sdc

declare -A CASE
CASE[s0]="$SIGNOFF SIGNOFF_MODE=shift SDC=$SHIFT SPEF=$S/parasitics/FF.spef SPEF_WHEN=both"
CASE[s0func]="$SIGNOFF SIGNOFF_MODE=func SDC=$FUNC SPEF=$S/parasitics/FF.spef SPEF_WHEN=both"
CASE[v1]="$SIGNOFF SIGNOFF_MODE=shift SDC=$SHIFT SPEF=$R4/6_final.spef SPEF_WHEN=both"
CASE[v2]="$SIGNOFF SIGNOFF_MODE=shift SDC=$SHIFT SPEF=$S/parasitics/FF.spef SPEF_WHEN=after"
CASE[f0]="LIBS='$(corner_libs FF)' ODB=$R4/6_final.odb SDC=$SHIFT SPEF=$R4/6_final.spef SPEF_WHEN=after"
CASE[f0func]="LIBS='$(corner_libs FF)' ODB=$R4/6_final.odb SDC=$FUNC SPEF=$R4/6_final.spef SPEF_WHEN=after"
CASE[e0]="$TWO SDC=$FUNC SCAN_FREE=1 RCX_RULES=$PD/rcx_patterns.rules RC_FILE=$PD/setRC.tcl SPEF_WHEN=after"
CASE[e1]="$TWO SDC=$FUNC SCAN_FREE=1 SPEF_PER_CORNER=1 SPEF_PER_CORNER_FILES='slow $R4/6_final.spef fast $R4/6_final.spef' SPEF_WHEN=after"
CASE[e2]="$TWO SDC=$FUNC SCAN_FREE=1 SPEF=$R4/6_final.spef SPEF_WHEN=after"
CASE[e3]="$TWO SDC=$FUNC SCAN_FREE=1 SPEF=$R4/6_final.spef SPEF_WHEN=both"
CASE[e4]="$TWO SDC=$SHIFT SPEF_PER_CORNER=1 SPEF_PER_CORNER_FILES='slow $S/parasitics/SS.spef fast $S/parasitics/FF.spef' SPEF_WHEN=both"
CASE[f1]="LIBS='$(corner_libs FF)' ODB=$R4/6_final.odb SDC=$WORK_DIR/final_flow.sdc SPEF=$R4/6_final.spef SPEF_WHEN=after"
CASE[f2]="$SIGNOFF SDC=$WORK_DIR/final_flow.sdc SPEF=$S/parasitics/FF.spef SPEF_WHEN=both"
CASE[sfix]="$SIGNOFF SDC=$(dirname "$0")/../scripts/hold_trace/shift_fixed_reference.sdc SPEF=$S/parasitics/FF.spef SPEF_WHEN=after"
CASE[vfix]="$SIGNOFF SDC=$(dirname "$0")/../scripts/hold_trace/shift_fixed_reference.sdc SPEF=$R4/6_final.spef SPEF_WHEN=after"
CASE[e5]="CORNERS='slow fast' SLOW_LIBS='$(corner_libs SS)' FAST_LIBS='$(corner_libs FF)' LEFS='$SO_LEFS' DEF=$S/layout/final.def SDC=$SHIFT SPEF=$S/parasitics/FF.spef SPEF_WHEN=both"

run_case() {
    eval "env ${CASE[$1]} OUT=$WORK_DIR/$1.rpt timeout 1800 /usr/local/bin/laypnr -no_init -threads 2 -exit $SCRIPT" > $1.log 2>&1
    echo "$1 exit $?"
}
export -f run_case

for name in "$@"; do
    run_case $name &
    while [ $(jobs -rp | wc -l) -ge 2 ]; do wait -n; done
done
wait
