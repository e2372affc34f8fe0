#!/bin/bash
# simulate.sh TOP FILE_LIST LOG [ARGS..]: a four-state run with the cells' timing off
set -uo pipefail
top=$1
list=$2
log=$3
shift 3
poppy sim -f "$list" --top "$top" -nospecify --threads "${THREADS:-4}" "$@" > "$log" 2>&1
