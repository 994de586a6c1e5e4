#!/bin/bash
# Self-test of the SLVT share script
set -u
cd "$(dirname "$0")/../.."
share="python3 scripts/vt_share.py"
cases=tests/cases/checks/vt
liberty=${PLATFORM_DIR:-${FLOW_HOME:-}/platforms/asap7}/lib/NLDM
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
passed=0
failed=0

if [ ! -d "$liberty" ]; then
  echo "MISS: no platform Liberty at $liberty (set FLOW_HOME or PLATFORM_DIR)"
  echo "0 passed, 1 failed"
  exit 1
fi

# Good netlist, worked by hand from the TT Liberty:
#   cell                  area um2  leakage pW  LVT  SLVT
#   INVx1                 0.04374   503.086     3    (one named hold1, a hold cell)
#   NAND2x1               0.08748   852.572     2
#   SDFHx1                0.3645    2605.37     2
#   BUFx2                 0.0729    1341.62     1
#   INVx1_SL              0.04374   5103.65          1
#   BUFx2_SL              0.0729    13615.1          1
#   AO21x1_SL             0.08748   11859.9          1
# LVT 8 cells, 1.10808 um2, 9.766762 nW; SLVT 3 cells, 0.20412 um2, 30.57865 nW.
# The macro, tap, filler and decap stay out of the shares.
out=$($share "$cases/good.v" --liberty "$liberty" --report "$work/good.txt" 2>&1)
status=$?
want=$(sed "s|@LIBERTY@|$liberty|" "$cases/good.txt")
if [ $status -eq 0 ] && [ "$out" = "$want" ] && [ "$out" = "$(cat "$work/good.txt")" ]; then
  passed=$((passed + 1)); echo "ok: good.v gives good.txt, and the report file holds the same"
else
  failed=$((failed + 1)); echo "MISS: good.v gave status $status"
  diff <(echo "$out") <(echo "$want")
fi

# Inverters only: LVT count, SLVT count, file
inverters() {
  {
    echo "module phe_engine (a);"
    echo " input a;"
    for index in $(seq 1 "$1"); do echo " INVx1_ASAP7_75t_L lvt_$index (.A(a));"; done
    for index in $(seq 1 "$2"); do echo " INVx1_ASAP7_75t_SL slvt_$index (.A(a));"; done
    echo "endmodule"
  } > "$3"
}

# expect_pass NAME PATTERN ARGUMENTS: the script must pass and print PATTERN
expect_pass() {
  local name="$1" pattern="$2"
  shift 2
  local out
  out=$($share "$@" 2>&1)
  local status=$?
  if [ $status -eq 0 ] && grep -q "$pattern" <<<"$out"; then
    passed=$((passed + 1)); echo "ok: $name passes: $(grep "$pattern" <<<"$out" | head -1)"
  else
    failed=$((failed + 1)); echo "MISS: $name gave status $status"; echo "$out"
  fi
}

# expect_fail NAME PATTERN ARGUMENTS: the script must fail and print PATTERN
expect_fail() {
  local name="$1" pattern="$2"
  shift 2
  local out
  out=$($share "$@" 2>&1)
  local status=$?
  if [ $status -ne 0 ] && grep -q "$pattern" <<<"$out"; then
    passed=$((passed + 1)); echo "ok: $name fails: $(grep "$pattern" <<<"$out" | head -1)"
  else
    failed=$((failed + 1)); echo "MISS: $name gave status $status"; echo "$out"
  fi
}

# Share at the limit and over it
inverters 13 7 "$work/at_cap.v"
expect_pass at_cap "PASS slvt: SLVT share 35.00% of cells (7 of 20)" "$work/at_cap.v" --liberty "$liberty"
inverters 12 7 "$work/just_over_cap.v"
expect_fail just_over_cap "FAIL slvt: SLVT share 36.84% of cells (7 of 19)" "$work/just_over_cap.v" --liberty "$liberty"
sed 's/NAND2x1_ASAP7_75t_L/NAND2x1_ASAP7_75t_SL/' "$cases/good.v" > "$work/over_cap.v"
expect_fail over_cap "FAIL slvt: SLVT share 45.45% of cells (5 of 11)" "$work/over_cap.v" --liberty "$liberty"

