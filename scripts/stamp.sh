#!/bin/sh
# usage: stamp.sh STAMP INPUT...
# Rewrites STAMP only when the inputs' content changes, so make rebuilds on content and never on dates.
# Inputs in the repository count by their blobs at REV (HEAD by default), and one that is not committed stops the build.
# Inputs under build/ count by their bytes. STAMP_TEXT adds settings that are not files.
set -eu
stamp=$1
shift
listing=$(mktemp)
trap 'rm -f "$listing"' EXIT
for input in "$@"; do
  case $input in
    build/*|/*)
      [ -e "$input" ] || { echo "stamp: missing input $input" >&2; exit 1; }
      find "$input" -type f | LC_ALL=C sort | xargs sha256sum >> "$listing"
      ;;
    *)
      blobs=$(git ls-tree -r "${REV:-HEAD}" -- "$input")
      [ -n "$blobs" ] || { echo "stamp: $input is not committed" >&2; exit 1; }
      echo "$blobs" >> "$listing"
      ;;
  esac
done
printf '%s\n' "${STAMP_TEXT:-}" >> "$listing"
sum=$(sha256sum < "$listing" | cut -d' ' -f1)
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$sum" ]; then
  mkdir -p "$(dirname "$stamp")"
  echo "$sum" > "$stamp"
fi
