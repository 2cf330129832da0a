#!/usr/bin/env bash
# ASAP7 platform setup
set -euo pipefail

source_dir=${1:?usage: setup_platform.sh SOURCE_PLATFORM TARGET_PLATFORM}
target_dir=${2:?usage: setup_platform.sh SOURCE_PLATFORM TARGET_PLATFORM}
withdrawn=fakeram_256x128

# copy the kit's platform
echo "setup: copying $source_dir to $target_dir"
rm -rf "$target_dir"
mkdir -p "$(dirname "$target_dir")"
cp -r "$source_dir" "$target_dir"
chmod -R u+w "$target_dir"

# remove the withdrawn shape's own views
find "$target_dir" -name "*${withdrawn}*" -print -delete | sed 's/^/setup: removed /'

# drop it from shared views and lists
names_it() {
  case "$1" in
    *.gz) zgrep -q -a -w "$withdrawn" "$1" ;;
    *) grep -q -a -w "$withdrawn" "$1" ;;
  esac
}

remove_block() {
  local file=$1 start=$2 stop=$3
  awk -v start="$start" -v stop="$stop" '
    skipping == 0 && $0 ~ start { skipping = 1 }
    skipping == 0 { print }
    skipping == 1 && $0 ~ stop { skipping = 0 }
  ' "$file" > "$file.tmp"
  mv "$file.tmp" "$file"
}

remove_liberty_cell() {
  awk -v name="$withdrawn" '
    depth_at_start == 0 && $0 ~ "cell *\\( *\"?" name "\"? *\\)" { depth_at_start = -1; depth = 0 }
    depth_at_start == -1 {
      opened = gsub(/\{/, "{"); closed = gsub(/\}/, "}")
      depth += opened - closed
      if (depth <= 0 && opened + closed > 0) depth_at_start = 0
      next
    }
    { print }
  ' "$1" > "$1.tmp"
  mv "$1.tmp" "$1"
}

while IFS= read -r -d '' file; do
  names_it "$file" || continue
  plain=$file
  if [[ $file == *.gz ]]; then
    plain=${file%.gz}
    gunzip -f "$file"
  fi
  case "$plain" in
    *.lef) remove_block "$plain" "^MACRO +$withdrawn\$" "^END +$withdrawn\$" ;;
    *.lib) remove_liberty_cell "$plain" ;;
    *.v | *.sv) remove_block "$plain" "^ *module +$withdrawn\\>" "^ *endmodule" ;;
    *.gds | *.gds2 | *.gds.gz)
      "$PYTHON_EXE" - "$plain" "$withdrawn" <<'PY'
import sys, klayout.db as db
layout = db.Layout()
layout.read(sys.argv[1])
cell = layout.cell(sys.argv[2])
if cell is not None:
    layout.delete_cell(cell.cell_index())
layout.write(sys.argv[1])
PY
      ;;
    *) sed -i -E "/\\<$withdrawn\\>/d" "$plain" ;;
  esac
  [[ $plain != "$file" ]] && gzip -f "$plain"
  echo "setup: removed $withdrawn from $file"
done < <(find "$target_dir" -type f -print0)

# check that nothing names it any more
leftovers=$(find "$target_dir" -type f | while read -r file; do
  if names_it "$file" || [[ $file == *"$withdrawn"* ]]; then echo "$file"; fi
done)
if [[ -n $leftovers ]]; then
  echo "setup: FAIL, still naming $withdrawn:" >&2
  echo "$leftovers" >&2
  exit 1
fi
echo "setup: $target_dir holds no $withdrawn"