# A hold cell in SLVT
sed 's/BUFx2_ASAP7_75t_SL _106_ (/BUFx2_ASAP7_75t_SL hold2 (/' "$cases/good.v" > "$work/slvt_hold.v"
expect_fail slvt_hold_cell "FAIL hold cells: 1 of 2 hold cells (hold<N>) in SLVT, limit 0: hold2" "$work/slvt_hold.v" --liberty "$liberty"
sed 's/INVx1_ASAP7_75t_L hold1 (/INVx1_ASAP7_75t_L hold_1 (/' "$cases/good.v" > "$work/no_hold.v"
expect_pass no_hold_cells "PASS hold cells: 0 of 0 hold cells" "$work/no_hold.v" --liberty "$liberty"

# Missing files
expect_fail no_netlist "netlist $work/none.v missing" "$work/none.v" --liberty "$liberty"
expect_fail no_liberty_folder "Liberty folder $work/none missing" "$cases/good.v" --liberty "$work/none"
mkdir "$work/lvt_only"
ln -s "$liberty"/asap7sc7p5t_*_LVT_TT_nldm_2*.lib* "$work/lvt_only/"
expect_fail no_slvt_liberty "no SLVT Liberty at TT in $work/lvt_only" "$cases/good.v" --liberty "$work/lvt_only"
share="env -u PLATFORM_DIR -u FLOW_HOME python3 scripts/vt_share.py"
expect_fail no_folder_given "no Liberty folder: set PLATFORM_DIR or FLOW_HOME" "$cases/good.v"
share="python3 scripts/vt_share.py"
mkdir "$work/truncated"
ln -s "$liberty"/asap7sc7p5t_*_{LVT,SLVT}_TT_nldm_2*.lib* "$work/truncated/"
rm "$work/truncated/asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib"
head -n 3000 "$liberty/asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib" > "$work/truncated/asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib"
expect_fail truncated_liberty "asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib ends inside group" "$cases/good.v" --liberty "$work/truncated"

# Cells the script cannot place
sed '0,/INVx1_ASAP7_75t_L/s//INVx7_ASAP7_75t_L/' "$cases/good.v" > "$work/unknown_cell.v"
expect_fail unknown_cell "in no Liberty at TT: INVx7_ASAP7_75t_L (1)" "$work/unknown_cell.v" --liberty "$liberty"
sed '0,/INVx1_ASAP7_75t_L/s//INVx1_ASAP7_75t_R/' "$cases/good.v" > "$work/unknown_flavour.v"
expect_fail unknown_flavour "unknown flavour suffix on INVx1_ASAP7_75t_R (1)" "$work/unknown_flavour.v" --liberty "$liberty"
expect_fail no_cells "the netlist has no standard cells" "$cases/no_cells.v" --liberty "$liberty"
inverters 0 0 "$work/empty.v"
expect_fail empty "the netlist has no standard cells" "$work/empty.v" --liberty "$liberty"

# Netlists the script cannot read
sed 's/ _103_ (/ _103_ /' "$cases/good.v" > "$work/unparsed.v"
expect_fail unparsed "unparsed.v:32: unparsed instance line: 'NAND2x1_ASAP7_75t_L _103_ .A(n0)," "$work/unparsed.v" --liberty "$liberty"
sed 's/^ wire n9;/&\n n9 = n8;/' "$cases/good.v" > "$work/stray.v"
expect_fail stray_statement "stray.v:20: unparsed instance line: 'n9 = n8'" "$work/stray.v" --liberty "$liberty"
head -n 40 "$cases/good.v" > "$work/truncated.v"
expect_fail truncated_netlist "does not end in endmodule, it is truncated" "$work/truncated.v" --liberty "$liberty"
{ cat "$cases/good.v"; printf 'module lane (a);\n input a;\nendmodule\n'; } > "$work/two_modules.v"
expect_fail two_modules "holds 2 modules, a flat netlist holds one" "$work/two_modules.v" --liberty "$liberty"
sed 's/ _104_ (/ _103_ (/' "$cases/good.v" > "$work/twice.v"
expect_fail instance_twice "instance _103_ given twice" "$work/twice.v" --liberty "$liberty"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
