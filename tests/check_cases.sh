#!/usr/bin/env bash
# the committed cases equal what the generator writes from the committed model
set -euo pipefail
cd "$(dirname "$0")/.."
copy=$(mktemp -d)
trap 'rm -rf "$copy"' EXIT
mkdir -p "$copy/rtl" "$copy/tests"
cp -r model "$copy/"
cp rtl/agusan_pkg.sv "$copy/rtl/"
cp tests/gen_cases.py "$copy/tests/"
cp tests/cases/README.rst "$copy/tests/" 2>/dev/null || true
python3 "$copy/tests/gen_cases.py" > "$copy/gen.log"
if diff -rq -x README.rst tests/cases "$copy/tests/cases"; then
  echo "cases: 1 passed, 0 failed"
else
  echo "cases: 0 passed, 1 failed (tests/cases differ from python3 tests/gen_cases.py)"
  exit 1
fi
