#!/bin/sh
stamp=$1
shift
list=$(mktemp)
for item in "$@"; do
  case $item in
    -v*) printf '%s\n' "$item" >> "$list" ;;
    *)
      if [ ! -f "$item" ]; then
        echo "stamp.sh: missing input $item" >&2
        rm -f "$list"
        exit 1
      fi
      printf '%s %s\n' "$(sha256sum < "$item" | cut -d' ' -f1)" "$item" >> "$list" ;;
  esac
done
mkdir -p "$(dirname "$stamp")"
if [ -f "$stamp" ] && cmp -s "$list" "$stamp"; then
  rm -f "$list"
else
  mv "$list" "$stamp"
fi
