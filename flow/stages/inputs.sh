#!/bin/sh
# ============================================================================
# inputs.sh : content hash of a stage's inputs
# ============================================================================
#
# Usage: inputs.sh STAMP [NAME=VALUE ...] [FILE ...]
# The stamp is rewritten only when the hash changes, so make redoes a stage
# when the content of an input changes and not when its date does.

set -eu

stamp=$1
shift

# A name of this process's own: two makes that share a stage would
# otherwise write one temporary file together and garble the stamp.
new=$stamp.new.$$
: >"$new"
for item in "$@"; do
  case $item in
    *=*)
      printf 'setting %s\n' "$item" >>"$new"
      ;;
    *)
      if [ ! -f "$item" ]; then
        echo "inputs.sh: missing input $item" >&2
        rm -f "$new"
        exit 1
      fi
      printf 'file %s %s\n' "$item" "$(sha256sum <"$item" | cut -d' ' -f1)" >>"$new"
      ;;
  esac
done

if [ -f "$stamp" ] && cmp -s "$new" "$stamp"; then
  rm -f "$new"
else
  mv "$new" "$stamp"
fi
