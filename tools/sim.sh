#!/bin/bash
# usage: tools/sim.sh TOP FILE_LIST [PLUSARGS...]
set -euo pipefail
top=$1
list=$2
shift 2

# Four states, cells without their timing, at most three threads.
exec poppy sim --top "$top" -f "$list" -nospecify --threads 3 --build-threads 3 "$@"
