#!/bin/bash
# Bad cases of the project's checks

set -u -o pipefail
cd "$(dirname "$0")/.."

name=run_bad_cases
cases=tests/cases/checks
logs=build/checks/cases
mkdir -p $logs

# Case, check, level, placed-stage run, expected failure
table="
engine_unreset_ready.sv check_four_state lzm_engine - in_ready unknown
slvt_swap.tcl           check_vt_mix     lzm_engine - SLVT is
core_shrunk.tcl         check_utilization lzm_engine - points from the target
channel_wide.tcl        check_utilization lzm_top   - channel u_engine2 to u_engine3 is
padding_neighbour.tcl   check_rules      lzm_engine 1 padding:
m7_reserved_wire.tcl    check_rules      lzm_top    1 reserved M7 tracks: 1 violations
clock_on_m3.tcl         check_rules      lzm_top    - clock layers: 1 violations
flat_timing_foreign.spef check_flat_timing lzm_top  - drivers have no parasitics
handoff_lib_missing.txt handoff_manifest lzm_top    - missing in build/checks/cases/handoff: lzm_top/lzm_top_FF.lib
ground_one_column.tcl   check_top_drop   lzm_top    - VSS drop
south_rail_unfed.tcl    check_top_drop   lzm_top    - VSS drop
cell_libraries_read.tcl check_top_drop   lzm_top    - VDD drop
"

failures=()
while read -r file check level placed expected; do
  [ -n "$file" ] || continue
  case_name=${file%.*}
  log=$logs/$case_name.log
  echo "== $case_name: $check on $level"
  if [ ! -r $cases/$file ]; then
    failures+=("$case_name: no $cases/$file")
    continue
  fi
  if [ $check = check_four_state ]; then
    scripts/check_four_state.sh $level --case $cases/$file > $log 2>&1
  elif [ $check = handoff_manifest ]; then
    # Stand in for the hand-off folder with an empty file for each view that the case lists
    standin=$logs/handoff
    rm -rf $standin
    grep -v '^#' $cases/$file | while read -r view; do
      mkdir -p $standin/$(dirname $view)
      : > $standin/$view
    done
    python3 scripts/handoff_manifest.py --handoff $standin > $log 2>&1
  elif [ $check = check_flat_timing ]; then
    # Time the placed netlists with the case as every level's parasitics
    standin=build/signoffcfg/flat
    mkdir -p $standin
    : > $log
    for netlist_level in lzm_top lzm_engine; do
      if [ ! $standin/$netlist_level.v -nt build/$netlist_level/detail.odb ]; then
        rm -f $standin/$netlist_level.v
        openroad -no_init -exit -threads 4 <(printf '%s\n' "read_db build/$netlist_level/detail.odb" \
          "write_verilog $standin/$netlist_level.v") >> $log 2>&1
      fi
    done
    [ -s $standin/lzm_top.v ] && [ -s $standin/lzm_engine.v ] &&
      CORNER=SS TOP_NETLIST=$standin/lzm_top.v ENGINE_NETLIST=$standin/lzm_engine.v \
      TOP_SPEF=$cases/$file ENGINE_SPEF=$cases/$file \
      timeout 1800 sta -no_splash -no_init -threads 4 -exit scripts/$check.tcl >> $log 2>&1
  elif [ $check = check_top_drop ]; then
    # Load each engine with the closure build's power and the cells with the release top's, since a
    # placed top has no power run
    if [ ! -r build/$level/detail.odb ]; then
      failures+=("$case_name: no build/$level/detail.odb")
      continue
    fi
    LEVEL=$level STAGE=detail ENGINE_MW=151.0 CELL_MW=16.9 CASE=$cases/$file \
      timeout 1800 openroad -no_init -threads 4 -exit scripts/$check.tcl > $log 2>&1
  else
    if [ ! -r build/$level/detail.odb ]; then
      failures+=("$case_name: no build/$level/detail.odb")
      continue
    fi
    placed_only=""
    [ "$placed" = 1 ] && placed_only=1
    LEVEL=$level STAGE=detail PLACED_ONLY=$placed_only CASE=$cases/$file \
      timeout 1800 openroad -no_init -threads 4 -exit scripts/$check.tcl > $log 2>&1
  fi
  status=$?
  verdict=$(tail -1 $log)
  if [ $status -eq 0 ]; then
    echo "   the check passed the bad case"
    failures+=("$case_name: $check passed it")
  elif [[ "$verdict" != "FAIL $check:"* ]]; then
    echo "   no verdict line, see $log"
    failures+=("$case_name: $check ended without its verdict (exit $status)")
  elif [[ "$verdict" != *"$expected"* ]]; then
    echo "   $verdict"
    failures+=("$case_name: $check failed without '$expected'")
  else
    echo "   $verdict"
  fi
done <<< "$table"

echo
if [ ${#failures[@]} -gt 0 ]; then
  echo "FAIL $name: $(printf '%s; ' "${failures[@]}" | sed 's/; $//')"
  exit 1
fi
echo "PASS $name"
