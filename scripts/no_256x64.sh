#!/usr/bin/env bash
# Withdrawn 256x64 view in the build tree
#
# scripts/no_256x64.sh FOLDER...
set -uo pipefail

macro=fakeram_256x64
if [ $# -eq 0 ]; then
  echo "no256: FAIL no build folder given"
  exit 1
fi

# Collect logs, netlists, layouts, view lists and views of every level
files=()
for folder in "$@"; do
  if [ ! -d "$folder" ]; then
    echo "no256: FAIL missing folder $folder"
    exit 1
  fi
  count=0
  while IFS= read -r -d '' file; do
    if [ ! -r "$file" ]; then
      echo "no256: FAIL cannot read $file"
      exit 1
    fi
    files+=("$file")
    count=$((count + 1))
  done < <(find -L "$folder" -type f \( -name '*.log' -o -name '*.v' -o -name '*.def' -o -name '*.lef' \
    -o -name '*.lib' -o -name '*.list' -o -name '*.mk' -o -name '*.f' -o -name '*.tcl' -o -name '*.cfg' \
    -o -name '*.json' -o -name '*.sdc' -o -name '*.spef' -o -name '*.gds' -o -name '*.csv' -o -name '*.rst' \) -print0)
  echo "no256: $folder, $count files"
done
if [ ${#files[@]} -eq 0 ]; then
  echo "no256: FAIL no file was read"
  exit 1
fi

# Look for the macro in file names and in the text
found=0
for file in "${files[@]}"; do
  case "$(basename "$file")" in
    *"$macro"*)
      echo "no256: view file $file"
      found=$((found + 1))
      ;;
  esac
done
# A layout names its cells in binary records, so grep lists such a file by name only
while IFS= read -r file; do
  line=$(grep -I -F -m 1 -n "$macro" "$file" | cut -c1-200)
  echo "no256: $file:${line:-a binary record names it}"
  found=$((found + 1))
done < <(printf '%s\0' "${files[@]}" | xargs -0 grep -F -l "$macro" 2>/dev/null)

if [ $found -ne 0 ]; then
  echo "no256: FAIL $macro named in $found places of ${#files[@]} files"
  exit 1
fi
echo "no256: PASS $macro named in none of ${#files[@]} files"
