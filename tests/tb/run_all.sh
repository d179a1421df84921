#!/bin/bash
set -uo pipefail
export PYTHONDONTWRITEBYTECODE=1

here=$(cd "$(dirname "$0")" && pwd)
work=${TB_WORK:-/var/cache/chorus-work/tb}
mkdir -p "$work"

if ! binary=$("$here/build.sh"); then
  echo "build failed"
  echo "0 passed, 1 failed"
  exit 1
fi

python3 "$here/run_cases.py" --binary "$binary" --work "$work/runs" --jobs "${TB_JOBS_CASES:-1}" "$@"
