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
    files+=("$file")
    count=$((count + 1))
  done < <(find -L "$folder" -type f \( -name '*.log' -o -name '*.v' -o -name '*.def' -o -name '*.lef' \
    -o -name '*.lib' -o -name '*.list' -o -name '*.mk' -o -name '*.f' -o -name '*.tcl' -o -name '*.cfg' \
    -o -name '*.json' -o -name '*.sdc' \) -print0)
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
while IFS= read -r line; do
  echo "no256: $line"
  found=$((found + 1))
done < <(printf '%s\0' "${files[@]}" | xargs -0 grep -F -m 1 -H -n "$macro" 2>/dev/null | cut -c1-200)

if [ $found -ne 0 ]; then
  echo "no256: FAIL $macro named in $found places of ${#files[@]} files"
  exit 1
fi
echo "no256: PASS $macro named in none of ${#files[@]} files"
