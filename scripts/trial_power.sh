#!/usr/bin/env bash
# ------------------------------------------------------------------
# trial_power.sh      Power estimate of an unrouted flow stage
# ------------------------------------------------------------------
#
# Usage: scripts/trial_power.sh ODB NETLIST OUT_DIR LABEL
#
# The power check simulates the workload on the database's own netlist
# and then stops at extraction, which needs routed wires. Its activity
# is read back here with the flow's wire estimates.
set -euo pipefail

odb=$1
synth=$2
out=$3
label=$4
jobs=${JOBS:-2}

rm -rf "$out"
mkdir -p "$out"
cp "$odb" "$out/stage.odb"
sed -e "s#^odb   = .*#odb   = \"$out/stage.odb\"#" \
    -e "s#^synth = .*#synth = \"$synth\"#" signoff/phenakite.toml > "$out/phenakite.toml"

signoff run "$out/phenakite.toml" --only power -j "$jobs" --out "$out/signoff" > "$out/signoff.log" 2>&1 || true
activity=$out/signoff/activity/activity.tcl
netlist=$out/signoff/layout/final.pg.v
for file in "$activity" "$netlist"; do
  if [[ ! -s $file ]]; then
    echo "trial_power: the power check gave no $file; see $out/signoff.log" >&2
    exit 1
  fi
done

lib=$PDK_ROOT/ihp-sg13g2/libs.ref
libs="$lib/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
      $lib/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
      $lib/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib
      $lib/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_typ_1p20V_25C.lib"
TRIAL_LIBS="$libs" TRIAL_ODB=$out/stage.odb TRIAL_ACTIVITY=$activity TRIAL_TABLE=$out/instances.tsv \
  openroad -no_init -threads "$jobs" -exit flow/trial_power.tcl > "$out/trial_power.log" 2>&1
python3 scripts/power_breakdown.py --trial "$out/instances.tsv" --netlist "$netlist" \
  --run "$label" --title "Trial power of $label" --output "$out/power.rst"
echo "trial_power: $out/power.rst"
