#!/bin/bash
set -euo pipefail

action=$1
stage=$2
shift 2
stamps=${STAMP_DIR:-build/stamps}

# Paths below the project count from its root, so that a stamp holds in any clone of it
digest=$(sha256sum "$@" | sed "s|  $PWD/|  |" | sha256sum | cut -d' ' -f1)

case $action in
  check)
    [[ -f $stamps/$stage && $(cat "$stamps/$stage") == "$digest" ]]
    ;;
  save)
    mkdir -p "$stamps"
    echo "$digest" > "$stamps/$stage"
    ;;
  *)
    echo "usage: stamp.sh check|save STAGE FILE..." >&2
    exit 2
    ;;
esac
