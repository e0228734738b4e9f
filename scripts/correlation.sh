#!/bin/bash
set -euo pipefail

if [ $# -lt 4 ]; then
  echo "usage: $0 DB FLOW_SPEF_DIR SIGNOFF_RUN OUT_DIR [CORNER...]" >&2
  exit 2
fi
db=$1
flow_spef_dir=$2
signoff_run=$3
out_dir=$4
shift 4
corners=${*:-slow fast}

: "${PDK_ROOT:=/opt/pdk}"
: "${PLATFORM_DIR:=/opt/orfs/flow/platforms/ihp-sg13g2}"
: "${MODE_SDC:=flow/constraints/func.sdc}"
: "${THREADS:=4}"
kit_dir=$PDK_ROOT/ihp-sg13g2/libs.ref
macros="RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist"

# CORNERS
corner_name() {
  case $1 in
    slow) echo slow_1p08V_125C ;;
    fast) echo fast_1p32V_m40C ;;
    typical) echo typ_1p20V_25C ;;
    *) echo "unknown corner $1" >&2; return 1 ;;
  esac
}

# The SRAM views have no -40 C corner, so the fast corner takes their -55 C tables.
macro_corner() {
  case $1 in
    fast) echo fast_1p32V_m55C ;;
    *) corner_name "$1" ;;
  esac
}

flow_spef() {
  case $1 in
    typical) echo "$flow_spef_dir/after_nominal.spef" ;;
    *) echo "$flow_spef_dir/after_$1.spef" ;;
  esac
}

libraries() {
  local cell_dir=$1 macro_dir=$2 corner=$3
  local list="$cell_dir/sg13g2_stdcell_$(corner_name "$corner").lib"
  for macro in $macros; do
    list="$list $macro_dir/${macro}_$(macro_corner "$corner").lib"
  done
  echo "$list"
}

# RUNS
mkdir -p "$out_dir"
table=$out_dir/correlation.tsv
printf 'corner\tlibrary\tparasitics\tsetup_ns\thold_ns\tendpoint\n' > "$table.new"
for corner in $corners; do
  name=$(corner_name "$corner")
  kit=$(libraries "$kit_dir/sg13g2_stdcell/lib" "$kit_dir/sg13g2_sram/lib" "$corner")
  platform=$(libraries "$PLATFORM_DIR/lib" "$PLATFORM_DIR/lib" "$corner")
  for run in "kit signoff" "kit flow" "platform signoff"; do
    library=${run% *}
    parasitics=${run#* }
    if [ "$library" = kit ]; then libs=$kit; else libs=$platform; fi
    if [ "$parasitics" = flow ]; then
      spef=$(flow_spef "$corner")
      rename=1
    else
      spef=$signoff_run/parasitics/$name.spef
      rename=0
    fi
    log=$out_dir/${name}_${library}_${parasitics}.log
    echo "$name: $library library, $parasitics parasitics ($spef)"
    if ! DB=$db LIBS=$libs SPEF=$spef CORNER_NAME=$name MODE_SDC=$MODE_SDC RENAME_NETS=$rename \
        openroad -no_init -no_splash -exit -threads "$THREADS" scripts/correlation.tcl > "$log" 2>&1; then
      grep '^FAIL' "$log" || tail -n 5 "$log"
      echo "FAIL correlation: openroad failed for $name, see $log"
      exit 1
    fi
    line=$(grep '^correlation corner ' "$log" || true)
    if [ "$(echo "$line" | grep -c .)" -ne 1 ]; then
      echo "FAIL correlation: no single result line in $log"
      exit 1
    fi
    read -r -a words <<< "$line"
    if [ ${#words[@]} -ne 9 ] || [ "${words[2]}" != "$name" ] || [ "${words[3]}" != setup ] \
        || [ "${words[5]}" != hold ] || [ "${words[7]}" != endpoint ]; then
      echo "FAIL correlation: unparsed result line in $log: $line"
      exit 1
    fi
    setup=${words[4]}
    hold=${words[6]}
    endpoint=${words[8]}
    printf '%s\t%s\t%s\t%s\t%s\t%s\n' "$name" "$library" "$parasitics" "$setup" "$hold" "$endpoint" >> "$table.new"
    echo "  setup $setup ns, hold $hold ns, worst setup endpoint $endpoint"
  done
done
mv "$table.new" "$table"
echo "correlation table: $table"
