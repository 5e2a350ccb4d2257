#!/usr/bin/env bash
# Each check of the views must fail on a bad input. This script makes bad inputs from a build's own views (after
# `make views`) under BUILD/views_bad, which is not committed, runs each check on them and fails unless every check
# fails on every one of them. Usage: bash tests/views/bad_inputs.sh [BUILD]
set -uo pipefail
cd "$(dirname "$0")/../.."
build=${1:-build}
views=$build/views
checks=$build/views_checks
bad=$build/views_bad
klayout_python=${PYTHON_EXE:-python3}
openroad=${OPENROAD:-openroad}
rm -rf "$bad"
mkdir -p "$bad"
for file in "$views/sheema_rst.lef" "$views/sheema_rst_SS.lib" "$views/sheema_rst_SS.spef" "$checks/flat_SS.tsv" \
            "$checks/spef_SS.txt" "$build/pnr/10_final.def" "$build/pnr/10_final.odb"; do
  test -f "$file" || { echo "bad-inputs: missing $file; run make views first"; exit 1; }
done

expected=0
unexpected=0
expect_fail() {
  local name=$1
  shift
  expected=$((expected + 1))
  if "$@" > "$bad/$name.log" 2>&1; then
    echo "bad-inputs: $name PASSED, expected a failure"; unexpected=$((unexpected + 1))
  else
    echo "bad-inputs: $name fails as expected: $(grep -m1 -E 'FAIL' "$bad/$name.log" || tail -1 "$bad/$name.log")"
  fi
}

lef_check() {
  "$klayout_python" flow/check_views_lef.py --lef "$1" --def "$build/pnr/10_final.def" --gds "$views/sheema_rst.gds" \
    --report "$bad/lef_report.txt"
}
lib_check() {
  python3 flow/views_lib.py check "$1" "$checks/flat_SS.tsv" constraints/func.sdc --corner SS \
    --insertion "$checks/insertion_SS.tsv" --report "$bad/lib_report.txt"
}
spef_check() {
  python3 flow/check_views_spef.py "$1" "$2"
}

# LEF
lef=$views/sheema_rst.lef
# the obstruction on M3 ends 10 um short of the east end of the block's metal
awk 'cut {split($0, f, " "); $0 = "     RECT  " f[2] " " f[3] " " f[4] - 10 " " f[5] " ;"; cut = 0}
     /^    LAYER M3 ;$/ {cut = 1} {print}' \
  "$lef" > "$bad/obs_m3_short.lef"
awk '/^  PIN lk_req_addr\[0\]/ {pin = 1} pin && /^ *RECT / {$2 = $2 + 0.048; $4 = $4 + 0.048; $0 = "        " $0; pin = 0} {print}' \
  "$lef" > "$bad/pin_moved.lef"
sed 's/^    LAYER M7 ;$/    LAYER M8 ;\n     RECT  0 0 10 10 ;\n    LAYER M7 ;/' "$lef" > "$bad/m8.lef"
sed 's/^  SIZE 559.872 BY/  SIZE 559.926 BY/' "$lef" > "$bad/size.lef"
sed '0,/^  PIN clk$/s//  PIN clk\n    ANTENNADIFFAREA 1 ;/' "$lef" > "$bad/unparsed.lef"
expect_fail lef_obs_m3_short lef_check "$bad/obs_m3_short.lef"
expect_fail lef_pin_moved lef_check "$bad/pin_moved.lef"
expect_fail lef_m8 lef_check "$bad/m8.lef"
expect_fail lef_size lef_check "$bad/size.lef"
expect_fail lef_unparsed lef_check "$bad/unparsed.lef"
expect_fail lef_missing lef_check "$bad/none.lef"

# Liberty
lib=$views/sheema_rst_SS.lib
awk '/pin\("lk_req_addr\[0\]"\)/ {pin = 1} pin && /timing_type : setup_rising/ {setup = 1}
     setup && /values\("/ {match($0, /"[^"]*"/); value = substr($0, RSTART + 1, RLENGTH - 2) + 5;
       sub(/"[^"]*"/, "\"" value "\""); setup = 0; pin = 0} {print}' "$lib" > "$bad/setup_off.lib"
awk '/timing_type : hold_rising/ {print "        timing_type : setup_rising;"; next} {print}' "$lib" > "$bad/no_hold.lib"
sed '0,/^  nom_voltage/s//  nom voltage/' "$lib" > "$bad/unparsed.lib"
expect_fail lib_setup_off lib_check "$bad/setup_off.lib"
expect_fail lib_no_hold lib_check "$bad/no_hold.lib"
expect_fail lib_unparsed lib_check "$bad/unparsed.lib"
expect_fail lib_missing lib_check "$bad/none.lib"

# SPEF
spef=$views/sheema_rst_SS.spef
awk '/^\*END/ && !done {done = 1; next} {print}' "$spef" > "$bad/no_end.spef"
sed '0,/^\*CONN$/s//*CONN\n*Q bad line/' "$spef" > "$bad/unparsed.spef"
awk '/^\*D_NET/ {count++} count == 1 && !skipped {if (/^\*END/) {skipped = 1}; next} {print}' "$spef" > "$bad/net_removed.spef"
expect_fail spef_no_end spef_check "$bad/no_end.spef" "$checks/spef_SS.txt"
expect_fail spef_unparsed spef_check "$bad/unparsed.spef" "$checks/spef_SS.txt"
expect_fail spef_missing spef_check "$bad/none.spef" "$checks/spef_SS.txt"
# The removed net's driver is unannotated in a read-back of that SPEF.
VIEW=check CORNER=SS IN_ODB=$build/pnr/10_final.odb SPEF=$bad/net_removed.spef SDC_FILE=constraints/func.sdc \
  OUT_FLAT=$bad/net_removed_flat.tsv OUT_ANNOTATION=$bad/net_removed_annotation.txt \
  "$openroad" -no_splash -exit flow/views.tcl > "$bad/net_removed_session.log" 2>&1
expect_fail spef_net_removed spef_check "$bad/net_removed.spef" "$bad/net_removed_annotation.txt"

echo "bad-inputs: $((expected - unexpected)) of $expected bad inputs failed their check"
test $unexpected -eq 0
