#!/usr/bin/env bash

LOCK_WAIT=30
failures=0
items=0
missing_folders=()

fail() {
  echo "FAIL environment: $1 ($2)"
  failures=$((failures + 1))
}

# A file or folder inside a missing folder is not named again.
inside_missing() {
  local folder
  for folder in "${missing_folders[@]}"; do
    [[ $1 == "$folder"/* ]] && return 0
  done
  return 1
}

# ITEMS
# Words come in threes: kind, subject, purpose. The kinds are set (NAME=VALUE), folder, file (a glob pattern),
# command, module (PYTHON:MODULE) and lock (the sign-off command's own lock check, its subject unread).
while (( $# >= 3 )); do
  kind=$1 subject=$2 purpose=$3
  shift 3
  items=$((items + 1))
  case $kind in
    set)
      [[ -n ${subject#*=} ]] || fail "${subject%%=*} is not set" "$purpose"
      ;;
    folder)
      inside_missing "$subject" && continue
      if [[ ! -d $subject ]]; then
        missing_folders+=("$subject")
        fail "no folder $subject" "$purpose"
      fi
      ;;
    file)
      inside_missing "$subject" && continue
      found=0
      for path in $subject; do
        [[ -f $path ]] && found=1
      done
      (( found )) || fail "no file $subject" "$purpose"
      ;;
    command)
      [[ -n $subject ]] && command -v "$subject" > /dev/null || fail "no command ${subject:-given}" "$purpose"
      ;;
    module)
      python=${subject%:*}
      module=${subject##*:}
      "$python" -c "import $module" > /dev/null 2>&1 || fail "$python cannot import $module" "$purpose"
      ;;
    lock)
      # The lock check passes with N/A when it finds nothing to compare with, so only its pass verdict is taken.
      verdict=$(timeout $LOCK_WAIT signoff lock 2>&1 | grep '^LOCK ' | tail -1)
      [[ $verdict == "LOCK PASS" ]] || fail "the lock check of the sign-off gave ${verdict:-no verdict}" "$purpose"
      ;;
    *)
      echo "FAIL environment: unknown kind of item $kind"
      exit 2
      ;;
  esac
done

if (( $# )); then
  echo "FAIL environment: the item list does not come in threes, $# words are left over"
  exit 2
fi
if (( failures )); then
  echo "environment: $failures of $items items missing"
  exit 1
fi
echo "PASS environment: $items items present (kit, flow, tools and the lock check)"
