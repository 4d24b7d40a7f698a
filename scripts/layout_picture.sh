#!/usr/bin/env bash
set -euo pipefail

usage() {
  echo "usage: $0 DATABASE PICTURE.png" >&2
  exit 2
}
[ $# -eq 2 ] || usage
database=$(realpath "$1")
picture=$(realpath -m "$2")
[ -f "$database" ] || { echo "layout_picture: no database $database" >&2; exit 1; }
cd "$(dirname "$0")/.."

KIT=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
PARTITION_LEF=build/context_partition/abstract/context_partition.lef
name=$(basename "$picture" .png)
work=build/pictures/$name
mkdir -p "$work" "$(dirname "$picture")"

# DEF
cat > "$work/write_def.tcl" <<TCL
read_db $database
write_def $work/$name.def
TCL
if ! openroad -no_init -exit "$work/write_def.tcl" > "$work/write_def.log" 2>&1; then
  echo "layout_picture: openroad failed, see $work/write_def.log" >&2
  exit 1
fi
design=$(awk '$1 == "DESIGN" {print $2; exit}' "$work/$name.def")

# LEFS
# The partition's abstract is read only for other designs, because its macro has the same name as the partition's own DEF.
lefs="$KIT/sg13g2_stdcell/lef/sg13g2_tech.lef $KIT/sg13g2_stdcell/lef/sg13g2_stdcell.lef"
lefs+=" $KIT/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef"
if [ "$design" != context_partition ]; then
  if [ -f "$PARTITION_LEF" ]; then
    lefs+=" $PWD/$PARTITION_LEF"
  else
    echo "layout_picture: no $PARTITION_LEF, the partitions will be missing" >&2
  fi
fi

# PICTURE
case $design in
  context_partition) blockage_label="monitor window" ;;
  *) blockage_label="keep-out" ;;
esac
PICTURE_DEF=$work/$name.def PICTURE_LEFS=$lefs PICTURE_PNG=$picture PICTURE_BLOCKAGE_LABEL=$blockage_label \
  "${PYTHON_EXE:-python3}" scripts/layout_picture.py > "$work/picture.log" 2>&1 || {
  echo "layout_picture: rendering failed, see $work/picture.log" >&2
  tail -5 "$work/picture.log" >&2
  exit 1
}
grep "^layout_picture" "$work/picture.log"
echo "layout_picture: $(du -k "$picture" | cut -f1) kB"
