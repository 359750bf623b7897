#!/bin/sh
# Content stamp for make, rewritten only when the hashes of its files or its =WORD words change
set -eu

stamp=$1
shift
mkdir -p "$(dirname "$stamp")"
next="$stamp.next"
: > "$next"
for item in "$@"; do
  case "$item" in
    =*)
      printf 'word %s\n' "${item#=}" >> "$next"
      ;;
    *)
      if [ ! -f "$item" ]; then
        echo "stamp: $item is missing or not a plain file" >&2
        rm -f "$next"
        exit 1
      fi
      printf '%s %s\n' "$(sha256sum < "$item" | cut -d' ' -f1)" "$item" >> "$next"
      ;;
  esac
done
if cmp -s "$next" "$stamp"; then
  rm -f "$next"
else
  mv "$next" "$stamp"
fi
