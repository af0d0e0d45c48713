#!/bin/sh
# Equivalence of a layout netlist against the RTL, one level: tools/equiv.sh NETLIST
set -e

netlist=$1
level=$LEVEL
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM

# eqcheck refuses paths through links and inputs in its own folder, so it
# runs in the real build folder with its inputs one folder below.
work=$(realpath build/$level)/equiv
stages=$(realpath build/$level/synth_stages)
rm -rf "$work"
mkdir -p "$work/in"

libs=""
for vt in R L SL; do
  for group in AO INVBUF OA SIMPLE; do
    libs="$libs $(ls $lib_dir/asap7sc7p5t_${group}_${vt}VT_SS_nldm_2*.lib.gz)"
  done
  libs="$libs $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib"
done
for macro in $SYNTH_MACROS; do
  libs="$libs $lib_dir/$macro.lib"
done

lib_flags=""
for lib in $libs; do
  lib_flags="$lib_flags --lib $lib"
done
box_flags=""
for box in $SYNTH_BLACKBOX; do
  box_flags="$box_flags --blackbox $box"
done

# reference without the scan outputs, which the layout drives from the chains
gatesyn ref --top $level $lib_flags $box_flags --remove-port scan_out --threads $NUM_THREADS \
  --findings "$work/in/ref.found" -o "$work/in/ref.v" -I rtl $RTL_FILES > "$work/ref.log" 2>&1
python3 tools/equiv_netlist.py "$netlist" "$work/in/net.v" scan_out

# job
# scan_en is held low, so each SDFH loads D. The budget bounds the wall time
# of a CI run, and only exit 0 counts as a pass.
{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: '$level'"
  echo "verilog_design2_top: '$level'"
  printf "liberty_files: ["
  sep=""
  for lib in $libs; do
    printf "%s'%s'" "$sep" "$lib"
    sep=", "
  done
  echo "]"
  echo "mode: replace"
  echo "golden_x: free"
  echo "coarse_cells: true"
  echo "clock: ['clk']"
  echo "constants: {scan_en: 0}"
  echo "hints: ['$stages']"
  echo "threads: $NUM_THREADS"
  echo "budget_wall_s: ${EQUIV_BUDGET_S:-1200}"
  echo "report_json: 'report.json'"
  echo "log_file: 'eqcheck.log'"
} > "$work/job.yaml"

cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
tail -n 5 run.log
if [ $status -ne 0 ]; then
  echo "equiv: $level FAIL, eqcheck exit $status, see build/$level/equiv/run.log"
  exit 1
fi
echo "equiv: $level PASS"
