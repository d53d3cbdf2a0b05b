#!/usr/bin/env bash
# Bench build and run in the simulator

set -euo pipefail

action=$1
folder=$2
shift 2

case $action in
  # Build from a file list: build FOLDER TOP FILE_LIST
  build)
    poppy verilate --binary --timing -j "${SIM_THREADS:-2}" \
      -Wno-fatal -Wno-lint -Wno-style -Wno-WIDTHTRUNC -Wno-WIDTHEXPAND \
      --top-module "$1" --Mdir "$folder/obj" -o bench -f "$2"
    ;;

  # Run once with plusargs: run FOLDER PLUSARGS...
  run)
    exec "$folder/obj/bench" "$@"
    ;;

  *)
    echo "tools/bench.sh: no action $action (build or run)" >&2
    exit 2
    ;;
esac
