#!/bin/bash
# GDS of one level: the routed DEF streamed with the cells' and blocks' GDS
set -euo pipefail

objects=$BUILD_DIR/objects
mkdir -p "$objects"

lefs=("$PLATFORM_DIR/lef/asap7_tech_1x_201209.lef")
gds=()
for vt in $VT_ORDER; do
  tag=$(echo "$vt" | sed -e 's/SLVT/SL/' -e 's/LVT/L/' -e 's/RVT/R/')
  lefs+=("$PLATFORM_DIR/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef")
  gds+=("$PLATFORM_DIR/gds/asap7sc7p5t_28_${tag}_220121a.gds")
done
for macro in $MACROS; do
  lefs+=("$PLATFORM_DIR/lef/$macro.lef")
done
for lef in $BLOCK_LEFS; do
  lefs+=("$(realpath "$lef")")
done
for block in $BLOCKS; do
  gds+=("$(realpath "build/$block/9_final.gds")")
done

"$PYTHON_EXE" "$FLOW_HOME/util/generate_klayout_tech.py" \
  --template "$PLATFORM_DIR/KLayout/asap7.lyt" --output "$objects/klayout.lyt" \
  --lef-files "${lefs[@]}" --reference-dir "$BUILD_DIR"

# The kit ships no layout for its SRAM models, so their cells stay empty.
rm -f "$BUILD_DIR/9_final.gds"
log="$objects/def2stream.log"
GDS_ALLOW_EMPTY='fakeram.*|fakeregfile.*' klayout -zz \
  -rd design_name="$DESIGN" -rd in_def="$BUILD_DIR/9_final.def" \
  -rd in_files="${gds[*]}" -rd seal_file="" -rd out_file="$BUILD_DIR/9_final.gds" \
  -rd tech_file="$objects/klayout.lyt" -rd layer_map="" \
  -r "$FLOW_HOME/util/def2stream.py" 2>&1 | tee "$log"
# KLayout's DEF reader only warns where it loses a via or reshapes a wire.
# The unit note (the DEF's 1 nm against KLayout's 0.25 nm) is harmless. A
# reshaped wire ("Joining path ... short-edged begin or end segments": a
# router's end segment of a few nm) is counted here and judged by sign-off's
# gds/wires check; anything else stops the stage.
joined=$(grep -c "Joining path" "$log" || true)
echo "gds: $joined wires reshaped by KLayout's DEF reader"
if grep -i "warning" "$log" | grep -v -e "DEF UNITS does not match reader DBU" -e "Joining path" \
    -e "LEF Cell '.*' ignored. Matches GDS_ALLOW_EMPTY"; then
  echo "gds: KLayout warned while reading the DEF" >&2
  exit 1
fi
test -s "$BUILD_DIR/9_final.gds"
